// March C- on the lane netlist's three SRAMs at the core clock, recorded from the start pulse to done.
module bist_activity_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 8.695;
  localparam int  RESET_CYCLES = 4;
  localparam int  SWEEP_LIMIT = 2000;
  localparam int  MARCH_LIMIT = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [2:0]  bist_fail;
  logic        rec_req;
  longint      cycle = 0;

  always #(CLK_PERIOD / 2) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  // BIST mode as the top drives a lane: clk at 115 MHz, test inputs low, the datapath idle.
  carabid_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_data    (24'd0),
    .pix_valid   (1'b0),
    .pix_sol     (1'b0),
    .pix_sof     (1'b0),
    .rec_req     (rec_req),
    .rec_valid   (1'b0),
    .rec_index   (4'd0),
    .rec_dx      (7'd0),
    .rec_dy      (7'd0),
    .rec_step    (12'd0),
    .rec_focus   (8'd0),
    .drain_req   (1'b0),
    .drain_row   (9'd0),
    .drain_valid (),
    .drain_data  (),
    .drain_last  (),
    .drain_err   (),
    .bist_start  (bist_start),
    .bist_busy   (),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .stat_err    (),
    .stat_clear  (1'b0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_load u_load (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    longint started;

    // RANDOM START STATE
    // Registers without reset would stay unknown in the idle datapath and count as still,
    // so every chain is first loaded with random bits, as silicon powers up. The IR check's
    // bad input leaves this out (+unknown_start).
    if (!$test$plusargs("unknown_start")) begin
      u_load.read_lengths();
      u_load.shift_random(u_load.longest + 1);
    end
    scan_en = 1'b0;
    test_mode = 1'b0;

    // RESET AND ZERO SWEEP
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    started = cycle;
    @(posedge clk);
    while (rec_req !== 1'b1) begin
      if (cycle - started > SWEEP_LIMIT) begin
        $fatal(1, "BIST-ACTIVITY FAIL, the lane never asked for records after reset");
      end
      @(posedge clk);
    end
    repeat (16) @(posedge clk);

    // MARCH
    // The top's start register gives a pulse of one cycle after the clock edge.
    activity::open_window();
    $dumpvars(1, dut);
    started = cycle;
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    while (bist_done !== 1'b1) begin
      if (cycle - started > MARCH_LIMIT) begin
        $fatal(1, "BIST-ACTIVITY FAIL, no done %0d cycles after the start", MARCH_LIMIT);
      end
      @(posedge clk);
    end
    activity::close_window();

    if (bist_fail !== 3'b000) begin
      $error("BIST-ACTIVITY FAIL, fail bits %b at done", bist_fail);
    end else begin
      $display("BIST-ACTIVITY PASS, March C- on the lane's 3 SRAMs, %0d cycles from start to done recorded",
               cycle - started);
    end
    $finish;
  end

endmodule
