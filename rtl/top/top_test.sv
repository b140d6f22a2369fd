// Test access port and BIST control of the top level.
module top_test (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        lane_bist_start,
  input  logic [3:0]  lane_bist_busy,
  input  logic [3:0]  lane_bist_done,
  input  logic [11:0] lane_bist_fail,
  output logic        stat_clear,
  input  logic [15:0] lane_stat_err,
  input  logic [3:0]  top_stat_err,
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
  input  logic        fail_outbuf
);

  logic tap_rst_n;
  logic test_logic_reset;
  logic capture_ir;
  logic shift_ir;
  logic update_ir;
  logic capture_dr;
  logic shift_dr;
  logic update_dr;
  logic ir_serial;
  logic dr_serial;
  logic bist_run;
  logic bist_err_clear;
  logic status_done;
  logic status_busy;
  logic [13:0] status_fail;

  // TAP
  tap_controller u_tap_controller (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .ir_serial        (ir_serial),
    .dr_serial        (dr_serial),
    .tdo              (tdo),
    .tap_rst_n        (tap_rst_n),
    .test_logic_reset (test_logic_reset),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr)
  );

  tap_registers u_tap_registers (
    .tck              (tck),
    .tap_rst_n        (tap_rst_n),
    .tdi              (tdi),
    .test_logic_reset (test_logic_reset),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .ir_serial        (ir_serial),
    .dr_serial        (dr_serial),
    .bist_run         (bist_run),
    .bist_err_clear   (bist_err_clear),
    .status_done      (status_done),
    .status_busy      (status_busy),
    .status_fail      (status_fail),
    .err_status       ({lane_stat_err, top_stat_err})
  );

  // CORE SIDE
  top_bist u_top_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_run        (bist_run),
    .bist_err_clear  (bist_err_clear),
    .lane_bist_start (lane_bist_start),
    .lane_bist_busy  (lane_bist_busy),
    .lane_bist_done  (lane_bist_done),
    .lane_bist_fail  (lane_bist_fail),
    .stat_clear      (stat_clear),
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
    .fail_outbuf     (fail_outbuf),
    .status_done     (status_done),
    .status_busy     (status_busy),
    .status_fail     (status_fail)
  );

endmodule
