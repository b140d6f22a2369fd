// Focus table with staging, shadow and active copies.
module config_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         scan_en,

  input  logic         cfg_write,
  input  logic [2:0]   cfg_index,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_commit,
  input  logic         cfg_apply,

  output logic [191:0] focus_table
);

  logic [191:0] shadow;
  logic [4:0]   staging_clk;
  logic         shadow_clk;
  logic         active_clk;
  logic         shadow_load;
  logic         active_load;

  // STAGING
  // Words 0 to 4 wait here until the packet has ended correctly, and word 5 goes
  // straight to the shadow copy with the commit.
  for (genvar k = 0; k < 5; k++) begin : g_staging
    logic        load;
    logic [31:0] word;

    assign load = cfg_write && cfg_index == 3'(k);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (staging_clk[k])
    );

    always_ff @(posedge staging_clk[k]) begin
      word <= cfg_data;
    end
  end

  // SHADOW
  // Both gates stay open in reset, so the reset value also reaches these registers when rst_n
  // is low from power-up and gives them no falling edge.
  assign shadow_load = cfg_commit || restart || !rst_n;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '1;
    end else if (restart) begin
      shadow <= '1;
    end else begin
      shadow <= {cfg_data, g_staging[4].word, g_staging[3].word, g_staging[2].word, g_staging[1].word, g_staging[0].word};
    end
  end

  // ACTIVE
  assign active_load = cfg_apply || restart || !rst_n;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      focus_table <= '1;
    end else if (restart) begin
      focus_table <= '1;
    end else begin
      focus_table <= shadow;
    end
  end

endmodule
