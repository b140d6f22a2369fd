// TAP instruction and data registers, including the BIST and error status.
module tap_registers (
  input  logic        tck,
  input  logic        tap_rst_n,
  input  logic        tdi,
  input  logic        test_logic_reset,
  input  logic        capture_ir,
  input  logic        shift_ir,
  input  logic        update_ir,
  input  logic        capture_dr,
  input  logic        shift_dr,
  input  logic        update_dr,
  output logic        ir_serial,
  output logic        dr_serial,
  output logic        bist_run,
  output logic        bist_err_clear,
  input  logic        status_done,    // clk domain
  input  logic        status_busy,    // clk domain
  input  logic [13:0] status_fail,    // clk domain, static while done
  input  logic [19:0] err_status      // clk domain, sticky
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_ERR_STATUS = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h0CA8_B001;

  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic [31:0] dr_shift;
  logic done_tck;
  logic busy_tck;
  logic [19:0] err_tck;
  logic [15:0] bist_status;

  // STATUS SYNCHRONIZERS
  sync_2ff u_done_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (status_done),
    .q     (done_tck)
  );

  sync_2ff u_busy_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (status_busy),
    .q     (busy_tck)
  );

  for (genvar i = 0; i < 20; i++) begin : g_err_sync
    sync_2ff u_err_sync (
      .clk   (tck),
      .rst_n (tap_rst_n),
      .d     (err_status[i]),
      .q     (err_tck[i])
    );
  end

  // The fail bits are sampled without a synchronizer. They hold still while
  // done is high, and the gate keeps them out of the capture otherwise.
  assign bist_status = {status_fail & {14{done_tck}}, busy_tck, done_tck};

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= 4'b0001;
      instruction <= IR_IDCODE;
    end else if (test_logic_reset) begin
      ir_shift <= 4'b0001;
      instruction <= IR_IDCODE;
    end else if (capture_ir) begin
      ir_shift <= 4'b0001;
    end else if (shift_ir) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end else if (update_ir) begin
      instruction <= ir_shift;
    end
  end

  assign ir_serial = ir_shift[0];

  // DATA REGISTERS
  // One shift register serves every data register. Shorter registers take
  // TDI at their own top bit and leave the bits above unused.
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= '0;
    end else if (capture_dr) begin
      case (instruction)
        IR_IDCODE:      dr_shift <= IDCODE_VALUE;
        IR_BIST_CTRL:   dr_shift <= {30'd0, bist_err_clear, bist_run};
        IR_BIST_STATUS: dr_shift <= {16'd0, bist_status};
        IR_ERR_STATUS:  dr_shift <= {12'd0, err_tck};
        default:        dr_shift <= '0;
      endcase
    end else if (shift_dr) begin
      case (instruction)
        IR_IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        IR_BIST_CTRL:   dr_shift[1:0] <= {tdi, dr_shift[1]};
        IR_BIST_STATUS: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        IR_ERR_STATUS:  dr_shift[19:0] <= {tdi, dr_shift[19:1]};
        default:        dr_shift[0] <= tdi;
      endcase
    end
  end

  assign dr_serial = dr_shift[0];

  // BIST CONTROL
  // A TAP reset clears both levels. The clk side ignores falling edges, so a
  // run in progress completes.
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_run <= 1'b0;
      bist_err_clear <= 1'b0;
    end else if (test_logic_reset) begin
      bist_run <= 1'b0;
      bist_err_clear <= 1'b0;
    end else if (update_dr && instruction == IR_BIST_CTRL) begin
      bist_run <= dr_shift[0];
      bist_err_clear <= dr_shift[1];
    end
  end

endmodule
