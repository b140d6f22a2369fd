// Record dispatch that serves one lenslet row at a time to the four lanes.
module record_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,

  // RECORD BUS
  input  logic [3:0]   rec_req,
  output logic [3:0]   rec_valid,
  output logic [3:0]   rec_index,
  output logic [6:0]   rec_dx,
  output logic [6:0]   rec_dy,
  output logic [11:0]  rec_step,
  output logic [7:0]   rec_focus,

  // RING
  input  logic [3:0]   slot_valid,
  input  logic [55:0]  slot_tags,
  output logic         ring_read,
  output logic [7:0]   ring_read_addr,
  input  logic [22:0]  ring_read_data,
  output logic         slot_free,
  output logic [1:0]   slot_free_index,

  // PARAMETER INPUT
  output logic [13:0]  next_seq,
  output logic         row_start,
  output logic         ring_claim,
  output logic [13:0]  row_seq,        // the last row started, 0 before the first

  // MERGER
  output logic         lanes_ready,    // every lane has asked for records since the restart

  // CONFIGURATION
  output logic         cfg_apply,
  input  logic [191:0] focus_table,

  // ERRORS
  output logic         err_underrun,
  output logic         err_bad_record
);

  localparam logic [11:0] NOMINAL_STEP = 12'd1024;
  localparam logic [2:0]  GUARD_LAST = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    START,
    SEND,
    GUARD
  } state_t;

  state_t      state;
  logic [3:0]  request;
  logic        start_go;
  logic        slot_hit;
  logic [1:0]  hit_slot;
  logic        row_hit;
  logic [1:0]  slot;
  logic [5:0]  index;
  logic [2:0]  guard;

  logic        fetch_valid;
  logic [5:0]  fetch_index;
  logic        fetch_nominal;
  logic        decode_valid;
  logic [5:0]  decode_index;
  logic        decode_nominal;

  logic [6:0]  dx;
  logic [6:0]  dy;
  logic [6:0]  depth;
  logic [1:0]  kind;
  logic [3:0]  depth_bin;
  logic [2:0]  bin;
  logic        depth_ok;
  logic        bad;
  logic        substitute;
  logic [11:0] step_raw;
  logic [63:0] focus_row;
  logic [7:0]  focus_raw;
  logic [7:0]  focus_nominal;

  // REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
    end else if (restart) begin
      request <= '0;
    end else begin
      request <= rec_req;
    end
  end

  assign start_go = state == IDLE && &request && !restart;

  // ROW CONTROL
  // After the last read, the guard waits until the bus pipeline is empty and the lanes' lowered
  // rec_req has reached the request register, so one row is never served twice.
  assign row_start = state == START;

  always_comb begin
    slot_hit = 1'b0;
    hit_slot = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (slot_valid[i] && slot_tags[14*i +: 14] == next_seq) begin
        slot_hit = 1'b1;
        hit_slot = 2'(i);
      end
    end
  end

  assign cfg_apply = row_start && next_seq[5:0] == 6'd0;

  // The claim is raised two cycles before the first read, because a payload word accepted
  // by the input is written one cycle after its handshake.
  assign ring_claim = start_go || state == START || (state == SEND && row_hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      next_seq <= '0;
      row_seq <= '0;
      row_hit <= 1'b0;
      slot <= '0;
      index <= '0;
      guard <= '0;
      lanes_ready <= 1'b0;
      err_underrun <= 1'b0;
    end else if (restart) begin
      state <= IDLE;
      next_seq <= '0;
      row_seq <= '0;
      row_hit <= 1'b0;
      slot <= '0;
      index <= '0;
      guard <= '0;
      lanes_ready <= 1'b0;
      err_underrun <= 1'b0;
    end else begin
      err_underrun <= row_start && !slot_hit;
      case (state)
        IDLE: begin
          if (start_go) begin
            state <= START;
          end
        end
        START: begin
          row_hit <= slot_hit;
          slot <= hit_slot;
          row_seq <= next_seq;
          next_seq <= next_seq + 14'd1;
          index <= '0;
          lanes_ready <= 1'b1;
          state <= SEND;
        end
        SEND: begin
          index <= index + 6'd1;
          guard <= '0;
          if (index == 6'd63) begin
            state <= GUARD;
          end
        end
        default: begin
          guard <= guard + 3'd1;
          if (guard == GUARD_LAST) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RING READS
  assign ring_read = state == SEND && row_hit;
  assign ring_read_addr = {slot, index};
  assign slot_free = ring_read && index == 6'd63;
  assign slot_free_index = slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      decode_valid <= 1'b0;
    end else if (restart) begin
      fetch_valid <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      fetch_valid <= state == SEND;
      decode_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index <= index;
    fetch_nominal <= !row_hit;
    decode_index <= fetch_index;
    decode_nominal <= fetch_nominal;
  end

  // RECORD DECODE
  // Ring data arrive two cycles after the read. A row without a stored block and a record out
  // of range both go out as the nominal record (dx = dy = 0, depth code 64, type 0).
  assign dx = ring_read_data[6:0];
  assign dy = ring_read_data[13:7];
  assign depth = ring_read_data[20:14];
  assign kind = ring_read_data[22:21];

  assign depth_ok = depth >= 7'd32 && depth <= 7'd96;
  assign bad = !depth_ok || kind == 2'd3;
  assign substitute = decode_nominal || bad;

  assign depth_bin = depth[6:3] - 4'd4;
  assign bin = depth_bin[3] ? 3'd7 : depth_bin[2:0];

  // STEP TABLE
  always_comb begin
    case (depth)
      7'd32: step_raw = 12'd2048;
      7'd33: step_raw = 12'd1986;
      7'd34: step_raw = 12'd1928;
      7'd35: step_raw = 12'd1872;
      7'd36: step_raw = 12'd1820;
      7'd37: step_raw = 12'd1771;
      7'd38: step_raw = 12'd1725;
      7'd39: step_raw = 12'd1680;
      7'd40: step_raw = 12'd1638;
      7'd41: step_raw = 12'd1598;
      7'd42: step_raw = 12'd1560;
      7'd43: step_raw = 12'd1524;
      7'd44: step_raw = 12'd1489;
      7'd45: step_raw = 12'd1456;
      7'd46: step_raw = 12'd1425;
      7'd47: step_raw = 12'd1394;
      7'd48: step_raw = 12'd1365;
      7'd49: step_raw = 12'd1337;
      7'd50: step_raw = 12'd1311;
      7'd51: step_raw = 12'd1285;
      7'd52: step_raw = 12'd1260;
      7'd53: step_raw = 12'd1237;
      7'd54: step_raw = 12'd1214;
      7'd55: step_raw = 12'd1192;
      7'd56: step_raw = 12'd1170;
      7'd57: step_raw = 12'd1150;
      7'd58: step_raw = 12'd1130;
      7'd59: step_raw = 12'd1111;
      7'd60: step_raw = 12'd1092;
      7'd61: step_raw = 12'd1074;
      7'd62: step_raw = 12'd1057;
      7'd63: step_raw = 12'd1040;
      7'd64: step_raw = 12'd1024;
      7'd65: step_raw = 12'd1008;
      7'd66: step_raw = 12'd993;
      7'd67: step_raw = 12'd978;
      7'd68: step_raw = 12'd964;
      7'd69: step_raw = 12'd950;
      7'd70: step_raw = 12'd936;
      7'd71: step_raw = 12'd923;
      7'd72: step_raw = 12'd910;
      7'd73: step_raw = 12'd898;
      7'd74: step_raw = 12'd886;
      7'd75: step_raw = 12'd874;
      7'd76: step_raw = 12'd862;
      7'd77: step_raw = 12'd851;
      7'd78: step_raw = 12'd840;
      7'd79: step_raw = 12'd830;
      7'd80: step_raw = 12'd819;
      7'd81: step_raw = 12'd809;
      7'd82: step_raw = 12'd799;
      7'd83: step_raw = 12'd790;
      7'd84: step_raw = 12'd780;
      7'd85: step_raw = 12'd771;
      7'd86: step_raw = 12'd762;
      7'd87: step_raw = 12'd753;
      7'd88: step_raw = 12'd745;
      7'd89: step_raw = 12'd736;
      7'd90: step_raw = 12'd728;
      7'd91: step_raw = 12'd720;
      7'd92: step_raw = 12'd712;
      7'd93: step_raw = 12'd705;
      7'd94: step_raw = 12'd697;
      7'd95: step_raw = 12'd690;
      7'd96: step_raw = 12'd683;
      default: step_raw = NOMINAL_STEP;
    endcase
  end

  // FOCUS LOOKUP
  always_comb begin
    case (kind)
      2'd1: focus_row = focus_table[127:64];
      2'd2: focus_row = focus_table[191:128];
      default: focus_row = focus_table[63:0];
    endcase
  end

  assign focus_raw = focus_row[8*bin +: 8];
  assign focus_nominal = focus_table[39:32];

  // BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= '0;
      err_bad_record <= 1'b0;
    end else if (restart) begin
      rec_valid <= '0;
      err_bad_record <= 1'b0;
    end else begin
      rec_valid <= decode_valid ? 4'd1 << decode_index[5:4] : 4'd0;
      err_bad_record <= decode_valid && bad && !decode_nominal;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      rec_index <= decode_index[3:0];
      rec_dx <= substitute ? 7'd0 : dx;
      rec_dy <= substitute ? 7'd0 : dy;
      rec_step <= substitute ? NOMINAL_STEP : step_raw;
      rec_focus <= substitute ? focus_nominal : focus_raw;
    end
  end

endmodule
