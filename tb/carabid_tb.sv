module carabid_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import carabid_tb_pkg::*;

  // CLOCKS AND RESETS

  logic   clk = 1'b0;
  logic   test_clk = 1'b0;
  logic   tck = 1'b0;
  logic   rst_n = 1'b0;       // both resets are asserted from power-up
  logic   trst_n = 1'b0;
  logic   test_clock_on = 1'b0;
  logic   clock_on = 1'b1;    // clk holds low while this is 0
  longint cycle = 0;
  longint reset_cycle = 3;    // outputs are judged once the power-up reset has acted
  real    period_ns = 8.695;

  // DUT PORTS

  logic [3:0][23:0] pix_data;
  logic [3:0]  pix_valid;
  logic [3:0]  pix_sol;
  logic [3:0]  pix_sof;
  logic [31:0] param_tdata;
  logic        param_tvalid;
  logic        param_tlast;
  logic        param_tready;
  logic [31:0] out_tdata;
  logic        out_tvalid;
  logic        out_tready;
  logic        out_tlast;
  logic [1:0]  out_tuser;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode = 1'b0;
  logic [31:0] scan_out;

  carabid dut (
    .clk          (clk),
    .test_clk     (test_clk),
    .rst_n        (rst_n),
    .pix0_data    (pix_data[0]),
    .pix0_valid   (pix_valid[0]),
    .pix0_sol     (pix_sol[0]),
    .pix0_sof     (pix_sof[0]),
    .pix1_data    (pix_data[1]),
    .pix1_valid   (pix_valid[1]),
    .pix1_sol     (pix_sol[1]),
    .pix1_sof     (pix_sof[1]),
    .pix2_data    (pix_data[2]),
    .pix2_valid   (pix_valid[2]),
    .pix2_sol     (pix_sol[2]),
    .pix2_sof     (pix_sof[2]),
    .pix3_data    (pix_data[3]),
    .pix3_valid   (pix_valid[3]),
    .pix3_sol     (pix_sol[3]),
    .pix3_sof     (pix_sof[3]),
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
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (32'd0),
    .scan_out     (scan_out)
  );

  // BENCH UNITS

  pixel_source u_pixels (
    .clk       (clk),
    .cycle_now (cycle),
    .pix_data  (pix_data),
    .pix_valid (pix_valid),
    .pix_sol   (pix_sol),
    .pix_sof   (pix_sof)
  );

  param_source u_params (
    .clk            (clk),
    .param_tready   (param_tready),
    .lenslet_starts (u_pixels.lenslet_starts),
    .beats_sent     (u_pixels.beats_sent),
    .cycle_now      (cycle),
    .param_tdata    (param_tdata),
    .param_tvalid   (param_tvalid),
    .param_tlast    (param_tlast)
  );

  out_checker u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tlast  (out_tlast),
    .out_tuser  (out_tuser),
    .out_tready (out_tready)
  );

  tap_master u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .cycle_now (cycle),
    .tms       (tms),
    .tdi       (tdi)
  );

  // RUN STATE

  string        test_name;
  frame_entry_t frames [FRAME_ENTRIES];
  int           frame_index;     // first frame of the current segment
  int           errors;
  longint       watchdog_limit;
  logic [3:0]   current_ir;
  logic         run_bit;
  logic         clear_bit;

  // CLOCK GENERATION

  initial begin
    int  period_ps;
    int  high_ps;

    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(high_ps) / 1000.0);
      clk = clock_on;
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #10.0;
      if (test_clock_on) begin
        test_clk = ~test_clk;
      end
    end
  end

  // The phase of tck against clk is drawn once per run
  initial begin
    #(real'($urandom % 40000) / 1000.0);
    forever begin
      #20.0;
      tck = ~tck;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // BIST START
  // param_tready falls in the first cycle of a BIST run. With release_on_start the held
  // pixel job sends its first beat in the cycle after that.
  logic    watch_start = 1'b0;
  logic    release_on_start = 1'b0;
  realtime edge_ns;
  realtime start_ns;
  longint  start_cycle;

  always @(posedge clk) begin
    edge_ns = $realtime;
  end

  always @(negedge clk) begin
    if (watch_start && param_tready === 1'b0) begin
      watch_start = 1'b0;
      start_ns = edge_ns;
      start_cycle = cycle;
      if (release_on_start) begin
        u_pixels.release_cycle = cycle + 1;
        release_on_start = 1'b0;
      end
    end
  end

  // WATCHDOG AND RESET CHECKS

  always @(posedge clk) begin
    if (watchdog_limit > 0 && cycle > watchdog_limit) begin
      $display("ERROR watchdog: %s still running after %0d cycles, output at frame %0d row %0d",
               test_name, cycle, u_output.segment_first + u_output.frame_number, u_output.row);
      finish_run();
    end
    if (!rst_n && cycle >= reset_cycle) begin
      if (param_tready !== 1'b0) begin
        fail("param_tready is not low in reset");
      end
      if (out_tvalid !== 1'b0) begin
        fail("out_tvalid is not low in reset");
      end
    end
  end

  // REPORTING

  task automatic fail(input string message);
    errors++;
    if (errors <= 50) begin
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
    end
  endtask

  function automatic int total_errors();
    return errors + u_output.errors + u_params.errors + u_tap.errors;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0 && (watchdog_limit == 0 || cycle <= watchdog_limit)) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors (bench %0d, output %0d, parameters %0d, tap %0d)", total_errors(),
               errors, u_output.errors, u_params.errors, u_tap.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // RESET CONTROL

  task automatic power_up(input logic stream_now);
    @(negedge clk);
    u_params.hold = !stream_now;
    wait_cycles(16);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    current_ir = IR_IDCODE;
    run_bit = 1'b0;
    clear_bit = 1'b0;
    u_pixels.clear_count();
    u_output.begin_segment(frame_index);
  endtask

  // Exactly the given number of rising clk edges see rst_n low. With
  // first_access the pixel stream starts a frame in the first cycle after release.
  task automatic core_reset(input int length, input logic next_segment,
                            input logic first_access = 1'b0);
    stop_play();
    if (clk) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    reset_cycle = cycle;
    u_pixels.stop();
    u_output.suspend();
    if (next_segment) begin
      u_params.hold = 1'b0;
      u_params.restart_stream();
    end
    wait_cycles(length - 1);
    @(posedge clk);
    if (first_access) begin
      u_pixels.send_rows(16'hFFFF, 0, 1);
    end
    @(negedge clk);
    rst_n = 1'b1;
    u_pixels.clear_count();
    if (next_segment) begin
      u_output.begin_segment(frame_index);
    end
  endtask

  task automatic tap_reset(input int length);
    trst_n = 1'b0;
    #(40.0 * length);
    trst_n = 1'b1;
    current_ir = IR_IDCODE;
    run_bit = 1'b0;
    clear_bit = 1'b0;
  endtask

  // TAP ACCESS

  task automatic tap_select(input logic [3:0] instruction);
    if (current_ir != instruction) begin
      u_tap.select(instruction);
      current_ir = instruction;
    end
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [31:0] value;

    tap_select(IR_BIST_STATUS);
    u_tap.scan_dr(16, 32'd0, value);
    status = value[15:0];
  endtask

  task automatic read_err_status(output logic [19:0] status);
    logic [31:0] value;

    tap_select(IR_ERR_STATUS);
    u_tap.scan_dr(20, 32'd0, value);
    status = value[19:0];
  endtask

  task automatic write_control(input logic run, input logic clear);
    logic [31:0] captured;

    tap_select(IR_BIST_CTRL);
    u_tap.scan_dr(2, {30'd0, clear, run}, captured);
    if (captured[1:0] !== {clear_bit, run_bit}) begin
      fail($sformatf("BIST_CTRL captured %b, expected %b", captured[1:0], {clear_bit, run_bit}));
    end
    run_bit = run;
    clear_bit = clear;
  endtask

  task automatic check_idcode_after_reset();
    logic [31:0] value;

    u_tap.read_after_reset(32, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after trst_n reads %08h", value));
    end
  endtask

  task automatic expect_status(input logic done, input logic busy, input string when);
    logic [15:0] status;

    read_status(status);
    if (status[0] !== done || status[1] !== busy || (done && status[15:2] !== 14'd0)) begin
      fail($sformatf("BIST_STATUS %04h %s, expected done %b busy %b", status, when, done, busy));
    end
  endtask

  task automatic check_errors(input logic [19:0] expected, input string when,
                              input logic [19:0] optional = '0);
    logic [19:0] status;

    read_err_status(status);
    if (optional != 0) begin
      $display("ERR_STATUS %05h %s, expected %05h with any of %05h", status, when, expected,
               optional);
    end
    if ((status & expected) !== expected || (status & ~(expected | optional)) !== 20'd0) begin
      if (optional != 0) begin
        fail($sformatf("ERR_STATUS %05h %s, expected %05h, and bits of %05h allowed", status,
                       when, expected, optional));
      end else begin
        fail($sformatf("ERR_STATUS %05h %s, expected %05h", status, when, expected));
      end
    end
    if (status !== 20'd0) begin
      write_control(run_bit, 1'b1);
      write_control(run_bit, 1'b0);
      read_err_status(status);
      if (status !== 20'd0) begin
        fail($sformatf("ERR_STATUS %05h after error clear", status));
      end
    end
  endtask

  // BIST

  task automatic start_bist();
    if (run_bit) begin
      write_control(1'b0, clear_bit);
    end
    write_control(1'b1, clear_bit);
  endtask

  // The parameter stream must be idle, so that param_tready falls only for BIST
  task automatic start_bist_watched(input logic release_pixels);
    tap_select(IR_BIST_CTRL);
    if (param_tready !== 1'b1 || param_tvalid) begin
      fail("parameter stream not idle before a watched BIST start");
    end
    start_ns = 0;
    start_cycle = 0;
    release_on_start = release_pixels;
    watch_start = 1'b1;
    start_bist();
  endtask

  // Short scans of the done bit alone, for the end of the march
  task automatic wait_march_done(input int limit, output realtime done_ns);
    logic [31:0] value;
    longint      start;

    tap_select(IR_BIST_STATUS);
    start = cycle;
    done_ns = 0;
    while (cycle - start < longint'(limit)) begin
      u_tap.scan_dr(1, 32'd0, value);
      if (value[0] === 1'b1) begin
        done_ns = u_tap.capture_ns;
        break;
      end
    end
    if (done_ns == 0) begin
      fail($sformatf("BIST done not seen after %0d cycles", limit));
    end
  endtask

  // Poll until the run and the zero sweep after it are over
  task automatic wait_bist_done(input int limit, output logic [15:0] status,
                                output longint done_cycle);
    longint start;

    start = cycle;
    status = '0;
    done_cycle = 0;
    while (cycle - start < longint'(limit)) begin
      read_status(status);
      if (status[0] === 1'b1 && status[1] === 1'b0) begin
        done_cycle = u_tap.capture_cycle;
        break;
      end
    end
    if (done_cycle == 0) begin
      fail($sformatf("BIST not done after %0d cycles, status %04h", limit, status));
    end else if (status[15:2] !== 14'd0) begin
      fail($sformatf("BIST fail bits %014b", status[15:2]));
    end
  endtask

  task automatic wait_bist_busy();
    logic [15:0] status;
    longint      start;

    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > 5000) begin
        fail("BIST never showed busy");
        break;
      end
    end while (status[1] !== 1'b1);
  endtask

  // The top's two buffers alone need 2,560 March steps, so no word may pass before that
  task automatic check_stream_closed(input longint started);
    if (u_params.first_accept_cycle != 0 && u_params.first_accept_cycle < started + 2560) begin
      fail($sformatf("parameter word taken %0d cycles after BIST started",
                     u_params.first_accept_cycle - started));
    end
  endtask

  // BIST as a segment restart: the stream waits behind param_tready meanwhile.
  // With window, the run prints when its march starts and ends.
  task automatic bist_restart(output longint cycles_taken, input logic window = 1'b0);
    logic [15:0] status;
    longint      done_cycle;
    longint      started;
    realtime     done_ns;

    stop_play();
    if (window) begin
      start_bist_watched(1'b0);
    end else begin
      start_bist();
    end
    started = u_tap.update_cycle;
    wait_bist_busy();
    if (window) begin
      wait_march_done(40000, done_ns);
      if (start_ns == 0) begin
        fail("param_tready never fell for the BIST start");
      end
      $display("FIGURE bist_start_ns %0.3f", start_ns);
      $display("FIGURE bist_end_ns %0.3f", done_ns);
    end
    u_output.suspend();
    if (u_params.hold) begin
      u_params.hold = 1'b0;
    end else begin
      u_params.restart_stream();
    end
    wait_bist_done(40000, status, done_cycle);
    check_stream_closed(started);
    cycles_taken = done_cycle - started;
    u_pixels.clear_count();
    u_output.begin_segment(frame_index);
    wait_cycles(600);
  endtask

  // FRAME PLAYER

  // A held frame waits before the first beat of its last lenslet row
  function automatic int hold_row(input int f);
    return ROWS_PER_LENSLET * (int'(frames[f].lenslet_rows) - 1);
  endfunction

  logic play_request = 1'b0;
  logic play_busy = 1'b0;
  logic play_abort = 1'b0;
  int   play_first;
  int   play_last;
  int   play_frame;
  int   frame_jobs [FRAME_ENTRIES];   // pixel jobs queued up to the end of each frame

  function automatic int segment_last(input int first);
    int last;

    last = first;
    while (frames[last + 1].lenslet_rows != 0 && !frames[last + 1].flags[FLAG_SEGMENT]) begin
      last++;
    end
    return last;
  endfunction

  initial begin
    forever begin
      wait (play_request);
      play_request = 1'b0;
      play_busy = 1'b1;
      for (int f = play_first; f <= play_last && !play_abort; f++) begin
        int rows;
        int first;
        int lagged;
        int held;

        play_frame = f;
        rows = ROWS_PER_LENSLET * int'(frames[f].lenslet_rows);
        if (frames[f].cut_rows != 0) begin
          rows = rows - ROWS_PER_LENSLET + int'(frames[f].cut_rows);
        end

        // Held until the output has sent start_after frames
        while (u_output.frames_done < int'(frames[f].start_after) && !play_abort) begin
          @(negedge clk);
        end

        // The first row of a WAIT frame goes out before the frames ahead of it are done
        first = 0;
        if (frames[f].flags[FLAG_WAIT] && f > play_first) begin
          u_pixels.send_rows(frames[f].seed, 0, 1);
          u_pixels.wait_sent();
          while (u_output.frames_done < f - play_first && !play_abort) begin
            @(negedge clk);
          end
          first = 1;
        end

        held = frames[f].flags[FLAG_HOLD] ? hold_row(f) : rows;
        lagged = held;
        if (frames[f].lag_groups != 0 && frames[f].lag_from != LAG_CONTINUES) begin
          lagged = ROWS_PER_LENSLET * int'(frames[f].lag_from);
        end
        if (!play_abort && first < lagged) begin
          u_pixels.send_rows(frames[f].seed, first, lagged - first, 4'd0, 0, 1'b0,
                             lagged == rows ? int'(frames[f].cut_beats) : 0,
                             int'(frames[f].row_beats), frames[f].full_rows,
                             frames[f].short_runs);
        end
        if (!play_abort && lagged < held) begin
          u_pixels.send_rows(frames[f].seed, lagged, held - lagged, frames[f].lag_groups,
                             int'(frames[f].lag_cycles), 1'b0,
                             held == rows ? int'(frames[f].cut_beats) : 0,
                             int'(frames[f].row_beats), frames[f].full_rows,
                             frames[f].short_runs);
        end
        if (!play_abort && held < rows) begin
          u_pixels.send_rows(frames[f].seed, held, rows - held, 4'd0, 0, 1'b1,
                             int'(frames[f].cut_beats), int'(frames[f].row_beats),
                             frames[f].full_rows, frames[f].short_runs);
        end
        frame_jobs[f] = u_pixels.jobs_queued;

        // The groups are in step again before a frame that does not keep the lag, and after
        // rows that some groups end early
        if (frames[f].lag_groups != 0
            && (f == play_last || frames[f + 1].lag_from != LAG_CONTINUES)) begin
          u_pixels.wait_sent();
        end
        if (uneven_rows(f)) begin
          u_pixels.wait_sent();
        end
      end
      u_pixels.wait_sent();
      play_busy = 1'b0;
    end
  end

  function automatic logic uneven_rows(input int f);
    for (int i = 0; i < SHORT_RUNS; i++) begin
      if (frames[f].short_runs[i].rows != 0 && frames[f].short_runs[i].groups != 4'hF) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic stop_play();
    if (play_busy || play_request) begin
      play_abort = 1'b1;
      u_pixels.stop();
      while (play_busy || play_request) begin
        @(negedge clk);
      end
      play_abort = 1'b0;
    end
    u_pixels.stop();
  endtask

  task automatic play_segment();
    for (int f = 0; f < FRAME_ENTRIES; f++) begin
      frame_jobs[f] = 32'h7FFF_FFFF;
    end
    play_first = frame_index;
    play_last = segment_last(frame_index);
    play_request = 1'b1;
    @(negedge clk);
  endtask

  // Wait until every checked frame of the segment has been seen
  task automatic wait_checks();
    for (int f = frame_index; f <= segment_last(frame_index); f++) begin
      int rows;

      if (frames[f].flags[FLAG_CHECK] || frames[f].flags[FLAG_FULL]) begin
        rows = frames[f].flags[FLAG_FULL] ? OUTPUT_ROWS : int'(frames[f].checked_rows);
        while (u_output.rows_seen(f - frame_index) < rows) begin
          @(negedge clk);
        end
      end
    end
  endtask

  function automatic logic [19:0] segment_errors();
    logic [19:0] bits;

    bits = '0;
    for (int f = frame_index; f <= segment_last(frame_index); f++) begin
      bits |= frames[f].errors;
    end
    return bits;
  endfunction

  function automatic logic [19:0] segment_optional();
    logic [19:0] bits;

    bits = '0;
    for (int f = frame_index; f <= segment_last(frame_index); f++) begin
      bits |= frames[f].optional_errors;
    end
    return bits;
  endfunction

  task automatic finish_segment();
    wait_checks();
    stop_play();
    check_errors(segment_errors(), $sformatf("after segment from frame %0d", frame_index),
                 segment_optional());
    frame_index = segment_last(frame_index) + 1;
  endtask

  task automatic wait_row(input int row);
    while (u_pixels.current_row < row) begin
      @(negedge clk);
    end
  endtask

  // The output is held off from a frame's stall row until every pixel of the segment is sent.
  // ERR_STATUS must then hold every error of the segment, so all of them came while that
  // frame was being sent.
  task automatic stall_output();
    logic [19:0] status;

    for (int f = frame_index; f <= segment_last(frame_index); f++) begin
      if (frames[f].stall_row != 0) begin
        while (u_output.rows_seen(f - frame_index) < int'(frames[f].stall_row)) begin
          @(negedge clk);
        end
        if (u_output.frame_number != f - frame_index) begin
          fail($sformatf("frame %0d was sent before its stall row %0d", f, frames[f].stall_row));
        end
        u_output.ready_percent = 0;
        while (play_busy) begin
          @(negedge clk);
        end
        wait_cycles(256);
        read_err_status(status);
        if ((status & segment_errors()) !== segment_errors()
            || (status & ~(segment_errors() | segment_optional())) !== 20'd0) begin
          fail($sformatf("ERR_STATUS %05h before the output resumed in frame %0d, expected %05h%s",
                         status, f, segment_errors(), segment_optional() == 0 ? "" :
                         $sformatf(", and bits of %05h allowed", segment_optional())));
        end
        $display("output held in frame %0d from row %0d until cycle %0d", f, frames[f].stall_row,
                 cycle);
        u_output.ready_percent = 100;
      end
    end
  endtask

  // SCENARIOS

  // Every segment after the first starts from a core reset
  task automatic run_plain();
    power_up(1'b1);
    while (frames[frame_index].lenslet_rows != 0) begin
      if (frame_index != 0) begin
        core_reset(4, 1'b1);
      end
      wait_cycles(1024);
      play_segment();
      stall_output();
      wait_checks();
      $display("segment from frame %0d: shortest rows %0d %0d %0d %0d cycles", frame_index,
               u_pixels.shortest_row[0], u_pixels.shortest_row[1], u_pixels.shortest_row[2],
               u_pixels.shortest_row[3]);
      finish_segment();
    end
  endtask

  task automatic run_workload();
    logic [19:0] status;
    longint      window_first;
    longint      window_last;
    longint      clean_until;
    longint      counted;
    logic        error_seen;
    real         window;
    real         workload_start_ns;

    power_up(1'b1);
    wait_cycles(1024);
    workload_start_ns = $realtime;
    play_segment();

    // Poll ERR_STATUS through the measured frame and one poll beyond it
    clean_until = 0;
    error_seen = 1'b0;
    while (u_pixels.jobs_done == 0) begin
      read_err_status(status);
      if (status !== 20'd0 && !error_seen) begin
        error_seen = 1'b1;
        $display("ERR_STATUS %05h first seen at cycle %0d, lenslet row %0d", status,
                 u_tap.capture_cycle, u_pixels.current_row / ROWS_PER_LENSLET);
      end
      if (!error_seen) begin
        clean_until = u_tap.capture_cycle;
      end
    end
    read_err_status(status);
    if (status === 20'd0 && !error_seen) begin
      clean_until = u_tap.capture_cycle;
    end

    $display("FIGURE workload_start_ns %0.3f", workload_start_ns);
    $display("FIGURE workload_end_ns %0.3f", $realtime);

    window_first = u_pixels.done_first_cycle;
    window_last = u_pixels.done_last_cycle;
    window = real'(window_last - window_first + 1);
    counted = (clean_until >= window_last) ? window_last - window_first + 1
            : (clean_until >= window_first) ? clean_until - window_first : 0;
    $display("FIGURE pixels_per_cycle %0.3f", 8.0 * real'(counted) / window);
    $display("FIGURE lane_pixels_per_cycle %0.3f", 2.0 * real'(counted) / window);
    if (counted != window_last - window_first + 1) begin
      fail($sformatf("errors flagged during the measured frame, ERR_STATUS %05h", status));
    end

    finish_segment();
  endtask

  task automatic run_resets();
    logic [15:0] status;
    logic [31:0] value;

    power_up(1'b1);

    // rst_n alone in mid-frame
    wait_cycles(1024);
    tap_select(IR_BIST_STATUS);
    play_segment();
    wait_row(16);
    check_errors(segment_errors(), "before the mid-frame reset");
    tap_select(IR_BIST_STATUS);
    wait_row(40);
    frame_index = segment_last(frame_index) + 1;
    // The first cycle after release carries a pixel frame start and a parameter word, and
    // another frame start follows in the lanes' zero sweep, once the core has left reset
    core_reset(4, 1'b1, 1'b1);
    u_pixels.wait_sent();
    u_pixels.send_rows(16'hFFFF, 0, 1);
    u_pixels.wait_sent();
    u_pixels.clear_count();
    wait_cycles(188);
    u_tap.scan_dr(16, 32'd0, value);
    if (value[1:0] !== 2'b00) begin
      fail($sformatf("BIST_STATUS %04h after rst_n alone", value[15:0]));
    end
    wait_cycles(324);
    play_segment();
    finish_segment();

    // Minimum-length resets against the run bit crossing into clk
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 8; delay++) begin
        logic use_core;
        logic use_tap;

        use_core = kind != 1;
        use_tap = kind != 0;
        if (run_bit) begin
          write_control(1'b0, 1'b0);
          wait_cycles(32);
        end
        tap_select(IR_BIST_CTRL);
        u_tap.update_cycle = 0;
        fork
          write_control(1'b1, 1'b0);
          begin
            while (u_tap.update_cycle == 0) begin
              @(negedge clk);
            end
            while (cycle < u_tap.update_cycle + longint'(delay)) begin
              @(negedge clk);
            end
            fork
              if (use_core) core_reset(4, 1'b0);
              if (use_tap) tap_reset(2);
            join
          end
        join
        if (use_tap) begin
          check_idcode_after_reset();
          current_ir = IR_IDCODE;
          run_bit = 1'b0;
        end
        wait_cycles(700);
        read_status(status);
        if (status[0] !== 1'b0 || (use_core && status[1] !== 1'b0)) begin
          fail($sformatf("BIST_STATUS %04h after reset kind %0d at cycle %0d of the crossing",
                         status, kind, delay));
        end
        while (status[1] === 1'b1) begin
          read_status(status);
        end
      end
    end

    // A core reset ends the series and starts the last segment
    core_reset(4, 1'b1);
    wait_cycles(1024);
    play_segment();
    finish_segment();
    stopped_clock_reset();
  endtask

  // Both clocks stop while lane 0 renders its frame 2. In test mode rst_n bypasses the
  // synchronizer, so the core leaves this reset without a clock edge, and the first edges
  // after it must raise no error. Updates come in bursts of about six cycles a lenslet, so
  // the clocks stop at six points three cycles apart.
  task automatic stopped_clock_reset();
    int done;

    u_output.suspend();
    for (int offset = 0; offset < 18; offset += 3) begin
      done = u_pixels.jobs_done;
      u_pixels.send_rows(16'h0B0B, 0, 1);
      u_pixels.send_rows(16'h0C0C, 0, 1);
      u_pixels.send_rows(16'h0D0D, 0, 18);
      while (u_pixels.jobs_done < done + 2) begin
        @(negedge clk);
      end
      wait_cycles(2);
      wait_row(17);
      wait_cycles(128 + offset);
      clock_on = 1'b0;
      #(2.0 * period_ns);
      test_mode = 1'b1;
      #20.0;
      rst_n = 1'b0;
      reset_cycle = cycle;
      #80.0;
      rst_n = 1'b1;
      #20.0;
      clock_on = 1'b1;
      u_pixels.stop();
      test_clock_on = 1'b1;
      repeat (32) @(negedge test_clk);
      check_errors(20'd0, $sformatf("after a reset with the clocks stopped at cycle %0d",
                                    reset_cycle));

      // Back to functional mode
      @(negedge clk);
      rst_n = 1'b0;
      reset_cycle = cycle;
      wait_cycles(2);
      test_mode = 1'b0;
      test_clock_on = 1'b0;
      wait_cycles(4);
      rst_n = 1'b1;
      wait_cycles(1024);
    end
  endtask

  task automatic trst_in_frame();
    logic [15:0] status;
    logic [31:0] value;

    wait_row(40);
    tap_reset(2);
    check_idcode_after_reset();
    expect_status(1'b0, 1'b0, "after trst_n alone");
    tap_select(IR_BIST_CTRL);
    u_tap.scan_dr(2, 32'd0, value);
    if (value[1:0] !== 2'b00) begin
      fail($sformatf("BIST_CTRL %b after trst_n", value[1:0]));
    end
  endtask

  // trst_n for two tck cycles in the middle of a scan, released between rising edges. The
  // controller must move by tms from the first edge after the release, with tms 1 and then
  // 0 as well as with tms 0 at once, and the scan after it must read IDCODE.
  task automatic trst_in_scan();
    logic [31:0] value;

    for (int first_tms = 1; first_tms >= 0; first_tms--) begin
      tap_select(IR_BYPASS);
      u_tap.enter_shift_dr(5);
      @(negedge tck);
      trst_n = 1'b0;
      repeat (2) @(negedge tck);
      u_tap.set_tms(1'(first_tms));
      trst_n = 1'b1;
      current_ir = IR_IDCODE;
      run_bit = 1'b0;
      clear_bit = 1'b0;
      u_tap.scan_dr_after_release(1'(first_tms), 32, value);
      if (value !== IDCODE_VALUE) begin
        fail($sformatf("IDCODE reads %08h in the scan right after trst_n, tms %0d at the first edge",
                       value, first_tms));
      end

      // A controller that lost edges is brought back in step for the checks after it
      u_tap.reset_by_tms();
    end
  endtask

  // Pause states, empty scans and scans joined by Update-DR
  task automatic tap_paths();
    logic [31:0] first;
    logic [31:0] second;
    logic [3:0]  captured;

    u_tap.select(IR_IDCODE);
    u_tap.scan_dr_twice(32, 32'hA5C3_0F96, first, 32'h5A3C_F069, second);
    if (first !== IDCODE_VALUE || second !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE scans joined by Update-DR read %08h and %08h", first, second));
    end
    u_tap.scan_dr_paused(32, 13, 32'h0, first);
    if (first !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE with a pause in Shift-DR reads %08h", first));
    end
    u_tap.capture_dr_only();
    u_tap.scan_ir_paused(IR_BYPASS, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR with a pause in Shift-IR gave %b", captured));
    end
    u_tap.scan_dr(8, 32'h0000_00B5, first);
    if (first[7:0] !== 8'h6A) begin
      fail($sformatf("BYPASS after a paused instruction scan shifts %02h", first[7:0]));
    end
    u_tap.capture_ir_only();
    u_tap.scan_dr(32, 32'd0, first);
    if (first !== IDCODE_VALUE) begin
      fail($sformatf("instruction taken from Capture-IR alone reads %08h, not IDCODE", first));
    end
    current_ir = IR_IDCODE;
  endtask

  task automatic run_tap();
    logic [31:0] value;
    longint      cycles_taken;

    test_clock_on = 1'b1;
    power_up(1'b0);
    check_idcode_after_reset();

    // Instructions and register lengths
    u_tap.select(IR_IDCODE);
    current_ir = IR_IDCODE;
    u_tap.scan_dr(32, 32'd0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %08h", value));
    end
    for (int code = 0; code < 16; code++) begin
      if (code >= 5 || code == 0) begin
        u_tap.select(code[3:0]);
        u_tap.scan_dr(8, 32'h0000_00B5, value);
        if (value[7:0] !== 8'h6A) begin
          fail($sformatf("instruction %b shifts %02h, not one-bit bypass", code[3:0], value[7:0]));
        end
      end
    end
    current_ir = 4'b1111;
    tap_paths();
    trst_in_scan();
    expect_status(1'b0, 1'b0, "after power-up");

    // Dispatch has passed row 0 with no block, because the stream waits for BIST
    check_errors(20'd1 << ERR_UNDERRUN, "after power-up with no parameter stream");
    u_tap.reset_by_tms();
    current_ir = IR_IDCODE;
    u_tap.scan_dr(32, 32'd0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after Test-Logic-Reset by tms reads %08h", value));
    end

    // Odd number of runs, then trst_n alone with a frame running
    bist_restart(cycles_taken);
    play_segment();
    trst_in_frame();
    finish_segment();

    // Even number of runs
    bist_restart(cycles_taken);
    play_segment();
    trst_in_frame();
    finish_segment();
  endtask

  // In test mode test_clk runs the core and the wrappers hold BIST_EN low, so
  // every March read sees stale data and all 14 fail bits must set
  task automatic test_mode_bist();
    logic [15:0] status;
    longint      started;
    longint      done_cycle;
    real         elapsed_ns;

    stop_play();
    u_output.suspend();
    u_params.hold = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    reset_cycle = cycle;
    wait_cycles(4);
    test_mode = 1'b1;
    repeat (4) @(negedge test_clk);
    rst_n = 1'b1;
    repeat (8) @(negedge test_clk);
    start_bist();
    started = u_tap.update_cycle;
    done_cycle = 0;
    while (cycle - started < 40000) begin
      read_status(status);
      if (status[0] === 1'b1 && status[1] === 1'b0) begin
        done_cycle = u_tap.capture_cycle;
        break;
      end
    end
    elapsed_ns = real'(done_cycle - started) * period_ns;
    if (done_cycle == 0) begin
      fail($sformatf("BIST in test mode not done, status %04h", status));
    end else if (status[15:2] !== 14'h3FFF) begin
      fail($sformatf("BIST in test mode gives fail bits %014b, expected all set", status[15:2]));
    end else if (elapsed_ns < 5120.0 * 20.0) begin
      fail($sformatf("BIST in test mode done after %0.0f ns, under 5,120 test_clk periods",
                     elapsed_ns));
    end

    // Back to functional mode
    @(negedge clk);
    rst_n = 1'b0;
    reset_cycle = cycle;
    wait_cycles(2);
    test_mode = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(16);
    expect_status(1'b0, 1'b0, "after the reset that ends test mode");
  endtask

  task automatic run_bist();
    logic [15:0] status;
    longint      first_run;
    longint      cycles_taken;
    longint      done_cycle;
    longint      restarted;

    test_clock_on = 1'b1;
    power_up(1'b0);
    wait_cycles(1024);
    expect_status(1'b0, 1'b0, "after power-up");
    check_errors(20'd1 << ERR_UNDERRUN, "after power-up with no parameter stream");

    // Full run on all macros
    bist_restart(first_run, 1'b1);
    $display("FIGURE bist_cycles %0d", first_run);
    play_segment();
    finish_segment();

    // Second run reports nothing of the first, then a core reset aborts it
    write_control(1'b0, 1'b0);
    expect_status(1'b0, 1'b0, "with the run bit low after a finished run");
    write_control(1'b1, 1'b0);
    read_status(status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("BIST_STATUS %04h right after the second start", status));
    end
    wait_bist_busy();
    wait_cycles(1500);
    core_reset(4, 1'b1);
    wait_cycles(700);
    expect_status(1'b0, 1'b0, "after the aborting reset");
    wait_cycles(324);
    play_segment();
    finish_segment();

    // A rising edge in mid-run restarts it
    stop_play();
    start_bist();
    wait_bist_busy();
    u_output.suspend();
    u_params.restart_stream();
    wait_cycles(2000);
    write_control(1'b0, 1'b0);
    read_status(status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("BIST_STATUS %04h with the run bit low in mid-run", status));
    end
    write_control(1'b1, 1'b0);
    restarted = u_tap.update_cycle;
    wait_bist_done(40000, status, done_cycle);
    check_stream_closed(restarted);
    if (done_cycle - restarted < first_run - 500) begin
      fail($sformatf("restarted run ended %0d cycles after its edge, a full run takes %0d",
                     done_cycle - restarted, first_run));
    end
    u_pixels.clear_count();
    u_output.begin_segment(frame_index);
    wait_cycles(600);
    play_segment();
    finish_segment();
    expect_status(1'b1, 1'b0, "long after the restarted run");
    test_mode_bist();
  endtask

  task automatic run_packets();
    power_up(1'b1);
    wait_cycles(1024);
    play_segment();
    finish_segment();

    // Core reset in mid-packet
    core_reset(4, 1'b1);
    wait_cycles(1024);
    play_segment();
    while (!u_params.at_reset_point()) begin
      @(negedge clk);
    end
    check_errors(segment_errors(), "before the reset in mid-packet");
    wait_row(40);
    frame_index = segment_last(frame_index) + 1;
    core_reset(4, 1'b1);
    wait_cycles(1024);
    play_segment();
    finish_segment();

    // Second blocks for stored rows
    core_reset(4, 1'b1);
    wait_cycles(1024);
    play_segment();
    finish_segment();
  endtask

  task automatic release_output();
    wait_cycles(2000);
    u_output.ready_percent = 60;
    wait_cycles(20000);
    u_output.ready_percent = 100;
  endtask

  // Frame 1 is held off only once frame 0 has gone out, so its slot-full
  // errors come while the lanes drain a frame of odd parity. Then frames of one
  // lenslet row back to back, which leave the lanes frames ahead of the drain.
  task automatic run_backpressure();
    power_up(1'b1);
    wait_cycles(1024);
    u_output.ready_percent = 0;
    play_segment();
    while (u_pixels.jobs_done < frame_jobs[frame_index]) begin
      @(negedge clk);
    end
    release_output();
    while (u_output.frames_done < 1) begin
      @(negedge clk);
    end
    u_output.ready_percent = 0;
    while (u_pixels.jobs_done < frame_jobs[frame_index + 1]) begin
      @(negedge clk);
    end
    release_output();
    finish_segment();

    core_reset(4, 1'b1);
    wait_cycles(1024);
    play_segment();
    finish_segment();
  endtask

  // Lanes out of step: a lane that runs more than a lenslet row ahead gets its records late.
  // The last frame holds lane 3's stream before a lenslet row whose records it has not got,
  // and BIST starts one cycle before that row's first beat, so the row must never start.
  task automatic run_skew();
    logic [15:0] status;
    longint      done_cycle;
    int          held;
    logic        ahead;

    power_up(1'b1);
    wait_cycles(1024);
    play_segment();
    finish_segment();

    core_reset(4, 1'b1);
    wait_cycles(1024);
    play_segment();
    wait_checks();
    held = segment_last(frame_index);
    while (!u_pixels.holding()) begin
      @(negedge clk);
    end
    check_errors(segment_errors(), "before the BIST start in mid-frame");
    u_params.hold = 1'b1;
    start_bist_watched(1'b1);
    while (u_pixels.holding() && (start_cycle == 0 || cycle < start_cycle + 4)) begin
      @(negedge clk);
    end
    if (u_pixels.holding()) begin
      fail("the held lenslet row was not sent when BIST started");
    end
    ahead = 1'b0;
    for (int k = 0; k < 3; k++) begin
      ahead |= u_pixels.group_row[k] >= hold_row(held) - ROWS_PER_LENSLET;
    end
    if (ahead) begin
      fail("the trailing lanes had reached the lenslet row before the held one");
    end

    wait_bist_busy();
    stop_play();
    u_output.suspend();
    wait_bist_done(40000, status, done_cycle);
    wait_cycles(100);
    check_errors(20'd1 << ERR_UNDERRUN, "after BIST started on the first beat of a lenslet row");

    // Record errors after frames cut short
    frame_index = segment_last(frame_index) + 1;
    core_reset(4, 1'b1);
    wait_cycles(1024);
    play_segment();
    finish_segment();
  endtask

  // One group's row and frame starts lead the others' by skew cycles, or trail them when
  // skew is negative
  task automatic run_group_skew();
    int skew;

    if (!$value$plusargs("skew=%d", skew) || skew == 0) begin
      fail("run group_skew needs +skew= with a nonzero number of cycles");
      finish_run();
    end
    u_pixels.skew_groups = skew > 0 ? 4'b1110 : 4'b0001;
    u_pixels.skew_cycles = skew > 0 ? skew : -skew;
    run_plain();
    $display("last frame start of groups 1 to 3 came %0d %0d %0d cycles after group 0's",
             u_pixels.sof_cycle[1] - u_pixels.sof_cycle[0],
             u_pixels.sof_cycle[2] - u_pixels.sof_cycle[0],
             u_pixels.sof_cycle[3] - u_pixels.sof_cycle[0]);
    for (int k = 1; k < 4; k++) begin
      if (u_pixels.sof_cycle[k] - u_pixels.sof_cycle[0] != longint'(skew)) begin
        fail($sformatf("group %0d started its last frame %0d cycles after group 0, not %0d", k,
                       u_pixels.sof_cycle[k] - u_pixels.sof_cycle[0], skew));
      end
    end
  endtask

  // MAIN

  initial begin
    string path;
    string case_name;
    logic  script_overflow;

    errors = 0;
    frame_index = 0;
    watchdog_limit = 0;
    current_ir = IR_IDCODE;
    run_bit = 1'b0;
    clear_bit = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // A bad input comes as a copy of the case folder elsewhere
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/";
    end
    // Run group_skew sends run bound's case, and +case= gives a run another case
    case_name = test_name == "group_skew" ? "bound" : test_name;
    void'($value$plusargs("case=%s", case_name));
    path = {path, case_name, "/"};
    for (int i = 0; i < FRAME_ENTRIES; i++) begin
      frames[i] = '0;
    end
    $readmemh({path, "frames.hex"}, frames);
    u_params.load({path, "param.hex"}, script_overflow);
    u_output.load({path, "frames.hex"}, {path, "expect.hex"});
    if (frames[0].lenslet_rows == 0) begin
      fail($sformatf("no frames in %sframes.hex", path));
      finish_run();
    end
    if (script_overflow) begin
      fail($sformatf("%sparam.hex does not fit the parameter source", path));
      finish_run();
    end

    case (test_name)
      "workload":     watchdog_limit = 150_000;
      "depths":       watchdog_limit = 1_000_000;
      "config":       watchdog_limit = 850_000;
      "resets":       watchdog_limit = 450_000;
      "tap":          watchdog_limit = 150_000;
      "bist":         watchdog_limit = 200_000;
      "packets":      watchdog_limit = 480_000;
      "backpressure": watchdog_limit = 1_500_000;
      "skew":         watchdog_limit = 700_000;
      "ahead":        watchdog_limit = 2_400_000;
      "far":          watchdog_limit = 25_000_000;
      "bound":        watchdog_limit = 1_100_000;
      "slots":        watchdog_limit = 700_000;
      "short":        watchdog_limit = 1_900_000;
      "full_frame":   watchdog_limit = 1_200_000;
      "in_frame":     watchdog_limit = 700_000;
      "mid_row":      watchdog_limit = 600_000;
      "half_frame":   watchdog_limit = 900_000;
      "long_frame":   watchdog_limit = 1_200_000;
      "ready_half":   watchdog_limit = 1_200_000;
      "group_skew":   watchdog_limit = 1_100_000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    case (test_name)
      "workload":     run_workload();
      "resets":       run_resets();
      "tap":          run_tap();
      "bist":         run_bist();
      "packets":      run_packets();
      "backpressure": run_backpressure();
      "skew":         run_skew();
      "group_skew":   run_group_skew();
      "ready_half": begin
        u_output.ready_half = 1'b1;
        run_plain();
      end
      default:        run_plain();
    endcase
    finish_run();
  end

endmodule
