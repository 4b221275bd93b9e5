// Reorder buffer that turns the bit-reversed inverse transform into time order.
module rx_lane_reorder
  import cdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [4:0]  write_position,   // engine output position
  input  logic [31:0] write_data,
  input  logic [4:0]  read_index,       // time sample n
  output logic [31:0] read_data
);

  logic [4:0] write_index;
  logic [WINDOW-1:0][31:0] samples;

  assign write_index = {write_position[0], write_position[1], write_position[2],
                        write_position[3], write_position[4]};
  assign read_data = samples[read_index];

  // SAMPLE REGISTERS
  for (genvar n = 0; n < WINDOW; n++) begin : g_sample
    logic        sample_clk;
    logic [31:0] sample;

    cdm_clkgate u_gate (
      .clk         (clk),
      .enable      (write && (write_index == 5'(n))),
      .test_enable (scan_en),
      .gclk        (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample <= '0;
      end else begin
        sample <= write_data;
      end
    end

    assign samples[n] = sample;
  end

endmodule
