// Negates each sample whose code chip is one, chip n for the n-th sample from the start.
module rx_despread (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [31:0] code,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_start,
  output logic [31:0] out_data
);

  localparam int LATENCY = 1;

  function automatic logic [15:0] negate(input logic [15:0] value);
    negate = (value == 16'h8000) ? 16'h7fff : 16'(-value);
  endfunction

  // CHIP SEQUENCE
  logic        start;
  logic [30:0] chips;                   // chips still to come, next one in bit 0
  logic        chip;

  assign start = in_valid && in_start;
  assign chip = start ? code[0] : chips[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chips <= '0;
    end else if (in_valid) begin
      chips <= start ? code[31:1] : {1'b0, chips[30:1]};
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      out_start <= start;
      out_data <= chip ? {negate(in_data[31:16]), negate(in_data[15:0])} : in_data;
    end
  end

endmodule
