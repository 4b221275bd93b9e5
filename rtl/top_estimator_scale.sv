// Normalized discriminator e = clamp16(Dsum * RECIP >>> (m + 4)) and its step from the previous error.
module top_estimator_scale (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,              // a finish is in the stages below
  input  logic        [36:0] power_sum,         // Psum, one cycle ahead of Dsum
  input  logic signed [37:0] difference_sum,    // Dsum
  input  logic signed [15:0] previous_error,    // entry state, read with the product split
  output logic signed [15:0] error,
  output logic signed [16:0] error_step         // error - previous_error
);

  // LEADING ONE AND MANTISSA
  // thermometer[j] is set for every j at or below the leading one of Psum.
  logic [36:0] ones_above;
  logic [4:0]  bits_below;
  logic [5:0]  shift_needed;
  logic [36:0] thermometer;
  logic [4:0]  mantissa;
  logic [5:0]  left_shift;                      // 36 - m
  logic        power_zero;

  always_comb begin
    for (int j = 0; j <= 36; j++)
      ones_above[j] = (power_sum >> j) != 37'd0;
    bits_below = '0;
    shift_needed = '0;
    for (int j = 0; j <= 36; j++) begin
      if (ones_above[j] && (j == 36 || !ones_above[j + 1])) begin
        shift_needed = 6'(36 - j);
        for (int i = 0; i < 5; i++)
          bits_below[4 - i] = (j - 1 - i >= 0) ? power_sum[(j - 1 - i) < 0 ? 0 : (j - 1 - i)] : 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thermometer <= '0;
      mantissa <= '0;
      left_shift <= '0;
      power_zero <= 1'b1;
    end else if (load) begin
      thermometer <= ones_above;
      mantissa <= bits_below;
      left_shift <= shift_needed;
      power_zero <= !ones_above[0];
    end
  end

  // RECIPROCAL AND PRESCALED DIFFERENCE
  // Dsum is shifted left by 36 - m before the product, so that e is a fixed bit field of it.
  // Where Dsum has significant bits beyond 42, it saturates: e clamps either way because RECIP >= 2^15.
  logic               too_wide;
  logic        [15:0] reciprocal;
  logic signed [41:0] scaled_difference;

  always_comb begin
    too_wide = 1'b0;
    for (int i = 5; i < 38; i++)
      too_wide = too_wide | (!thermometer[i - 4] & (difference_sum[i] ^ difference_sum[37]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal <= '0;
      scaled_difference <= '0;
    end else if (load) begin
      if (too_wide)
        scaled_difference <= difference_sum[37] ? {1'b1, 41'd0} : {1'b0, {41{1'b1}}};
      else
        scaled_difference <= 42'(difference_sum) <<< left_shift;
      reciprocal <= power_zero ? 16'd0 : recip(mantissa);
    end
  end

  // PRODUCT, FIRST HALF
  // Constants c_high and c_low are the steps that a clamped error gives.
  logic signed [49:0] product_low;
  logic signed [49:0] product_high;
  logic signed [16:0] negative_previous;
  logic signed [16:0] step_high;
  logic signed [16:0] step_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      negative_previous <= '0;
      step_high <= '0;
      step_low <= '0;
    end else if (load) begin
      product_low <= scaled_difference * $signed({1'b0, reciprocal[7:0]});
      product_high <= scaled_difference * $signed({1'b0, reciprocal[15:8]});
      negative_previous <= -17'(previous_error);
      step_high <= 17'sd32767 - 17'(previous_error);
      step_low <= -17'sd32768 - 17'(previous_error);
    end
  end

  // PRODUCT, SECOND HALF, AND CLAMP
  // Only bits 57 to 40 of the 58-bit product are kept; the error is bits 55 to 40.
  logic signed [17:0] product;
  logic signed [16:0] product_step;
  logic               clamp;

  always_comb begin
    product = 18'((58'(product_low) + (58'(product_high) <<< 8)) >>> 40);
    product_step = 17'((58'(product_low) + (58'(product_high) <<< 8) + (58'(negative_previous) <<< 40)) >>> 40);
    clamp = (product[17:15] != 3'b000) && (product[17:15] != 3'b111);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      error_step <= '0;
    end else if (load) begin
      if (clamp) begin
        error <= product[17] ? -16'sd32768 : 16'sd32767;
        error_step <= product[17] ? step_low : step_high;
      end else begin
        error <= product[15:0];
        error_step <= product_step;
      end
    end
  end

  // RECIPROCAL TABLE
  // RECIP[mant] = min(65535, round(65536 * 32 / (32 + mant)))
  function automatic logic [15:0] recip(input logic [4:0] mant);
    case (mant)
      5'd0:    return 16'd65535;
      5'd1:    return 16'd63550;
      5'd2:    return 16'd61681;
      5'd3:    return 16'd59919;
      5'd4:    return 16'd58254;
      5'd5:    return 16'd56680;
      5'd6:    return 16'd55188;
      5'd7:    return 16'd53773;
      5'd8:    return 16'd52429;
      5'd9:    return 16'd51150;
      5'd10:   return 16'd49932;
      5'd11:   return 16'd48771;
      5'd12:   return 16'd47663;
      5'd13:   return 16'd46603;
      5'd14:   return 16'd45590;
      5'd15:   return 16'd44620;
      5'd16:   return 16'd43691;
      5'd17:   return 16'd42799;
      5'd18:   return 16'd41943;
      5'd19:   return 16'd41121;
      5'd20:   return 16'd40330;
      5'd21:   return 16'd39569;
      5'd22:   return 16'd38836;
      5'd23:   return 16'd38130;
      5'd24:   return 16'd37449;
      5'd25:   return 16'd36792;
      5'd26:   return 16'd36158;
      5'd27:   return 16'd35545;
      5'd28:   return 16'd34953;
      5'd29:   return 16'd34380;
      5'd30:   return 16'd33825;
      default: return 16'd33288;
    endcase
  endfunction

endmodule
