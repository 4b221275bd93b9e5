// Twiddle multiplier of the first stage pair, W32 to the power n*r[m].
module rx_fft_twiddle32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_start,
  input  logic [4:0]  in_position,
  input  logic [4:0]  in_position_next,   // in_position of the next cycle
  input  logic        in_inverse,
  input  logic [31:0] in_data,
  output logic        out_start,
  output logic [4:0]  out_position,
  output logic        out_inverse,
  output logic [31:0] out_data
);

  // W32^k as {re, re + im, im - re}, with {re, im} = T(cos(2*pi*k/32)), T(-sin(2*pi*k/32))
  function automatic logic [47:0] twiddle(input logic [4:0] exponent);
    case (exponent)
      5'd0:    twiddle = { 16'sd16384,  16'sd16384, -16'sd16384};
      5'd1:    twiddle = { 16'sd16069,  16'sd12873, -16'sd19265};
      5'd2:    twiddle = { 16'sd15137,  16'sd8867, -16'sd21407};
      5'd3:    twiddle = { 16'sd13623,  16'sd4521, -16'sd22725};
      5'd4:    twiddle = { 16'sd11585,  16'sd0, -16'sd23170};
      5'd5:    twiddle = { 16'sd9102, -16'sd4521, -16'sd22725};
      5'd6:    twiddle = { 16'sd6270, -16'sd8867, -16'sd21407};
      5'd7:    twiddle = { 16'sd3196, -16'sd12873, -16'sd19265};
      5'd8:    twiddle = { 16'sd0, -16'sd16384, -16'sd16384};
      5'd9:    twiddle = {-16'sd3196, -16'sd19265, -16'sd12873};
      5'd10:   twiddle = {-16'sd6270, -16'sd21407, -16'sd8867};
      5'd11:   twiddle = {-16'sd9102, -16'sd22725, -16'sd4521};
      5'd12:   twiddle = {-16'sd11585, -16'sd23170,  16'sd0};
      5'd13:   twiddle = {-16'sd13623, -16'sd22725,  16'sd4521};
      5'd14:   twiddle = {-16'sd15137, -16'sd21407,  16'sd8867};
      5'd15:   twiddle = {-16'sd16069, -16'sd19265,  16'sd12873};
      5'd18:   twiddle = {-16'sd15137, -16'sd8867,  16'sd21407};
      5'd21:   twiddle = {-16'sd9102,  16'sd4521,  16'sd22725};
      default: twiddle = { 16'sd16384,  16'sd16384, -16'sd16384};
    endcase
  endfunction

  // EXPONENT
  // Position n + 8m takes exponent n*r[m] with r = 0, 2, 1, 3, so only 0..15, 18 and 21 occur.
  // The exponent is registered a cycle ahead from the next position, to keep the position
  // decode out of the product stage.
  logic [2:0] column;
  logic [4:0] exponent_next;
  logic [4:0] exponent;

  assign column = in_position_next[2:0];

  always_comb begin
    case (in_position_next[4:3])
      2'd0:    exponent_next = 5'd0;
      2'd1:    exponent_next = {1'b0, column, 1'b0};
      2'd2:    exponent_next = {2'b0, column};
      default: exponent_next = {1'b0, column, 1'b0} + {2'b0, column};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
    end else begin
      exponent <= exponent_next;
    end
  end

  // MULTIPLY
  logic [47:0] coefficient;
  logic [16:0] data_sum;
  logic        start_1;
  logic [4:0]  position_1;
  logic        inverse_1;

  assign coefficient = twiddle(exponent);
  assign data_sum = 17'(signed'(in_data[31:16])) + 17'(signed'(in_data[15:0]));

  rx_fft_multiplier u_multiplier (
    .clk, .rst_n,
    .in_data,
    .in_data_sum               (data_sum),
    .in_coefficient_re         (coefficient[47:32]),
    .in_coefficient_sum        (coefficient[31:16]),
    .in_coefficient_difference (coefficient[15:0]),
    .out_data
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_1 <= 1'b0;
      position_1 <= '0;
      inverse_1 <= 1'b0;
      out_start <= 1'b0;
      out_position <= '0;
      out_inverse <= 1'b0;
    end else begin
      start_1 <= in_start;
      position_1 <= in_position;
      inverse_1 <= in_inverse;
      out_start <= start_1;
      out_position <= position_1;
      out_inverse <= inverse_1;
    end
  end

endmodule
