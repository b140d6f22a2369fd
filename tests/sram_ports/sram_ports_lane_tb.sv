// SRAM port patterns through the chains of the lane netlist, clocked on clk as the top feeds it test_clk.
module sram_ports_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TEST_CLK_PERIOD = 20.0;

  logic        clk = 1'b0;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic        scan_en;
  logic [31:0] driven;
  logic        done;

  always #(TEST_CLK_PERIOD / 2) clk = !clk;

  // DUT
  // Test mode with reset released, the pixel stream's valid, row and frame
  // starts driven by the patterns, and every other input low, as the pattern
  // generator assumes.
  carabid_lane dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pix_data    (24'd0),
    .pix_valid   (driven[0]),
    .pix_sol     (driven[1]),
    .pix_sof     (driven[2]),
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  sram_ports_player #(
    .DRIVEN ("pix_valid pix_sol pix_sof")
  ) u_player (
    .test_clk  (clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .driven    (driven),
    .done      (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
