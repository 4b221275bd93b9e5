// Sum of the four receivers' bin powers for one peak word, in three register stages.
module top_estimator_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word_data [4],
  output logic        power_valid,
  output logic [33:0] power_sum
);

  // SQUARE PARTIAL PRODUCTS
  // Each 16-bit part x = high * 256 + low, so x * x = high^2 * 2^16 + high * low * 2^9 + low^2.
  logic signed [7:0] part_high [8];
  logic        [7:0] part_low  [8];
  logic       [14:0] high_square [8];
  logic       [15:0] cross_term  [8];
  logic       [15:0] low_square  [8];
  logic              partial_valid;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      part_high[n] = word_data[n / 2][16 * (n % 2) + 8 +: 8];
      part_low[n] = word_data[n / 2][16 * (n % 2) +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      for (int n = 0; n < 8; n++) begin
        high_square[n] <= '0;
        cross_term[n] <= '0;
        low_square[n] <= '0;
      end
    end else begin
      partial_valid <= word_valid;
      if (word_valid) begin
        for (int n = 0; n < 8; n++) begin
          high_square[n] <= 15'(part_high[n] * part_high[n]);
          cross_term[n] <= 16'($signed({part_high[n][7], part_high[n]}) * $signed({1'b0, part_low[n]}));
          low_square[n] <= part_low[n] * part_low[n];
        end
      end
    end
  end

  // RECEIVER POWER
  logic [31:0] receiver_total [4];
  logic [31:0] receiver_power [4];
  logic        receiver_valid;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      receiver_total[r] = 32'({high_square[2 * r], 16'd0})
                        + 32'({high_square[2 * r + 1], 16'd0})
                        + 32'($signed({cross_term[2 * r], 9'd0}))
                        + 32'($signed({cross_term[2 * r + 1], 9'd0}))
                        + 32'(low_square[2 * r])
                        + 32'(low_square[2 * r + 1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiver_valid <= 1'b0;
      for (int r = 0; r < 4; r++)
        receiver_power[r] <= '0;
    end else begin
      receiver_valid <= partial_valid;
      if (partial_valid)
        receiver_power <= receiver_total;
    end
  end

  // SUM OF RECEIVERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_sum <= '0;
    end else begin
      power_valid <= receiver_valid;
      if (receiver_valid)
        power_sum <= 34'(receiver_power[0]) + 34'(receiver_power[1])
                   + 34'(receiver_power[2]) + 34'(receiver_power[3]);
    end
  end

endmodule
