// Frames of pixel stream 0 that render the rows of the top's record errors.
module error_frames (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  // PIXEL STREAM OF LANE 0
  input  logic        lane_run,       // rec_req of lane 0, which rises as the lane starts running
  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic        pix_sof,

  // ERRORS
  input  logic        err_packet,
  input  logic        err_underrun,
  input  logic        err_bad_record,
  input  logic [13:0] row_seq,        // the last row that dispatch started
  input  logic        err_late,
  input  logic [13:0] late_seq,

  // PLACEMENT
  output logic        frame_started,  // a frame after the first starts on the stream
  output logic        place_row,
  output logic [7:0]  row_back,       // frames from the row's frame back to the newest one
  output logic        place_late,
  output logic [7:0]  late_back,
  output logic        place_start     // errors that waited for their row, now in the newest frame
);

  logic        beat_valid;
  logic        beat_sol;
  logic        beat_sof;
  logic        run_seen;
  logic        armed;
  logic        running;
  logic        started;
  logic        accept;
  logic        frame_start;
  logic        lenslet_start;
  logic [4:0]  sensor_row;
  logic [13:0] start_count;       // lenslet-row starts so far, the number of the next one
  logic [55:0] first_starts;      // first lenslet-row starts of the newest frame and the three before

  logic        err_row;
  logic [8:0]  row_where;
  logic [8:0]  late_where;
  logic        wait_now;
  logic        waiting;

  // STREAM REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sol <= 1'b0;
      beat_sof <= 1'b0;
      run_seen <= 1'b0;
    end else begin
      beat_valid <= pix_valid;
      beat_sol <= pix_sol;
      beat_sof <= pix_sof;
      run_seen <= lane_run;
    end
  end

  // LENSLET-ROW STARTS
  // The lane takes beats once it runs and a frame has started, and its run begins in the
  // cycle in which rec_req first rises. Every frame start and every 32nd sensor row after it
  // starts a lenslet row, which takes the next record set from dispatch.
  assign running = armed || run_seen;
  assign accept = running && beat_valid && (started || beat_sof) && !restart;
  assign frame_start = accept && beat_sof;
  assign lenslet_start = frame_start || (accept && beat_sol && sensor_row == 5'd31);
  assign frame_started = frame_start && started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      started <= 1'b0;
      sensor_row <= '0;
      start_count <= '0;
      first_starts <= '0;
    end else if (restart) begin
      armed <= 1'b0;
      started <= 1'b0;
      sensor_row <= '0;
      start_count <= '0;
      first_starts <= '0;
    end else begin
      armed <= running;
      if (frame_start) begin
        started <= 1'b1;
        sensor_row <= '0;
        first_starts <= {first_starts[41:0], start_count};
      end else if (accept && beat_sol) begin
        sensor_row <= sensor_row + 5'd1;
      end
      if (lenslet_start) begin
        start_count <= start_count + 14'd1;
      end
    end
  end

  // ROW LOOKUP
  // Bit 8 marks a row whose lenslet-row start is still to come. Otherwise the low bits count
  // the frames back from the newest one. A row before the oldest of the four frames kept is
  // taken as 64 rows to each earlier frame, as dispatch counts them.
  function automatic logic [8:0] locate(input logic [13:0] seq, input logic [13:0] count,
                                        input logic [55:0] firsts);
    logic [13:0] to_come;
    logic [13:0] in0;
    logic [13:0] in1;
    logic [13:0] in2;
    logic [13:0] in3;

    to_come = seq - count;
    in0 = seq - firsts[13:0];
    in1 = seq - firsts[27:14];
    in2 = seq - firsts[41:28];
    in3 = seq - firsts[55:42];
    if (!to_come[13]) begin
      return 9'h100;
    end else if (!in0[13]) begin
      return 9'd0;
    end else if (!in1[13]) begin
      return 9'd1;
    end else if (!in2[13]) begin
      return 9'd2;
    end else if (!in3[13]) begin
      return 9'd3;
    end else begin
      return 9'd4 + {2'd0, ~in3[12:6]};
    end
  endfunction

  assign err_row = err_packet || err_underrun || err_bad_record;
  assign row_where = locate(row_seq, start_count, first_starts);
  assign late_where = locate(late_seq, start_count, first_starts);
  assign wait_now = (err_row && row_where[8]) || (err_late && late_where[8]);

  // PLACEMENT
  // A new frame moves every known row one frame further back. An error whose row has not
  // started waits, and comes out once the next lenslet-row start has reached the newest frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_row <= 1'b0;
      place_late <= 1'b0;
      place_start <= 1'b0;
      waiting <= 1'b0;
    end else if (restart) begin
      place_row <= 1'b0;
      place_late <= 1'b0;
      place_start <= 1'b0;
      waiting <= 1'b0;
    end else begin
      place_row <= err_row && !row_where[8];
      place_late <= err_late && !late_where[8];
      place_start <= (waiting || wait_now) && lenslet_start;
      waiting <= (waiting || wait_now) && !lenslet_start;
    end
  end

  always_ff @(posedge clk) begin
    row_back <= row_where[7:0] + {7'd0, frame_started};
    late_back <= late_where[7:0] + {7'd0, frame_started};
  end

endmodule
