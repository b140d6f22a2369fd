// Row-slot tags of the accumulator banks, with lookup, allocation and release.
module lane_slot_table #(
  parameter int SLOTS = 15
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  // UPDATE LOOKUP
  input  logic       lookup_valid,
  input  logic [8:0] lookup_row,
  input  logic       lookup_parity,
  output logic       lookup_found,   // hit or newly allocated
  output logic [3:0] lookup_slot,

  // DRAIN LOOKUP
  input  logic [8:0] drain_row,
  input  logic       drain_parity,
  output logic       drain_hit,
  output logic [3:0] drain_slot,

  // RELEASE
  input  logic       release_valid,
  input  logic [3:0] release_slot
);

  logic [SLOTS-1:0] tag_valid;
  logic [8:0]       tag_row    [SLOTS];
  logic [SLOTS-1:0] tag_parity;

  logic [SLOTS-1:0] update_match;
  logic [SLOTS-1:0] drain_match;
  logic [SLOTS-1:0] free_first;
  logic [SLOTS-1:0] update_select;
  logic [SLOTS-1:0] allocate;
  logic             update_hit;
  logic             free_any;

  // TAG COMPARE
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      update_match[i] = tag_valid[i] && tag_row[i] == lookup_row && tag_parity[i] == lookup_parity;
      drain_match[i] = tag_valid[i] && tag_row[i] == drain_row && tag_parity[i] == drain_parity;
    end
  end

  assign update_hit = |update_match;
  assign free_any = ~&tag_valid;

  // LOWEST FREE SLOT
  always_comb begin
    free_first = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!tag_valid[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
      end
    end
  end

  assign allocate = (lookup_valid && !update_hit) ? free_first : '0;
  assign update_select = update_hit ? update_match : free_first;
  assign lookup_found = lookup_valid && (update_hit || free_any);

  // SLOT NUMBERS
  always_comb begin
    lookup_slot = '0;
    drain_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (update_select[i]) begin
        lookup_slot = lookup_slot | 4'(i);
      end
      if (drain_match[i]) begin
        drain_slot = drain_slot | 4'(i);
      end
    end
  end

  assign drain_hit = |drain_match;

  // TAG STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (clear) begin
      tag_valid <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (allocate[i]) begin
          tag_valid[i] <= 1'b1;
        end else if (release_valid && release_slot == 4'(i)) begin
          tag_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Tag contents carry no reset, because a slot is only read while its valid bit is set.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (allocate[i]) begin
        tag_row[i] <= lookup_row;
        tag_parity[i] <= lookup_parity;
      end
    end
  end

endmodule
