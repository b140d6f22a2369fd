// Shifts random bits through every scan chain and counts how often each scan output changes.
module scan_load #(
  parameter int CHAINS = 32
) (
  input  logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  int   longest;
  logic counting;
  int   changes [CHAINS];
  int   unknown;

  // LONGEST CHAIN
  // Lengths come from the flow's chain report, one hexadecimal number a chain.
  task automatic read_lengths();
    string lengths_file;
    int    lengths [CHAINS];

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "ACTIVITY FAIL, no +lengths=FILE given");
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] <= 0) begin
        $fatal(1, "ACTIVITY FAIL, no length for chain %0d in %s", chain, lengths_file);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
  endtask

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge, as a tester strobes them.
  task automatic shift_random(input int cycles);
    logic [CHAINS-1:0] last;

    last = scan_out;
    repeat (cycles) begin
      @(negedge shift_clk);
      scan_in = CHAINS'($urandom);
      if (counting) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if ($isunknown(scan_out[chain])) begin
            unknown++;
          end else if (scan_out[chain] !== last[chain]) begin
            changes[chain]++;
          end
        end
      end
      last = scan_out;
    end
  endtask

  // OUTPUT CHANGES
  // Random fill changes each output about every other cycle, so a chain below a quarter
  // did not shift.
  function automatic int quiet_chains(input int cycles, output real rate);
    int quiet;

    quiet = 0;
    rate = 0.0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      rate += real'(changes[chain]) / cycles / CHAINS;
      if (changes[chain] < cycles / 4) begin
        quiet++;
        $display("chain %0d: FAIL, scan_out changed %0d times in %0d cycles", chain, changes[chain], cycles);
      end
    end
    return quiet;
  endfunction

  initial begin
    scan_in = '0;
    counting = 1'b0;
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      changes[chain] = 0;
    end
  end

endmodule
