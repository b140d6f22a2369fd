// Edge counters on every clock pin of the top's own SRAM models.
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_clock_count #(.PIN("A_CLK")) u_clock_a (
  .clk (A_CLK), .selected (!A_BIST_EN), .men (A_MEN), .wen (A_WEN), .ren (A_REN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_clock_count #(.PIN("A_BIST_CLK")) u_bist_clock_a (
  .clk (A_BIST_CLK), .selected (A_BIST_EN), .men (A_BIST_MEN), .wen (A_BIST_WEN), .ren (A_BIST_REN));

bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_clock_count #(.PIN("A_CLK")) u_clock_a (
  .clk (A_CLK), .selected (!A_BIST_EN), .men (A_MEN), .wen (A_WEN), .ren (A_REN));
bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_clock_count #(.PIN("A_BIST_CLK")) u_bist_clock_a (
  .clk (A_BIST_CLK), .selected (A_BIST_EN), .men (A_BIST_MEN), .wen (A_BIST_WEN), .ren (A_BIST_REN));
