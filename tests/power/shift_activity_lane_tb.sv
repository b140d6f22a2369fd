// Random-fill scan shift of the lane netlist at the test clock, recorded once the chains are full.
module shift_activity_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TEST_CLK_PERIOD = 20.0;

  logic        clk = 1'b0;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  always #(TEST_CLK_PERIOD / 2) clk = !clk;

  // DUT
  // Shift mode as the top drives a lane: test_clk on clk, test_mode and scan_en high.
  carabid_lane dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pix_data    (24'd0),
    .pix_valid   (1'b0),
    .pix_sol     (1'b0),
    .pix_sof     (1'b0),
    .rec_req     (),
    .rec_valid   (1'b0),
    .rec_index   (4'd0),
    .rec_dx      (7'd0),
    .rec_dy      (7'd0),
    .rec_step    (12'd0),
    .rec_focus   (8'd0),
    .drain_req   (1'b0),
    .drain_row   (9'd0),
    .drain_valid (),
    .drain_data  (),
    .drain_last  (),
    .drain_err   (),
    .bist_start  (1'b0),
    .bist_busy   (),
    .bist_done   (),
    .bist_fail   (),
    .stat_err    (),
    .stat_clear  (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_load u_load (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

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
