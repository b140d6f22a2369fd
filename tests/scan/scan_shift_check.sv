// Shifts a pattern into every scan input and checks that it leaves each scan output after its chain length.
module scan_shift_check #(
  parameter int CHAINS = 32,
  parameter int ALTERNATING = 64,
  parameter int TAIL = 256
) (
  input  logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  timeunit 1ns;
  timeprecision 1ps;

  // CHAIN LENGTHS
  // Lengths come from the flow's chain report, one hexadecimal number a chain.
  int lengths [CHAINS];
  int longest;
  int shortest;
  int cycles;

  // PATTERN
  // Each chain gets an alternating run and then random bits of its own, so a chain that is
  // one flop longer or shorter, or joined to another chain, cannot match.
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] seen [];

  function automatic int arrival(int chain);
    for (int delay = 0; delay < cycles - ALTERNATING; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < cycles && match; t++) begin
        match = seen[t][chain] === pattern[t - delay][chain];
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    string lengths_file;
    int    failures;
    int    wrong;
    int    delay;

    failures = 0;
    done = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "SCAN-SHIFT FAIL, no +lengths=FILE given");
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    shortest = 1 << 30;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] <= 0) begin
        $fatal(1, "SCAN-SHIFT FAIL, no length for chain %0d in %s", chain, lengths_file);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
    end
    cycles = longest + ALTERNATING + TAIL;

    pattern = new[cycles];
    seen = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[t][chain] = t < ALTERNATING ? 1'((t + chain) % 2) : 1'($urandom);
      end
    end

    // SHIFT
    // Inputs change and outputs are sampled on the falling edge of the shift clock.
    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clk);
      seen[t] = scan_out;
      scan_in = pattern[t];
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      for (int t = lengths[chain]; t < cycles; t++) begin
        if (seen[t][chain] !== pattern[t - lengths[chain]][chain]) begin
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, pattern out after exactly %0d cycles", chain, lengths[chain],
                 lengths[chain]);
      end else begin
        delay = arrival(chain);
        failures++;
        if (delay < 0) begin
          $display("chain %0d: FAIL, %0d of %0d bits wrong, pattern never seen whole at the output",
                   chain, wrong, cycles - lengths[chain]);
        end else begin
          $display("chain %0d: FAIL, pattern out after %0d cycles, the report gives %0d", chain, delay,
                   lengths[chain]);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN-SHIFT PASS, %0d chains of %0d to %0d flops, %0d shift cycles", CHAINS, shortest,
               longest, cycles);
    end else begin
      $error("SCAN-SHIFT FAIL, %0d of %0d chains", failures, CHAINS);
    end
    done = 1'b1;
  end

endmodule
