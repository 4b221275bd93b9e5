// Halved step from the previous sample of one 16-bit part, rounded up and clipped to 16 bits.
module top_estimator_step (
  input  logic signed [15:0] sample,
  input  logic signed [15:0] previous,
  output logic signed [15:0] step
);

  logic signed [16:0] difference;
  logic signed [16:0] rounded;

  // Only a step of +65535 rounds to 32768, which is clipped to 32767.
  always_comb begin
    difference = 17'(sample) - 17'(previous);
    rounded = (difference >>> 1) + 17'(difference[0]);
    step = (rounded == 17'sd32768) ? 16'sd32767 : rounded[15:0];
  end

endmodule
