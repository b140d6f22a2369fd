// Patch generator that launches at most one accumulator word job a cycle.
module lane_patch_gen #(
  parameter int SAMPLERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  // STREAM POSITION
  input  logic [7:0]  beat_index,
  input  logic [10:0] row,
  input  logic [1:0]  row_seq,
  input  logic        row_sof,
  input  logic        row_over,

  // RECORDS
  output logic        swap,
  output logic [2:0]  swap_skip,        // lenslet rows passed before this one
  input  logic        next_ready,
  input  logic        current_valid,
  output logic [3:0]  read_index,
  input  logic [6:0]  read_dx,
  input  logic [11:0] read_step,
  input  logic [7:0]  read_focus,
  input  logic [15:0] read_py,
  input  logic [3:0]  read_ky,
  output logic        track_write,
  output logic [3:0]  track_index,
  output logic [15:0] track_py,
  output logic [3:0]  track_ky,

  // verilator lint_off UNUSEDSIGNAL
  input  logic        acc_phase,        // one sampler aligns at its output instead
  // verilator lint_on UNUSEDSIGNAL

  // WORD JOB
  output logic        job_valid,
  output logic        job_half,         // second sample of the job, one sampler only
  output logic [8:0]  job_row,
  output logic [7:0]  job_frame,
  output logic [3:0]  job_lenslet,
  output logic [2:0]  job_word,         // word within the lenslet, 0 to 5
  output logic [3:0]  job_fy,
  output logic [1:0]  job_ky_weight,
  output logic [7:0]  job_focus,
  output logic [4:0]  job_even_column,
  output logic [3:0]  job_even_fx,
  output logic [4:0]  job_odd_column,
  output logic [3:0]  job_odd_fx,
  output logic        job_frame_mark,
  output logic        job_row_mark,

  // ERRORS
  output logic        err_job_drop,
  output logic [7:0]  err_drop_frame,
  output logic        err_rec_missing,
  output logic [7:0]  err_missing_frame
);

  // Cycles from the launch decision to the update at the accumulator. The
  // sampler pipeline must keep to this.
  localparam int JOB_TO_UPDATE = 5;
  localparam logic UPDATE_PARITY = 1'(JOB_TO_UPDATE % 2);

  // One sampler reads the odd sample a cycle after the even one.
  localparam logic [8:0] HISTORY_REACH = (SAMPLERS == 1) ? 9'd14 : 9'd15;

  typedef enum logic [1:0] {
    ITEM_FRAME,
    ITEM_LENSLET,
    ITEM_ROW
  } item_t;

  // Weight factor codes of F / 64: 1, 3 and 4
  localparam logic [1:0] FACTOR_1 = 2'd0;
  localparam logic [1:0] FACTOR_3 = 2'd1;
  localparam logic [1:0] FACTOR_4 = 2'd2;

  function automatic logic [1:0] factor_code(input logic [3:0] k);
    if (k == 4'd0 || k == 4'd11) begin
      return FACTOR_1;
    end else if (k == 4'd1 || k == 4'd10) begin
      return FACTOR_3;
    end else begin
      return FACTOR_4;
    end
  endfunction

  // STREAM EVENTS
  logic [1:0]  seen_seq;
  logic        new_row;
  logic        row_waiting;     // a row has begun that the generator has not taken
  logic        row_lost;        // skipped, or past its frame's 2,048th row
  logic        lrow_start;
  logic        frame_start;
  logic        stream_started;
  logic [7:0]  stream_frame;    // frame of the newest row
  logic [7:0]  newest_frame;
  logic [2:0]  pend_frames;     // since the last row begin
  logic [2:0]  pend_lrows;
  logic [2:0]  pend_marks;
  logic        mark_open;       // lenslet row without its mark yet
  logic [2:0]  seen_frames;
  logic [2:0]  seen_lrows;
  logic [2:0]  seen_marks;
  logic        seen_open;
  logic [7:0]  beat_before;
  logic [7:0]  last_beat;       // of the row before the newest
  logic [7:0]  ended_beat;
  logic [7:0]  older_last;      // of the row before that
  logic [7:0]  older_beat;

  // ROW SEQUENCE
  logic        row_active;
  item_t       item_kind;
  logic [3:0]  item_lenslet;
  logic [2:0]  frames_due;
  logic [2:0]  marks_due;
  logic        item_last;
  logic        row_begin;
  logic [10:0] gen_row;
  logic        gen_over;
  logic [1:0]  gen_seq;
  logic [7:0]  gen_frame;

  // LENSLET STAGE
  logic        p1_valid;
  item_t       p1_kind;
  logic [3:0]  p1_lenslet;
  logic        p1_record;
  logic [6:0]  p1_dx;
  logic [11:0] p1_step;
  logic [7:0]  p1_focus;
  logic [15:0] p1_py;
  logic [3:0]  p1_ky;
  logic        p1_accept;
  logic        p1_fire;
  logic        p1_describe;

  logic [4:0]  cell_row;
  logic [5:0]  lenslet_row;
  logic [15:0] py_second;
  logic [15:0] py_third;
  logic [5:0]  reach_first;
  logic [5:0]  reach_second;
  logic        live_first;
  logic        take_first;
  logic        take_second;
  logic        emit_first;
  logic        emit_second;
  logic [3:0]  ky_second;
  logic [3:0]  ky_row0;
  logic [8:0]  out_row0;
  logic [8:0]  out_row1;
  logic [15:0] x_first;

  // DESCRIPTOR
  logic        d_valid;
  logic        d_frame_mark;
  logic        d_row_mark;
  logic [3:0]  d_lenslet;
  logic        d_two;
  logic [8:0]  d_row0;
  logic [8:0]  d_row1;
  logic [3:0]  d_fy0;
  logic [3:0]  d_fy1;
  logic [1:0]  d_weight0;
  logic [1:0]  d_weight1;
  logic [7:0]  d_focus;
  logic [15:0] d_x;
  logic [11:0] d_step;
  logic [1:0]  d_seq;
  logic [7:0]  d_frame;
  logic        d_pop;

  // GROUP BUILDER
  logic [1:0]  b_group;
  logic [15:0] b_x;
  logic        b_fire;
  logic [15:0] x_base;
  logic [8:0]  hi_odd;          // column and fraction of a sample
  logic [8:0]  hi_even;
  logic [8:0]  lo_odd;
  logic [8:0]  lo_even;
  logic [3:0]  hi_last_slot;
  logic [3:0]  lo_last_slot;

  // GROUP
  logic        n_valid;
  logic        n_frame_mark;
  logic        n_row_mark;
  logic [3:0]  n_lenslet;
  logic [1:0]  n_group;
  logic        n_two;
  logic [8:0]  n_row0;
  logic [8:0]  n_row1;
  logic [3:0]  n_fy0;
  logic [3:0]  n_fy1;
  logic [1:0]  n_weight0;
  logic [1:0]  n_weight1;
  logic [7:0]  n_focus;
  logic [1:0]  n_seq;
  logic [7:0]  n_frame;
  logic [8:0]  n_hi_even;       // column and fraction
  logic [8:0]  n_hi_odd;
  logic [8:0]  n_lo_even;
  logic [8:0]  n_lo_odd;
  logic [7:0]  n_hi_ready;      // beat that must have arrived
  logic [7:0]  n_lo_ready;
  logic [8:0]  n_hi_limit;      // last stream position at which the beats remain
  logic [8:0]  n_lo_limit;
  logic        n_accept;
  logic        n_pop;

  // LAUNCH
  logic [1:0]  job_count;
  logic        lower;
  logic        second_row;
  logic        last_job;
  logic        is_mark;
  logic [1:0]  lag;
  logic [8:0]  position;
  logic [7:0]  need_beat;
  logic        ready;
  logic        alive;
  logic        phase_ok;
  logic        slot_free;
  logic        launch;
  logic        drop;
  logic        short_row;
  logic        mark_go;
  logic        advance;

  // DROP ERROR
  logic        job_lost;
  logic        drop_held;
  logic [7:0]  drop_held_frame;
  logic        job_left;
  logic        skip_left;

  // STREAM EVENTS
  // Every row start of the stream is followed here, including the rows that
  // the generator skips, so swaps, marks and frame numbers keep to the stream.
  function automatic logic [2:0] count_up(input logic [2:0] count, input logic step);
    return (step && count != 3'd7) ? count + 3'd1 : count;
  endfunction

  assign new_row = row_seq != seen_seq;
  assign row_lost = new_row && (row_waiting || row_over);
  assign lrow_start = new_row && row[4:0] == 5'd0;
  assign frame_start = new_row && row_sof;
  assign newest_frame = !frame_start ? stream_frame : stream_started ? stream_frame + 8'd1 : 8'd0;

  assign seen_frames = count_up(pend_frames, frame_start);
  assign seen_lrows = count_up(pend_lrows, lrow_start);
  assign seen_marks = frame_start ? 3'd0 : count_up(pend_marks, lrow_start && mark_open);
  assign seen_open = lrow_start || mark_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_seq <= '0;
      row_waiting <= 1'b0;
      stream_started <= 1'b0;
      stream_frame <= '0;
      pend_frames <= '0;
      pend_lrows <= '0;
      pend_marks <= '0;
      mark_open <= 1'b0;
    end else if (!run) begin
      seen_seq <= row_seq;
      row_waiting <= 1'b0;
      stream_started <= 1'b0;
      pend_frames <= '0;
      pend_lrows <= '0;
      pend_marks <= '0;
      mark_open <= 1'b0;
    end else begin
      seen_seq <= row_seq;
      stream_frame <= newest_frame;
      if (frame_start) begin
        stream_started <= 1'b1;
      end
      if (row_begin) begin
        row_waiting <= 1'b0;
        pend_frames <= '0;
        pend_lrows <= '0;
        pend_marks <= '0;
        mark_open <= seen_open && row[4:0] != 5'd31;
      end else begin
        if (new_row) begin
          row_waiting <= 1'b1;
        end
        pend_frames <= seen_frames;
        pend_lrows <= seen_lrows;
        pend_marks <= seen_marks;
        mark_open <= seen_open;
      end
    end
  end

  // Last beats of the row that ended last and of the row before it
  assign ended_beat = new_row ? beat_before : last_beat;
  assign older_beat = new_row ? last_beat : older_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_before <= 8'd255;
      last_beat <= 8'd255;
      older_last <= 8'd255;
    end else begin
      beat_before <= beat_index;
      last_beat <= ended_beat;
      older_last <= older_beat;
    end
  end

  // ROW START
  // A row is taken once its first beat has arrived and the previous row has
  // left the lenslet stage. A generator that fell behind jumps to the newest row.
  assign row_begin = run && !row_active && !p1_valid && row_seq != gen_seq;
  assign swap = row_begin && seen_lrows != 3'd0;
  assign swap_skip = seen_lrows == 3'd0 ? 3'd0 : seen_lrows - 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_row <= '0;
      gen_over <= 1'b0;
      gen_seq <= '0;
      gen_frame <= '0;
    end else if (!run) begin
      gen_seq <= row_seq;
    end else if (row_begin) begin
      gen_row <= row;
      gen_over <= row_over;
      gen_seq <= row_seq;
      gen_frame <= newest_frame;
    end
  end

  // A skipped lenslet row also starts without its records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_rec_missing <= 1'b0;
      err_missing_frame <= '0;
    end else begin
      err_rec_missing <= swap && (!next_ready || swap_skip != 3'd0);
      err_missing_frame <= newest_frame;
    end
  end

  // ITEM SEQUENCE
  // Frame marks, owed lenslet-row marks, lenslets 0 to 15, then the
  // lenslet-row mark after the last sensor row of a lenslet row. A mark is
  // repeated for every frame or lenslet row that the stream passed while the
  // generator was behind.
  assign item_last = (item_kind == ITEM_ROW && marks_due == 3'd0)
                  || (item_kind == ITEM_LENSLET && item_lenslet == 4'd15 && gen_row[4:0] != 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      item_kind <= ITEM_FRAME;
      item_lenslet <= '0;
      frames_due <= '0;
      marks_due <= '0;
    end else if (!run) begin
      row_active <= 1'b0;
    end else if (row_begin) begin
      row_active <= 1'b1;
      if (seen_frames != 3'd0) begin
        item_kind <= ITEM_FRAME;
      end else if (seen_marks != 3'd0) begin
        item_kind <= ITEM_ROW;
      end else begin
        item_kind <= ITEM_LENSLET;
      end
      item_lenslet <= '0;
      frames_due <= seen_frames;
      marks_due <= seen_marks;
    end else if (row_active && p1_accept) begin
      if (item_last) begin
        row_active <= 1'b0;
      end else if (item_kind == ITEM_FRAME) begin
        frames_due <= frames_due - 3'd1;
        if (frames_due == 3'd1) begin
          item_kind <= marks_due != 3'd0 ? ITEM_ROW : ITEM_LENSLET;
        end
      end else if (item_kind == ITEM_ROW) begin
        marks_due <= marks_due - 3'd1;
        if (marks_due == 3'd1) begin
          item_kind <= ITEM_LENSLET;
        end
      end else if (item_lenslet == 4'd15) begin
        item_kind <= ITEM_ROW;
      end else begin
        item_lenslet <= item_lenslet + 4'd1;
      end
    end
  end

  assign read_index = item_lenslet;

  // LENSLET STAGE
  assign p1_accept = !p1_valid || p1_fire;
  assign p1_fire = p1_valid && (!p1_describe || !d_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (!run) begin
      p1_valid <= 1'b0;
    end else if (p1_accept) begin
      p1_valid <= row_active;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_accept) begin
      p1_kind <= item_kind;
      p1_lenslet <= item_lenslet;
      p1_record <= current_valid;
      p1_dx <= read_dx;
      p1_step <= read_step;
      p1_focus <= read_focus;
      p1_py <= read_py;
      p1_ky <= read_ky;
    end
  end

  // SAMPLE ROWS OF THIS SENSOR ROW
  // Sample row ky is rendered on cell row yi + 1, where the previous row
  // holds yi. Up to two sample rows share a sensor row above v = 4. A sample
  // row whose cell row has passed is consumed without jobs. A row past its
  // frame's 2,048th gives no jobs at all, because its count has wrapped and its
  // rows of lenslet row 0 may already be drained, but it still takes its items.
  assign cell_row = gen_row[4:0];
  assign lenslet_row = gen_row[10:5];
  assign py_second = p1_py + {3'd0, p1_step, 1'b0};
  assign py_third = p1_py + {2'd0, p1_step, 2'd0};
  assign reach_first = {1'b0, p1_py[15:11]} + 6'd1;
  assign reach_second = {1'b0, py_second[15:11]} + 6'd1;
  assign live_first = p1_kind == ITEM_LENSLET && p1_record && p1_ky <= 4'd11 && !gen_over;
  assign take_first = live_first && reach_first <= {1'b0, cell_row};
  assign take_second = take_first && p1_ky != 4'd0 && reach_second <= {1'b0, cell_row};
  assign ky_second = p1_ky - 4'd1;

  // Output rows -2, -1, 512 and 513 are never generated
  always_comb begin
    emit_first = take_first && reach_first == {1'b0, cell_row};
    emit_second = take_second && reach_second == {1'b0, cell_row};
    if (lenslet_row == 6'd0) begin
      emit_first = emit_first && p1_ky >= 4'd2;
      emit_second = emit_second && ky_second >= 4'd2;
    end
    if (lenslet_row == 6'd63) begin
      emit_first = emit_first && p1_ky <= 4'd9;
      emit_second = emit_second && ky_second <= 4'd9;
    end
  end

  assign ky_row0 = emit_first ? p1_ky : ky_second;
  assign out_row0 = {lenslet_row, 3'd0} + {5'd0, ky_row0} - 9'd2;
  assign out_row1 = {lenslet_row, 3'd0} + {5'd0, ky_second} - 9'd2;

  assign x_first = 16'd32768 + {{2{p1_dx[6]}}, p1_dx, 7'd0} - {1'b0, p1_step, 3'd0} - {3'd0, p1_step, 1'b0} - {4'd0, p1_step};

  assign p1_describe = p1_kind != ITEM_LENSLET || emit_first || emit_second;

  // TRACKING WRITE-BACK
  assign track_write = p1_fire && take_first;
  assign track_index = p1_lenslet;

  always_comb begin
    if (take_second) begin
      track_py = py_third;
      track_ky = p1_ky - 4'd2;
    end else if (take_first) begin
      track_py = py_second;
      track_ky = ky_second;
    end else begin
      track_py = p1_py;
      track_ky = p1_ky;
    end
  end

  // DESCRIPTOR
  // Taken only when empty. A descriptor spends at least three cycles in the
  // group builder, so this costs no throughput and keeps the launch decision
  // away from the lenslet stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (!run) begin
      d_valid <= 1'b0;
    end else if (p1_fire && p1_describe) begin
      d_valid <= 1'b1;
    end else if (d_pop) begin
      d_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_fire && p1_describe) begin
      d_frame_mark <= p1_kind == ITEM_FRAME;
      d_row_mark <= p1_kind == ITEM_ROW;
      d_lenslet <= p1_lenslet;
      d_two <= emit_first && emit_second;
      d_row0 <= out_row0;
      d_row1 <= out_row1;
      d_fy0 <= emit_first ? p1_py[10:7] : py_second[10:7];
      d_fy1 <= py_second[10:7];
      d_weight0 <= factor_code(ky_row0);
      d_weight1 <= factor_code(ky_second);
      d_focus <= p1_focus;
      d_x <= x_first;
      d_step <= p1_step;
      d_seq <= gen_seq;
      d_frame <= gen_frame;
    end
  end

  // GROUP BUILDER
  // Group g holds words 5 - 2g and 4 - 2g, that is kx 11 - 4g down to 8 - 4g,
  // spaced by 2 * step.
  assign x_base = b_group == 2'd0 ? d_x : b_x;
  assign hi_odd = x_base[15:7];
  assign hi_even = 9'((x_base + {3'd0, d_step, 1'b0}) >> 7);
  assign lo_odd = 9'((x_base + {2'd0, d_step, 2'd0}) >> 7);
  assign lo_even = 9'((x_base + {2'd0, d_step, 2'd0} + {3'd0, d_step, 1'b0}) >> 7);
  assign hi_last_slot = 4'((hi_even[8:4] + 5'd1) >> 1);
  assign lo_last_slot = 4'((lo_even[8:4] + 5'd1) >> 1);

  assign b_fire = d_valid && n_accept;
  assign d_pop = b_fire && (d_frame_mark || d_row_mark || b_group == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_group <= '0;
    end else if (!run) begin
      b_group <= '0;
    end else if (d_pop) begin
      b_group <= '0;
    end else if (b_fire) begin
      b_group <= b_group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (b_fire) begin
      b_x <= x_base + {1'b0, d_step, 3'd0};
    end
  end

  // GROUP
  assign n_accept = !n_valid || n_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_valid <= 1'b0;
    end else if (!run) begin
      n_valid <= 1'b0;
    end else if (n_accept) begin
      n_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_fire) begin
      n_frame_mark <= d_frame_mark;
      n_row_mark <= d_row_mark;
      n_lenslet <= d_lenslet;
      n_group <= b_group;
      n_two <= d_two;
      n_row0 <= d_row0;
      n_row1 <= d_row1;
      n_fy0 <= d_fy0;
      n_fy1 <= d_fy1;
      n_weight0 <= d_weight0;
      n_weight1 <= d_weight1;
      n_focus <= d_focus;
      n_seq <= d_seq;
      n_frame <= d_frame;
      n_hi_even <= hi_even;
      n_hi_odd <= hi_odd;
      n_lo_even <= lo_even;
      n_lo_odd <= lo_odd;
      n_hi_ready <= {d_lenslet, hi_last_slot};
      n_lo_ready <= {d_lenslet, lo_last_slot};
      n_hi_limit <= {1'b0, d_lenslet, hi_odd[8:5]} + HISTORY_REACH;
      n_lo_limit <= {1'b0, d_lenslet, lo_odd[8:5]} + HISTORY_REACH;
    end
  end

  // LAUNCH
  // Jobs of a group go upper row high word, upper row low word, then the
  // same for the lower row, so banks alternate 1, 0, 1, 0.
  assign lower = job_count[0];
  assign second_row = job_count[1];
  assign last_job = lower && (second_row || !n_two);
  assign is_mark = n_frame_mark || n_row_mark;

  // Stream position relative to the first beat of the job's row. The
  // history holds positions position - 15 to position at the read.
  assign lag = row_seq - n_seq;
  assign position = {lag == 2'd1, beat_index};
  assign need_beat = lower ? n_lo_ready : n_hi_ready;
  assign ready = lag != 2'd0 || beat_index >= need_beat;
  assign alive = !lag[1] && position <= (lower ? n_lo_limit : n_hi_limit);

  if (SAMPLERS == 1) begin : g_single
    assign phase_ok = 1'b1;
    assign slot_free = !job_valid || job_half;
  end else begin : g_pair
    assign phase_ok = (acc_phase ^ UPDATE_PARITY) == !lower;
    assign slot_free = 1'b1;
  end

  // A row cut short leaves the history slots past its last beat stale, and
  // the row buffer's words past it still hold an older row, which the next
  // row's jobs read as their row before. A job that needs such a beat of
  // either row still launches, so the pipeline's enables stay as they were,
  // but with zero focus weight it adds nothing to its pixel. The row before a
  // job's own row is the one that ended last while the job's row streams, and
  // the one before that once the job waits into the next row.
  assign short_row = (!lag[1] && need_beat > ended_beat) || (lag == 2'd1 && need_beat > older_beat);

  assign launch = n_valid && !is_mark && ready && alive && phase_ok && slot_free;
  assign drop = n_valid && !is_mark && !alive;
  assign mark_go = n_valid && is_mark && slot_free;
  assign advance = launch || drop || mark_go;
  assign n_pop = advance && (is_mark || last_job);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_count <= '0;
    end else if (!run || n_pop) begin
      job_count <= '0;
    end else if (advance) begin
      job_count <= job_count + 2'd1;
    end
  end

  // JOB REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_half <= 1'b0;
      job_frame_mark <= 1'b0;
      job_row_mark <= 1'b0;
    end else if (!run) begin
      job_valid <= 1'b0;
      job_half <= 1'b0;
      job_frame_mark <= 1'b0;
      job_row_mark <= 1'b0;
    end else if (launch) begin
      job_valid <= 1'b1;
      job_half <= 1'b0;
      job_frame_mark <= 1'b0;
      job_row_mark <= 1'b0;
    end else if (mark_go) begin
      job_valid <= 1'b0;
      job_half <= 1'b0;
      job_frame_mark <= n_frame_mark;
      job_row_mark <= n_row_mark;
    end else if (SAMPLERS == 1 && job_valid && !job_half) begin
      job_half <= 1'b1;
    end else begin
      job_valid <= 1'b0;
      job_half <= 1'b0;
      job_frame_mark <= 1'b0;
      job_row_mark <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      job_row <= second_row ? n_row1 : n_row0;
      job_frame <= n_frame;
      job_lenslet <= n_lenslet;
      job_word <= {n_group == 2'd0, n_group == 2'd1, !lower};
      job_fy <= second_row ? n_fy1 : n_fy0;
      job_ky_weight <= second_row ? n_weight1 : n_weight0;
      job_focus <= short_row ? 8'd0 : n_focus;
      job_even_column <= lower ? n_lo_even[8:4] : n_hi_even[8:4];
      job_even_fx <= lower ? n_lo_even[3:0] : n_hi_even[3:0];
      job_odd_column <= lower ? n_lo_odd[8:4] : n_hi_odd[8:4];
      job_odd_fx <= lower ? n_lo_odd[3:0] : n_hi_odd[3:0];
    end
  end

  // DROP ERROR
  // A short-row job whose focus weight was zero already changes no pixel, so
  // it is not flagged, launched or dropped. A skipped row, or one past its
  // frame's 2,048th, flags its own frame.
  // Two events of different frames in one cycle go out on consecutive cycles
  // through a one-entry hold register.
  assign job_lost = short_row ? (launch || drop) && n_focus != 8'd0 : drop;

  assign job_left = drop_held && job_lost && n_frame != drop_held_frame;
  assign skip_left = (drop_held || job_lost) && row_lost
                  && stream_frame != (drop_held ? drop_held_frame : n_frame)
                  && !(job_left && stream_frame == n_frame);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_job_drop <= 1'b0;
      err_drop_frame <= '0;
      drop_held <= 1'b0;
      drop_held_frame <= '0;
    end else begin
      err_job_drop <= drop_held || job_lost || row_lost;
      if (drop_held) begin
        err_drop_frame <= drop_held_frame;
      end else if (job_lost) begin
        err_drop_frame <= n_frame;
      end else begin
        err_drop_frame <= stream_frame;
      end

      drop_held <= job_left || skip_left;
      if (job_left) begin
        drop_held_frame <= n_frame;
      end else if (skip_left) begin
        drop_held_frame <= stream_frame;
      end
    end
  end

endmodule
