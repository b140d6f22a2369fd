// Core-side BIST control: run and error-clear edges, the top engine and status.
module top_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_run,        // tck domain level
  input  logic        bist_err_clear,  // tck domain level
  output logic        lane_bist_start,
  input  logic [3:0]  lane_bist_busy,
  input  logic [3:0]  lane_bist_done,
  input  logic [11:0] lane_bist_fail,
  output logic        stat_clear,
  output logic        bist_active,
  output logic        bist_end,
  output logic        tbist_en,
  output logic        tbist_men,
  output logic        tbist_wen,
  output logic        tbist_ren,
  output logic [7:0]  tbist_addr,
  output logic        tbist_data,
  output logic        tbist_compare,
  output logic        tbist_expect,
  output logic        tbist_clear,
  input  logic        fail_parambuf,
  input  logic        fail_outbuf,
  output logic        status_done,
  output logic        status_busy,
  output logic [13:0] status_fail
);

  logic run_sync;
  logic run_prev;
  logic run_rise;
  logic clear_sync;
  logic clear_prev;
  logic start_delayed;
  logic engine_active;
  logic engine_was_active;
  logic engine_done;
  logic top_idle;

  // LEVEL SYNCHRONIZERS
  // Both synchronizers and edge registers reset to 1, so a level that is
  // already high when the core leaves reset gives no edge.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_run),
    .q     (run_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_err_clear),
    .q     (clear_sync)
  );

  // EDGE DETECTORS
  assign run_rise = run_sync && !run_prev;

  // The collar clear trails the engine start by two cycles, after the last
  // compare of an interrupted run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_prev <= 1'b1;
      clear_prev <= 1'b1;
      lane_bist_start <= 1'b0;
      stat_clear <= 1'b0;
      start_delayed <= 1'b0;
      tbist_clear <= 1'b0;
    end else begin
      run_prev <= run_sync;
      clear_prev <= clear_sync;
      lane_bist_start <= run_rise;
      stat_clear <= clear_sync && !clear_prev;
      start_delayed <= lane_bist_start;
      tbist_clear <= start_delayed;
    end
  end

  // TOP ENGINE
  march_engine #(
    .ADDR_WIDTH (8),
    .PORTS      (1)
  ) u_top_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (lane_bist_start),
    .active     (engine_active),
    .port_en    (tbist_en),
    .men        (tbist_men),
    .wen        (tbist_wen),
    .ren        (tbist_ren),
    .addr       (tbist_addr),
    .data       (tbist_data),
    .compare    (tbist_compare),
    .expect_bit (tbist_expect)
  );

  // ACTIVE WINDOW
  // The top datapath is held only while the top engine runs, so the parameter
  // ring can fill while the lanes are still under test. The start pulse covers
  // the cycle before the engine turns active. Busy also covers the lanes'
  // march and zero sweep.
  assign top_idle = !engine_active && !lane_bist_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_end <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      if (run_rise) begin
        bist_active <= 1'b1;
      end else if (top_idle) begin
        bist_active <= 1'b0;
      end
      bist_end <= bist_active && top_idle && !run_rise;
      status_busy <= run_rise || bist_active || lane_bist_busy != 4'd0;
    end
  end

  // STATUS
  // The done flag clears on the same edge that detects the run, and done is
  // qualified by the delayed run bit, so the first cycles of a new run never
  // see the last run's flags.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_was_active <= 1'b0;
      engine_done <= 1'b0;
      status_done <= 1'b0;
    end else begin
      engine_was_active <= engine_active;
      if (run_rise) begin
        engine_done <= 1'b0;
      end else if (engine_was_active && !engine_active && !lane_bist_start) begin
        engine_done <= 1'b1;
      end
      status_done <= run_prev && engine_done && lane_bist_done == 4'hF;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane_fail
    assign status_fail[3*k+2] = lane_bist_fail[3*k+2];
    assign status_fail[3*k+3] = lane_bist_fail[3*k+1];
    assign status_fail[3*k+4] = lane_bist_fail[3*k];
  end

  assign status_fail[1:0] = {fail_outbuf, fail_parambuf};

endmodule
