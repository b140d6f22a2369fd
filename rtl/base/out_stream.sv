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
  input  logic [7:0]  input_err_frame,
  input  logic        err_underrun,
  input  logic        err_bad_record,
  input  logic [7:0]  dispatch_err_frame,
  input  logic        stat_clear,
  output logic [3:0]  top_stat_err       // packet, late, underrun, bad record from bit 3
);

  localparam logic [8:0] LAST_ROW = 9'd511;

  logic [23:0] beat;
  logic        upper_valid;
  logic [23:0] upper;
  logic        upper_last;
  logic        upper_err;

  logic [8:0]  row;
  logic        row_begin;
  logic [7:0]  frame;
  logic [3:0]  frame_err;

  logic        advance;
  logic        load_upper;
  logic        load_lower;
  logic        last_beat_waiting;
  logic        frame_end;
  logic        frame_flagged;

  logic        input_event;
  logic        dispatch_event;
  logic [7:0]  input_distance;
  logic [7:0]  dispatch_distance;
  logic        input_sent;
  logic        dispatch_sent;
  logic [1:0]  next_slot;
  logic [1:0]  input_slot;
  logic [1:0]  input_slot_end;
  logic [1:0]  dispatch_slot;
  logic [1:0]  dispatch_slot_end;
  logic [3:0]  set_mask;
  logic [3:0]  set_mask_end;
  logic [3:0]  clear_mask_end;
  logic [3:0]  frame_err_hold;
  logic [3:0]  frame_err_end;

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

  // ROW AND FRAME COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      row_begin <= 1'b1;
      frame <= '0;
    end else if (restart) begin
      row <= '0;
      row_begin <= 1'b1;
      frame <= '0;
    end else begin
      if (load_lower) begin
        row_begin <= 1'b0;
      end
      if (load_upper && upper_last) begin
        row <= row + 9'd1;
        row_begin <= 1'b1;
      end
      if (frame_end) begin
        frame <= frame + 8'd1;
      end
    end
  end

  // FRAME ERRORS
  // An error for a frame not yet sent is kept against that frame. An error for the frame being
  // sent, or for one already sent, goes to the frame being sent, or to the next frame when the
  // current one ends in the same cycle. Both outcomes are prepared from registered state, so
  // out_tready only selects between them at the end of the path.
  assign input_event = err_packet || err_late;
  assign dispatch_event = err_underrun || err_bad_record;
  assign input_distance = input_err_frame - frame;
  assign dispatch_distance = dispatch_err_frame - frame;
  assign input_sent = input_distance[7] || input_distance == 8'd0;
  assign dispatch_sent = dispatch_distance[7] || dispatch_distance == 8'd0;
  assign next_slot = frame[1:0] + 2'd1;
  assign input_slot = input_sent ? frame[1:0] : input_err_frame[1:0];
  assign input_slot_end = input_sent ? next_slot : input_err_frame[1:0];
  assign dispatch_slot = dispatch_sent ? frame[1:0] : dispatch_err_frame[1:0];
  assign dispatch_slot_end = dispatch_sent ? next_slot : dispatch_err_frame[1:0];

  always_comb begin
    set_mask = '0;
    set_mask_end = '0;
    if (input_event) begin
      set_mask[input_slot] = 1'b1;
      set_mask_end[input_slot_end] = 1'b1;
    end
    if (dispatch_event) begin
      set_mask[dispatch_slot] = 1'b1;
      set_mask_end[dispatch_slot_end] = 1'b1;
    end
  end

  assign clear_mask_end = 4'd1 << frame[1:0];
  assign frame_err_hold = frame_err | set_mask;
  assign frame_err_end = (frame_err & ~clear_mask_end) | set_mask_end;
  assign frame_flagged = upper_err || frame_err[frame[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_err <= '0;
    end else if (restart) begin
      frame_err <= '0;
    end else if (frame_end) begin
      frame_err <= frame_err_end;
    end else begin
      frame_err <= frame_err_hold;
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
