// Counts the edges of one SRAM clock pin in the recorded window by the state of its enables.
module sram_clock_count #(
  parameter string PIN = "CLK"
) (
  input logic clk,
  input logic selected,
  input logic men,
  input logic wen,
  input logic ren
);

  timeunit 1ns;
  timeprecision 1ps;

  longint edges [8];
  longint unknown;

  // The SRAM latches its enables at the edge, so they are sampled just before it. An edge
  // on the clock that BIST_EN does not select reaches no memory and is left out.
  clocking sample @(posedge clk);
    input selected, men, wen, ren;
  endclocking

  initial begin
    foreach (edges[state]) begin
      edges[state] = 0;
    end
    unknown = 0;
  end

  always @(sample) begin
    if (activity::recording && sample.selected !== 1'b0) begin
      if ($isunknown({sample.selected, sample.men, sample.wen, sample.ren})) begin
        unknown++;
      end else begin
        edges[{sample.men, sample.wen, sample.ren}]++;
      end
    end
  end

  // One line a pin: the instance path, the pin, the edges with MEN, WEN and REN from 000 to
  // 111, then those with an unknown enable.
  initial begin
    string line;

    @(activity::closed);
    line = $sformatf("sram %m %s", PIN);
    foreach (edges[state]) begin
      line = {line, $sformatf(" %0d", edges[state])};
    end
    line = {line, $sformatf(" %0d", unknown)};
    activity::sram_lines.push_back(line);
  end

endmodule
