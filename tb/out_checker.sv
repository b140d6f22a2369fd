module out_checker
  import carabid_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] out_tdata,
  input  logic        out_tvalid,
  input  logic        out_tlast,
  input  logic [1:0]  out_tuser,
  output logic        out_tready
);

  localparam int FRAME_SLOTS = FRAME_ENTRIES;
  localparam int EXPECT_WORDS = 1 << 19;
  localparam int REPORT_LIMIT = 20;

  frame_entry_t frames [FRAME_SLOTS];
  logic [31:0]  expected [EXPECT_WORDS];
  int           expect_base [FRAME_SLOTS];

  logic         active;
  int           segment_first;
  int           frame_number;     // output frame within the segment
  int           row;
  int           beat;
  int           frames_done;
  int           ready_percent;
  // The bench sets ready_half at time 0, so it takes its start value here and not in the
  // initial block
  logic         ready_half = 1'b0;    // out_tready high in every second cycle
  logic         ready_phase = 1'b0;
  logic         stalled;
  logic [34:0]  stalled_beat;
  int           errors;
  int           reported;
  int           differ;           // beats of an either frame that differ from the model
  int           differ_row;
  int           differ_beat;

  initial begin
    active = 1'b0;
    segment_first = 0;
    frame_number = 0;
    row = 0;
    beat = 0;
    frames_done = 0;
    ready_percent = 100;
    stalled = 1'b0;
    stalled_beat = '0;
    errors = 0;
    reported = 0;
    differ = 0;
    out_tready = 1'b0;
  end

  task automatic load(input string frames_path, input string expect_path);
    int base;

    for (int i = 0; i < FRAME_SLOTS; i++) begin
      frames[i] = '0;
    end
    $readmemh(frames_path, frames);
    $readmemh(expect_path, expected);
    base = 0;
    for (int i = 0; i < FRAME_SLOTS; i++) begin
      expect_base[i] = base;
      if (frames[i].flags[FLAG_CHECK]) begin
        base += int'(frames[i].checked_rows) * BEATS_PER_ROW;
      end
    end
  endtask

  task automatic fail(input string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $display("ERROR out: frame %0d row %0d beat %0d: %s", segment_first + frame_number, row,
               beat, message);
    end
  endtask

  // SEGMENT CONTROL

  task automatic begin_segment(input int first_frame);
    segment_first = first_frame;
    frame_number = 0;
    row = 0;
    beat = 0;
    frames_done = 0;
    differ = 0;
    active = 1'b1;
  endtask

  task automatic suspend();
    active = 1'b0;
  endtask

  function automatic int rows_seen(input int frame_in_segment);
    if (frames_done > frame_in_segment) begin
      return OUTPUT_ROWS;
    end else if (frame_number == frame_in_segment) begin
      return row;
    end
    return 0;
  endfunction

  // READY PATTERN

  always @(negedge clk) begin
    if (ready_half) begin
      ready_phase = !ready_phase;
      out_tready = ready_phase;
    end else if (ready_percent >= 100) begin
      out_tready = 1'b1;
    end else if (ready_percent <= 0) begin
      out_tready = 1'b0;
    end else begin
      out_tready = ($urandom % 100) < ready_percent;
    end
  end

  // BEAT CHECKS

  always @(posedge clk) begin
    frame_entry_t entry;
    logic [31:0]  want;
    int           global_frame;

    if (!rst_n) begin
      stalled = 1'b0;
    end else begin
      if (stalled) begin
        if (!out_tvalid) begin
          fail("out_tvalid fell before the beat was taken");
        end else if ({out_tdata, out_tlast, out_tuser} !== stalled_beat) begin
          fail("beat changed while out_tready was low");
        end
      end
      stalled = out_tvalid && !out_tready;
      stalled_beat = {out_tdata, out_tlast, out_tuser};
    end

    if (rst_n && $isunknown(out_tvalid)) begin
      fail("out_tvalid is unknown");
    end

    if (rst_n && active && out_tvalid === 1'b1 && out_tready) begin
      global_frame = segment_first + frame_number;
      entry = frames[global_frame % FRAME_SLOTS];

      if (entry.lenslet_rows == 0 || (frame_number > 0 && entry.flags[FLAG_SEGMENT])) begin
        fail("output frame that the segment does not send");
      end
      if (out_tuser[0] !== (row == 0 && beat == 0)) begin
        fail($sformatf("tuser[0] is %b", out_tuser[0]));
      end
      if (out_tlast !== (beat == BEATS_PER_ROW - 1)) begin
        fail($sformatf("tlast is %b", out_tlast));
      end
      if (out_tuser[1] !== 1'b0 && !(row == OUTPUT_ROWS - 1 && beat == BEATS_PER_ROW - 1)) begin
        fail("tuser[1] before the last beat of the frame");
      end
      if (row == OUTPUT_ROWS - 1 && beat == BEATS_PER_ROW - 1 && entry.flags[FLAG_FULL]
          && out_tuser[1] !== entry.flags[FLAG_ERROR]) begin
        fail($sformatf("tuser[1] is %b on the last beat, expected %b", out_tuser[1],
                       entry.flags[FLAG_ERROR]));
      end
      if (out_tdata[31:28] !== 4'd0 || out_tdata[15:12] !== 4'd0) begin
        fail($sformatf("unused bits set in %08h", out_tdata));
      end
      if (entry.flags[FLAG_CHECK]) begin
        want = 32'd0;
        if (row < int'(entry.checked_rows)) begin
          want = expected[expect_base[global_frame % FRAME_SLOTS] + row * BEATS_PER_ROW + beat];
        end
        if (out_tdata !== want && entry.outcome == OUTCOME_EITHER) begin
          if (differ == 0) begin
            differ_row = row;
            differ_beat = beat;
          end
          differ++;
        end else if (out_tdata !== want) begin
          fail($sformatf("pixels %03h %03h, expected %03h %03h", out_tdata[11:0],
                         out_tdata[27:16], want[11:0], want[27:16]));
        end
      end

      // A frame that may be damaged must be flagged unless every pixel is exact
      if (row == OUTPUT_ROWS - 1 && beat == BEATS_PER_ROW - 1
          && entry.outcome == OUTCOME_EITHER) begin
        $display("out: frame %0d %s, %0d beats differ from the model", global_frame,
                 out_tuser[1] === 1'b1 ? "flagged" : "not flagged", differ);
        if (out_tuser[1] !== 1'b1 && differ != 0) begin
          fail($sformatf({"tuser[1] is %b on the last beat, but %0d beats differ from the model,",
                          " the first at row %0d beat %0d"},
                         out_tuser[1], differ, differ_row, differ_beat));
        end
        differ = 0;
      end

      beat++;
      if (beat == BEATS_PER_ROW) begin
        beat = 0;
        row++;
        if (row == OUTPUT_ROWS) begin
          row = 0;
          frame_number++;
          frames_done++;
        end
      end
    end
  end

endmodule
