// Input registers of the partitions' response and status buses.
module top_rsp
  import cdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,

  // PARTITION PINS
  input  logic [3:0]  rsp_valid,
  input  logic [3:0]  rsp_kind,
  input  logic [9:0]  rsp_tag [4],
  input  logic [31:0] rsp_data [4],
  input  logic [3:0]  bin_error,
  input  logic [TARGETS-1:0] stale,

  // REGISTERED
  output logic [3:0]  peak_valid,
  output logic [3:0]  result_valid,
  output logic [9:0]  tag [4],
  output logic [31:0] data [4],
  output logic [2:0]  bins_dropped
);

  localparam int ENTRY_BITS = $clog2(TARGETS);

  logic [3:0] valid_q;
  logic [3:0] kind_q;
  logic [3:0] bin_error_q;
  logic [9:0] tag_q [4];

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_q <= '0;
      kind_q <= '0;
      bin_error_q <= '0;
      for (int r = 0; r < 4; r++) begin
        tag_q[r] <= '0;
        data[r] <= '0;
      end
    end else begin
      valid_q <= rsp_valid;
      kind_q <= rsp_kind;
      bin_error_q <= bin_error;
      for (int r = 0; r < 4; r++) begin
        tag_q[r] <= rsp_tag[r];
        data[r] <= rsp_data[r];
      end
    end
  end

  // A word of a stale target is flagged as one from an incomplete slot. Tag bits 7 to 4
  // (lane and target index) name its entry.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      tag[r] = {tag_q[r][9] || stale[tag_q[r][ENTRY_BITS+3:4]], tag_q[r][8:0]};
    end
  end

  assign peak_valid = valid_q & ~kind_q;
  assign result_valid = valid_q & kind_q;
  assign bins_dropped = 3'(bin_error_q[0]) + 3'(bin_error_q[1]) + 3'(bin_error_q[2]) + 3'(bin_error_q[3]);

endmodule
