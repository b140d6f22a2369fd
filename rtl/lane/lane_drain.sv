// Drain of one output row from the accumulator banks, or of a zero row.
module lane_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        hold,           // requests are ignored during the sweep

  // REQUEST
  input  logic        drain_req,
  input  logic [8:0]  drain_row,

  // INPUT PROGRESS
  input  logic        in_started,
  input  logic [7:0]  in_frame,
  input  logic [6:0]  lrow_done,
  input  logic        frame_err,

  // SLOT TABLE
  output logic [8:0]  lookup_row,
  output logic        lookup_parity,
  input  logic        lookup_hit,
  input  logic [3:0]  lookup_slot,
  output logic        release_valid,
  output logic [3:0]  release_slot,
  output logic        busy,           // slot is being read and cleared

  // UPDATES
  input  logic [8:0]  update_row,
  output logic        update_passed,  // the drain frame's row is answered or being answered

  // BANK READS
  output logic        read_valid,
  output logic [3:0]  read_slot,
  output logic [6:0]  read_word,
  output logic        read_last,
  input  logic        read_taken,

  // WORDS FROM THE BANKS
  input  logic        bank0_valid,
  input  logic        bank0_last,
  input  logic [63:0] bank0_data,
  input  logic        bank1_valid,
  input  logic        bank1_last,
  input  logic [63:0] bank1_data,

  // ANSWER
  output logic        drain_valid,
  output logic [63:0] drain_data,
  output logic        drain_last,
  output logic        drain_err,
  output logic [7:0]  drain_frame,
  output logic        drain_frame_done
);

  localparam logic [6:0] LAST_WORD = 7'd65;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    READ,
    FLUSH,
    ZERO
  } state_t;

  state_t      state;
  logic [8:0]  row;
  logic [3:0]  slot;
  logic [6:0]  word;
  logic        frame_begun;    // a row of the drain frame has been requested

  logic [6:0]  lenslet_unclamped;
  logic [6:0]  lenslet_row;
  logic [7:0]  frame_offset;
  logic        complete;
  logic        word_done;
  logic        answer_done;
  logic        bank_last;
  logic        zero_word;

  // ROW COMPLETE
  // An offset of 255 is one frame behind, which is the state after the drain has finished a frame
  // that the input has not yet followed. Every other nonzero offset is a later frame started.
  assign lenslet_unclamped = {1'b0, row[8:3]} + 7'(row[2:1] == 2'b11);
  assign lenslet_row = lenslet_unclamped > 7'd63 ? 7'd63 : lenslet_unclamped;
  assign frame_offset = in_frame - drain_frame;
  assign complete = in_started && ((frame_offset == 8'd0 && lrow_done > lenslet_row) || (frame_offset != 8'd0 && frame_offset != 8'd255));

  assign lookup_row = row;
  assign lookup_parity = drain_frame[0];

  // ROWS PASSED
  // Requests come in row order, so every row below the requested one has been
  // answered, and the requested one too once the drain no longer waits for it.
  assign update_passed = frame_begun && (state == WAIT ? update_row < row : update_row <= row);

  // BANK READS
  assign read_valid = state == READ;
  assign read_slot = slot;
  assign read_word = word;
  assign read_last = word == LAST_WORD;

  assign bank_last = (bank0_valid && bank0_last) || (bank1_valid && bank1_last);
  assign zero_word = state == ZERO;
  assign word_done = zero_word || read_taken;
  assign answer_done = (zero_word && word == LAST_WORD) || (state == FLUSH && bank_last);

  assign release_valid = state == FLUSH && bank_last;
  assign release_slot = slot;
  assign busy = state == READ || state == FLUSH;

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (drain_req && !hold) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (complete) begin
            state <= lookup_hit ? READ : ZERO;
          end
        end
        READ: begin
          if (read_taken && word == LAST_WORD) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (bank_last) begin
            state <= IDLE;
          end
        end
        ZERO: begin
          if (word == LAST_WORD) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && drain_req && !hold) begin
      row <= drain_row;
    end
    if (state == WAIT) begin
      slot <= lookup_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (state == WAIT) begin
      word <= '0;
    end else if (word_done) begin
      word <= word + 7'd1;
    end
  end

  // FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_frame <= '0;
      drain_frame_done <= 1'b0;
      frame_begun <= 1'b0;
    end else if (clear) begin
      drain_frame <= '0;
      drain_frame_done <= 1'b0;
      frame_begun <= 1'b0;
    end else begin
      drain_frame_done <= answer_done && row == 9'd511;
      if (answer_done && row == 9'd511) begin
        drain_frame <= drain_frame + 8'd1;
        frame_begun <= 1'b0;
      end else if (state == IDLE && drain_req && !hold) begin
        frame_begun <= 1'b1;
      end
    end
  end

  // ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
      drain_err <= 1'b0;
    end else if (clear) begin
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
      drain_err <= 1'b0;
    end else begin
      drain_valid <= zero_word || bank0_valid || bank1_valid;
      drain_last <= answer_done;
      drain_err <= answer_done && frame_err;
    end
  end

  always_ff @(posedge clk) begin
    if (zero_word || bank0_valid || bank1_valid) begin
      drain_data <= ({64{bank0_valid}} & bank0_data) | ({64{bank1_valid}} & bank1_data);
    end
  end

endmodule
