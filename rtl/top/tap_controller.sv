// IEEE 1149.1 TAP state machine and TDO register.
module tap_controller (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic ir_serial,
  input  logic dr_serial,
  output logic tdo,
  output logic tap_rst_n,
  output logic test_logic_reset,
  output logic capture_ir,
  output logic shift_ir,
  output logic update_ir,
  output logic capture_dr,
  output logic shift_dr,
  output logic update_dr
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  tap_state_t tap_next;

  // RESET
  // trst_n reaches the TAP flops with no synchronizer, so the first rising edge of tck after
  // its release already follows tms. The release is timed against tck like tms.
  assign tap_rst_n = trst_n;

  // STATE MACHINE
  always_comb begin
    case (tap_state)
      TEST_LOGIC_RESET: tap_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    tap_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        tap_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       tap_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         tap_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         tap_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         tap_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         tap_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        tap_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        tap_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       tap_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         tap_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         tap_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         tap_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         tap_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        tap_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          tap_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= tap_next;
    end
  end

  assign test_logic_reset = tap_state == TEST_LOGIC_RESET;
  assign capture_ir = tap_state == CAPTURE_IR;
  assign shift_ir = tap_state == SHIFT_IR;
  assign update_ir = tap_state == UPDATE_IR;
  assign capture_dr = tap_state == CAPTURE_DR;
  assign shift_dr = tap_state == SHIFT_DR;
  assign update_dr = tap_state == UPDATE_DR;

  // TDO
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= shift_ir ? ir_serial : dr_serial;
    end
  end

endmodule
