package carabid_tb_pkg;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_ERR_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0CA8_B001;

  // ERR_STATUS
  localparam int ERR_PACKET = 3;
  localparam int ERR_LATE = 2;
  localparam int ERR_UNDERRUN = 1;
  localparam int ERR_BAD_RECORD = 0;

  // FRAME TABLE
  localparam int FRAME_ENTRIES = 256;

  localparam int FLAG_CHECK = 0;
  localparam int FLAG_FULL = 1;
  localparam int FLAG_ERROR = 2;
  localparam int FLAG_SEGMENT = 3;
  localparam int FLAG_WAIT = 4;
  localparam int FLAG_ABORT = 5;
  localparam int FLAG_MEASURE = 6;
  localparam int FLAG_HOLD = 7;

  localparam logic [7:0] LAG_CONTINUES = 8'hFF;   // the lag of the frame before goes on

  // PARAMETER SCRIPT OPCODES
  localparam logic [2:0] OP_SEND = 3'd0;
  localparam logic [2:0] OP_FIRST_PAYLOAD = 3'd1;
  localparam logic [2:0] OP_SEGMENT_END = 3'd2;
  localparam logic [2:0] OP_RESET_POINT = 3'd3;
  localparam logic [2:0] OP_FILLER_BLOCKS = 3'd4;
  localparam logic [2:0] OP_WAIT_BEATS = 3'd5;      // until the pixel source has sent this many
  localparam logic [2:0] OP_END = 3'd7;

  // GEOMETRY
  localparam int BEATS_PER_ROW = 256;
  localparam int SENSOR_ROWS = 2048;
  localparam int OUTPUT_ROWS = 512;
  localparam int ROWS_PER_LENSLET = 32;

  // RECORD BLOCKS MADE BY THE PARAMETER SOURCE
  localparam logic [7:0] SYNC_CODE = 8'hC5;
  localparam logic [31:0] FILLER_RECORD = 32'h0018_0000;   // depth code 96, type 0

  localparam logic [3:0] OUTCOME_EITHER = 4'd1;   // flagged, or exact when not

  localparam int SHORT_RUNS = 8;   // runs of short rows in a frame entry

  typedef struct packed {
    logic [3:0]  groups;         // groups that end these rows early
    logic [7:0]  beats;
    logic [7:0]  rows;           // 0 for none
    logic [11:0] first;
  } short_run_t;

  typedef struct packed {
    logic [19:0] optional_errors;   // sticky bits the frame may set besides errors
    logic [3:0]  outcome;        // OUTCOME_EITHER, or 0 for what the flags say
    short_run_t [SHORT_RUNS-1:0] short_runs;
    logic [15:0] stall_row;      // output row where out_tready falls until the pixels are sent
    logic [31:0] full_rows;      // cell rows sent in full when row_beats is set
    logic [7:0]  row_beats;      // beats of the other sensor rows, 0 for all
    logic [7:0]  start_after;    // output frames of the segment sent before the first beat
    logic [15:0] seed;
    logic [7:0]  lenslet_rows;
    logic [15:0] checked_rows;
    logic [7:0]  flags;
    logic [3:0]  lag_groups;     // groups that fall behind the others
    logic [15:0] lag_cycles;
    logic [7:0]  lag_from;       // lenslet row where they fall behind, or LAG_CONTINUES
    logic [7:0]  cut_rows;       // sensor rows sent of the last lenslet row, 0 for all
    logic [19:0] errors;
    logic [7:0]  cut_beats;      // beats sent of the last sensor row, 0 for all
  } frame_entry_t;

  // Same hash as the model, with 32-bit wrap-around
  function automatic logic [11:0] pixel(input logic [31:0] x, input logic [31:0] y,
                                        input logic [31:0] seed);
    logic [31:0] h;
    h = x * 32'h9E37_79B1 + y * 32'h85EB_CA77 + seed * 32'hC2B2_AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h[11:0];
  endfunction

endpackage
