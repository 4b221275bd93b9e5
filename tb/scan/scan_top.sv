// Scan shift through the top's chains and the partitions they pass through.
`timescale 1ns/1ps

module scan_top;

  logic        shift_clock;
  logic        reset_n;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        os_valid;
  logic        os_first;
  logic        os_last;
  logic [63:0] os_data;

  scan_shift #(.CHAINS(17)) u_shift (
    .shift_clock(shift_clock),
    .reset_n(reset_n),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks shift together. No chain mixes them, so no edge order matters.
  cdm_top dut (
    .clk(shift_clock),
    .rst_n(reset_n),
    .hclk(shift_clock),
    .hresetn(reset_n),
    .hsel(1'b0),
    .haddr(16'h0),
    .htrans(2'b0),
    .hwrite(1'b0),
    .hsize(3'b0),
    .hburst(3'b0),
    .hprot(4'b0),
    .hmastlock(1'b0),
    .hwdata(32'h0),
    .hready(1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .seq_frame(1'b0),
    .seq_chirp(1'b0),
    .sp0_valid(1'b0),
    .sp0_sop(1'b0),
    .sp0_data(32'h0),
    .sp1_valid(1'b0),
    .sp1_sop(1'b0),
    .sp1_data(32'h0),
    .sp2_valid(1'b0),
    .sp2_sop(1'b0),
    .sp2_data(32'h0),
    .sp3_valid(1'b0),
    .sp3_sop(1'b0),
    .sp3_data(32'h0),
    .os_valid(os_valid),
    .os_first(os_first),
    .os_last(os_last),
    .os_data(os_data),
    .os_ready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
