// Wrapper of the 256x32 two-port SRAM used for the row buffer.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,
  input  logic        bist_a_en,
  input  logic        bist_b_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data
);

  // The functional ports are disabled only while shifting, so capture cycles
  // can exercise them. BIST is held off in every test mode.
  logic a_men_gated;
  logic b_men_gated;
  logic bist_a_en_gated;
  logic bist_b_en_gated;
  logic bist_men_gated;

  assign a_men_gated = a_men & ~scan_en;
  assign b_men_gated = b_men & ~scan_en;
  assign bist_a_en_gated = bist_a_en & ~test_mode;
  assign bist_b_en_gated = bist_b_en & ~test_mode;
  assign bist_men_gated = bist_men & ~scan_en;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_gated),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_a_en_gated),
    .A_BIST_MEN  (bist_men_gated),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men_gated),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_b_en_gated),
    .B_BIST_MEN  (bist_men_gated),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{bist_data}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
