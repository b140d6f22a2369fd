module tap_master (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tdo,
  input  longint      cycle_now,
  output logic        tms,
  output logic        tdi
);

  logic        in_reset_state;    // Test-Logic-Reset after trst_n or the tms sequence
  longint      capture_cycle;
  realtime     capture_ns;
  longint      update_cycle;
  int          errors;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    in_reset_state = 1'b1;
    capture_cycle = 0;
    capture_ns = 0;
    update_cycle = 0;
    errors = 0;
  end

  // TDO must only move while TCK is low
  always @(tdo) begin
    if (tck && trst_n && $time > 0) begin
      errors++;
      $display("ERROR tap: tdo changed while tck was high at %0t", $time);
    end
  end

  always @(negedge trst_n) begin
    in_reset_state = 1'b1;
  end

  // EDGE STEPS

  task automatic step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    if (!tms_value) begin
      in_reset_state = 1'b0;
    end
  endtask

  task automatic step_sample(input logic tms_value, input logic tdi_value,
                             output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // STATE MOVES

  task automatic reset_by_tms();
    for (int i = 0; i < 5; i++) begin
      step(1'b1, 1'b0);
    end
    in_reset_state = 1'b1;
    step(1'b0, 1'b0);
  endtask

  // Three idle steps also absorb edges that a synchronized trst_n swallows
  task automatic leave_reset_state();
    if (in_reset_state) begin
      step(1'b0, 1'b0);
      step(1'b0, 1'b0);
      step(1'b0, 1'b0);
    end
  endtask

  task automatic shift_register(input int length, input logic [31:0] value_in,
                                output logic [31:0] value_out);
    logic bit_out;

    value_out = '0;
    for (int i = 0; i < length; i++) begin
      step_sample(i == length - 1, value_in[i], bit_out);
      value_out[i] = bit_out;
    end
    step(1'b1, 1'b0);
    update_cycle = cycle_now;
    step(1'b0, 1'b0);
  endtask

  task automatic scan_dr(input int length, input logic [31:0] value_in,
                         output logic [31:0] value_out);
    leave_reset_state();
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    capture_cycle = cycle_now;
    capture_ns = $realtime;
    shift_register(length, value_in, value_out);
  endtask

  task automatic scan_ir(input logic [3:0] value_in, output logic [3:0] value_out);
    logic [31:0] captured;

    leave_reset_state();
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    shift_register(4, {28'd0, value_in}, captured);
    value_out = captured[3:0];
  endtask

  // Shift-DR of the selected register, left there after the given number of bits
  task automatic enter_shift_dr(input int bits);
    logic bit_out;

    leave_reset_state();
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < bits; i++) begin
      step_sample(1'b0, 1'b1, bit_out);
    end
  endtask

  task automatic set_tms(input logic tms_value);
    tms = tms_value;
    tdi = 1'b0;
  endtask

  // A data scan from the release of trst_n between two rising edges, with tms as set
  // before the release at the first edge and no idle step beyond the ones the state needs
  task automatic scan_dr_after_release(input logic first_tms, input int length,
                                       output logic [31:0] value_out);
    @(posedge tck);
    if (first_tms) begin
      step(1'b0, 1'b0);
    end
    in_reset_state = 1'b0;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    capture_cycle = cycle_now;
    capture_ns = $realtime;
    shift_register(length, 32'd0, value_out);
  endtask

  // First access after trst_n: a data scan straight out of Test-Logic-Reset
  task automatic read_after_reset(input int length, output logic [31:0] value_out);
    in_reset_state = 1'b1;
    scan_dr(length, 32'd0, value_out);
  endtask

  // OTHER STATE PATHS

  // Update-DR straight to Select-DR
  task automatic scan_dr_twice(input int length, input logic [31:0] first_in,
                               output logic [31:0] first_out, input logic [31:0] second_in,
                               output logic [31:0] second_out);
    logic bit_out;

    leave_reset_state();
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    capture_cycle = cycle_now;
    first_out = '0;
    for (int i = 0; i < length; i++) begin
      step_sample(i == length - 1, first_in[i], bit_out);
      first_out[i] = bit_out;
    end
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    capture_cycle = cycle_now;
    shift_register(length, second_in, second_out);
  endtask

  // Two rests in Pause-DR after bit split - 1
  task automatic scan_dr_paused(input int length, input int split, input logic [31:0] value_in,
                                output logic [31:0] value_out);
    logic bit_out;

    leave_reset_state();
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    capture_cycle = cycle_now;
    value_out = '0;
    for (int i = 0; i < split; i++) begin
      step_sample(i == split - 1, value_in[i], bit_out);
      value_out[i] = bit_out;
    end
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    for (int i = split; i < length; i++) begin
      step_sample(i == length - 1, value_in[i], bit_out);
      value_out[i] = bit_out;
    end
    step(1'b0, 1'b0);
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    update_cycle = cycle_now;
    step(1'b0, 1'b0);
  endtask

  // Capture-DR straight to Exit1-DR
  task automatic capture_dr_only();
    leave_reset_state();
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // Two rests in Pause-IR after bit 1
  task automatic scan_ir_paused(input logic [3:0] value_in, output logic [3:0] value_out);
    logic bit_out;

    leave_reset_state();
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    value_out = '0;
    for (int i = 0; i < 2; i++) begin
      step_sample(i == 1, value_in[i], bit_out);
      value_out[i] = bit_out;
    end
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 2; i < 4; i++) begin
      step_sample(i == 3, value_in[i], bit_out);
      value_out[i] = bit_out;
    end
    step(1'b0, 1'b0);
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // Capture-IR straight to Exit1-IR, which loads IDCODE
  task automatic capture_ir_only();
    leave_reset_state();
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // REGISTER ACCESS

  task automatic select(input logic [3:0] instruction);
    logic [3:0] captured;

    scan_ir(instruction, captured);
    if (captured !== 4'b0001) begin
      errors++;
      $display("ERROR tap: Capture-IR gave %b, expected 0001", captured);
    end
  endtask

  task automatic read_register(input logic [3:0] instruction, input int length,
                               output logic [31:0] value);
    select(instruction);
    scan_dr(length, 32'd0, value);
  endtask

endmodule
