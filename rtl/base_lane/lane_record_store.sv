// Lenslet records of the current and the next lenslet row.
module lane_record_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,

  // RECORD BUS
  output logic        rec_req,
  input  logic        rec_valid,
  input  logic [3:0]  rec_index,
  input  logic [6:0]  rec_dx,
  input  logic [6:0]  rec_dy,
  input  logic [11:0] rec_step,
  input  logic [7:0]  rec_focus,

  // LENSLET ROW CHANGE
  input  logic        swap,
  output logic        next_full,
  output logic        current_valid,

  // GENERATOR READ
  input  logic [3:0]  read_index,
  output logic [6:0]  read_dx,
  output logic [11:0] read_step,
  output logic [7:0]  read_focus,
  output logic [15:0] read_py,
  output logic [3:0]  read_ky,

  // SAMPLE-ROW TRACKING
  input  logic        track_write,
  input  logic [3:0]  track_index,
  input  logic [15:0] track_py,
  input  logic [3:0]  track_ky
);

  logic        in_valid;
  logic [3:0]  in_index;
  logic [6:0]  in_dx;
  logic [6:0]  in_dy;
  logic [11:0] in_step;
  logic [7:0]  in_focus;
  logic [15:0] first_py;
  logic        store;
  logic [4:0]  next_count;
  logic        waiting;      // lenslet row started without its records
  logic        transfer;
  logic        current_clk;

  logic [6:0]  next_dx    [16];
  logic [15:0] next_py    [16];
  logic [11:0] next_step  [16];
  logic [7:0]  next_focus [16];
  logic [6:0]  cur_dx     [16];
  logic [11:0] cur_step   [16];
  logic [7:0]  cur_focus  [16];
  logic [15:0] cur_py     [16];
  logic [3:0]  cur_ky     [16];

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rec_valid && run;
    end
  end

  always_ff @(posedge clk) begin
    in_index <= rec_index;
    in_dx <= rec_dx;
    in_dy <= rec_dy;
    in_step <= rec_step;
    in_focus <= rec_focus;
  end

  // FIRST SAMPLE ROW
  // PY of ky = 11 is kept instead of dy, so the row change needs no adder.
  assign first_py = 16'd32768 + {{2{in_dy[6]}}, in_dy, 7'd0} - {1'b0, in_step, 3'd0} - {3'd0, in_step, 1'b0} - {4'd0, in_step};

  // FILL COUNT
  assign store = in_valid && !next_full;
  assign next_full = next_count[4];
  assign transfer = next_full && (swap || waiting);
  assign rec_req = run && !next_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_count <= '0;
      waiting <= 1'b0;
      current_valid <= 1'b0;
    end else if (!run) begin
      next_count <= '0;
      waiting <= 1'b0;
      current_valid <= 1'b0;
    end else if (transfer) begin
      next_count <= '0;
      waiting <= 1'b0;
      current_valid <= 1'b1;
    end else begin
      if (store) begin
        next_count <= next_count + 5'd1;
      end
      // Late records still belong to the row that started without them,
      // so they are moved across as soon as the set is complete.
      if (swap) begin
        waiting <= 1'b1;
        current_valid <= 1'b0;
      end
    end
  end

  // NEXT ROW
  for (genvar e = 0; e < 16; e++) begin : g_next
    logic        entry_clk;
    logic [6:0]  dx;
    logic [15:0] py;
    logic [11:0] step;
    logic [7:0]  focus;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store && in_index == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      dx <= in_dx;
      py <= first_py;
      step <= in_step;
      focus <= in_focus;
    end

    assign next_dx[e] = dx;
    assign next_py[e] = py;
    assign next_step[e] = step;
    assign next_focus[e] = focus;
  end

  // CURRENT ROW
  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    cur_dx <= next_dx;
    cur_step <= next_step;
    cur_focus <= next_focus;
  end

  // TRACKING
  for (genvar e = 0; e < 16; e++) begin : g_track
    logic        track_clk;
    logic [15:0] py;
    logic [3:0]  ky;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (transfer || (track_write && track_index == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (track_clk)
    );

    always_ff @(posedge track_clk) begin
      if (transfer) begin
        py <= next_py[e];
        ky <= 4'd11;
      end else begin
        py <= track_py;
        ky <= track_ky;
      end
    end

    assign cur_py[e] = py;
    assign cur_ky[e] = ky;
  end

  // READ
  assign read_dx = cur_dx[read_index];
  assign read_step = cur_step[read_index];
  assign read_focus = cur_focus[read_index];
  assign read_py = cur_py[read_index];
  assign read_ky = cur_ky[read_index];

endmodule
