// Bin selector that keeps four bins of every pass transform.
module rx_lane_select #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_valid,
  input  logic [4:0]  out_index,
  input  logic [31:0] out_data,
  input  logic        tag_keep,         // a pass transform of a real target
  input  logic        tag_result,       // second pass
  input  logic [2:0]  tag_index,
  input  logic        tag_flag,
  input  logic [1:0]  tag_tx,
  output logic        present_valid,
  output logic        present_kind,
  output logic [9:0]  present_tag,
  output logic [31:0] present_data
);

  // Window bins 15, 16, 17 and 18 leave the engine at positions 30, 1, 17 and 9.
  localparam logic [4:0] POSITION_BIN16 = 5'd1;
  localparam logic [4:0] POSITION_BIN17 = 5'd17;
  localparam logic [4:0] POSITION_BIN18 = 5'd9;
  localparam logic [4:0] POSITION_BIN15 = 5'd30;
  localparam logic [1:0] LANE_ID = 2'(LANE);

  logic capture;

  assign capture = out_valid && tag_keep;

  // CAPTURE
  logic [31:0] bin16;
  logic [31:0] bin17;
  logic [31:0] bin18;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin16 <= '0;
      bin17 <= '0;
      bin18 <= '0;
    end else if (capture) begin
      if (out_index == POSITION_BIN16) begin
        bin16 <= out_data;
      end
      if (out_index == POSITION_BIN17) begin
        bin17 <= out_data;
      end
      if (out_index == POSITION_BIN18) begin
        bin18 <= out_data;
      end
    end
  end

  // PRESENTATION
  // Bin 15 is the last kept bin out of the engine and is presented first, in
  // the cycle after it, followed by the held bins 16, 17 and 18.
  logic [1:0] kept;
  logic       last_kept;

  assign last_kept = (kept == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_valid <= 1'b0;
      present_kind <= 1'b0;
      present_tag <= '0;
      present_data <= '0;
      kept <= '0;
    end else if (capture && (out_index == POSITION_BIN15)) begin
      present_valid <= 1'b1;
      present_kind <= tag_result;
      present_tag <= {tag_flag, LANE_ID, tag_index, tag_tx, 2'd0};
      present_data <= out_data;
      kept <= 2'd1;
    end else if (present_valid && (kept != 2'd0)) begin
      present_tag[1:0] <= kept;
      present_data <= (kept == 2'd1) ? bin16 : (kept == 2'd2) ? bin17 : bin18;
      kept <= last_kept ? 2'd0 : kept + 1'b1;
    end else begin
      present_valid <= 1'b0;
    end
  end

endmodule
