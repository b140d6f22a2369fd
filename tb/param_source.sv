module param_source
  import carabid_tb_pkg::*;
(
  input  logic        clk,
  input  logic        param_tready,
  input  int          lenslet_starts,
  input  longint      cycle_now,
  output logic [31:0] param_tdata,
  output logic        param_tvalid,
  output logic        param_tlast
);

  localparam int SCRIPT_WORDS = 65536;
  localparam int HOLD_LIMIT = 512;   // cycles a due block may still be held

  logic [35:0] script [SCRIPT_WORDS];
  int          index;
  logic        accepted;
  logic        restart_request;
  logic        hold;              // keeps the stream off until its first segment begins
  int          held_cycles;
  longint      first_accept_cycle;   // first word taken since the last restart
  int          errors;

  function automatic logic [2:0] op_at(input int position);
    return script[position][35:33];
  endfunction

  function automatic int sequence_of(input logic [31:0] header);
    return 64 * int'(header[15:8]) + int'(header[5:0]);
  endfunction

  function automatic logic at_reset_point();
    return op_at(index) == OP_RESET_POINT;
  endfunction

  task automatic load(input string path);
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      script[i] = {OP_END, 33'd0};
    end
    $readmemh(path, script);
  endtask

  // Drop what is left of this segment and continue after its mark
  task automatic restart_stream();
    restart_request = 1'b1;
    first_accept_cycle = 0;
  endtask

  initial begin
    index = 0;
    accepted = 1'b0;
    restart_request = 1'b0;
    hold = 1'b1;
    held_cycles = 0;
    first_accept_cycle = 0;
    errors = 0;
    param_tdata = '0;
    param_tvalid = 1'b0;
    param_tlast = 1'b0;
  end

  // HANDSHAKE AND HOLD CHECK

  always @(posedge clk) begin
    int sequence_number;

    sequence_number = 0;
    if (op_at(index) == OP_FIRST_PAYLOAD && index > 0) begin
      sequence_number = sequence_of(script[index - 1][31:0]);
    end

    if (param_tvalid && $isunknown(param_tready)) begin
      errors++;
      $display("ERROR param: param_tready is unknown");
    end

    if (param_tvalid && param_tready === 1'b1) begin
      accepted = 1'b1;
      if (first_accept_cycle == 0) begin
        first_accept_cycle = cycle_now;
      end
      if (op_at(index) == OP_FIRST_PAYLOAD && sequence_number >= 5
          && lenslet_starts < sequence_number - 4) begin
        errors++;
        $display("ERROR param: block %0d taken after %0d lenslet rows, before dispatch reached %0d",
                 sequence_number, lenslet_starts, sequence_number - 3);
      end
    end

    if (param_tvalid && !param_tready && op_at(index) == OP_FIRST_PAYLOAD
        && sequence_number >= 5 && lenslet_starts >= sequence_number - 4) begin
      held_cycles++;
      if (held_cycles == HOLD_LIMIT) begin
        errors++;
        $display("ERROR param: block %0d still held %0d cycles after lenslet row %0d began",
                 sequence_number, HOLD_LIMIT, sequence_number - 5);
      end
    end else begin
      held_cycles = 0;
    end
  end

  // WORD SEQUENCING

  always @(negedge clk) begin
    if (accepted) begin
      index++;
      accepted = 1'b0;
    end

    if (restart_request) begin
      while (op_at(index) != OP_SEGMENT_END && op_at(index) != OP_RESET_POINT
             && op_at(index) != OP_END) begin
        index++;
      end
      if (op_at(index) != OP_END) begin
        index++;
      end
      restart_request = 1'b0;
    end

    if (!hold && (op_at(index) == OP_SEND || op_at(index) == OP_FIRST_PAYLOAD)) begin
      param_tvalid = 1'b1;
      param_tdata = script[index][31:0];
      param_tlast = script[index][32];
    end else begin
      param_tvalid = 1'b0;
      param_tdata = '0;
      param_tlast = 1'b0;
    end
  end

endmodule
