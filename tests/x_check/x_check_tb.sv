// Four-state check that no control output of the top is unknown once both resets have acted.
module x_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 8.695;
  localparam real TEST_CLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  TAP_RESET_CYCLES = 2;
  localparam int  RUN_CYCLES = 4000;
  localparam int  SWEEP_CYCLES = 600;
  localparam int  READY_HOLD_CYCLES = 64;
  localparam int  ROW_BEATS = 256;
  localparam int  LANES = 4;
  localparam int  LANE_OUTPUTS = 5;
  localparam int  TOP_OUTPUTS = 6;

  // CLOCKS
  logic clk = 1'b0;
  logic test_clk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(TEST_CLK_PERIOD / 2) test_clk = !test_clk;
  always #(TCK_PERIOD / 2) tck = !tck;

  // DUT
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic [23:0] pix_data [LANES];
  logic        pix_valid = 1'b0;
  logic        pix_sol = 1'b0;
  logic        pix_sof = 1'b0;
  logic [31:0] param_tdata = '0;
  logic        param_tvalid = 1'b0;
  logic        param_tlast = 1'b0;
  logic        param_tready;
  logic [31:0] out_tdata;
  logic        out_tvalid;
  logic        out_tready = 1'b0;
  logic        out_tlast;
  logic [1:0]  out_tuser;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic [31:0] scan_out;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      pix_data[lane] = '0;
    end
  end

  carabid dut (
    .clk          (clk),
    .test_clk     (test_clk),
    .rst_n        (rst_n),
    .pix0_data    (pix_data[0]),
    .pix0_valid   (pix_valid),
    .pix0_sol     (pix_sol),
    .pix0_sof     (pix_sof),
    .pix1_data    (pix_data[1]),
    .pix1_valid   (pix_valid),
    .pix1_sol     (pix_sol),
    .pix1_sof     (pix_sof),
    .pix2_data    (pix_data[2]),
    .pix2_valid   (pix_valid),
    .pix2_sol     (pix_sol),
    .pix2_sof     (pix_sof),
    .pix3_data    (pix_data[3]),
    .pix3_valid   (pix_valid),
    .pix3_sol     (pix_sol),
    .pix3_sof     (pix_sof),
    .param_tdata  (param_tdata),
    .param_tvalid (param_tvalid),
    .param_tlast  (param_tlast),
    .param_tready (param_tready),
    .out_tdata    (out_tdata),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (32'd0),
    .scan_out     (scan_out)
  );

  // OBSERVED OUTPUTS
  // The lanes' outputs are read inside the top, as the top's ports do not show them.
  logic [TOP_OUTPUTS-1:0]  top_outputs;
  logic [LANE_OUTPUTS-1:0] lane_outputs [LANES];
  string                   top_names [TOP_OUTPUTS] = '{
    "param_tready", "out_tvalid", "out_tlast", "out_tuser[0]", "out_tuser[1]", "tdo"};
  string                   lane_names [LANE_OUTPUTS] = '{
    "rec_req", "drain_valid", "drain_last", "bist_busy", "bist_done"};

  assign top_outputs = {tdo, out_tuser, out_tlast, out_tvalid, param_tready};
  assign lane_outputs[0] = {dut.u_lane0.bist_done, dut.u_lane0.bist_busy, dut.u_lane0.drain_last,
                            dut.u_lane0.drain_valid, dut.u_lane0.rec_req};
  assign lane_outputs[1] = {dut.u_lane1.bist_done, dut.u_lane1.bist_busy, dut.u_lane1.drain_last,
                            dut.u_lane1.drain_valid, dut.u_lane1.rec_req};
  assign lane_outputs[2] = {dut.u_lane2.bist_done, dut.u_lane2.bist_busy, dut.u_lane2.drain_last,
                            dut.u_lane2.drain_valid, dut.u_lane2.rec_req};
  assign lane_outputs[3] = {dut.u_lane3.bist_done, dut.u_lane3.bist_busy, dut.u_lane3.drain_last,
                            dut.u_lane3.drain_valid, dut.u_lane3.rec_req};

  // CHECKS
  // Core outputs are sampled mid-cycle of clk once rst_n has been released, and tdo on
  // the rising edge of tck once trst_n has been released, since it changes on the falling one.
  logic core_checked = 1'b0;
  logic tap_checked = 1'b0;
  int   unknown_count [string];
  real  first_unknown_ns [string];
  int   samples = 0;

  function automatic void note_unknown(string name);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown_ns[name] = $realtime;
    end
    unknown_count[name]++;
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      samples++;
      for (int i = 0; i < TOP_OUTPUTS - 1; i++) begin
        if ($isunknown(top_outputs[i])) begin
          note_unknown(top_names[i]);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < LANE_OUTPUTS; i++) begin
          if ($isunknown(lane_outputs[lane][i])) begin
            note_unknown($sformatf("u_lane%0d.%s", lane, lane_names[i]));
          end
        end
      end
    end
  end

  always @(posedge tck) begin
    if (tap_checked && $isunknown(tdo)) begin
      note_unknown("tdo");
    end
  end

  // RESETS
  // Both resets start together from an unknown state and last exactly their minimum lengths.
  // The design's assertions judge nothing before the core reset has acted.
  initial begin
    $assertoff;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD / 3);
    rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        core_checked = 1'b1;
        $asserton;
      end
      begin
        #(TAP_RESET_CYCLES * TCK_PERIOD);
        trst_n = 1'b1;
        tap_checked = 1'b1;
      end
    join
  end

  // PIXEL STREAMS
  // Rows of beats run from time zero. A frame starts on the first row after the zero sweep
  // that follows reset, so the lanes render for the rest of the run.
  int beat = 0;
  int row = 0;
  int cycles_after_reset = 0;
  logic frame_started = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      cycles_after_reset = core_checked ? cycles_after_reset + 1 : 0;
      pix_valid = 1'b1;
      pix_sol = beat == 0;
      pix_sof = beat == 0 && (row == 0 || (!frame_started && cycles_after_reset > SWEEP_CYCLES));
      if (pix_sof && core_checked) begin
        frame_started = 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        pix_data[lane] = $urandom;
      end
      beat = (beat + 1) % ROW_BEATS;
      if (beat == 0) begin
        row++;
      end
    end
  end

  // PARAMETER STREAM
  // One filler word with tlast ends the discard that follows a core reset.
  initial begin
    wait (core_checked);
    @(posedge clk);
    #(CLK_PERIOD / 4);
    param_tdata = $urandom;
    param_tlast = 1'b1;
    param_tvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (param_tready !== 1'b1);
    #(CLK_PERIOD / 4);
    param_tvalid = 1'b0;
    param_tlast = 1'b0;
  end

  // OUTPUT STREAM
  // The sink holds off for a while after reset and then takes beats at random.
  initial begin
    wait (core_checked);
    repeat (READY_HOLD_CYCLES) @(posedge clk);
    forever begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      out_tready = $urandom_range(0, 1);
    end
  end

  // TAP
  // The TAP stays in Test-Logic-Reset, then reads one data register through Shift-DR.
  task automatic tap_step(logic tms_value);
    @(negedge tck);
    tms = tms_value;
    tdi = $urandom_range(0, 1);
  endtask

  initial begin
    wait (tap_checked);
    repeat (5) tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    repeat (32) tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
  end

  // RESULT
  initial begin
    wait (core_checked);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    if (unknown_count.size() == 0) begin
      $display("X-CHECK PASS, %0d control outputs known in %0d cycles after reset",
               TOP_OUTPUTS + LANES * LANE_OUTPUTS, samples);
    end else begin
      foreach (unknown_count[name]) begin
        $display("unknown %s in %0d samples, first at %0.3f ns", name, unknown_count[name],
                 first_unknown_ns[name]);
      end
      $error("X-CHECK FAIL, %0d of %0d control outputs unknown after reset", unknown_count.size(),
             TOP_OUTPUTS + LANES * LANE_OUTPUTS);
    end
    $finish;
  end

endmodule
