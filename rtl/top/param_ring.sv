// Four tagged lenslet-row record slots in the parameter buffer.
module param_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         scan_en,
  input  logic         test_mode,

  // WRITES FROM THE PARAMETER INPUT
  input  logic         write_en,
  input  logic [7:0]   write_addr,
  input  logic [22:0]  write_data,
  input  logic         slot_set,
  input  logic [1:0]   slot_set_index,
  input  logic [13:0]  slot_set_tag,

  // READS BY DISPATCH
  input  logic         read_en,
  input  logic [7:0]   read_addr,
  output logic [22:0]  read_data,
  input  logic         slot_free,
  input  logic [1:0]   slot_free_index,

  // SLOT STATE
  output logic [3:0]   slot_valid,
  output logic [55:0]  slot_tags,

  // SELF-TEST
  input  logic         tbist_en,
  input  logic         tbist_men,
  input  logic         tbist_wen,
  input  logic         tbist_ren,
  input  logic [7:0]   tbist_addr,
  input  logic         tbist_data,
  input  logic         tbist_compare,
  input  logic         tbist_expect,
  input  logic         tbist_clear,
  output logic         fail_parambuf
);

  logic        access;
  logic        write_granted;
  logic [7:0]  addr;
  logic [31:0] din;
  logic [31:0] dout;
  logic        read_pending;
  logic [3:0]  replaced;

  // PORT ARBITRATION
  // The input never writes in a cycle that dispatch claimed, so read priority only settles
  // the address mux. Accesses are cut while the datapath is held for self-test.
  assign write_granted = write_en && !read_en;
  assign access = (read_en || write_en) && !restart;
  assign addr = read_en ? read_addr : write_addr;
  assign din = {9'd0, write_data};

  sram_1p_256x32 u_parambuf (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .men       (access),
    .wen       (write_granted),
    .ren       (read_en),
    .addr      (addr),
    .din       (din),
    .dout      (dout),
    .bist_en   (tbist_en),
    .bist_men  (tbist_men),
    .bist_wen  (tbist_wen),
    .bist_ren  (tbist_ren),
    .bist_addr (tbist_addr),
    .bist_data (tbist_data)
  );

  mem_collar #(
    .WIDTH (32)
  ) u_parambuf_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (tbist_clear),
    .compare    (tbist_compare),
    .expect_bit (tbist_expect),
    .dout       (dout),
    .fail       (fail_parambuf)
  );

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_en && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= dout[22:0];
    end
  end

  // SLOT STATE
  // A stored block gives up the slot of the block that it replaces in the same cycle, so a
  // row is never held in two slots.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      replaced[i] = slot_set && slot_valid[i] && slot_tags[14*i +: 14] == slot_set_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (restart) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (slot_set && slot_set_index == 2'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (replaced[i]) begin
          slot_valid[i] <= 1'b0;
        end else if (slot_free && slot_free_index == 2'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (slot_set && slot_set_index == 2'(i)) begin
        slot_tags[14*i +: 14] <= slot_set_tag;
      end
    end
  end

endmodule
