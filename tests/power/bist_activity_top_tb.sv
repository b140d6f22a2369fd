// March C- on all 14 SRAMs of the top netlist, started through the TAP and recorded up to done.
module bist_activity_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 8.695;
  localparam real TEST_CLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  TAP_RESET_CYCLES = 2;
  localparam int  SWEEP_LIMIT = 2000;
  localparam int  MARCH_LIMIT = 20000;
  localparam int  LANES = 4;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;

  logic        clk = 1'b0;
  logic        test_clk = 1'b0;
  logic        tck = 1'b0;
  logic        test_clock_on = 1'b1;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic        tms;
  logic        tdi;
  logic        tdo;
  longint      cycle = 0;

  // The test clock runs only for the scan load, as a tester stops it for BIST.
  always #(CLK_PERIOD / 2) clk = !clk;
  always #(TEST_CLK_PERIOD / 2) test_clk = test_clock_on && !test_clk;
  always #(TCK_PERIOD / 2) tck = !tck;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  // BIST mode: test_mode low, the pixel and parameter streams idle, the output stream ready.
  carabid dut (
    .clk          (clk),
    .test_clk     (test_clk),
    .rst_n        (rst_n),
    .pix0_data    (24'd0),
    .pix0_valid   (1'b0),
    .pix0_sol     (1'b0),
    .pix0_sof     (1'b0),
    .pix1_data    (24'd0),
    .pix1_valid   (1'b0),
    .pix1_sol     (1'b0),
    .pix1_sof     (1'b0),
    .pix2_data    (24'd0),
    .pix2_valid   (1'b0),
    .pix2_sol     (1'b0),
    .pix2_sof     (1'b0),
    .pix3_data    (24'd0),
    .pix3_valid   (1'b0),
    .pix3_sol     (1'b0),
    .pix3_sof     (1'b0),
    .param_tdata  (32'd0),
    .param_tvalid (1'b0),
    .param_tlast  (1'b0),
    .param_tready (),
    .out_tdata    (),
    .out_tvalid   (),
    .out_tready   (1'b1),
    .out_tlast    (),
    .out_tuser    (),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_load u_load (
    .shift_clk (test_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  tap_master u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .cycle_now (cycle),
    .tms       (tms),
    .tdi       (tdi)
  );

  // LANE PORTS
  // The window is bounded at the lanes' BIST ports, which are the ports of the hardened block
  // and keep their names in the netlist.
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] lane_asks;

  assign lane_start = {dut.u_lane3.bist_start, dut.u_lane2.bist_start, dut.u_lane1.bist_start,
                       dut.u_lane0.bist_start};
  assign lane_done = {dut.u_lane3.bist_done, dut.u_lane2.bist_done, dut.u_lane1.bist_done,
                      dut.u_lane0.bist_done};
  assign lane_asks = {dut.u_lane3.rec_req, dut.u_lane2.rec_req, dut.u_lane1.rec_req,
                      dut.u_lane0.rec_req};

  task automatic write_control(input logic run);
    logic [31:0] captured;

    u_tap.scan_dr(2, {31'd0, run}, captured);
  endtask

  initial begin
    longint      started;
    longint      march_cycles;
    logic [31:0] status;

    // RANDOM START STATE
    // Registers without reset would stay unknown in the idle datapath and count as still,
    // so every chain is first loaded with random bits, as silicon powers up.
    u_load.read_lengths();
    u_load.shift_random(u_load.longest + 1);
    scan_en = 1'b0;
    test_mode = 1'b0;
    test_clock_on = 1'b0;

    // RESETS AND ZERO SWEEP
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    trst_n = 1'b1;
    started = cycle;
    while (lane_asks !== '1) begin
      if (cycle - started > SWEEP_LIMIT) begin
        $fatal(1, "BIST-ACTIVITY FAIL, the lanes never asked for records after reset");
      end
      @(posedge clk);
    end

    // START THROUGH THE TAP
    // BIST_CTRL is written 0 and then 1, since a run starts on a rising edge of the run bit.
    u_tap.select(IR_BIST_CTRL);
    write_control(1'b0);
    fork
      write_control(1'b1);
    join_none
    started = cycle;
    while (lane_start === '0) begin
      if (cycle - started > SWEEP_LIMIT) begin
        $fatal(1, "BIST-ACTIVITY FAIL, the run bit never reached the lanes");
      end
      @(posedge clk);
    end
    if (lane_start !== '1) begin
      $fatal(1, "BIST-ACTIVITY FAIL, lane start pulses %b", lane_start);
    end

    // MARCH
    // Only the top's own nets are dumped, as the lanes' power comes from the lane's run.
    activity::open_window();
    $dumpvars(1, dut);
    started = cycle;
    while (lane_done !== '1) begin
      if (cycle - started > MARCH_LIMIT) begin
        $fatal(1, "BIST-ACTIVITY FAIL, no done %0d cycles after the start", MARCH_LIMIT);
      end
      @(posedge clk);
    end
    activity::close_window();
    march_cycles = cycle - started;

    // STATUS THROUGH THE TAP
    wait fork;
    u_tap.select(IR_BIST_STATUS);
    u_tap.scan_dr(16, 32'd0, status);
    if (status[0] !== 1'b1 || status[15:2] !== 14'd0 || u_tap.errors != 0) begin
      $error("BIST-ACTIVITY FAIL, BIST_STATUS %04h after the march", status[15:0]);
    end else begin
      $display("BIST-ACTIVITY PASS, March C- on 14 SRAMs, %0d cycles from start to done recorded, BIST_STATUS %04h",
               march_cycles, status[15:0]);
    end
    $finish;
  end

endmodule
