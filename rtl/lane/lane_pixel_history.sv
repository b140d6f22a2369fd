// History of the last 16 beats of the current and the previous row.
module lane_pixel_history #(
  parameter int PORTS = 2
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   beat_valid,
  input  logic [3:0]             beat_slot,
  input  logic [23:0]            beat_data,
  input  logic [23:0]            prev_data,

  // READ PORTS
  input  logic [PORTS-1:0][4:0]  column,      // column within the lenslet cell
  output logic [PORTS-1:0][11:0] prev_left,   // previous row, column
  output logic [PORTS-1:0][11:0] prev_right,  // previous row, column + 1
  output logic [PORTS-1:0][11:0] cur_left,
  output logic [PORTS-1:0][11:0] cur_right
);

  // Entry layout, low to high: current even, current odd, previous even,
  // previous odd column of one beat.
  logic [47:0] entry [16];

  // STORAGE
  // A lenslet cell is 16 beats wide, so slot e always holds beat e of the
  // lenslet being rendered and one gated register bank is written per beat.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic entry_clk;
    logic [47:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && beat_slot == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {prev_data, beat_data};
    end

    assign entry[e] = data;
  end

  // READ
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [3:0]  slot_left;
    logic [3:0]  slot_right;
    logic [47:0] left;
    logic [23:0] right_even;
    logic        odd;

    assign odd = column[p][0];
    assign slot_left = column[p][4:1];
    assign slot_right = column[p][4:1] + 4'(odd);
    assign left = entry[slot_left];
    assign right_even = {entry[slot_right][35:24], entry[slot_right][11:0]};

    always_comb begin
      if (odd) begin
        cur_left[p] = left[23:12];
        cur_right[p] = right_even[11:0];
        prev_left[p] = left[47:36];
        prev_right[p] = right_even[23:12];
      end else begin
        cur_left[p] = left[11:0];
        cur_right[p] = left[23:12];
        prev_left[p] = left[35:24];
        prev_right[p] = left[47:36];
      end
    end
  end

endmodule
