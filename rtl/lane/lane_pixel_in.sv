// Pixel stream input register with beat, row and frame tracking.
module lane_pixel_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [23:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic        pix_sof,
  output logic        next_valid,   // a beat is taken, shown as beat_index in the next cycle
  output logic [7:0]  next_index,
  output logic        beat_valid,
  output logic [23:0] beat_data,
  output logic [7:0]  beat_index,   // newest beat of the row, held between beats
  output logic [10:0] row,
  output logic [1:0]  row_seq,      // counts rows, wraps
  output logic        row_sof,      // the newest row opened a frame
  output logic        row_over      // the newest row lies past its frame's 2,048th
);

  logic started;
  logic line_start;
  logic accept;

  assign line_start = pix_sol || pix_sof;
  assign accept = run && pix_valid && (started || pix_sof);
  assign next_valid = accept;
  assign next_index = line_start ? 8'd0 : beat_index + 8'd1;

  // FRAME START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (!run) begin
      started <= 1'b0;
    end else if (accept && pix_sof) begin
      started <= 1'b1;
    end
  end

  // BEAT AND ROW COUNT
  // The row count wraps after row 2047, so that lenslet-row starts keep their
  // place, and rows past it are marked until the next frame start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= '0;
      row <= '0;
      row_seq <= '0;
      row_sof <= 1'b0;
      row_over <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_index <= next_index;
      end
      if (accept && line_start) begin
        row_seq <= row_seq + 2'd1;
        row_sof <= pix_sof;
        row_over <= !pix_sof && (row_over || row == 11'd2047);
        if (pix_sof) begin
          row <= '0;
        end else begin
          row <= row + 11'd1;
        end
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    beat_data <= pix_data;
  end

endmodule
