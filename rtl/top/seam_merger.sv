// Seam merger that pulls one output row from the lanes and adds their overlap.
module seam_merger (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         lanes_ready,

  // LANE DRAINS
  output logic [3:0]   drain_req,
  output logic [8:0]   drain_row,
  input  logic [3:0]   drain_valid,
  input  logic [255:0] drain_data,
  input  logic [3:0]   drain_last,
  input  logic [3:0]   drain_err,

  // OUTPUT BUFFER HALVES
  input  logic         half_free,
  output logic         half_alloc,

  // MERGED WORDS
  output logic         merge_valid,
  output logic [63:0]  merge_data,
  output logic         merge_last,
  output logic         merge_err
);

  localparam logic [8:0] LAST_ROW = 9'd511;

  typedef enum logic {
    WAIT_HALF,
    ANSWER
  } state_t;

  state_t      state;
  logic [1:0]  lane;
  logic        row_err;

  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_err;
  logic [6:0]  word;

  logic [63:0] seam_low;        // word 64 of the previous lane
  logic [63:0] seam_high;       // word 65 of the previous lane
  logic [63:0] seam_word;
  logic [21:0] sum_even;
  logic [9:0]  weight_even;
  logic [21:0] sum_odd;
  logic [9:0]  weight_odd;

  logic        first_lane;
  logic        final_lane;
  logic        lane_done;
  logic        row_done;
  logic        pass_word;
  logic        join_word;

  // ROW SEQUENCE
  // A row starts only after every lane has asked for records once, because a lane drops drain
  // requests during its zero sweep.
  assign half_alloc = state == WAIT_HALF && lanes_ready && half_free && !restart;
  assign lane_done = in_valid && in_last;
  assign row_done = lane_done && final_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_HALF;
      lane <= '0;
      drain_req <= '0;
      drain_row <= '0;
    end else if (restart) begin
      state <= WAIT_HALF;
      lane <= '0;
      drain_req <= '0;
      drain_row <= '0;
    end else begin
      drain_req <= '0;
      case (state)
        WAIT_HALF: begin
          if (half_alloc) begin
            drain_req <= 4'd1;
            lane <= '0;
            state <= ANSWER;
          end
        end
        default: begin
          if (row_done) begin
            drain_row <= drain_row + 9'd1;
            state <= WAIT_HALF;
          end else if (lane_done) begin
            drain_req <= 4'd1 << (lane + 2'd1);
            lane <= lane + 2'd1;
          end
        end
      endcase
    end
  end

  // LANE SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (restart) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= state == ANSWER && drain_valid[lane];
    end
  end

  always_ff @(posedge clk) begin
    in_data <= drain_data[64*lane +: 64];
    in_last <= drain_last[lane];
    in_err <= drain_err[lane];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      row_err <= 1'b0;
    end else if (restart || half_alloc) begin
      word <= '0;
      row_err <= 1'b0;
    end else if (in_valid) begin
      word <= in_last ? 7'd0 : word + 7'd1;
      row_err <= row_err || (in_last && in_err);
    end
  end

  // SEAM WORDS
  // Words 64 and 65 of a lane are held until the next lane's words 0 and 1 arrive. Lane 3's
  // word 64 leaves with its word 65, so the row's last word can carry the frame error.
  assign first_lane = lane == 2'd0;
  assign final_lane = lane == 2'd3;
  assign seam_word = word[0] ? seam_high : seam_low;

  always_ff @(posedge clk) begin
    if (in_valid && word == 7'd64) begin
      seam_low <= in_data;
    end
    if (in_valid && word == 7'd65) begin
      seam_high <= in_data;
    end
  end

  assign sum_even = in_data[21:0] + seam_word[21:0];
  assign weight_even = in_data[31:22] + seam_word[31:22];
  assign sum_odd = in_data[53:32] + seam_word[53:32];
  assign weight_odd = in_data[63:54] + seam_word[63:54];

  assign join_word = !first_lane && word <= 7'd1;
  assign pass_word = (word >= 7'd2 && word <= 7'd63) || (first_lane && word == 7'd1);

  // MERGED OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_last <= 1'b0;
      merge_err <= 1'b0;
    end else if (restart) begin
      merge_valid <= 1'b0;
      merge_last <= 1'b0;
      merge_err <= 1'b0;
    end else begin
      merge_valid <= in_valid && (pass_word || join_word || row_done);
      merge_last <= row_done;
      merge_err <= row_done && drain_row == LAST_ROW && (row_err || in_err);
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      merge_data <= seam_low;
    end else if (join_word) begin
      merge_data <= {weight_odd, sum_odd, weight_even, sum_even};
    end else begin
      merge_data <= in_data;
    end
  end

endmodule
