// Applies scan patterns from a vector file and compares the scan outputs where the file asks.
// The driven inputs take each capture cycle's value from the file and are low in shift.
module sram_ports_player #(
  parameter int    CHAINS = 32,
  parameter string DRIVEN = ""      // names of the driven inputs, bit 0 first
) (
  input  logic              test_clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic [31:0]       driven,
  output logic              done
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN = 40;

  string labels [longint];

  initial begin
    string       vectors_file;
    string       labels_file;
    string       inputs_file;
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
    logic [31:0] inputs;

    done = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    driven = '0;
    if (!$value$plusargs("vectors=%s", vectors_file) || !$value$plusargs("labels=%s", labels_file) ||
        !$value$plusargs("inputs=%s", inputs_file)) begin
      $fatal(1, "SRAM-PORTS FAIL, +vectors=FILE, +labels=FILE and +inputs=FILE are all needed");
    end

    // DRIVEN INPUTS
    // The generator's order must be the bench's. Vectors that drive none hold
    // them all low.
    file = $fopen(inputs_file, "r");
    if (file == 0) begin
      $fatal(1, "SRAM-PORTS FAIL, cannot open %s", inputs_file);
    end
    text = "";
    void'($fgets(text, file));
    $fclose(file);
    while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == " ")) begin
      text = text.substr(0, text.len() - 2);
    end
    if (text != "" && text != DRIVEN) begin
      $fatal(1, "SRAM-PORTS FAIL, the vectors drive \"%s\", the bench \"%s\"", text, DRIVEN);
    end

    // LABELS
    // Row, chain and what the compared bit holds, one a line.
    file = $fopen(labels_file, "r");
    if (file == 0) begin
      $fatal(1, "SRAM-PORTS FAIL, cannot open %s", labels_file);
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
      $fatal(1, "SRAM-PORTS FAIL, cannot open %s", vectors_file);
    end
    row = 0;
    patterns = 0;
    compared = 0;
    failures = 0;
    while ($fscanf(file, "%h %h %h %h %h", mode, scan_value, expect_value, mask, inputs) == 5) begin
      @(negedge test_clk);
      for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
        if (!mask[bit_index]) begin
          continue;
        end
        compared++;
        if (scan_out[bit_index] !== expect_value[bit_index]) begin
          failures++;
          if (failures <= SHOWN) begin
            $display("FAIL %s: expected %b, unloaded %b (row %0d, chain %0d)",
                     labels.exists(longint'(row) * CHAINS + bit_index) ?
                       labels[longint'(row) * CHAINS + bit_index] : "unlabelled bit",
                     expect_value[bit_index], scan_out[bit_index], row, bit_index);
          end
        end
      end
      scan_en = mode[0];
      scan_in = scan_value[CHAINS-1:0];
      driven = mode[0] ? '0 : inputs;
      patterns += mode[0] ? 0 : 1;
      row++;
    end
    $fclose(file);

    if (row == 0 || compared == 0) begin
      $error("SRAM-PORTS FAIL, %s holds no compared bit", vectors_file);
    end else if (failures == 0) begin
      $display("SRAM-PORTS PASS, %0d patterns, %0d read data bits compared, %0d test clock cycles", patterns,
               compared, row);
    end else begin
      $error("SRAM-PORTS FAIL, %0d of %0d compared read data bits wrong", failures, compared);
    end
    done = 1'b1;
  end

endmodule
