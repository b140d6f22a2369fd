// Read-modify-write pipeline of one accumulator bank.
module lane_bank_pipe #(
  parameter logic BANK = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        acc_phase,
  input  logic        block,

  // UPDATE FROM THE SLOT LOOKUP
  input  logic        upd_valid,      // update for this bank at the ports
  input  logic        upd_found,      // and it has a slot
  input  logic [3:0]  upd_slot,
  input  logic [5:0]  upd_half,
  input  logic [19:0] upd_sum0,
  input  logic [7:0]  upd_wt0,
  input  logic [19:0] upd_sum1,
  input  logic [7:0]  upd_wt1,

  // DRAIN READ
  input  logic        drain_want,
  input  logic [3:0]  drain_slot,
  input  logic [5:0]  drain_half,
  input  logic        drain_last,
  output logic        drain_taken,

  // ZERO SWEEP
  input  logic        sweep_write,
  input  logic [8:0]  sweep_addr,

  // MACRO
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout,
  output logic [63:0] read_data,

  // DRAIN WORD
  output logic        word_valid,
  output logic        word_last,
  output logic [63:0] word_data
);

  logic        read_phase;      // macro reads, previous op adds
  logic        write_phase;     // macro writes, next read is chosen

  logic        lookup_valid;
  logic [3:0]  lookup_slot;
  logic [5:0]  lookup_half;
  logic [19:0] lookup_sum0;
  logic [7:0]  lookup_wt0;
  logic [19:0] lookup_sum1;
  logic [7:0]  lookup_wt1;

  logic        read_select;
  logic [3:0]  read_slot;
  logic [5:0]  read_half;
  logic [8:0]  read_addr;

  logic        request_valid;
  logic        request_drain;
  logic        request_last;

  logic        op_valid;
  logic        op_drain;
  logic        op_last;
  logic        op_forward;
  logic [8:0]  op_addr;
  logic [19:0] op_sum0;
  logic [7:0]  op_wt0;
  logic [19:0] op_sum1;
  logic [7:0]  op_wt1;

  logic [63:0] operand;
  logic [63:0] total;
  logic [63:0] write_data;
  logic        mem_enable;

  assign read_phase = acc_phase == BANK;
  assign write_phase = !read_phase;

  // LOOKUP STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (flush) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= upd_valid && upd_found;
    end
  end

  // Data registers load on every update of this bank, dropped or not, to keep the slot lookup
  // out of their enables.
  always_ff @(posedge clk) begin
    if (upd_valid) begin
      lookup_slot <= upd_slot;
      lookup_half <= upd_half;
      lookup_sum0 <= upd_sum0;
      lookup_wt0 <= upd_wt0;
      lookup_sum1 <= upd_sum1;
      lookup_wt1 <= upd_wt1;
    end
  end

  // READ ADDRESS
  assign drain_taken = write_phase && !lookup_valid && drain_want;
  assign read_select = lookup_valid || drain_taken;
  assign read_slot = lookup_valid ? lookup_slot : drain_slot;
  assign read_half = lookup_valid ? lookup_half : drain_half;
  assign read_addr = {read_slot, 5'b00000} + {5'b00000, read_slot} + {3'b000, read_half};

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= '0;
    end else if (flush) begin
      mem_enable <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else if (sweep_write) begin
      mem_enable <= 1'b1;
      mem_wen <= 1'b1;
      mem_ren <= 1'b0;
      mem_addr <= sweep_addr;
    end else if (write_phase) begin
      mem_enable <= read_select;
      mem_wen <= 1'b0;
      mem_ren <= read_select;
      if (read_select) begin
        mem_addr <= read_addr;
      end
    end else begin
      mem_enable <= op_valid;
      mem_wen <= op_valid;
      mem_ren <= 1'b0;
      if (op_valid) begin
        mem_addr <= op_addr;
      end
    end
  end

  assign mem_men = mem_enable && !block;

  // READ REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_drain <= 1'b0;
      request_last <= 1'b0;
    end else if (flush || sweep_write) begin
      request_valid <= 1'b0;
      request_drain <= 1'b0;
      request_last <= 1'b0;
    end else if (write_phase) begin
      request_valid <= read_select;
      request_drain <= drain_taken;
      request_last <= drain_taken && drain_last;
    end
  end

  // OP REGISTERS
  // An op whose address matches the op before it reads a word that is written one cycle after
  // its own read, so it takes the operand from the write register instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_drain <= 1'b0;
      op_last <= 1'b0;
      op_forward <= 1'b0;
    end else if (flush) begin
      op_valid <= 1'b0;
      op_drain <= 1'b0;
      op_last <= 1'b0;
      op_forward <= 1'b0;
    end else if (read_phase) begin
      op_valid <= request_valid;
      op_drain <= request_drain;
      op_last <= request_last;
      op_forward <= request_valid && op_valid && mem_addr == op_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase && request_valid) begin
      op_addr <= mem_addr;
      op_sum0 <= lookup_sum0;
      op_wt0 <= lookup_wt0;
      op_sum1 <= lookup_sum1;
      op_wt1 <= lookup_wt1;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    read_data <= mem_dout;
  end

  // ADD
  assign operand = op_forward ? write_data : read_data;

  assign total[21:0] = operand[21:0] + {2'b00, op_sum0};
  assign total[31:22] = operand[31:22] + {2'b00, op_wt0};
  assign total[53:32] = operand[53:32] + {2'b00, op_sum1};
  assign total[63:54] = operand[63:54] + {2'b00, op_wt1};

  // WRITE REGISTER
  // The register holds zero except after an update, so drain ops and the sweep write zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (flush) begin
      write_data <= '0;
    end else if (read_phase) begin
      if (op_valid && !op_drain) begin
        write_data <= total;
      end else begin
        write_data <= '0;
      end
    end
  end

  assign mem_din = write_data;

  // DRAIN WORD
  assign word_valid = read_phase && op_valid && op_drain;
  assign word_last = op_last;
  assign word_data = operand;

endmodule
