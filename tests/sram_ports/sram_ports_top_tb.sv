// SRAM port patterns through the chains of the top netlist and its lanes, on test_clk through the root clock mux.
module sram_ports_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 8.695;
  localparam real TEST_CLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        test_clk = 1'b0;
  logic        tck = 1'b0;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic        scan_en;
  logic [31:0] driven;
  logic        done;

  // The core clock keeps running, so a root mux that does not select test_clk shifts at the
  // wrong rate and fails the compare.
  always #(CLK_PERIOD / 2) clk = !clk;
  always #(TEST_CLK_PERIOD / 2) test_clk = !test_clk;
  always #(TCK_PERIOD / 2) tck = !tck;

  // DUT
  // Test mode with the core reset released, the TAP held in reset, each pixel stream's valid, row
  // and frame starts driven by the patterns, and every other input low, as the pattern generator
  // assumes.
  carabid dut (
    .clk          (clk),
    .test_clk     (test_clk),
    .rst_n        (1'b1),
    .pix0_data    (24'd0),
    .pix0_valid   (driven[0]),
    .pix0_sol     (driven[1]),
    .pix0_sof     (driven[2]),
    .pix1_data    (24'd0),
    .pix1_valid   (driven[3]),
    .pix1_sol     (driven[4]),
    .pix1_sof     (driven[5]),
    .pix2_data    (24'd0),
    .pix2_valid   (driven[6]),
    .pix2_sol     (driven[7]),
    .pix2_sof     (driven[8]),
    .pix3_data    (24'd0),
    .pix3_valid   (driven[9]),
    .pix3_sol     (driven[10]),
    .pix3_sof     (driven[11]),
    .param_tdata  (32'd0),
    .param_tvalid (1'b0),
    .param_tlast  (1'b0),
    .param_tready (),
    .out_tdata    (),
    .out_tvalid   (),
    .out_tready   (1'b0),
    .out_tlast    (),
    .out_tuser    (),
    .tck          (tck),
    .tms          (1'b1),
    .tdi          (1'b0),
    .trst_n       (1'b0),
    .tdo          (),
    .test_mode    (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  sram_ports_player #(
    .DRIVEN ("pix0_valid pix0_sol pix0_sof pix1_valid pix1_sol pix1_sof pix2_valid pix2_sol pix2_sof pix3_valid pix3_sol pix3_sof")
  ) u_player (
    .test_clk  (test_clk),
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
