// Two configuration sets of transmitter codes.
module rx_config
  import cdm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       write,
  input  logic [5:0]                 write_addr,   // [5] set, [4:0] register
  input  logic [31:0]                write_data,
  output logic [1:0][TX-1:0][31:0]   codes
);

  // CODE REGISTERS
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar tx = 0; tx < TX; tx++) begin : g_tx
      logic        load;
      logic        code_clk;
      logic [31:0] code;

      assign load = write && (write_addr[5] == 1'(set)) && (write_addr[4:0] == 5'(tx));

      cdm_clkgate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (code_clk)
      );

      always_ff @(posedge code_clk or negedge rst_n) begin
        if (!rst_n) begin
          code <= '0;
        end else begin
          code <= write_data;
        end
      end

      assign codes[set][tx] = code;
    end
  end

endmodule
