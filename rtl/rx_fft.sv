// Streaming 32-point radix-2^2 transform, forward or inverse, with bit-reversed output.
module rx_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic        in_inverse,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_start,
  output logic [4:0]  out_index,
  output logic        out_inverse,
  output logic [31:0] out_data
);

  // Cycles from in_start to out_start: input and conjugate registers 2, butterflies
  // 16+8+4+2+1 plus one register each, twiddle multipliers 2 each, output register 1.
  localparam int LATENCY = 43;

  function automatic logic [31:0] conjugate(input logic [31:0] value);
    conjugate = {value[31:16], (value[15:0] == 16'h8000) ? 16'h7fff : 16'(-value[15:0])};
  endfunction

  // INPUT REGISTER
  logic        start_0;
  logic        inverse_0;
  logic [31:0] data_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_0 <= 1'b0;
      inverse_0 <= 1'b0;
      data_0 <= '0;
    end else begin
      start_0 <= in_valid && in_start;
      inverse_0 <= in_inverse;
      data_0 <= in_data;
    end
  end

  // INPUT CONJUGATE AND POSITION
  logic        start_1;
  logic [4:0]  position_1;
  logic        inverse_1;
  logic [31:0] data_1;
  logic        inverse_now;

  assign inverse_now = start_0 ? inverse_0 : inverse_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_1 <= 1'b0;
      position_1 <= '0;
      inverse_1 <= 1'b0;
      data_1 <= '0;
    end else begin
      start_1 <= start_0;
      position_1 <= start_0 ? 5'd0 : position_1 + 5'd1;
      inverse_1 <= inverse_now;
      data_1 <= inverse_now ? conjugate(data_0) : data_0;
    end
  end

  // STAGE PAIR 1
  logic        start_a;
  logic [4:0]  position_a;
  logic        inverse_a;
  logic [31:0] data_a;
  logic        start_b;
  logic [4:0]  position_b;
  logic [4:0]  position_b_next;
  logic        inverse_b;
  logic [31:0] data_b;
  logic        start_t;
  logic [4:0]  position_t;
  logic        inverse_t;
  logic [31:0] data_t;

  rx_fft_butterfly #(.DELAY(16), .ROTATE(1'b0)) u_stage_a (
    .clk, .rst_n,
    .in_start(start_1), .in_position(position_1), .in_inverse(inverse_1), .in_data(data_1),
    .out_start(start_a), .out_position(position_a), .out_position_next(),
    .out_inverse(inverse_a), .out_data(data_a)
  );

  rx_fft_butterfly #(.DELAY(8), .ROTATE(1'b1)) u_stage_b (
    .clk, .rst_n,
    .in_start(start_a), .in_position(position_a), .in_inverse(inverse_a), .in_data(data_a),
    .out_start(start_b), .out_position(position_b), .out_position_next(position_b_next),
    .out_inverse(inverse_b), .out_data(data_b)
  );

  rx_fft_twiddle32 u_twiddle32 (
    .clk, .rst_n,
    .in_start(start_b), .in_position(position_b), .in_position_next(position_b_next),
    .in_inverse(inverse_b), .in_data(data_b),
    .out_start(start_t), .out_position(position_t), .out_inverse(inverse_t), .out_data(data_t)
  );

  // STAGE PAIR 2
  logic        start_c;
  logic [4:0]  position_c;
  logic        inverse_c;
  logic [31:0] data_c;
  logic        start_d;
  logic [4:0]  position_d;
  logic        inverse_d;
  logic [31:0] data_d;
  logic        start_u;
  logic [4:0]  position_u;
  logic        inverse_u;
  logic [31:0] data_u;

  rx_fft_butterfly #(.DELAY(4), .ROTATE(1'b0)) u_stage_c (
    .clk, .rst_n,
    .in_start(start_t), .in_position(position_t), .in_inverse(inverse_t), .in_data(data_t),
    .out_start(start_c), .out_position(position_c), .out_position_next(),
    .out_inverse(inverse_c), .out_data(data_c)
  );

  rx_fft_butterfly #(.DELAY(2), .ROTATE(1'b1)) u_stage_d (
    .clk, .rst_n,
    .in_start(start_c), .in_position(position_c), .in_inverse(inverse_c), .in_data(data_c),
    .out_start(start_d), .out_position(position_d), .out_position_next(),
    .out_inverse(inverse_d), .out_data(data_d)
  );

  rx_fft_twiddle8 u_twiddle8 (
    .clk, .rst_n,
    .in_start(start_d), .in_position(position_d), .in_inverse(inverse_d), .in_data(data_d),
    .out_start(start_u), .out_position(position_u), .out_inverse(inverse_u), .out_data(data_u)
  );

  // LAST STAGE
  logic        start_e;
  logic [4:0]  position_e;
  logic        inverse_e;
  logic [31:0] data_e;

  rx_fft_butterfly #(.DELAY(1), .ROTATE(1'b0)) u_stage_e (
    .clk, .rst_n,
    .in_start(start_u), .in_position(position_u), .in_inverse(inverse_u), .in_data(data_u),
    .out_start(start_e), .out_position(position_e), .out_position_next(),
    .out_inverse(inverse_e), .out_data(data_e)
  );

  // OUTPUT CONJUGATE
  logic output_inverse;

  assign output_inverse = start_e ? inverse_e : out_inverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_index <= '0;
      out_inverse <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= start_e || (out_valid && (out_index != 5'd31));
      out_start <= start_e;
      out_index <= position_e;
      out_inverse <= output_inverse;
      out_data <= output_inverse ? conjugate(data_e) : data_e;
    end
  end

endmodule
