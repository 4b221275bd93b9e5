// Radix-2 butterfly with a single-delay feedback line and an optional minus-j rotation.
module rx_fft_butterfly #(
  parameter int DELAY = 16,               // feedback line length, a power of two up to 16
  parameter bit ROTATE = 1'b0             // second butterfly of a radix-2^2 pair
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_start,
  input  logic [4:0]  in_position,
  input  logic        in_inverse,
  input  logic [31:0] in_data,
  output logic        out_start,
  output logic [4:0]  out_position,
  output logic [4:0]  out_position_next,  // out_position of the next cycle
  output logic        out_inverse,
  output logic [31:0] out_data
);

  localparam int STEP = $clog2(DELAY);
  localparam logic [4:0] OFFSET = 5'(DELAY);

  logic [31:0]        line [DELAY];
  logic [31:0]        head;
  logic [31:0]        feed;
  logic [31:0]        sum;
  logic [31:0]        difference;
  logic               combine;
  logic               rotate;
  logic               active;
  logic               inverse_hold;
  logic signed [15:0] head_re;
  logic signed [15:0] head_im;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [16:0] plus_re;
  logic signed [16:0] minus_re;
  logic signed [16:0] plus_im;
  logic signed [16:0] minus_im;

  // MODE
  // Positions run freely between transforms, so the butterfly also combines idle samples.
  // That is harmless because the last difference of a transform has left the line by then.
  assign combine = in_position[STEP];

  generate
    if (ROTATE) begin : g_rotate
      assign rotate = in_position[STEP+1];
    end else begin : g_plain
      assign rotate = 1'b0;
    end
  endgenerate

  // BUTTERFLY
  assign head = line[DELAY-1];
  assign head_re = head[31:16];
  assign head_im = head[15:0];
  assign operand_re = rotate ? in_data[15:0] : in_data[31:16];
  assign operand_im = rotate ? in_data[31:16] : in_data[15:0];

  assign plus_re = head_re + operand_re;
  assign minus_re = head_re - operand_re;
  assign plus_im = head_im + operand_im;
  assign minus_im = head_im - operand_im;

  // minus-j swaps the parts and the sign of the imaginary sum
  assign sum = {plus_re[16:1], rotate ? minus_im[16:1] : plus_im[16:1]};
  assign difference = {minus_re[16:1], rotate ? plus_im[16:1] : minus_im[16:1]};
  assign feed = combine ? difference : in_data;

  // FEEDBACK LINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DELAY; k++) begin
        line[k] <= '0;
      end
    end else begin
      line[0] <= feed;
      for (int k = 1; k < DELAY; k++) begin
        line[k] <= line[k-1];
      end
    end
  end

  // OUTPUT AND CONTROL
  // The output position counts on from the output start. It must not follow the input
  // position, which restarts when a new transform arrives while the line still drains.
  logic first;

  assign first = active && (in_position == OFFSET);
  assign out_position_next = first ? 5'd0 : out_position + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      inverse_hold <= 1'b0;
      out_start <= 1'b0;
      out_position <= '0;
      out_inverse <= 1'b0;
      out_data <= '0;
    end else begin
      if (in_start) begin
        active <= 1'b1;
        inverse_hold <= in_inverse;
      end else if (in_position == OFFSET) begin
        active <= 1'b0;
      end

      out_start <= first;
      if (first) begin
        out_inverse <= inverse_hold;
      end

      out_position <= out_position_next;
      out_data <= combine ? sum : head;
    end
  end

endmodule
