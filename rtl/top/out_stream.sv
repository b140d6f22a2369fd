// Output stream master with the top's frame and sticky error flags.
module out_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  // OUTPUT BUFFER
  input  logic        word_valid,
  input  logic [47:0] word_data,
  input  logic        word_last,
  input  logic        word_err,
  output logic        word_take,

  // STREAM
  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic        out_tlast,
  output logic [1:0]  out_tuser,

  // ERROR EVENTS
  input  logic        err_packet,
  input  logic        err_late,
  input  logic        err_underrun,
  input  logic        err_bad_record,
  input  logic        frame_started,     // a frame after the first has started on the pixel streams
  input  logic        place_row,
  input  logic [7:0]  row_back,          // frames from the error's frame back to the newest one
  input  logic        place_late,
  input  logic [7:0]  late_back,
  input  logic        place_start,       // an error of the newest frame
  input  logic        stat_clear,
  output logic [3:0]  top_stat_err       // packet, late, underrun, bad record from bit 3
);

  localparam logic [8:0] LAST_ROW = 9'd511;
  localparam logic signed [8:0] LEAD_MAX = 9'sd254;
  localparam logic signed [8:0] LEAD_MIN = 9'sh100;   // -256

  logic [23:0] beat;
  logic        upper_valid;
  logic [23:0] upper;
  logic        upper_last;
  logic        upper_err;

  logic [8:0]  row;
  logic        row_begin;

  logic        advance;
  logic        load_upper;
  logic        load_lower;
  logic        last_beat_waiting;
  logic        frame_end;
  logic        frame_flagged;

  logic signed [8:0] lead;      // frames started on the streams less frames sent, but for the last end
  logic        frame_ended;     // a frame ended in the last cycle
  logic signed [9:0] lead_now;
  logic [1:0]  near_flags;      // the frame being sent and the next one
  logic [7:0]  far_reach;       // frames from two ahead to this many ahead are flagged
  logic signed [9:0] row_ahead;
  logic signed [9:0] late_ahead;
  logic signed [9:0] start_ahead;
  logic [7:0]  row_far;
  logic [7:0]  late_far;
  logic [7:0]  start_far;
  logic [7:0]  row_late_far;
  logic [7:0]  new_far;
  logic [1:0]  near_set;        // errors for the frame being sent or earlier, and the next
  logic [7:0]  far_hold;
  logic [7:0]  far_end;
  logic [1:0]  near_hold;
  logic [1:0]  near_end;
  logic signed [8:0] lead_up;
  logic signed [8:0] lead_down;

  // BEAT SELECTION
  // The low pixel pair of a buffer word goes out first and the high pair waits in its own
  // register. During self-test a beat already on offer still completes, but no new one is loaded.
  assign advance = !out_tvalid || out_tready;
  assign load_upper = advance && upper_valid && !restart;
  assign load_lower = advance && !upper_valid && word_valid && !restart;
  assign word_take = load_lower;
  assign last_beat_waiting = upper_valid && upper_last && row == LAST_ROW && !restart;
  assign frame_end = advance && last_beat_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      out_tlast <= 1'b0;
      out_tuser <= '0;
    end else if (advance) begin
      out_tvalid <= load_upper || load_lower;
      out_tlast <= load_upper && upper_last;
      out_tuser <= {frame_end && frame_flagged, load_lower && row_begin && row == 9'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (load_upper) begin
      beat <= upper;
    end else if (load_lower) begin
      beat <= word_data[23:0];
    end
  end

  assign out_tdata = {4'd0, beat[23:12], 4'd0, beat[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
    end else if (restart) begin
      upper_valid <= 1'b0;
    end else if (load_lower) begin
      upper_valid <= 1'b1;
    end else if (load_upper) begin
      upper_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_lower) begin
      upper <= word_data[47:24];
      upper_last <= word_last;
      upper_err <= word_err;
    end
  end

  // ROW COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      row_begin <= 1'b1;
    end else if (restart) begin
      row <= '0;
      row_begin <= 1'b1;
    end else begin
      if (load_lower) begin
        row_begin <= 1'b0;
      end
      if (load_upper && upper_last) begin
        row <= row + 9'd1;
        row_begin <= 1'b1;
      end
    end
  end

  // FRAME ERRORS
  // Each top error comes with the frame that renders its row, as frames back from the newest
  // frame on the pixel streams. The lead less that count places it against the frame being
  // sent. Both outcomes of a frame end are prepared from registered state, so out_tready only
  // selects between them.
  assign lead_now = 10'(lead) - 10'(frame_ended);
  assign row_ahead = lead_now - 10'(row_back);
  assign late_ahead = lead_now - 10'(late_back);
  assign start_ahead = lead_now;

  assign row_far = place_row && row_ahead >= 10'sd2 ? row_ahead[7:0] : 8'd0;
  assign late_far = place_late && late_ahead >= 10'sd2 ? late_ahead[7:0] : 8'd0;
  assign start_far = place_start && start_ahead >= 10'sd2 ? start_ahead[7:0] : 8'd0;
  assign row_late_far = row_far > late_far ? row_far : late_far;
  assign new_far = row_late_far > start_far ? row_late_far : start_far;

  always_comb begin
    near_set = '0;
    if (place_row) begin
      near_set[0] = near_set[0] || row_ahead <= 10'sd0;
      near_set[1] = near_set[1] || row_ahead == 10'sd1;
    end
    if (place_late) begin
      near_set[0] = near_set[0] || late_ahead <= 10'sd0;
      near_set[1] = near_set[1] || late_ahead == 10'sd1;
    end
    if (place_start) begin
      near_set[0] = near_set[0] || start_ahead <= 10'sd0;
      near_set[1] = near_set[1] || start_ahead == 10'sd1;
    end
  end

  assign far_hold = new_far > far_reach ? new_far : far_reach;
  assign far_end = far_hold == 8'd0 ? 8'd0 : far_hold - 8'd1;
  assign near_hold = near_flags | near_set;
  assign near_end = {far_hold >= 8'd2, near_flags[1] || near_set[0] || near_set[1]};
  assign frame_flagged = upper_err || near_flags[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_flags <= '0;
      far_reach <= '0;
    end else if (restart) begin
      near_flags <= '0;
      far_reach <= '0;
    end else if (frame_end) begin
      near_flags <= near_end;
      far_reach <= far_end;
    end else begin
      near_flags <= near_hold;
      far_reach <= far_hold;
    end
  end

  // LEAD
  // A frame end reaches the lead one cycle late, so that out_tready stays out
  // of the lead's adder, and lead_now makes up for it.
  assign lead_up = (frame_started && !frame_ended && lead != LEAD_MAX) ? lead + 9'sd1 : lead;
  assign lead_down = (frame_ended && !frame_started && lead != LEAD_MIN) ? lead - 9'sd1 : lead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ended <= 1'b0;
      lead <= '0;
    end else if (restart) begin
      frame_ended <= 1'b0;
      lead <= '0;
    end else begin
      frame_ended <= frame_end;
      lead <= frame_ended ? lead_down : lead_up;
    end
  end

  // STICKY ERRORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_stat_err <= '0;
    end else begin
      top_stat_err <= (stat_clear ? 4'd0 : top_stat_err) | {err_packet, err_late, err_underrun, err_bad_record};
    end
  end

endmodule
