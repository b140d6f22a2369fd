// Previous-row buffer on the two-port SRAM, with its BIST collars.
module lane_row_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        next_valid,
  input  logic [7:0]  next_index,
  input  logic        beat_valid,
  input  logic [7:0]  beat_index,
  input  logic [23:0] beat_data,
  output logic [23:0] prev_data,      // pair beat_index of the row before

  // BIST
  input  logic        row_bist_a_en,
  input  logic        row_bist_b_en,
  input  logic        row_bist_men,
  input  logic        row_bist_wen,
  input  logic        row_bist_ren,
  input  logic [7:0]  row_bist_addr,
  input  logic        row_bist_data,
  input  logic        row_compare,
  input  logic        row_expect,
  input  logic        collar_clear,
  output logic        fail_rowbuf
);

  logic        read_enable;
  logic [31:0] write_word;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        compare_a;
  logic        compare_b;
  logic        fail_a;
  logic        fail_b;

  // Port B reads the pair of each beat as the pixel input takes it, a cycle
  // before port A writes that beat, so pair 0 is read at the row start however
  // the row before ended. A row of one beat that the next row follows at once
  // would meet port A on word 0, so that read is left out. The jobs that read
  // that pair also need beat 1 of the row before, which never came, so they
  // are short.
  assign read_enable = next_valid && !(beat_valid && beat_index == 8'd0 && next_index == 8'd0);
  assign write_word = {8'd0, beat_data};

  // MACRO
  sram_2p_256x32 u_rowbuf (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .a_men     (beat_valid),
    .a_wen     (1'b1),
    .a_ren     (1'b0),
    .a_addr    (beat_index),
    .a_din     (write_word),
    .a_dout    (a_dout),
    .b_men     (read_enable),
    .b_wen     (1'b0),
    .b_ren     (1'b1),
    .b_addr    (next_index),
    .b_din     (32'd0),
    .b_dout    (b_dout),
    .bist_a_en (row_bist_a_en),
    .bist_b_en (row_bist_b_en),
    .bist_men  (row_bist_men),
    .bist_wen  (row_bist_wen),
    .bist_ren  (row_bist_ren),
    .bist_addr (row_bist_addr),
    .bist_data (row_bist_data)
  );

  assign prev_data = b_dout[23:0];

  // BIST COLLARS
  // Each collar compares only while its own port is under test, because the
  // other port's output still holds data from before the run.
  assign compare_a = row_compare && row_bist_a_en;
  assign compare_b = row_compare && row_bist_b_en;

  mem_collar #(
    .WIDTH (32)
  ) u_collar_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (collar_clear),
    .compare    (compare_a),
    .expect_bit (row_expect),
    .dout       (a_dout),
    .fail       (fail_a)
  );

  mem_collar #(
    .WIDTH (32)
  ) u_collar_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (collar_clear),
    .compare    (compare_b),
    .expect_bit (row_expect),
    .dout       (b_dout),
    .fail       (fail_b)
  );

  assign fail_rowbuf = fail_a || fail_b;

endmodule
