// Lane run state, input frame progress and error flags.
module lane_control (
  input  logic       clk,
  input  logic       rst_n,

  // RUN STATE
  input  logic       bist_active,
  input  logic       bist_end,
  input  logic       bist_running,    // BIST engine busy
  output logic       bist_busy,
  output logic       sweep_start,
  input  logic       sweep_busy,
  output logic       run,

  // INPUT FRAME PROGRESS
  input  logic       mark_frame,
  input  logic       mark_row,
  output logic       in_started,
  output logic [7:0] in_frame,
  output logic [6:0] lrow_done,

  // ERRORS
  input  logic       err_job_drop,
  input  logic [7:0] err_drop_frame,
  input  logic       err_slot_full,
  input  logic       err_frame_ahead,
  input  logic [7:0] err_accum_frame,
  input  logic       err_rec_missing,
  input  logic [7:0] err_missing_frame,
  input  logic       drain_frame_done,
  input  logic [7:0] drain_frame,
  input  logic       stat_clear,
  output logic       frame_err,       // the frame being drained has an error
  output logic [3:0] stat_err
);

  typedef enum logic [2:0] {
    ST_START,
    ST_SWEEP_WAIT,
    ST_SWEEP,
    ST_RUN,
    ST_TEST
  } state_t;

  state_t     state;
  logic       after_bist;     // the sweep belongs to a BIST run
  logic       accum_err;
  logic [7:0] drop_offset;
  logic [7:0] accum_offset;
  logic [7:0] missing_offset;
  logic [1:0] near_set;
  logic [1:0] near_flags;     // the drain frame and the next one
  logic [7:0] far_offset;
  logic       far_err;
  logic [7:0] far_reach;      // frames from two ahead of the drain to this offset are flagged
  logic [7:0] far_kept;

  // RUN STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_START;
      sweep_start <= 1'b0;
      run <= 1'b0;
      after_bist <= 1'b0;
    end else if (bist_active) begin
      state <= ST_TEST;
      sweep_start <= 1'b0;
      run <= 1'b0;
      after_bist <= 1'b1;
    end else begin
      sweep_start <= 1'b0;
      case (state)
        ST_START: begin
          sweep_start <= 1'b1;
          state <= ST_SWEEP_WAIT;
        end

        ST_SWEEP_WAIT: begin
          if (sweep_busy) begin
            state <= ST_SWEEP;
          end
        end

        ST_SWEEP: begin
          if (!sweep_busy) begin
            state <= ST_RUN;
            run <= 1'b1;
            after_bist <= 1'b0;
          end
        end

        ST_TEST: begin
          if (bist_end) begin
            state <= ST_START;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign bist_busy = bist_running || after_bist;

  // INPUT FRAME PROGRESS
  // Marks arrive from the sampler output, so a lenslet row counts only after
  // its last update has reached the accumulator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_started <= 1'b0;
      in_frame <= '0;
      lrow_done <= '0;
    end else if (!run) begin
      in_started <= 1'b0;
      in_frame <= '0;
      lrow_done <= '0;
    end else if (mark_frame) begin
      in_started <= 1'b1;
      if (in_started) begin
        in_frame <= in_frame + 8'd1;
      end
      lrow_done <= '0;
    end else if (mark_row && lrow_done != 7'd64) begin
      lrow_done <= lrow_done + 7'd1;
    end
  end

  // PER-FRAME ERRORS
  // Errors are placed by their frame's offset from the drain frame. The drain
  // frame has already moved on with the done pulse, so the flags shift in that
  // cycle and its errors count against the new drain frame.
  assign accum_err = err_slot_full || err_frame_ahead;
  assign drop_offset = err_drop_frame - drain_frame;
  assign accum_offset = err_accum_frame - drain_frame;
  assign missing_offset = err_missing_frame - drain_frame;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      near_set[k] = (err_job_drop && drop_offset == 8'(k))
                 || (accum_err && accum_offset == 8'(k))
                 || (err_rec_missing && missing_offset == 8'(k));
    end
  end

  // Only the newest source can reach furthest, because the pipeline keeps its
  // frame at or after the frames of the others.
  always_comb begin
    if (err_rec_missing) begin
      far_offset = missing_offset;
    end else if (err_job_drop) begin
      far_offset = drop_offset;
    end else begin
      far_offset = accum_offset;
    end
  end

  assign far_err = (err_rec_missing || err_job_drop || accum_err) && far_offset >= 8'd2 && far_offset != 8'd255;
  assign far_kept = (drain_frame_done && far_reach != 8'd0) ? far_reach - 8'd1 : far_reach;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_flags <= '0;
      far_reach <= '0;
    end else if (!run) begin
      near_flags <= '0;
      far_reach <= '0;
    end else begin
      if (drain_frame_done) begin
        near_flags <= {far_reach >= 8'd2, near_flags[1]} | near_set;
      end else begin
        near_flags <= near_flags | near_set;
      end
      far_reach <= (far_err && far_offset > far_kept) ? far_offset : far_kept;
    end
  end

  assign frame_err = near_flags[0];

  // STICKY ERRORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_err <= '0;
    end else if (stat_clear) begin
      stat_err <= '0;
    end else begin
      stat_err <= stat_err | {err_job_drop, err_slot_full, err_frame_ahead, err_rec_missing};
    end
  end

endmodule
