// Scan shift through the receiver partition's chains.
`timescale 1ns/1ps

module scan_rx;

  logic        clk;
  logic        rst_n;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        rsp_valid;
  logic        rsp_kind;
  logic [9:0]  rsp_tag;
  logic [31:0] rsp_data;
  logic [3:0]  st_error;

  scan_shift #(.CHAINS(8)) u_shift (
    .shift_clock(clk),
    .reset_n(rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  cdm_rx dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sp_valid(1'b0),
    .sp_sop(1'b0),
    .sp_data(32'h0),
    .seq_frame(1'b0),
    .seq_chirp(1'b0),
    .cmd_valid(1'b0),
    .cmd_kind(2'b0),
    .cmd_lane(2'b0),
    .cmd_addr(6'b0),
    .cmd_data(32'h0),
    .rsp_valid(rsp_valid),
    .rsp_kind(rsp_kind),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .st_error(st_error)
  );

endmodule
