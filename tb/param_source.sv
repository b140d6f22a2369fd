module param_source
  import carabid_tb_pkg::*;
(
  input  logic        clk,
  input  logic        param_tready,
  input  int          lenslet_starts,
  input  longint      beats_sent,
  input  longint      cycle_now,
  output logic [31:0] param_tdata,
  output logic        param_tvalid,
  output logic        param_tlast
);

  localparam int SOURCE_LINES = 65536;
  localparam int SCRIPT_WORDS = 1 << 20;
  localparam int HOLD_LIMIT = 512;   // cycles a due block may still be held

  logic [35:0] source [SOURCE_LINES];
  logic [35:0] script [SCRIPT_WORDS];
  int          index;
  logic        accepted;
  logic        restart_request;
  logic        hold;              // keeps the stream off until its first segment begins
  int          held_cycles;
  logic        after_wait;        // the packet after a wait line reports its first and last word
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

  // A line of filler blocks holds the first sequence number in bits 13:0 and the count above
  task automatic load(input string path, output logic overflow);
    int length;

    for (int i = 0; i < SOURCE_LINES; i++) begin
      source[i] = {OP_END, 33'd0};
    end
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      script[i] = {OP_END, 33'd0};
    end
    $readmemh(path, source);

    length = 0;
    overflow = 1'b0;
    for (int i = 0; i < SOURCE_LINES && source[i][35:33] != OP_END; i++) begin
      if (source[i][35:33] == OP_FILLER_BLOCKS) begin
        for (int b = 0; b < int'(source[i][31:14]); b++) begin
          logic [13:0] sequence_number;

          if (length + 65 >= SCRIPT_WORDS) begin
            overflow = 1'b1;
            break;
          end
          sequence_number = source[i][13:0] + 14'(b);
          script[length++] = {OP_SEND, 1'b0, SYNC_CODE, 1'b0, 7'd64, sequence_number[13:6],
                              2'b00, sequence_number[5:0]};
          for (int r = 0; r < 64; r++) begin
            script[length++] = {r == 0 ? OP_FIRST_PAYLOAD : OP_SEND, r == 63, FILLER_RECORD};
          end
        end
      end else if (length + 1 >= SCRIPT_WORDS) begin
        overflow = 1'b1;
      end else begin
        script[length++] = source[i];
      end
    end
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
    after_wait = 1'b0;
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
      if (after_wait && param_tlast) begin
        $display("param: last word %08h taken at cycle %0d", param_tdata, cycle_now);
        after_wait = 1'b0;
      end else if (after_wait && op_at(index - 1) == OP_WAIT_BEATS) begin
        $display("param: first word %08h taken at cycle %0d", param_tdata, cycle_now);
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

    if (op_at(index) == OP_WAIT_BEATS && beats_sent >= longint'(script[index][31:0])) begin
      $display("param: words resume at beat %0d, cycle %0d", beats_sent, cycle_now);
      after_wait = 1'b1;
      index++;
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
