// Lane BIST control for the two accumulator banks and the row buffer.
module lane_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_start,
  output logic       bist_busy,
  output logic       bist_done,
  output logic [2:0] bist_fail,
  output logic       bank_bist_en,
  output logic       bank_bist_men,
  output logic       bank_bist_wen,
  output logic       bank_bist_ren,
  output logic [8:0] bank_bist_addr,
  output logic       bank_bist_data,
  output logic       bank_compare,
  output logic       bank_expect,
  output logic       row_bist_a_en,
  output logic       row_bist_b_en,
  output logic       row_bist_men,
  output logic       row_bist_wen,
  output logic       row_bist_ren,
  output logic [7:0] row_bist_addr,
  output logic       row_bist_data,
  output logic       row_compare,
  output logic       row_expect,
  output logic       collar_clear,
  input  logic       fail_rowbuf,
  input  logic       fail_bank0,
  input  logic       fail_bank1,
  output logic       bist_active,
  output logic       bist_end
);

  logic bank_active;
  logic row_active;
  logic was_active;
  logic start_delayed;
  logic [1:0] row_port_en;

  // ENGINES
  march_engine #(
    .ADDR_WIDTH (9),
    .PORTS      (1)
  ) u_bank_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .active     (bank_active),
    .port_en    (bank_bist_en),
    .men        (bank_bist_men),
    .wen        (bank_bist_wen),
    .ren        (bank_bist_ren),
    .addr       (bank_bist_addr),
    .data       (bank_bist_data),
    .compare    (bank_compare),
    .expect_bit (bank_expect)
  );

  march_engine #(
    .ADDR_WIDTH (8),
    .PORTS      (2)
  ) u_row_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .active     (row_active),
    .port_en    (row_port_en),
    .men        (row_bist_men),
    .wen        (row_bist_wen),
    .ren        (row_bist_ren),
    .addr       (row_bist_addr),
    .data       (row_bist_data),
    .compare    (row_compare),
    .expect_bit (row_expect)
  );

  assign row_bist_a_en = row_port_en[0];
  assign row_bist_b_en = row_port_en[1];

  // RUN STATUS
  assign bist_active = bank_active || row_active;
  assign bist_busy = bist_active;
  assign bist_end = was_active && !bist_active && !bist_start;
  assign bist_fail = {fail_rowbuf, fail_bank0, fail_bank1};

  // The collars are cleared two cycles after the start, so the compare of a
  // read started just before a restart cannot set a fail bit of the new run,
  // even where a collar compares registered read data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      collar_clear <= 1'b0;
      was_active <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      start_delayed <= bist_start;
      collar_clear <= start_delayed;
      was_active <= bist_active;
      if (bist_start) begin
        bist_done <= 1'b0;
      end else if (bist_end) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
