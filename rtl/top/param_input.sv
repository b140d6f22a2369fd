// Parameter stream slave that checks packets and fills the record ring.
module param_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  // STREAM
  input  logic [31:0] param_tdata,
  input  logic        param_tvalid,
  input  logic        param_tlast,
  output logic        param_tready,

  // DISPATCH
  input  logic [13:0] next_seq,
  input  logic        row_start,      // dispatch passes next_seq in this cycle
  input  logic        ring_claim,     // dispatch may read the ring in the next two cycles

  // RING
  input  logic [3:0]  slot_valid,
  output logic        ring_write,
  output logic [7:0]  ring_write_addr,
  output logic [22:0] ring_write_data,
  output logic        slot_set,
  output logic [1:0]  slot_set_index,
  output logic [13:0] slot_set_tag,

  // CONFIGURATION
  output logic        cfg_write,
  output logic [2:0]  cfg_index,
  output logic [31:0] cfg_data,
  output logic        cfg_commit,

  // ERRORS
  output logic        err_packet,
  output logic        err_late,
  output logic [13:0] late_seq
);

  localparam logic [7:0] SYNC_CODE = 8'hC5;
  localparam logic [6:0] RECORD_LENGTH = 7'd64;
  localparam logic [6:0] CONFIG_LENGTH = 7'd6;

  typedef enum logic [2:0] {
    DISCARD,
    HEADER,
    RECORD,
    CONFIG,
    DROP
  } state_t;

  state_t      state;
  logic        ready;
  logic        expect_header;
  logic        accept;

  logic        word_valid;
  logic [31:0] word;
  logic        word_last;
  logic [5:0]  count;
  logic [13:0] seq;

  logic        header_sync_ok;
  logic        header_config;
  logic        header_length_ok;
  logic        header_ok;
  logic [13:0] header_seq;
  logic [13:0] check_seq;
  logic [13:0] distance;
  logic        behind;
  logic        passing;
  logic        late_now;
  logic        window_ok;
  logic        slot_open;
  logic [1:0]  free_slot;
  logic [1:0]  write_slot;
  logic        block_start;
  logic        payload_ready;
  logic        record_word;
  logic        record_end;

  logic        packet_fault;
  logic        late_fault;

  // PORT
  assign param_tready = ready && !restart;
  assign accept = param_tvalid && param_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      expect_header <= 1'b0;
    end else if (restart) begin
      word_valid <= 1'b0;
      expect_header <= 1'b0;
    end else begin
      word_valid <= accept;
      if (accept) begin
        expect_header <= param_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word <= param_tdata;
      word_last <= param_tlast;
    end
  end

  // HEADER DECODE
  assign header_sync_ok = word[31:24] == SYNC_CODE;
  assign header_config = word[23];
  assign header_length_ok = word[22:16] == (header_config ? CONFIG_LENGTH : RECORD_LENGTH);
  assign header_ok = header_sync_ok && header_length_ok;
  assign header_seq = {word[15:8], word[5:0]};

  // SEQUENCE CHECK
  // Sequence numbers wrap at 16384, so the distance to the next dispatched row is taken as
  // signed. A block whose row dispatch starts in this very cycle is already late.
  assign check_seq = state == HEADER ? header_seq : seq;
  assign distance = check_seq - next_seq;
  assign behind = distance[13];
  assign passing = row_start && check_seq == next_seq;
  assign late_now = behind || passing;
  assign window_ok = distance <= 14'd3;

  // READY
  // The port drops param_tready for two cycles after every header, so the hold decision for
  // the first payload word comes from registered state only. A payload word then waits while
  // its row is more than three rows ahead, while every slot holds a stored block, and while
  // dispatch may read the ring in the cycle of its write.
  assign slot_open = !(&slot_valid);

  always_comb begin
    case (state)
      HEADER: payload_ready = !word_valid;
      RECORD: payload_ready = window_ok && slot_open && !ring_claim;
      default: payload_ready = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (restart) begin
      ready <= 1'b0;
    end else begin
      ready <= payload_ready && !(accept && expect_header);
    end
  end

  // WRITE SLOT
  // A block is written into a free slot and stored by its last word, so a block already
  // stored for the same row serves dispatch until then. A block that breaks off or comes
  // late leaves it in place.
  always_comb begin
    free_slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        free_slot = 2'(i);
      end
    end
  end

  assign block_start = accept && state == RECORD && count == 6'd0 && !word_valid;

  always_ff @(posedge clk) begin
    if (block_start) begin
      write_slot <= free_slot;
    end
  end

  // RING AND CONFIGURATION WRITES
  assign record_word = word_valid && state == RECORD;
  assign record_end = record_word && word_last && count == 6'd63;

  assign ring_write = record_word;
  assign ring_write_addr = {write_slot, count};
  assign ring_write_data = word[22:0];
  assign slot_set = record_end && !late_now;
  assign slot_set_index = write_slot;
  assign slot_set_tag = seq;

  assign cfg_write = word_valid && state == CONFIG;
  assign cfg_index = count[2:0];
  assign cfg_data = word;
  assign cfg_commit = cfg_write && word_last && count == 6'd5;

  // PACKET STATE
  always_comb begin
    packet_fault = 1'b0;
    late_fault = 1'b0;
    case (state)
      HEADER: begin
        if (word_valid) begin
          packet_fault = word_last || !header_ok;
          late_fault = !packet_fault && !header_config && late_now;
        end
      end
      RECORD: begin
        if (word_valid && (word_last != (count == 6'd63))) begin
          packet_fault = 1'b1;
        end else begin
          late_fault = late_now;
        end
      end
      CONFIG: begin
        packet_fault = word_valid && (word_last != (count == 6'd5));
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISCARD;
      count <= '0;
    end else if (restart) begin
      state <= DISCARD;
      count <= '0;
    end else begin
      case (state)
        DISCARD: begin
          if (word_valid && word_last) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          count <= '0;
          if (word_valid && !word_last) begin
            if (packet_fault || late_fault) begin
              state <= DROP;
            end else if (header_config) begin
              state <= CONFIG;
            end else begin
              state <= RECORD;
            end
          end
        end
        RECORD, CONFIG: begin
          if (word_valid) begin
            count <= count + 6'd1;
          end
          if (word_valid && word_last) begin
            state <= HEADER;
          end else if (packet_fault || late_fault) begin
            state <= DROP;
          end
        end
        default: begin
          if (word_valid && word_last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER && word_valid) begin
      seq <= header_seq;
    end
  end

  // ERRORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_packet <= 1'b0;
      err_late <= 1'b0;
      late_seq <= '0;
    end else if (restart) begin
      err_packet <= 1'b0;
      err_late <= 1'b0;
      late_seq <= '0;
    end else begin
      err_packet <= packet_fault;
      err_late <= late_fault;
      if (late_fault) begin
        late_seq <= check_seq;
      end
    end
  end

endmodule
