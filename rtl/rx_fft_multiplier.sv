// Pipelined complex multiplier with Q14 scaling and saturation, three real products.
module rx_fft_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_data,
  input  logic [16:0] in_data_sum,                 // re + im of in_data
  input  logic [15:0] in_coefficient_re,           // Q14
  input  logic [15:0] in_coefficient_sum,          // re + im of the coefficient
  input  logic [15:0] in_coefficient_difference,   // im - re of the coefficient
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

  // PRODUCTS
  // The shared product w.re*(a.re + a.im) gives both parts with one more product each:
  // re = shared - a.im*(w.re + w.im), im = shared + a.re*(w.im - w.re). The integer sums
  // equal those of four products, so scaling and saturation see the same values.
  logic signed [15:0] data_re;
  logic signed [15:0] data_im;
  logic signed [16:0] data_sum;
  logic signed [15:0] coefficient_re;
  logic signed [15:0] coefficient_sum;
  logic signed [15:0] coefficient_difference;
  logic signed [31:0] shared_product;
  logic signed [30:0] sum_product;
  logic signed [30:0] difference_product;

  assign data_re = in_data[31:16];
  assign data_im = in_data[15:0];
  assign data_sum = in_data_sum;
  assign coefficient_re = in_coefficient_re;
  assign coefficient_sum = in_coefficient_sum;
  assign coefficient_difference = in_coefficient_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_product <= '0;
      sum_product <= '0;
      difference_product <= '0;
    end else begin
      shared_product <= data_sum * coefficient_re;
      sum_product <= data_im * coefficient_sum;
      difference_product <= data_re * coefficient_difference;
    end
  end

  // SUM, SCALE AND SATURATE
  logic signed [32:0] re_full;
  logic signed [32:0] im_full;

  assign re_full = 33'(shared_product) - 33'(sum_product);
  assign im_full = 33'(shared_product) + 33'(difference_product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= {saturate(re_full[32:14]), saturate(im_full[32:14])};
    end
  end

endmodule
