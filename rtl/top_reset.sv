// Reset synchronizers of the core and fabric domains.
module top_reset (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic rst_core_n,
  output logic rst_fabric_n
);

  // One core reset net feeds the partitions and every top clk flop, so all
  // core logic leaves reset at the same edge.
  cdm_rst_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  cdm_rst_sync u_fabric_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (rst_fabric_n)
  );

endmodule
