// Shifts ATPG patterns through the chains from a vector file and compares every known captured bit.
module atpg_player #(
  parameter int CHAINS = 32
) (
  input  logic              test_clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN = 40;

  string labels [longint];

  initial begin
    string       vectors_file;
    string       labels_file;
    string       text;
    int          file;
    int          row;
    int          chain;
    int          patterns;
    int          compared;
    int          failures;
    logic [31:0] mode;
    logic [31:0] scan_value;
    logic [31:0] expect_value;
    logic [31:0] mask;

    done = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("vectors=%s", vectors_file) || !$value$plusargs("labels=%s", labels_file)) begin
      $fatal(1, "ATPG-CHECK FAIL, +vectors=FILE and +labels=FILE are both needed");
    end

    // LABELS
    // Row, chain, then the pattern, chain position and flop of the compared bit.
    file = $fopen(labels_file, "r");
    if (file == 0) begin
      $fatal(1, "ATPG-CHECK FAIL, cannot open %s", labels_file);
    end
    while ($fscanf(file, "%d %d", row, chain) == 2) begin
      void'($fgets(text, file));
      labels[longint'(row) * CHAINS + chain] = text.substr(1, text.len() - 2);
    end
    $fclose(file);

    // VECTORS
    // The scan outputs are compared, and the next inputs applied, on the
    // falling edge of the test clock.
    file = $fopen(vectors_file, "r");
    if (file == 0) begin
      $fatal(1, "ATPG-CHECK FAIL, cannot open %s", vectors_file);
    end
    row = 0;
    patterns = 0;
    compared = 0;
    failures = 0;
    while ($fscanf(file, "%h %h %h %h", mode, scan_value, expect_value, mask) == 4) begin
      @(negedge test_clk);
      for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
        if (!mask[bit_index]) begin
          continue;
        end
        compared++;
        if (scan_out[bit_index] !== expect_value[bit_index]) begin
          failures++;
          if (failures <= SHOWN) begin
            $display("FAIL %s: expected %b, unloaded %b (row %0d)",
                     labels.exists(longint'(row) * CHAINS + bit_index) ?
                       labels[longint'(row) * CHAINS + bit_index] : "unlabelled bit",
                     expect_value[bit_index], scan_out[bit_index], row);
          end
        end
      end
      scan_en = mode[0];
      scan_in = scan_value[CHAINS-1:0];
      patterns += mode[0] ? 0 : 1;
      row++;
    end
    $fclose(file);

    if (row == 0 || compared == 0) begin
      $error("ATPG-CHECK FAIL, %s holds no compared bit", vectors_file);
    end else if (failures == 0) begin
      $display("ATPG-CHECK PASS, %0d patterns, %0d captured bits compared, %0d test clock cycles", patterns,
               compared, row);
    end else begin
      $error("ATPG-CHECK FAIL, %0d of %0d compared captured bits wrong", failures, compared);
    end
    done = 1'b1;
  end

endmodule
