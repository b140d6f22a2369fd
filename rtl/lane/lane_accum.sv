// Banked accumulator of the lane, with row slots, drain and zero sweep.
module lane_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // UPDATES
  output logic        acc_phase,
  input  logic        upd_valid,
  input  logic [8:0]  upd_row,
  input  logic [7:0]  upd_frame,
  input  logic [6:0]  upd_word,
  input  logic [19:0] upd_sum0,
  input  logic [7:0]  upd_wt0,
  input  logic [19:0] upd_sum1,
  input  logic [7:0]  upd_wt1,

  // DRAIN
  input  logic        drain_req,
  input  logic [8:0]  drain_row,
  output logic        drain_valid,
  output logic [63:0] drain_data,
  output logic        drain_last,
  output logic        drain_err,

  // LANE CONTROL
  input  logic        in_started,
  input  logic [7:0]  in_frame,
  input  logic [6:0]  lrow_done,
  input  logic        frame_err,
  output logic [7:0]  drain_frame,
  output logic        drain_frame_done,
  output logic        err_slot_full,
  output logic        err_frame_ahead,
  output logic [7:0]  err_frame,
  input  logic        sweep_start,
  output logic        sweep_busy,

  // BIST
  input  logic        bist_active,
  input  logic        bank_bist_en,
  input  logic        bank_bist_men,
  input  logic        bank_bist_wen,
  input  logic        bank_bist_ren,
  input  logic [8:0]  bank_bist_addr,
  input  logic        bank_bist_data,
  input  logic        bank_compare,
  input  logic        bank_expect,
  input  logic        collar_clear,
  output logic        fail_bank0,
  output logic        fail_bank1
);

  logic [8:0]  sweep_addr;

  logic [7:0]  frame_offset;
  logic        frame_ahead;
  logic        row_passed;
  logic        drain_passed;
  logic        upd_accept;
  logic        lookup_valid;
  logic        lookup_found;
  logic [3:0]  lookup_slot;
  logic        upd_bank0;
  logic        upd_bank1;

  logic [8:0]  drain_lookup_row;
  logic        drain_lookup_parity;
  logic        drain_lookup_hit;
  logic [3:0]  drain_lookup_slot;
  logic        release_valid;
  logic [3:0]  release_slot;
  logic        drain_busy;
  logic        drain_read_valid;
  logic [3:0]  drain_read_slot;
  logic [6:0]  drain_read_word;
  logic        drain_read_last;
  logic        drain_read_taken;
  logic        drain_taken0;
  logic        drain_taken1;

  logic        word_valid0;
  logic        word_last0;
  logic [63:0] word_data0;
  logic        word_valid1;
  logic        word_last1;
  logic [63:0] word_data1;

  logic        mem_men0;
  logic        mem_wen0;
  logic        mem_ren0;
  logic [8:0]  mem_addr0;
  logic [63:0] mem_din0;
  logic [63:0] mem_dout0;
  logic [63:0] read_data0;
  logic        mem_men1;
  logic        mem_wen1;
  logic        mem_ren1;
  logic [8:0]  mem_addr1;
  logic [63:0] mem_din1;
  logic [63:0] mem_dout1;
  logic [63:0] read_data1;

  logic        collar_compare;
  logic        collar_expect;

  // BANK PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_phase <= 1'b0;
    end else begin
      acc_phase <= !acc_phase;
    end
  end

  // ZERO SWEEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      sweep_addr <= '0;
    end else if (bist_active) begin
      sweep_busy <= 1'b0;
      sweep_addr <= '0;
    end else if (sweep_start) begin
      sweep_busy <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_busy) begin
      sweep_addr <= sweep_addr + 9'd1;
      if (sweep_addr == 9'd511) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // SLOT LOOKUP
  // A contribution for a row that the drain has answered would open a slot
  // that no request frees, and a later frame of the same parity would add to
  // it, so it is dropped instead.
  assign frame_offset = upd_frame - drain_frame;
  assign frame_ahead = frame_offset >= 8'd2;
  assign row_passed = frame_offset == 8'd0 && drain_passed;
  assign upd_accept = upd_valid && !sweep_busy;
  assign lookup_valid = upd_accept && !frame_ahead && !row_passed;

  lane_slot_table u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (sweep_start),
    .lookup_valid  (lookup_valid),
    .lookup_row    (upd_row),
    .lookup_parity (upd_frame[0]),
    .lookup_found  (lookup_found),
    .lookup_slot   (lookup_slot),
    .drain_row     (drain_lookup_row),
    .drain_parity  (drain_lookup_parity),
    .drain_hit     (drain_lookup_hit),
    .drain_slot    (drain_lookup_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  assign upd_bank0 = upd_accept && !upd_word[0];
  assign upd_bank1 = upd_accept && upd_word[0];

  // DROP ERRORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_slot_full <= 1'b0;
      err_frame_ahead <= 1'b0;
      err_frame <= '0;
    end else begin
      err_slot_full <= lookup_valid && !lookup_found;
      err_frame_ahead <= upd_accept && (frame_ahead || row_passed);
      if (upd_accept && (frame_ahead || !lookup_found)) begin
        err_frame <= upd_frame;
      end
    end
  end

  // DRAIN
  lane_drain u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (sweep_start),
    .hold             (sweep_busy),
    .drain_req        (drain_req),
    .drain_row        (drain_row),
    .in_started       (in_started),
    .in_frame         (in_frame),
    .lrow_done        (lrow_done),
    .frame_err        (frame_err),
    .lookup_row       (drain_lookup_row),
    .lookup_parity    (drain_lookup_parity),
    .lookup_hit       (drain_lookup_hit),
    .lookup_slot      (drain_lookup_slot),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .busy             (drain_busy),
    .update_row       (upd_row),
    .update_passed    (drain_passed),
    .read_valid      (drain_read_valid),
    .read_slot       (drain_read_slot),
    .read_word       (drain_read_word),
    .read_last       (drain_read_last),
    .read_taken      (drain_read_taken),
    .bank0_valid      (word_valid0),
    .bank0_last       (word_last0),
    .bank0_data       (word_data0),
    .bank1_valid      (word_valid1),
    .bank1_last       (word_last1),
    .bank1_data       (word_data1),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .drain_last       (drain_last),
    .drain_err        (drain_err),
    .drain_frame      (drain_frame),
    .drain_frame_done (drain_frame_done)
  );

  assign drain_read_taken = drain_taken0 || drain_taken1;

  // BANK 0
  lane_bank_pipe #(
    .BANK (1'b0)
  ) u_pipe0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (sweep_start),
    .acc_phase   (acc_phase),
    .block       (bist_active),
    .upd_valid   (upd_bank0),
    .upd_found   (lookup_found),
    .upd_slot    (lookup_slot),
    .upd_half    (upd_word[6:1]),
    .upd_sum0    (upd_sum0),
    .upd_wt0     (upd_wt0),
    .upd_sum1    (upd_sum1),
    .upd_wt1     (upd_wt1),
    .drain_want  (drain_read_valid && !drain_read_word[0]),
    .drain_slot  (drain_read_slot),
    .drain_half  (drain_read_word[6:1]),
    .drain_last  (drain_read_last),
    .drain_taken (drain_taken0),
    .sweep_write (sweep_busy),
    .sweep_addr  (sweep_addr),
    .mem_men     (mem_men0),
    .mem_wen     (mem_wen0),
    .mem_ren     (mem_ren0),
    .mem_addr    (mem_addr0),
    .mem_din     (mem_din0),
    .mem_dout    (mem_dout0),
    .read_data   (read_data0),
    .word_valid  (word_valid0),
    .word_last   (word_last0),
    .word_data   (word_data0)
  );

  sram_1p_512x64 u_bank0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .men       (mem_men0),
    .wen       (mem_wen0),
    .ren       (mem_ren0),
    .addr      (mem_addr0),
    .din       (mem_din0),
    .dout      (mem_dout0),
    .bist_en   (bank_bist_en),
    .bist_men  (bank_bist_men),
    .bist_wen  (bank_bist_wen),
    .bist_ren  (bank_bist_ren),
    .bist_addr (bank_bist_addr),
    .bist_data (bank_bist_data)
  );

  // BANK 1
  lane_bank_pipe #(
    .BANK (1'b1)
  ) u_pipe1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (sweep_start),
    .acc_phase   (acc_phase),
    .block       (bist_active),
    .upd_valid   (upd_bank1),
    .upd_found   (lookup_found),
    .upd_slot    (lookup_slot),
    .upd_half    (upd_word[6:1]),
    .upd_sum0    (upd_sum0),
    .upd_wt0     (upd_wt0),
    .upd_sum1    (upd_sum1),
    .upd_wt1     (upd_wt1),
    .drain_want  (drain_read_valid && drain_read_word[0]),
    .drain_slot  (drain_read_slot),
    .drain_half  (drain_read_word[6:1]),
    .drain_last  (drain_read_last),
    .drain_taken (drain_taken1),
    .sweep_write (sweep_busy),
    .sweep_addr  (sweep_addr),
    .mem_men     (mem_men1),
    .mem_wen     (mem_wen1),
    .mem_ren     (mem_ren1),
    .mem_addr    (mem_addr1),
    .mem_din     (mem_din1),
    .mem_dout    (mem_dout1),
    .read_data   (read_data1),
    .word_valid  (word_valid1),
    .word_last   (word_last1),
    .word_data   (word_data1)
  );

  sram_1p_512x64 u_bank1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .men       (mem_men1),
    .wen       (mem_wen1),
    .ren       (mem_ren1),
    .addr      (mem_addr1),
    .din       (mem_din1),
    .dout      (mem_dout1),
    .bist_en   (bank_bist_en),
    .bist_men  (bank_bist_men),
    .bist_wen  (bank_bist_wen),
    .bist_ren  (bank_bist_ren),
    .bist_addr (bank_bist_addr),
    .bist_data (bank_bist_data)
  );

  // BIST COLLARS
  // The collars compare the registered read data rather than the macro pins, because the
  // macro's clock-to-output leaves no room for the compare tree. Compare and expect are
  // delayed by one cycle to match.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_compare <= 1'b0;
      collar_expect <= 1'b0;
    end else begin
      collar_compare <= bank_compare;
      collar_expect <= bank_expect;
    end
  end

  mem_collar #(
    .WIDTH (64)
  ) u_collar0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (collar_clear),
    .compare    (collar_compare),
    .expect_bit (collar_expect),
    .dout       (read_data0),
    .fail       (fail_bank0)
  );

  mem_collar #(
    .WIDTH (64)
  ) u_collar1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (collar_clear),
    .compare    (collar_compare),
    .expect_bit (collar_expect),
    .dout       (read_data1),
    .fail       (fail_bank1)
  );

  // ASSERTIONS
  // The checks start once a clock edge has seen rst_n low. From a random power-up state the
  // synchronized reset can read high at the first edge, before its own flops are cleared.
  // verilator lint_off SYNCASYNCNET
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  // verilator lint_on PROCASSINIT

  update_phase: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !upd_valid || upd_word[0] == acc_phase);

  update_word: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !upd_valid || upd_word <= 7'd65);

  // A row must be complete before its drain starts, so no update may reach the slot being drained.
  update_outside_drain: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(lookup_found && drain_busy) || lookup_slot != release_slot);
  // verilator lint_on SYNCASYNCNET

endmodule
