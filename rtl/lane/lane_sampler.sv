// Bilinear samplers that turn word jobs into accumulator updates.
module lane_sampler #(
  parameter int SAMPLERS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // WORD JOB
  input  logic                      job_valid,
  input  logic                      job_half,
  input  logic [8:0]                job_row,
  input  logic [7:0]                job_frame,
  input  logic [3:0]                job_lenslet,
  input  logic [2:0]                job_word,
  input  logic [3:0]                job_fy,
  input  logic [1:0]                job_ky_weight,
  input  logic [7:0]                job_focus,
  input  logic [4:0]                job_even_column,
  input  logic [3:0]                job_even_fx,
  input  logic [4:0]                job_odd_column,
  input  logic [3:0]                job_odd_fx,
  input  logic                      job_frame_mark,
  input  logic                      job_row_mark,

  // PIXEL HISTORY
  output logic [SAMPLERS-1:0][4:0]  column,
  input  logic [SAMPLERS-1:0][11:0] prev_left,
  input  logic [SAMPLERS-1:0][11:0] prev_right,
  input  logic [SAMPLERS-1:0][11:0] cur_left,
  input  logic [SAMPLERS-1:0][11:0] cur_right,

  // ACCUMULATOR
  // verilator lint_off UNUSEDSIGNAL
  input  logic                      acc_phase,    // bank phase, for the one-sampler merge
  // verilator lint_on UNUSEDSIGNAL
  output logic                      upd_valid,
  output logic [8:0]                upd_row,
  output logic [7:0]                upd_frame,
  output logic [6:0]                upd_word,
  output logic [19:0]               upd_sum0,
  output logic [7:0]                upd_wt0,
  output logic [19:0]               upd_sum1,
  output logic [7:0]                upd_wt1,
  output logic                      mark_frame,   // follows the last update of the previous frame
  output logic                      mark_row      // follows the last update of a lenslet row
);

  localparam logic [1:0] FACTOR_1 = 2'd0;
  localparam logic [1:0] FACTOR_3 = 2'd1;

  // Weight (F[kx] * F[ky] * focus + 32768) >> 16 with F / 64 in {1, 3, 4}
  function automatic logic [7:0] weight(input logic [1:0] kx_code, input logic [1:0] ky_code, input logic [7:0] focus);
    logic [9:0]  partial;
    logic [11:0] full;
    case (ky_code)
      FACTOR_1: partial = {2'd0, focus};
      FACTOR_3: partial = {1'b0, focus, 1'b0} + {2'd0, focus};
      default:  partial = {focus, 2'd0};
    endcase
    case (kx_code)
      FACTOR_1: full = {2'd0, partial};
      FACTOR_3: full = {1'b0, partial, 1'b0} + {2'd0, partial};
      default:  full = {partial, 2'd0};
    endcase
    return 8'((full + 12'd8) >> 4);
  endfunction

  // STAGE CONTROL
  logic       s1_valid;
  logic       s1_half;
  logic       s1_frame_mark;
  logic       s1_row_mark;
  logic [8:0] s1_row;
  logic [7:0] s1_frame;
  logic [6:0] s1_word;
  logic [3:0] s1_fy;
  logic       s2_valid;
  logic       s2_half;
  logic       s2_frame_mark;
  logic       s2_row_mark;
  logic [8:0] s2_row;
  logic [7:0] s2_frame;
  logic [6:0] s2_word;
  logic [3:0] s2_fy;
  logic       s3_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic       s3_half;
  // verilator lint_on UNUSEDSIGNAL
  logic       s3_frame_mark;
  logic       s3_row_mark;
  logic [8:0] s3_row;
  logic [7:0] s3_frame;
  logic [6:0] s3_word;
  logic [4:0] lane_word_high;

  logic [SAMPLERS-1:0][19:0] product;
  logic [SAMPLERS-1:0][7:0]  s3_weight;

  // Lane word 4 * lenslet + word
  assign lane_word_high = {1'b0, job_lenslet} + {4'd0, job_word[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_frame_mark <= 1'b0;
      s1_row_mark <= 1'b0;
      s2_valid <= 1'b0;
      s2_frame_mark <= 1'b0;
      s2_row_mark <= 1'b0;
      s3_valid <= 1'b0;
      s3_frame_mark <= 1'b0;
      s3_row_mark <= 1'b0;
    end else begin
      s1_valid <= job_valid;
      s1_frame_mark <= job_frame_mark;
      s1_row_mark <= job_row_mark;
      s2_valid <= s1_valid;
      s2_frame_mark <= s1_frame_mark;
      s2_row_mark <= s1_row_mark;
      s3_valid <= s2_valid;
      s3_frame_mark <= s2_frame_mark;
      s3_row_mark <= s2_row_mark;
    end
  end

  always_ff @(posedge clk) begin
    s1_half <= job_half;
    s1_row <= job_row;
    s1_frame <= job_frame;
    s1_word <= {lane_word_high, job_word[1:0]};
    s1_fy <= job_fy;
    s2_half <= s1_half;
    s2_row <= s1_row;
    s2_frame <= s1_frame;
    s2_word <= s1_word;
    s2_fy <= s1_fy;
    s3_half <= s2_half;
    s3_row <= s2_row;
    s3_frame <= s2_frame;
    s3_word <= s2_word;
  end

  // SAMPLE DATAPATHS
  for (genvar s = 0; s < SAMPLERS; s++) begin : g_sampler
    logic        odd;
    logic [1:0]  kx_code;
    logic [3:0]  fx;
    logic [11:0] s1_p00;
    logic [11:0] s1_p01;
    logic [11:0] s1_p10;
    logic [11:0] s1_p11;
    logic [3:0]  s1_fx;
    logic [7:0]  s1_weight;
    logic [4:0]  s1_fx_rest;
    logic [15:0] s2_h0;
    logic [15:0] s2_h1;
    logic [7:0]  s2_weight;
    logic [4:0]  s2_fy_rest;
    logic [11:0] vertical;
    logic [11:0] s3_sample;

    // Sample select and weight
    if (SAMPLERS == 1) begin : g_alternate
      assign odd = job_half;
    end else begin : g_own
      assign odd = s == 1;
    end

    assign column[s] = odd ? job_odd_column : job_even_column;
    assign fx = odd ? job_odd_fx : job_even_fx;

    // kx 0 and 11 weigh 1, kx 1 and 10 weigh 3, the rest 4
    always_comb begin
      if (job_word == 3'd0) begin
        kx_code = odd ? FACTOR_3 : FACTOR_1;
      end else if (job_word == 3'd5) begin
        kx_code = odd ? FACTOR_1 : FACTOR_3;
      end else begin
        kx_code = 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      s1_p00 <= prev_left[s];
      s1_p01 <= prev_right[s];
      s1_p10 <= cur_left[s];
      s1_p11 <= cur_right[s];
      s1_fx <= fx;
      s1_weight <= weight(kx_code, job_ky_weight, job_focus);
    end

    // Horizontal interpolation
    assign s1_fx_rest = 5'd16 - {1'b0, s1_fx};

    always_ff @(posedge clk) begin
      s2_h0 <= s1_p00 * s1_fx_rest + s1_p01 * s1_fx;
      s2_h1 <= s1_p10 * s1_fx_rest + s1_p11 * s1_fx;
      s2_weight <= s1_weight;
    end

    // Vertical interpolation and rounding
    assign s2_fy_rest = 5'd16 - {1'b0, s2_fy};
    assign vertical = 12'((s2_h0 * s2_fy_rest + s2_h1 * s2_fy + 20'd128) >> 8);

    always_ff @(posedge clk) begin
      s3_sample <= vertical;
      s3_weight[s] <= s2_weight;
    end

    // Contribution
    assign product[s] = s3_sample * s3_weight[s];
  end

  // UPDATE
  if (SAMPLERS == 1) begin : g_merge
    logic [19:0] even_sum;
    logic [7:0]  even_weight;
    logic        late;

    // The even sample is held for the odd one. Jobs come every other cycle,
    // so an update that misses its bank phase waits one cycle and still
    // leaves before the next one arrives.
    always_ff @(posedge clk) begin
      if (s3_valid && !s3_half) begin
        even_sum <= product[0];
        even_weight <= s3_weight[0];
      end
      if (s3_valid && s3_half) begin
        upd_row <= s3_row;
        upd_frame <= s3_frame;
        upd_word <= s3_word;
        upd_sum0 <= even_sum;
        upd_wt0 <= even_weight;
        upd_sum1 <= product[0];
        upd_wt1 <= s3_weight[0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        upd_valid <= 1'b0;
        late <= 1'b0;
      end else begin
        upd_valid <= late || (s3_valid && s3_half && acc_phase != s3_word[0]);
        late <= s3_valid && s3_half && acc_phase == s3_word[0];
      end
    end
  end else begin : g_direct
    always_ff @(posedge clk) begin
      upd_row <= s3_row;
      upd_frame <= s3_frame;
      upd_word <= s3_word;
      upd_sum0 <= product[0];
      upd_wt0 <= s3_weight[0];
      upd_sum1 <= product[1];
      upd_wt1 <= s3_weight[1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        upd_valid <= 1'b0;
      end else begin
        upd_valid <= s3_valid;
      end
    end
  end

  // MARKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_frame <= 1'b0;
      mark_row <= 1'b0;
    end else begin
      mark_frame <= s3_frame_mark;
      mark_row <= s3_row_mark;
    end
  end

endmodule
