// Bounds of the recorded window and the SRAM clock edges counted in it.
package activity;

  timeunit 1ns;
  timeprecision 1ps;

  bit    recording = 1'b0;
  event  closed;
  real   opened;
  string sram_lines [$];

  task automatic open_window();
    string vcd_file;

    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $fatal(1, "ACTIVITY FAIL, no +vcd=FILE given");
    end
    $dumpfile(vcd_file);
    opened = $realtime;
    recording = 1'b1;
  endtask

  // The counters write their lines on the closing event, so the file is written a step later.
  task automatic close_window();
    string window_file;
    real   ended;
    int    file;

    recording = 1'b0;
    ended = $realtime;
    -> closed;
    #1;
    if (!$value$plusargs("window_file=%s", window_file)) begin
      $fatal(1, "ACTIVITY FAIL, no +window_file=FILE given");
    end
    file = $fopen(window_file, "w");
    if (file == 0) begin
      $fatal(1, "ACTIVITY FAIL, cannot write %s", window_file);
    end
    $fdisplay(file, "begin_ns %.3f", opened);
    $fdisplay(file, "end_ns %.3f", ended);
    foreach (sram_lines[line]) begin
      $fdisplay(file, "%s", sram_lines[line]);
    end
    $fclose(file);
  endtask

endpackage
