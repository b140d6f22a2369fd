// Random-fill scan shift of the top netlist and its lanes at the test clock, recorded once the chains are full.
module shift_activity_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 8.695;
  localparam real TEST_CLK_PERIOD = 20.0;

  logic        clk = 1'b0;
  logic        test_clk = 1'b0;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // The core clock keeps running into the root mux, which passes test_clk.
  always #(CLK_PERIOD / 2) clk = !clk;
  always #(TEST_CLK_PERIOD / 2) test_clk = !test_clk;

  // DUT
  // Shift mode: test_mode and scan_en high, core reset released, the TAP held in reset with
  // tck still.
  carabid dut (
    .clk          (clk),
    .test_clk     (test_clk),
    .rst_n        (1'b1),
    .pix0_data    (24'd0),
    .pix0_valid   (1'b0),
    .pix0_sol     (1'b0),
    .pix0_sof     (1'b0),
    .pix1_data    (24'd0),
    .pix1_valid   (1'b0),
    .pix1_sol     (1'b0),
    .pix1_sof     (1'b0),
    .pix2_data    (24'd0),
    .pix2_valid   (1'b0),
    .pix2_sol     (1'b0),
    .pix2_sof     (1'b0),
    .pix3_data    (24'd0),
    .pix3_valid   (1'b0),
    .pix3_sol     (1'b0),
    .pix3_sof     (1'b0),
    .param_tdata  (32'd0),
    .param_tvalid (1'b0),
    .param_tlast  (1'b0),
    .param_tready (),
    .out_tdata    (),
    .out_tvalid   (),
    .out_tready   (1'b0),
    .out_tlast    (),
    .out_tuser    (),
    .tck          (1'b0),
    .tms          (1'b1),
    .tdi          (1'b0),
    .trst_n       (1'b0),
    .tdo          (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_load u_load (
    .shift_clk (test_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The lanes' own power comes from the lane's run, so only the top's own nets are dumped.
  initial begin
    int  window;
    int  quiet;
    real rate;

    if (!$value$plusargs("window=%d", window) || window <= 0) begin
      $fatal(1, "SHIFT-ACTIVITY FAIL, no +window=CYCLES given");
    end
    u_load.read_lengths();
    u_load.shift_random(u_load.longest + 1);

    activity::open_window();
    $dumpvars(1, dut);
    u_load.counting = 1'b1;
    u_load.shift_random(window);
    activity::close_window();

    quiet = u_load.quiet_chains(window, rate);
    if (quiet == 0 && u_load.unknown == 0) begin
      $display("SHIFT-ACTIVITY PASS, 32 chains filled in %0d cycles, %0d cycles recorded, %.3f output changes a cycle",
               u_load.longest + 1, window, rate);
    end else begin
      $error("SHIFT-ACTIVITY FAIL, %0d chains without shift, %0d unknown outputs", quiet, u_load.unknown);
    end
    $finish;
  end

endmodule
