// Top level of the patch renderer with its four lanes and the common datapath.
module carabid (
  input  logic        clk,
  input  logic        test_clk,
  input  logic        rst_n,

  input  logic [23:0] pix0_data,
  input  logic        pix0_valid,
  input  logic        pix0_sol,
  input  logic        pix0_sof,
  input  logic [23:0] pix1_data,
  input  logic        pix1_valid,
  input  logic        pix1_sol,
  input  logic        pix1_sof,
  input  logic [23:0] pix2_data,
  input  logic        pix2_valid,
  input  logic        pix2_sol,
  input  logic        pix2_sof,
  input  logic [23:0] pix3_data,
  input  logic        pix3_valid,
  input  logic        pix3_sol,
  input  logic        pix3_sof,

  input  logic [31:0] param_tdata,
  input  logic        param_tvalid,
  input  logic        param_tlast,
  output logic        param_tready,

  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic        out_tlast,
  output logic [1:0]  out_tuser,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // CLOCK AND RESET
  logic core_clk;
  logic core_rst_n;

  clock_reset u_clock_reset (
    .clk        (clk),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n)
  );

  // TEST BLOCK
  logic         lane_bist_start;
  logic [3:0]   lane_bist_busy;
  logic [3:0]   lane_bist_done;
  logic [11:0]  lane_bist_fail;
  logic         stat_clear;
  logic [15:0]  lane_stat_err;
  logic [3:0]   top_stat_err;
  logic         bist_active;
  logic         bist_end;
  logic         tbist_en;
  logic         tbist_men;
  logic         tbist_wen;
  logic         tbist_ren;
  logic [7:0]   tbist_addr;
  logic         tbist_data;
  logic         tbist_compare;
  logic         tbist_expect;
  logic         tbist_clear;
  logic         fail_parambuf;
  logic         fail_outbuf;

  top_test u_test (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .lane_bist_start (lane_bist_start),
    .lane_bist_busy  (lane_bist_busy),
    .lane_bist_done  (lane_bist_done),
    .lane_bist_fail  (lane_bist_fail),
    .stat_clear      (stat_clear),
    .lane_stat_err   (lane_stat_err),
    .top_stat_err    (top_stat_err),
    .bist_active     (bist_active),
    .bist_end        (bist_end),
    .tbist_en        (tbist_en),
    .tbist_men       (tbist_men),
    .tbist_wen       (tbist_wen),
    .tbist_ren       (tbist_ren),
    .tbist_addr      (tbist_addr),
    .tbist_data      (tbist_data),
    .tbist_compare   (tbist_compare),
    .tbist_expect    (tbist_expect),
    .tbist_clear     (tbist_clear),
    .fail_parambuf   (fail_parambuf),
    .fail_outbuf     (fail_outbuf)
  );

  // DATAPATH HOLD
  // The datapath is held idle while the top engine tests its two buffers and cleared once
  // more when that ends. The lanes hold rec_req low until their own test and sweep are over.
  logic restart;

  assign restart = bist_active || bist_end;

  // LANES
  logic [3:0]   rec_req;
  logic [3:0]   rec_valid;
  logic [3:0]   rec_index;
  logic [6:0]   rec_dx;
  logic [6:0]   rec_dy;
  logic [11:0]  rec_step;
  logic [7:0]   rec_focus;
  logic [3:0]   drain_req;
  logic [8:0]   drain_row;
  logic [3:0]   drain_valid;
  logic [255:0] drain_data;
  logic [3:0]   drain_last;
  logic [3:0]   drain_err;
  logic [31:0]  scan_link [3];

  carabid_lane u_lane0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .pix_data    (pix0_data),
    .pix_valid   (pix0_valid),
    .pix_sol     (pix0_sol),
    .pix_sof     (pix0_sof),
    .rec_req     (rec_req[0]),
    .rec_valid   (rec_valid[0]),
    .rec_index   (rec_index),
    .rec_dx      (rec_dx),
    .rec_dy      (rec_dy),
    .rec_step    (rec_step),
    .rec_focus   (rec_focus),
    .drain_req   (drain_req[0]),
    .drain_row   (drain_row),
    .drain_valid (drain_valid[0]),
    .drain_data  (drain_data[63:0]),
    .drain_last  (drain_last[0]),
    .drain_err   (drain_err[0]),
    .bist_start  (lane_bist_start),
    .bist_busy   (lane_bist_busy[0]),
    .bist_done   (lane_bist_done[0]),
    .bist_fail   (lane_bist_fail[2:0]),
    .stat_err    (lane_stat_err[3:0]),
    .stat_clear  (stat_clear),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_link[0])
  );

  carabid_lane u_lane1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .pix_data    (pix1_data),
    .pix_valid   (pix1_valid),
    .pix_sol     (pix1_sol),
    .pix_sof     (pix1_sof),
    .rec_req     (rec_req[1]),
    .rec_valid   (rec_valid[1]),
    .rec_index   (rec_index),
    .rec_dx      (rec_dx),
    .rec_dy      (rec_dy),
    .rec_step    (rec_step),
    .rec_focus   (rec_focus),
    .drain_req   (drain_req[1]),
    .drain_row   (drain_row),
    .drain_valid (drain_valid[1]),
    .drain_data  (drain_data[127:64]),
    .drain_last  (drain_last[1]),
    .drain_err   (drain_err[1]),
    .bist_start  (lane_bist_start),
    .bist_busy   (lane_bist_busy[1]),
    .bist_done   (lane_bist_done[1]),
    .bist_fail   (lane_bist_fail[5:3]),
    .stat_err    (lane_stat_err[7:4]),
    .stat_clear  (stat_clear),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_link[0]),
    .scan_out    (scan_link[1])
  );

  carabid_lane u_lane2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .pix_data    (pix2_data),
    .pix_valid   (pix2_valid),
    .pix_sol     (pix2_sol),
    .pix_sof     (pix2_sof),
    .rec_req     (rec_req[2]),
    .rec_valid   (rec_valid[2]),
    .rec_index   (rec_index),
    .rec_dx      (rec_dx),
    .rec_dy      (rec_dy),
    .rec_step    (rec_step),
    .rec_focus   (rec_focus),
    .drain_req   (drain_req[2]),
    .drain_row   (drain_row),
    .drain_valid (drain_valid[2]),
    .drain_data  (drain_data[191:128]),
    .drain_last  (drain_last[2]),
    .drain_err   (drain_err[2]),
    .bist_start  (lane_bist_start),
    .bist_busy   (lane_bist_busy[2]),
    .bist_done   (lane_bist_done[2]),
    .bist_fail   (lane_bist_fail[8:6]),
    .stat_err    (lane_stat_err[11:8]),
    .stat_clear  (stat_clear),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_link[1]),
    .scan_out    (scan_link[2])
  );

  carabid_lane u_lane3 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .pix_data    (pix3_data),
    .pix_valid   (pix3_valid),
    .pix_sol     (pix3_sol),
    .pix_sof     (pix3_sof),
    .rec_req     (rec_req[3]),
    .rec_valid   (rec_valid[3]),
    .rec_index   (rec_index),
    .rec_dx      (rec_dx),
    .rec_dy      (rec_dy),
    .rec_step    (rec_step),
    .rec_focus   (rec_focus),
    .drain_req   (drain_req[3]),
    .drain_row   (drain_row),
    .drain_valid (drain_valid[3]),
    .drain_data  (drain_data[255:192]),
    .drain_last  (drain_last[3]),
    .drain_err   (drain_err[3]),
    .bist_start  (lane_bist_start),
    .bist_busy   (lane_bist_busy[3]),
    .bist_done   (lane_bist_done[3]),
    .bist_fail   (lane_bist_fail[11:9]),
    .stat_err    (lane_stat_err[15:12]),
    .stat_clear  (stat_clear),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_link[2]),
    .scan_out    (scan_out)
  );

  // PARAMETER INPUT AND RING
  logic [13:0]  next_seq;
  logic         row_start;
  logic         ring_claim;
  logic [13:0]  row_seq;
  logic [3:0]   slot_valid;
  logic [55:0]  slot_tags;
  logic         ring_write;
  logic [7:0]   ring_write_addr;
  logic [22:0]  ring_write_data;
  logic         slot_set;
  logic [1:0]   slot_set_index;
  logic [13:0]  slot_set_tag;
  logic         ring_read;
  logic [7:0]   ring_read_addr;
  logic [22:0]  ring_read_data;
  logic         slot_free;
  logic [1:0]   slot_free_index;
  logic         cfg_write;
  logic [2:0]   cfg_index;
  logic [31:0]  cfg_data;
  logic         cfg_commit;
  logic         cfg_apply;
  logic [191:0] focus_table;
  logic         err_packet;
  logic         err_late;
  logic [13:0]  late_seq;
  logic         err_underrun;
  logic         err_bad_record;
  logic         lanes_ready;

  param_input u_param_input (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .restart         (restart),
    .param_tdata     (param_tdata),
    .param_tvalid    (param_tvalid),
    .param_tlast     (param_tlast),
    .param_tready    (param_tready),
    .next_seq        (next_seq),
    .row_start       (row_start),
    .ring_claim      (ring_claim),
    .slot_valid      (slot_valid),
    .ring_write      (ring_write),
    .ring_write_addr (ring_write_addr),
    .ring_write_data (ring_write_data),
    .slot_set        (slot_set),
    .slot_set_index  (slot_set_index),
    .slot_set_tag    (slot_set_tag),
    .cfg_write       (cfg_write),
    .cfg_index       (cfg_index),
    .cfg_data        (cfg_data),
    .cfg_commit      (cfg_commit),
    .err_packet      (err_packet),
    .err_late        (err_late),
    .late_seq        (late_seq)
  );

  param_ring u_param_ring (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .restart         (restart),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .write_en        (ring_write),
    .write_addr      (ring_write_addr),
    .write_data      (ring_write_data),
    .slot_set        (slot_set),
    .slot_set_index  (slot_set_index),
    .slot_set_tag    (slot_set_tag),
    .read_en         (ring_read),
    .read_addr       (ring_read_addr),
    .read_data       (ring_read_data),
    .slot_free       (slot_free),
    .slot_free_index (slot_free_index),
    .slot_valid      (slot_valid),
    .slot_tags       (slot_tags),
    .tbist_en        (tbist_en),
    .tbist_men       (tbist_men),
    .tbist_wen       (tbist_wen),
    .tbist_ren       (tbist_ren),
    .tbist_addr      (tbist_addr),
    .tbist_data      (tbist_data),
    .tbist_compare   (tbist_compare),
    .tbist_expect    (tbist_expect),
    .tbist_clear     (tbist_clear),
    .fail_parambuf   (fail_parambuf)
  );

  // DISPATCH AND CONFIGURATION
  record_dispatch u_record_dispatch (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .restart         (restart),
    .rec_req         (rec_req),
    .rec_valid       (rec_valid),
    .rec_index       (rec_index),
    .rec_dx          (rec_dx),
    .rec_dy          (rec_dy),
    .rec_step        (rec_step),
    .rec_focus       (rec_focus),
    .slot_valid      (slot_valid),
    .slot_tags       (slot_tags),
    .ring_read       (ring_read),
    .ring_read_addr  (ring_read_addr),
    .ring_read_data  (ring_read_data),
    .slot_free       (slot_free),
    .slot_free_index (slot_free_index),
    .next_seq        (next_seq),
    .row_start       (row_start),
    .ring_claim      (ring_claim),
    .row_seq         (row_seq),
    .lanes_ready     (lanes_ready),
    .cfg_apply       (cfg_apply),
    .focus_table     (focus_table),
    .err_underrun    (err_underrun),
    .err_bad_record  (err_bad_record)
  );

  config_regs u_config_regs (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .restart     (restart),
    .scan_en     (scan_en),
    .cfg_write   (cfg_write),
    .cfg_index   (cfg_index),
    .cfg_data    (cfg_data),
    .cfg_commit  (cfg_commit),
    .cfg_apply   (cfg_apply),
    .focus_table (focus_table)
  );

  // MERGE AND NORMALIZE
  logic         half_free;
  logic         half_alloc;
  logic         merge_valid;
  logic [63:0]  merge_data;
  logic         merge_last;
  logic         merge_err;
  logic         pix_valid;
  logic [11:0]  pix_even;
  logic [11:0]  pix_odd;
  logic         pix_last;
  logic         pix_err;

  seam_merger u_seam_merger (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .restart     (restart),
    .lanes_ready (lanes_ready),
    .drain_req   (drain_req),
    .drain_row   (drain_row),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .drain_err   (drain_err),
    .half_free   (half_free),
    .half_alloc  (half_alloc),
    .merge_valid (merge_valid),
    .merge_data  (merge_data),
    .merge_last  (merge_last),
    .merge_err   (merge_err)
  );

  normalizer u_normalizer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .restart     (restart),
    .merge_valid (merge_valid),
    .merge_data  (merge_data),
    .merge_last  (merge_last),
    .merge_err   (merge_err),
    .pix_valid   (pix_valid),
    .pix_even    (pix_even),
    .pix_odd     (pix_odd),
    .pix_last    (pix_last),
    .pix_err     (pix_err)
  );

  // ERROR FRAMES
  // The top's errors about records are placed on the frame that renders their row, which
  // the top follows on the pixel stream of lane 0.
  logic         frame_started;
  logic         place_row;
  logic [7:0]   row_back;
  logic         place_late;
  logic [7:0]   late_back;
  logic         place_start;

  error_frames u_error_frames (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .restart        (restart),
    .lane_run       (rec_req[0]),
    .pix_valid      (pix0_valid),
    .pix_sol        (pix0_sol),
    .pix_sof        (pix0_sof),
    .err_packet     (err_packet),
    .err_underrun   (err_underrun),
    .err_bad_record (err_bad_record),
    .row_seq        (row_seq),
    .err_late       (err_late),
    .late_seq       (late_seq),
    .frame_started  (frame_started),
    .place_row      (place_row),
    .row_back       (row_back),
    .place_late     (place_late),
    .late_back      (late_back),
    .place_start    (place_start)
  );

  // OUTPUT
  logic         word_valid;
  logic [47:0]  word_data;
  logic         word_last;
  logic         word_err;
  logic         word_take;

  out_buffer u_out_buffer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .restart       (restart),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .half_free     (half_free),
    .half_alloc    (half_alloc),
    .pix_valid     (pix_valid),
    .pix_even      (pix_even),
    .pix_odd       (pix_odd),
    .pix_last      (pix_last),
    .pix_err       (pix_err),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_err      (word_err),
    .word_take     (word_take),
    .tbist_en      (tbist_en),
    .tbist_men     (tbist_men),
    .tbist_wen     (tbist_wen),
    .tbist_ren     (tbist_ren),
    .tbist_addr    (tbist_addr),
    .tbist_data    (tbist_data),
    .tbist_compare (tbist_compare),
    .tbist_expect  (tbist_expect),
    .tbist_clear   (tbist_clear),
    .fail_outbuf   (fail_outbuf)
  );

  out_stream u_out_stream (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .restart            (restart),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_last          (word_last),
    .word_err           (word_err),
    .word_take          (word_take),
    .out_tdata          (out_tdata),
    .out_tvalid         (out_tvalid),
    .out_tready         (out_tready),
    .out_tlast          (out_tlast),
    .out_tuser          (out_tuser),
    .err_packet         (err_packet),
    .err_late           (err_late),
    .err_underrun       (err_underrun),
    .err_bad_record     (err_bad_record),
    .frame_started      (frame_started),
    .place_row          (place_row),
    .row_back           (row_back),
    .place_late         (place_late),
    .late_back          (late_back),
    .place_start        (place_start),
    .stat_clear         (stat_clear),
    .top_stat_err       (top_stat_err)
  );

endmodule
