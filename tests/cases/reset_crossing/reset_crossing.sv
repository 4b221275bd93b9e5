// Fabric register loaded from a view of the core reset that the core reset clears at once.
module reset_crossing (
  input  logic hclk,
  input  logic rst_fabric_n,
  input  logic rst_n,
  input  logic start,
  output logic busy_h
);

  logic core_ready_h;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_h <= 1'b0;
    end else begin
      core_ready_h <= 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      busy_h <= 1'b0;
    end else begin
      busy_h <= start && core_ready_h;
    end
  end

endmodule
