// Rotates each sample by minus the phase slope*n, n counted from the start sample.
module rx_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [15:0] slope,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_start,
  output logic [31:0] out_data
);

  // Phase register 1, table register 1, multiplier 2.
  localparam int LATENCY = 4;

  // First quarter of the sine table, sine(k) = round-half-away(16384*sin(2*pi*k/256)), k = 0..64.
  // The other quarters follow by symmetry and give the same values as a full table.
  function automatic logic [14:0] sine(input logic [6:0] index);
    case (index)
      7'd0:   sine = 15'd0;
      7'd1:   sine = 15'd402;
      7'd2:   sine = 15'd804;
      7'd3:   sine = 15'd1205;
      7'd4:   sine = 15'd1606;
      7'd5:   sine = 15'd2006;
      7'd6:   sine = 15'd2404;
      7'd7:   sine = 15'd2801;
      7'd8:   sine = 15'd3196;
      7'd9:   sine = 15'd3590;
      7'd10:  sine = 15'd3981;
      7'd11:  sine = 15'd4370;
      7'd12:  sine = 15'd4756;
      7'd13:  sine = 15'd5139;
      7'd14:  sine = 15'd5520;
      7'd15:  sine = 15'd5897;
      7'd16:  sine = 15'd6270;
      7'd17:  sine = 15'd6639;
      7'd18:  sine = 15'd7005;
      7'd19:  sine = 15'd7366;
      7'd20:  sine = 15'd7723;
      7'd21:  sine = 15'd8076;
      7'd22:  sine = 15'd8423;
      7'd23:  sine = 15'd8765;
      7'd24:  sine = 15'd9102;
      7'd25:  sine = 15'd9434;
      7'd26:  sine = 15'd9760;
      7'd27:  sine = 15'd10080;
      7'd28:  sine = 15'd10394;
      7'd29:  sine = 15'd10702;
      7'd30:  sine = 15'd11003;
      7'd31:  sine = 15'd11297;
      7'd32:  sine = 15'd11585;
      7'd33:  sine = 15'd11866;
      7'd34:  sine = 15'd12140;
      7'd35:  sine = 15'd12406;
      7'd36:  sine = 15'd12665;
      7'd37:  sine = 15'd12916;
      7'd38:  sine = 15'd13160;
      7'd39:  sine = 15'd13395;
      7'd40:  sine = 15'd13623;
      7'd41:  sine = 15'd13842;
      7'd42:  sine = 15'd14053;
      7'd43:  sine = 15'd14256;
      7'd44:  sine = 15'd14449;
      7'd45:  sine = 15'd14635;
      7'd46:  sine = 15'd14811;
      7'd47:  sine = 15'd14978;
      7'd48:  sine = 15'd15137;
      7'd49:  sine = 15'd15286;
      7'd50:  sine = 15'd15426;
      7'd51:  sine = 15'd15557;
      7'd52:  sine = 15'd15679;
      7'd53:  sine = 15'd15791;
      7'd54:  sine = 15'd15893;
      7'd55:  sine = 15'd15986;
      7'd56:  sine = 15'd16069;
      7'd57:  sine = 15'd16143;
      7'd58:  sine = 15'd16207;
      7'd59:  sine = 15'd16261;
      7'd60:  sine = 15'd16305;
      7'd61:  sine = 15'd16340;
      7'd62:  sine = 15'd16364;
      7'd63:  sine = 15'd16379;
      7'd64:  sine = 15'd16384;
      default: sine = 15'd0;
    endcase
  endfunction

  function automatic logic [15:0] signed_value(input logic [14:0] magnitude, input logic negative);
    signed_value = negative ? 16'(-{1'b0, magnitude}) : {1'b0, magnitude};
  endfunction

  // PHASE
  logic        start;
  logic [15:0] phase;
  logic [15:0] phase_now;
  logic [15:0] slope_hold;
  logic [15:0] slope_now;
  logic [1:0]  quadrant;
  logic [5:0]  offset;

  assign start = in_valid && in_start;
  assign phase_now = start ? 16'd0 : phase;
  assign slope_now = start ? slope : slope_hold;
  assign quadrant = phase_now[15:14];
  assign offset = phase_now[13:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      slope_hold <= '0;
    end else if (in_valid) begin
      phase <= phase_now + slope_now;
      slope_hold <= slope_now;
    end
  end

  // QUARTER-WAVE INDEX
  logic        valid_1;
  logic        start_1;
  logic [31:0] data_1;
  logic [6:0]  sine_index;
  logic [6:0]  cosine_index;
  logic        sine_negative;
  logic        cosine_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      start_1 <= 1'b0;
      data_1 <= '0;
      sine_index <= '0;
      cosine_index <= '0;
      sine_negative <= 1'b0;
      cosine_negative <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      start_1 <= start;
      data_1 <= in_data;
      sine_index <= quadrant[0] ? 7'd64 - {1'b0, offset} : {1'b0, offset};
      cosine_index <= quadrant[0] ? {1'b0, offset} : 7'd64 - {1'b0, offset};
      sine_negative <= quadrant[1];
      cosine_negative <= quadrant[1] ^ quadrant[0];
    end
  end

  // TABLE
  // The multiplier takes {cos, -sin}, which turns its product into a rotation by minus the phase.
  // Its coefficient sums and the data sum are formed here, ahead of the products.
  logic        valid_2;
  logic        start_2;
  logic [31:0] data_2;
  logic [16:0] data_sum_2;
  logic [15:0] cosine;
  logic [15:0] minus_sine;
  logic [15:0] coefficient_re;
  logic [15:0] coefficient_sum;
  logic [15:0] coefficient_difference;

  assign cosine = signed_value(sine(cosine_index), cosine_negative);
  assign minus_sine = signed_value(sine(sine_index), !sine_negative);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      start_2 <= 1'b0;
      data_2 <= '0;
      data_sum_2 <= '0;
      coefficient_re <= '0;
      coefficient_sum <= '0;
      coefficient_difference <= '0;
    end else begin
      valid_2 <= valid_1;
      start_2 <= start_1;
      data_2 <= data_1;
      data_sum_2 <= 17'(signed'(data_1[31:16])) + 17'(signed'(data_1[15:0]));
      coefficient_re <= cosine;
      coefficient_sum <= cosine + minus_sine;
      coefficient_difference <= minus_sine - cosine;
    end
  end

  // MULTIPLY
  logic valid_3;
  logic start_3;

  rx_fft_multiplier u_multiplier (
    .clk, .rst_n,
    .in_data                   (data_2),
    .in_data_sum               (data_sum_2),
    .in_coefficient_re         (coefficient_re),
    .in_coefficient_sum        (coefficient_sum),
    .in_coefficient_difference (coefficient_difference),
    .out_data
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      start_3 <= 1'b0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      start_3 <= start_2;
      out_valid <= valid_3;
      out_start <= start_3;
    end
  end

endmodule
