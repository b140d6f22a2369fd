// Pipelined restoring divider with a 12-bit quotient, two quotient bits a stage.
module divider (
  input  logic        clk,
  input  logic [21:0] dividend,
  input  logic [9:0]  divisor,
  output logic [11:0] quotient
);

  localparam int STAGES = 6;

  // The dividend is known to be below 4096 times the divisor, so its top ten bits start
  // below the divisor and every partial remainder fits in ten bits.
  logic [9:0]  remainder [STAGES];
  logic [11:0] pending [STAGES];        // dividend bits not yet brought down, MSB first
  logic [9:0]  denominator [STAGES+1];
  logic [11:0] partial [STAGES+1];

  // One restoring step. The trial is below twice the divisor, so the 11-bit difference
  // cannot overflow and its top bit is the sign.
  function automatic logic [10:0] divide_step(
    input logic [9:0] rest,
    input logic       next_bit,
    input logic [9:0] divisor_value
  );
    logic [10:0] trial;
    logic [10:0] difference;
    trial = {rest, next_bit};
    difference = trial - {1'b0, divisor_value};
    if (difference[10]) begin
      return {1'b0, trial[9:0]};
    end
    return {1'b1, difference[9:0]};
  endfunction

  // INPUT STAGE
  always_ff @(posedge clk) begin
    remainder[0] <= dividend[21:12];
    pending[0] <= dividend[11:0];
    denominator[0] <= divisor;
  end

  assign partial[0] = '0;

  // QUOTIENT STAGES
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [10:0] step_high;
    logic        bit_low;

    assign step_high = divide_step(remainder[s], pending[s][11], denominator[s]);

    if (s < STAGES - 1) begin : g_carry
      logic [10:0] step_low;

      assign step_low = divide_step(step_high[9:0], pending[s][10], denominator[s]);
      assign bit_low = step_low[10];

      always_ff @(posedge clk) begin
        remainder[s+1] <= step_low[9:0];
        pending[s+1] <= {pending[s][9:0], 2'b00};
      end
    end else begin : g_last
      assign bit_low = {step_high[9:0], pending[s][10]} >= {1'b0, denominator[s]};
    end

    always_ff @(posedge clk) begin
      denominator[s+1] <= denominator[s];
      partial[s+1] <= {partial[s][9:0], step_high[10], bit_low};
    end
  end

  // A zero divisor gives a zero quotient.
  assign quotient = denominator[STAGES] == 10'd0 ? 12'd0 : partial[STAGES];

endmodule
