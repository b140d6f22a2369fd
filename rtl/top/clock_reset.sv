// Root clock selection and core reset synchronization.
module clock_reset (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic core_clk,
  output logic core_rst_n
);

  clock_mux u_clock_mux (
    .clk_func    (clk),
    .clk_test    (test_clk),
    .select_test (test_mode),
    .clk_out     (core_clk)
  );

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

endmodule
