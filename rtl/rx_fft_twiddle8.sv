// Twiddle multiplier of the second stage pair, W8 to the power n*r[m].
module rx_fft_twiddle8 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_start,
  input  logic [4:0]  in_position,
  input  logic        in_inverse,
  input  logic [31:0] in_data,
  output logic        out_start,
  output logic [4:0]  out_position,
  output logic        out_inverse,
  output logic [31:0] out_data
);

  // 11585 = T(cos(pi/4)), the only coefficient of W8 that is not 0 or 16384
  localparam logic signed [14:0] ROOT_HALF = 15'sd11585;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // OPERANDS
  // Positions with odd n and m = 1, 2, 3 take W32^8 = -j, W32^4 and W32^12. Both diagonal
  // coefficients reduce to one product of a sum or difference with 11585, and -j to a swap.
  logic signed [15:0] data_re;
  logic signed [15:0] data_im;
  logic signed [17:0] sum;
  logic signed [17:0] difference;
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic               scale;

  assign data_re = in_data[31:16];
  assign data_im = in_data[15:0];
  assign sum = 18'(data_re) + 18'(data_im);
  assign difference = 18'(data_im) - 18'(data_re);

  always_comb begin
    scale = 1'b0;
    operand_re = 18'(data_re);
    operand_im = 18'(data_im);
    if (in_position[0]) begin
      case (in_position[2:1])
        2'd1: begin
          operand_re = 18'(data_im);
          operand_im = -18'(data_re);
        end
        2'd2: begin
          scale = 1'b1;
          operand_re = sum;
          operand_im = difference;
        end
        2'd3: begin
          scale = 1'b1;
          operand_re = difference;
          operand_im = -sum;
        end
        default: ;
      endcase
    end
  end

  logic signed [17:0] operand_re_1;
  logic signed [17:0] operand_im_1;
  logic               scale_1;
  logic               start_1;
  logic [4:0]         position_1;
  logic               inverse_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_re_1 <= '0;
      operand_im_1 <= '0;
      scale_1 <= 1'b0;
      start_1 <= 1'b0;
      position_1 <= '0;
      inverse_1 <= 1'b0;
    end else begin
      operand_re_1 <= operand_re;
      operand_im_1 <= operand_im;
      scale_1 <= scale;
      start_1 <= in_start;
      position_1 <= in_position;
      inverse_1 <= in_inverse;
    end
  end

  // PRODUCT, SCALE AND SATURATE
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;

  assign product_re = operand_re_1 * ROOT_HALF;
  assign product_im = operand_im_1 * ROOT_HALF;
  assign scaled_re = scale_1 ? product_re[31:14] : operand_re_1;
  assign scaled_im = scale_1 ? product_im[31:14] : operand_im_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_position <= '0;
      out_inverse <= 1'b0;
      out_data <= '0;
    end else begin
      out_start <= start_1;
      out_position <= position_1;
      out_inverse <= inverse_1;
      out_data <= {saturate(scaled_re), saturate(scaled_im)};
    end
  end

endmodule
