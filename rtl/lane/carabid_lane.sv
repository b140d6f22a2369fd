// Lane partition that renders the patches of one sensor column group.
module carabid_lane #(
  parameter int SAMPLERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // PIXELS
  input  logic [23:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic        pix_sof,

  // RECORDS
  output logic        rec_req,
  input  logic        rec_valid,
  input  logic [3:0]  rec_index,
  input  logic [6:0]  rec_dx,
  input  logic [6:0]  rec_dy,
  input  logic [11:0] rec_step,
  input  logic [7:0]  rec_focus,

  // DRAIN
  input  logic        drain_req,
  input  logic [8:0]  drain_row,
  output logic        drain_valid,
  output logic [63:0] drain_data,
  output logic        drain_last,
  output logic        drain_err,

  // BIST AND STATUS
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [2:0]  bist_fail,
  output logic [3:0]  stat_err,
  input  logic        stat_clear,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] scan_out
);

  // PIXEL INPUT
  logic        run;
  logic        next_valid;
  logic [7:0]  next_index;
  logic        beat_valid;
  logic [23:0] beat_data;
  logic [7:0]  beat_index;
  logic [10:0] row;
  logic [1:0]  row_seq;
  logic        row_sof;
  logic        row_over;
  logic [23:0] prev_data;

  // RECORDS
  logic        swap;
  logic [2:0]  swap_skip;
  logic        next_ready;
  logic        current_valid;
  logic [3:0]  read_index;
  logic [6:0]  read_dx;
  logic [11:0] read_step;
  logic [7:0]  read_focus;
  logic [15:0] read_py;
  logic [3:0]  read_ky;
  logic        track_write;
  logic [3:0]  track_index;
  logic [15:0] track_py;
  logic [3:0]  track_ky;

  // WORD JOBS
  logic        job_valid;
  logic        job_half;
  logic [8:0]  job_row;
  logic [7:0]  job_frame;
  logic [3:0]  job_lenslet;
  logic [2:0]  job_word;
  logic [3:0]  job_fy;
  logic [1:0]  job_ky_weight;
  logic [7:0]  job_focus;
  logic [4:0]  job_even_column;
  logic [3:0]  job_even_fx;
  logic [4:0]  job_odd_column;
  logic [3:0]  job_odd_fx;
  logic        job_frame_mark;
  logic        job_row_mark;

  logic [SAMPLERS-1:0][4:0]  column;
  logic [SAMPLERS-1:0][11:0] prev_left;
  logic [SAMPLERS-1:0][11:0] prev_right;
  logic [SAMPLERS-1:0][11:0] cur_left;
  logic [SAMPLERS-1:0][11:0] cur_right;

  // UPDATES
  logic        acc_phase;
  logic        upd_valid;
  logic [8:0]  upd_row;
  logic [7:0]  upd_frame;
  logic [6:0]  upd_word;
  logic [19:0] upd_sum0;
  logic [7:0]  upd_wt0;
  logic [19:0] upd_sum1;
  logic [7:0]  upd_wt1;
  logic        mark_frame;
  logic        mark_row;

  // CONTROL
  logic        in_started;
  logic [7:0]  in_frame;
  logic [6:0]  lrow_done;
  logic        frame_err;
  logic [7:0]  drain_frame;
  logic        drain_frame_done;
  logic        err_job_drop;
  logic [7:0]  err_drop_frame;
  logic        err_rec_missing;
  logic [7:0]  err_missing_frame;
  logic        err_slot_full;
  logic        err_frame_ahead;
  logic [7:0]  err_accum_frame;
  logic        sweep_start;
  logic        sweep_busy;

  // BIST
  logic        bist_active;
  logic        bist_end;
  logic        bist_running;
  logic        bank_bist_en;
  logic        bank_bist_men;
  logic        bank_bist_wen;
  logic        bank_bist_ren;
  logic [8:0]  bank_bist_addr;
  logic        bank_bist_data;
  logic        bank_compare;
  logic        bank_expect;
  logic        row_bist_a_en;
  logic        row_bist_b_en;
  logic        row_bist_men;
  logic        row_bist_wen;
  logic        row_bist_ren;
  logic [7:0]  row_bist_addr;
  logic        row_bist_data;
  logic        row_compare;
  logic        row_expect;
  logic        collar_clear;
  logic        fail_rowbuf;
  logic        fail_bank0;
  logic        fail_bank1;

  // The chains are stitched after placement, so the RTL only declares the
  // scan ports.
  assign scan_out = '0;

  // PIXEL PATH
  lane_pixel_in u_pixel_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .run        (run),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_sol    (pix_sol),
    .pix_sof    (pix_sof),
    .next_valid (next_valid),
    .next_index (next_index),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_index (beat_index),
    .row        (row),
    .row_seq    (row_seq),
    .row_sof    (row_sof),
    .row_over   (row_over)
  );

  lane_row_buffer u_row_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .next_valid    (next_valid),
    .next_index    (next_index),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .prev_data     (prev_data),
    .row_bist_a_en (row_bist_a_en),
    .row_bist_b_en (row_bist_b_en),
    .row_bist_men  (row_bist_men),
    .row_bist_wen  (row_bist_wen),
    .row_bist_ren  (row_bist_ren),
    .row_bist_addr (row_bist_addr),
    .row_bist_data (row_bist_data),
    .row_compare   (row_compare),
    .row_expect    (row_expect),
    .collar_clear  (collar_clear),
    .fail_rowbuf   (fail_rowbuf)
  );

  lane_pixel_history #(
    .PORTS (SAMPLERS)
  ) u_history (
    .clk        (clk),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_slot  (beat_index[3:0]),
    .beat_data  (beat_data),
    .prev_data  (prev_data),
    .column     (column),
    .prev_left  (prev_left),
    .prev_right (prev_right),
    .cur_left   (cur_left),
    .cur_right  (cur_right)
  );

  // RECORDS AND JOBS
  lane_record_store u_records (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .rec_req       (rec_req),
    .rec_valid     (rec_valid),
    .rec_index     (rec_index),
    .rec_dx        (rec_dx),
    .rec_dy        (rec_dy),
    .rec_step      (rec_step),
    .rec_focus     (rec_focus),
    .swap          (swap),
    .swap_skip     (swap_skip),
    .next_ready    (next_ready),
    .current_valid (current_valid),
    .read_index    (read_index),
    .read_dx       (read_dx),
    .read_step     (read_step),
    .read_focus    (read_focus),
    .read_py       (read_py),
    .read_ky       (read_ky),
    .track_write   (track_write),
    .track_index   (track_index),
    .track_py      (track_py),
    .track_ky      (track_ky)
  );

  lane_patch_gen #(
    .SAMPLERS (SAMPLERS)
  ) u_patch_gen (
    .clk                (clk),
    .rst_n              (rst_n),
    .run                (run),
    .beat_index         (beat_index),
    .row                (row),
    .row_seq            (row_seq),
    .row_sof            (row_sof),
    .row_over           (row_over),
    .swap               (swap),
    .swap_skip          (swap_skip),
    .next_ready         (next_ready),
    .current_valid      (current_valid),
    .read_index         (read_index),
    .read_dx            (read_dx),
    .read_step          (read_step),
    .read_focus         (read_focus),
    .read_py            (read_py),
    .read_ky            (read_ky),
    .track_write        (track_write),
    .track_index        (track_index),
    .track_py           (track_py),
    .track_ky           (track_ky),
    .acc_phase          (acc_phase),
    .job_valid          (job_valid),
    .job_half           (job_half),
    .job_row            (job_row),
    .job_frame          (job_frame),
    .job_lenslet        (job_lenslet),
    .job_word           (job_word),
    .job_fy             (job_fy),
    .job_ky_weight      (job_ky_weight),
    .job_focus          (job_focus),
    .job_even_column    (job_even_column),
    .job_even_fx        (job_even_fx),
    .job_odd_column     (job_odd_column),
    .job_odd_fx         (job_odd_fx),
    .job_frame_mark     (job_frame_mark),
    .job_row_mark       (job_row_mark),
    .err_job_drop       (err_job_drop),
    .err_drop_frame     (err_drop_frame),
    .err_rec_missing    (err_rec_missing),
    .err_missing_frame  (err_missing_frame)
  );

  lane_sampler #(
    .SAMPLERS (SAMPLERS)
  ) u_sampler (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_valid       (job_valid),
    .job_half        (job_half),
    .job_row         (job_row),
    .job_frame       (job_frame),
    .job_lenslet     (job_lenslet),
    .job_word        (job_word),
    .job_fy          (job_fy),
    .job_ky_weight   (job_ky_weight),
    .job_focus       (job_focus),
    .job_even_column (job_even_column),
    .job_even_fx     (job_even_fx),
    .job_odd_column  (job_odd_column),
    .job_odd_fx      (job_odd_fx),
    .job_frame_mark  (job_frame_mark),
    .job_row_mark    (job_row_mark),
    .column          (column),
    .prev_left       (prev_left),
    .prev_right      (prev_right),
    .cur_left        (cur_left),
    .cur_right       (cur_right),
    .acc_phase       (acc_phase),
    .upd_valid       (upd_valid),
    .upd_row         (upd_row),
    .upd_frame       (upd_frame),
    .upd_word        (upd_word),
    .upd_sum0        (upd_sum0),
    .upd_wt0         (upd_wt0),
    .upd_sum1        (upd_sum1),
    .upd_wt1         (upd_wt1),
    .mark_frame      (mark_frame),
    .mark_row        (mark_row)
  );

  // ACCUMULATOR
  lane_accum u_accum (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .acc_phase        (acc_phase),
    .upd_valid        (upd_valid),
    .upd_row          (upd_row),
    .upd_frame        (upd_frame),
    .upd_word         (upd_word),
    .upd_sum0         (upd_sum0),
    .upd_wt0          (upd_wt0),
    .upd_sum1         (upd_sum1),
    .upd_wt1          (upd_wt1),
    .drain_req        (drain_req),
    .drain_row        (drain_row),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .drain_last       (drain_last),
    .drain_err        (drain_err),
    .in_started       (in_started),
    .in_frame         (in_frame),
    .lrow_done        (lrow_done),
    .frame_err        (frame_err),
    .drain_frame      (drain_frame),
    .drain_frame_done (drain_frame_done),
    .err_slot_full    (err_slot_full),
    .err_frame_ahead  (err_frame_ahead),
    .err_frame        (err_accum_frame),
    .sweep_start      (sweep_start),
    .sweep_busy       (sweep_busy),
    .bist_active      (bist_active),
    .bank_bist_en     (bank_bist_en),
    .bank_bist_men    (bank_bist_men),
    .bank_bist_wen    (bank_bist_wen),
    .bank_bist_ren    (bank_bist_ren),
    .bank_bist_addr   (bank_bist_addr),
    .bank_bist_data   (bank_bist_data),
    .bank_compare     (bank_compare),
    .bank_expect      (bank_expect),
    .collar_clear     (collar_clear),
    .fail_bank0       (fail_bank0),
    .fail_bank1       (fail_bank1)
  );

  // CONTROL
  lane_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .bist_active        (bist_active),
    .bist_end           (bist_end),
    .bist_running       (bist_running),
    .bist_busy          (bist_busy),
    .sweep_start        (sweep_start),
    .sweep_busy         (sweep_busy),
    .run                (run),
    .mark_frame         (mark_frame),
    .mark_row           (mark_row),
    .in_started         (in_started),
    .in_frame           (in_frame),
    .lrow_done          (lrow_done),
    .err_job_drop       (err_job_drop),
    .err_drop_frame     (err_drop_frame),
    .err_slot_full      (err_slot_full),
    .err_frame_ahead    (err_frame_ahead),
    .err_accum_frame    (err_accum_frame),
    .err_rec_missing    (err_rec_missing),
    .err_missing_frame  (err_missing_frame),
    .drain_frame_done   (drain_frame_done),
    .drain_frame        (drain_frame),
    .stat_clear         (stat_clear),
    .frame_err          (frame_err),
    .stat_err           (stat_err)
  );

  // BIST
  lane_bist u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_start     (bist_start),
    .bist_busy      (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bank_bist_en   (bank_bist_en),
    .bank_bist_men  (bank_bist_men),
    .bank_bist_wen  (bank_bist_wen),
    .bank_bist_ren  (bank_bist_ren),
    .bank_bist_addr (bank_bist_addr),
    .bank_bist_data (bank_bist_data),
    .bank_compare   (bank_compare),
    .bank_expect    (bank_expect),
    .row_bist_a_en  (row_bist_a_en),
    .row_bist_b_en  (row_bist_b_en),
    .row_bist_men   (row_bist_men),
    .row_bist_wen   (row_bist_wen),
    .row_bist_ren   (row_bist_ren),
    .row_bist_addr  (row_bist_addr),
    .row_bist_data  (row_bist_data),
    .row_compare    (row_compare),
    .row_expect     (row_expect),
    .collar_clear   (collar_clear),
    .fail_rowbuf    (fail_rowbuf),
    .fail_bank0     (fail_bank0),
    .fail_bank1     (fail_bank1),
    .bist_active    (bist_active),
    .bist_end       (bist_end)
  );

endmodule
