// Wrapper of the 512x64 single-port SRAM used for the accumulator banks.
module sram_1p_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data
);

  // The functional port is disabled only while shifting, so capture cycles
  // can exercise it. BIST is held off in every test mode.
  logic men_gated;
  logic bist_en_gated;
  logic bist_men_gated;

  assign men_gated = men & ~scan_en;
  assign bist_en_gated = bist_en & ~test_mode;
  assign bist_men_gated = bist_men & ~scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_gated),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_gated),
    .A_BIST_MEN  (bist_men_gated),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
