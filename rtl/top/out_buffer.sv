// Output buffer of two pixel rows between the normalizer and the output stream.
module out_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        scan_en,
  input  logic        test_mode,

  // HALF ALLOCATION
  output logic        half_free,
  input  logic        half_alloc,

  // NORMALIZER SIDE
  input  logic        pix_valid,
  input  logic [11:0] pix_even,
  input  logic [11:0] pix_odd,
  input  logic        pix_last,
  input  logic        pix_err,

  // STREAM SIDE
  output logic        word_valid,
  output logic [47:0] word_data,
  output logic        word_last,
  output logic        word_err,
  input  logic        word_take,

  // SELF-TEST
  input  logic        tbist_en,
  input  logic        tbist_men,
  input  logic        tbist_wen,
  input  logic        tbist_ren,
  input  logic [7:0]  tbist_addr,
  input  logic        tbist_data,
  input  logic        tbist_compare,
  input  logic        tbist_expect,
  input  logic        tbist_clear,
  output logic        fail_outbuf
);

  localparam logic [6:0] LAST_INDEX = 7'd127;

  logic [1:0]  half_busy;
  logic [1:0]  half_ready;
  logic [1:0]  half_err;
  logic        alloc_half;

  logic        pack_full;
  logic [23:0] pack;
  logic        write_half;
  logic [6:0]  write_index;
  logic        write_en;
  logic [7:0]  write_addr;
  logic [47:0] write_data;

  logic        read_half;
  logic [6:0]  read_index;
  logic        read_start;
  logic        read_done;
  logic        inflight;
  logic        inflight_last;
  logic        inflight_err;

  logic [47:0] entry_data [2];
  logic [1:0]  entry_last;
  logic [1:0]  entry_err;
  logic        push_slot;
  logic        pop_slot;
  logic [1:0]  count;
  logic        pop;

  logic        access;
  logic [7:0]  addr;
  logic [47:0] dout;

  // HALF STATE
  // A half is taken by the merger when it starts a row, filled by the normalizer, and
  // released once its last word has been read.
  assign half_free = !half_busy[alloc_half];
  assign read_done = read_start && read_index == LAST_INDEX;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_busy <= '0;
      half_ready <= '0;
      half_err <= '0;
      alloc_half <= 1'b0;
    end else if (restart) begin
      half_busy <= '0;
      half_ready <= '0;
      half_err <= '0;
      alloc_half <= 1'b0;
    end else begin
      if (half_alloc) begin
        half_busy[alloc_half] <= 1'b1;
        alloc_half <= !alloc_half;
      end
      if (pix_valid && pix_last) begin
        half_ready[write_half] <= 1'b1;
        half_err[write_half] <= pix_err;
      end
      if (read_done) begin
        half_busy[read_half] <= 1'b0;
        half_ready[read_half] <= 1'b0;
      end
    end
  end

  // PACKING
  // Two pixel pairs make one buffer word, the earlier pair in the low half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_full <= 1'b0;
      write_half <= 1'b0;
      write_index <= '0;
      write_en <= 1'b0;
    end else if (restart) begin
      pack_full <= 1'b0;
      write_half <= 1'b0;
      write_index <= '0;
      write_en <= 1'b0;
    end else begin
      write_en <= pix_valid && (pack_full || pix_last);
      if (pix_valid) begin
        pack_full <= !pack_full && !pix_last;
        if (pix_last) begin
          write_index <= '0;
          write_half <= !write_half;
        end else if (pack_full) begin
          write_index <= write_index + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pix_valid && !pack_full) begin
      pack <= {pix_odd, pix_even};
    end
    if (pix_valid && (pack_full || pix_last)) begin
      write_addr <= {write_half, write_index};
      write_data <= {pix_odd, pix_even, pack};
    end
  end

  // PORT
  // A read starts only when the two-entry queue has room for it and for every read in
  // flight. Normalizer writes take the port first.
  assign read_start = half_ready[read_half] && !write_en && !restart && (count == 2'd0 || (count == 2'd1 && !inflight));
  assign access = (write_en && !restart) || read_start;
  assign addr = write_en ? write_addr : {read_half, read_index};

  sram_1p_256x48 u_outbuf (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .men       (access),
    .wen       (write_en),
    .ren       (read_start),
    .addr      (addr),
    .din       (write_data),
    .dout      (dout),
    .bist_en   (tbist_en),
    .bist_men  (tbist_men),
    .bist_wen  (tbist_wen),
    .bist_ren  (tbist_ren),
    .bist_addr (tbist_addr),
    .bist_data (tbist_data)
  );

  mem_collar #(
    .WIDTH (48)
  ) u_outbuf_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (tbist_clear),
    .compare    (tbist_compare),
    .expect_bit (tbist_expect),
    .dout       (dout),
    .fail       (fail_outbuf)
  );

  // READ SIDE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      read_index <= '0;
      inflight <= 1'b0;
    end else if (restart) begin
      read_half <= 1'b0;
      read_index <= '0;
      inflight <= 1'b0;
    end else begin
      inflight <= read_start;
      if (read_start) begin
        read_index <= read_index + 7'd1;
      end
      if (read_done) begin
        read_half <= !read_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      inflight_last <= read_index == LAST_INDEX;
      inflight_err <= half_err[read_half];
    end
  end

  // READ QUEUE
  // Read data are taken straight from the macro pins into the queue entries.
  assign pop = word_take && count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_slot <= 1'b0;
      pop_slot <= 1'b0;
      count <= '0;
    end else if (restart) begin
      push_slot <= 1'b0;
      pop_slot <= 1'b0;
      count <= '0;
    end else begin
      if (inflight) begin
        push_slot <= !push_slot;
      end
      if (pop) begin
        pop_slot <= !pop_slot;
      end
      count <= count + {1'b0, inflight} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (inflight) begin
      entry_data[push_slot] <= dout;
      entry_last[push_slot] <= inflight_last;
      entry_err[push_slot] <= inflight_err;
    end
  end

  assign word_valid = count != 2'd0;
  assign word_data = entry_data[pop_slot];
  assign word_last = entry_last[pop_slot];
  assign word_err = entry_err[pop_slot];

endmodule
