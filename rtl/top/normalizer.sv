// Normalizer that turns two weighted sums and weight sums into two pixels.
module normalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  input  logic        merge_valid,
  input  logic [63:0] merge_data,
  input  logic        merge_last,
  input  logic        merge_err,

  output logic        pix_valid,
  output logic [11:0] pix_even,
  output logic [11:0] pix_odd,
  output logic        pix_last,
  output logic        pix_err
);

  localparam int LATENCY = 7;

  logic [21:0] sum_even;
  logic [9:0]  weight_even;
  logic [21:0] sum_odd;
  logic [9:0]  weight_odd;
  logic [21:0] rounded_even;
  logic [21:0] rounded_odd;

  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] last_pipe;
  logic [LATENCY-1:0] err_pipe;

  // ROUNDING
  // Half the weight sum is added before the division so that the quotient rounds to nearest.
  assign sum_even = merge_data[21:0];
  assign weight_even = merge_data[31:22];
  assign sum_odd = merge_data[53:32];
  assign weight_odd = merge_data[63:54];

  assign rounded_even = sum_even + {13'd0, weight_even[9:1]};
  assign rounded_odd = sum_odd + {13'd0, weight_odd[9:1]};

  // DIVIDERS
  divider u_divider_even (
    .clk      (clk),
    .dividend (rounded_even),
    .divisor  (weight_even),
    .quotient (pix_even)
  );

  divider u_divider_odd (
    .clk      (clk),
    .dividend (rounded_odd),
    .divisor  (weight_odd),
    .quotient (pix_odd)
  );

  // CONTROL PIPE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else if (restart) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], merge_valid};
    end
  end

  always_ff @(posedge clk) begin
    last_pipe <= {last_pipe[LATENCY-2:0], merge_last};
    err_pipe <= {err_pipe[LATENCY-2:0], merge_err};
  end

  assign pix_valid = valid_pipe[LATENCY-1];
  assign pix_last = last_pipe[LATENCY-1];
  assign pix_err = err_pipe[LATENCY-1];

endmodule
