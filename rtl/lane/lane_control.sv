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
  output logic [1:0] in_frame,
  output logic [6:0] lrow_done,

  // ERRORS
  input  logic       err_job_drop,
  input  logic       err_drop_parity,
  input  logic       err_slot_full,
  input  logic       err_frame_ahead,
  input  logic       err_accum_parity,
  input  logic       err_rec_missing,
  input  logic       err_missing_parity,
  input  logic       drain_frame_done,
  input  logic       drain_parity,
  input  logic       stat_clear,
  output logic [1:0] frame_err,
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
  logic [1:0] frame_set;
  logic [1:0] frame_clear;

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
        in_frame <= in_frame + 2'd1;
      end
      lrow_done <= '0;
    end else if (mark_row && lrow_done != 7'd64) begin
      lrow_done <= lrow_done + 7'd1;
    end
  end

  // PER-FRAME ERRORS
  // A flag is freed for the frame two ahead once the drain has answered row
  // 511. The drain frame has already moved on with the done pulse, so the
  // finished frame is the other parity. A new error in that cycle wins.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      frame_set[p] = (err_job_drop && err_drop_parity == 1'(p))
                  || ((err_slot_full || err_frame_ahead) && err_accum_parity == 1'(p))
                  || (err_rec_missing && err_missing_parity == 1'(p));
      frame_clear[p] = drain_frame_done && drain_parity != 1'(p);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_err <= '0;
    end else if (!run) begin
      frame_err <= '0;
    end else begin
      frame_err <= (frame_err & ~frame_clear) | frame_set;
    end
  end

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
