// Pipelined complex multiplier with Q14 scaling and saturation.
module rx_fft_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_data,
  input  logic [31:0] in_coefficient,   // Q14 {re, im}
  output logic [31:0] out_data
);

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // PARTIAL PRODUCTS
  // Each coefficient is split into a signed upper byte and an unsigned lower byte, so the
  // 16x16 products are summed over two register stages.
  logic signed [15:0] data_re;
  logic signed [15:0] data_im;
  logic signed [7:0]  w_re_high;
  logic signed [7:0]  w_im_high;
  logic signed [8:0]  w_re_low;
  logic signed [8:0]  w_im_low;
  logic signed [24:0] re_high;
  logic signed [24:0] re_low;
  logic signed [24:0] im_high;
  logic signed [24:0] im_low;

  assign data_re = in_data[31:16];
  assign data_im = in_data[15:0];
  assign w_re_high = in_coefficient[31:24];
  assign w_im_high = in_coefficient[15:8];
  assign w_re_low = {1'b0, in_coefficient[23:16]};
  assign w_im_low = {1'b0, in_coefficient[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_high <= '0;
      re_low <= '0;
      im_high <= '0;
      im_low <= '0;
    end else begin
      re_high <= data_re * w_re_high - data_im * w_im_high;
      re_low <= data_re * w_re_low - data_im * w_im_low;
      im_high <= data_re * w_im_high + data_im * w_re_high;
      im_low <= data_re * w_im_low + data_im * w_re_low;
    end
  end

  // SUM, SCALE AND SATURATE
  logic signed [32:0] re_full;
  logic signed [32:0] im_full;

  assign re_full = (33'(re_high) <<< 8) + 33'(re_low);
  assign im_full = (33'(im_high) <<< 8) + 33'(im_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= {saturate(re_full[32:14]), saturate(im_full[32:14])};
    end
  end

endmodule
