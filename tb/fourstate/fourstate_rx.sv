// Four-state reset check of the receiver partition at its own ports.
`timescale 1ns/1ps

module fourstate_rx;

  localparam real PERIOD_NS = 7.692;
  localparam int RESET_CYCLES = 21;          // 160 ns, the minimum reset length
  localparam int MAX_ERRORS = 20;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        scan_en = 1'bx;
  logic        test_mode = 1'bx;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;
  logic        sp_valid = 1'bx;
  logic        sp_sop = 1'bx;
  logic [31:0] sp_data = 'x;
  logic        seq_frame = 1'bx;
  logic        seq_chirp = 1'bx;
  logic        cmd_valid = 1'bx;
  logic [1:0]  cmd_kind = 'x;
  logic [1:0]  cmd_lane = 'x;
  logic [5:0]  cmd_addr = 'x;
  logic [31:0] cmd_data = 'x;
  logic        rsp_valid;
  logic        rsp_kind;
  logic [9:0]  rsp_tag;
  logic [31:0] rsp_data;
  logic [3:0]  st_error;

  cdm_rx dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // OUTPUT CHECKS
  // The reset asserts asynchronously, so checking starts with it and needs no clock edge.
  bit checking = 1'b0;
  int errors = 0;
  int responses = 0;
  int responses_before = 0;
  int error_pulses = 0;
  int samples = 0;

  task automatic unknown(input string port, input string value);
    errors++;
    if (errors <= MAX_ERRORS)
      $error("%0.3f ns: %s is %s after reset", $realtime, port, value);
  endtask

  task automatic check_outputs;
    samples++;
    if ($isunknown(rsp_valid)) unknown("rsp_valid", $sformatf("%b", rsp_valid));
    if ($isunknown(st_error)) unknown("st_error", $sformatf("%b", st_error));
    if (rsp_valid === 1'b1) begin
      responses++;
      if ($isunknown(rsp_kind)) unknown("rsp_kind", $sformatf("%b", rsp_kind));
      if ($isunknown(rsp_tag)) unknown("rsp_tag", $sformatf("%b", rsp_tag));
    end
    if (st_error !== 4'b0 && !$isunknown(st_error)) error_pulses++;
  endtask

  always @(negedge clk) begin
    if (checking) check_outputs();
  end

  // STIMULUS
  // Inputs change just after the rising edge, as from the top's registers.
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #0.5;
  endtask

  task automatic idle_inputs;
    scan_en = 1'b0;
    test_mode = 1'b0;
    sp_valid = 1'b0;
    sp_sop = 1'b0;
    seq_frame = 1'b0;
    seq_chirp = 1'b0;
    cmd_valid = 1'b0;
  endtask

  task automatic command(input logic [1:0] kind, input logic [1:0] lane, input logic [5:0] addr,
                         input logic [31:0] data);
    cmd_valid = 1'b1;
    cmd_kind = kind;
    cmd_lane = lane;
    cmd_addr = addr;
    cmd_data = data;
    cycles(1);
    cmd_valid = 1'b0;
    cmd_kind = 'x;
    cmd_lane = 'x;
    cmd_addr = 'x;
    cmd_data = 'x;
  endtask

  // Core reset of the given length, released just after an edge as the top's synchronizer does
  task automatic core_reset(input int length);
    rst_n = 1'b0;
    checking = 1'b1;

    // Once before the next clock edge, so that a register which only loads a
    // cleared value during the reset is still seen unknown
    #0.2;
    check_outputs();
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic chirp(input int bin_count);
    seq_chirp = 1'b1;
    cycles(1);
    seq_chirp = 1'b0;
    cycles(2);
    for (int bin = 0; bin < bin_count; bin++) begin
      sp_valid = 1'b1;
      sp_sop = (bin == 0);
      sp_data = {16'(bin), 16'(-bin)};
      cycles(1);
    end
    sp_valid = 1'b0;
    sp_sop = 1'b0;
    sp_data = 'x;
  endtask

  initial begin
    // Reset from an unknown level before the first clock edge. Edges with an
    // unknown reset would let the else branches settle registers that have no reset.
    #1;
    idle_inputs();
    core_reset(RESET_CYCLES);

    // Codes of set 0, one complete chirp, a descriptor per lane
    for (int tx = 0; tx < 4; tx++)
      command(2'd0, 2'd0, 6'(tx), 32'h9C3A_5E71 ^ (32'h1111_1111 * tx));
    chirp(256);
    command(2'd1, 2'd0, {3'd0, 3'd0}, {16'h0140, 8'd16, 7'd0, 1'b0});
    command(2'd1, 2'd1, {3'd0, 3'd1}, {16'hFF20, 8'd250, 7'd0, 1'b0});

    // A descriptor for a chirp slot that was never written
    cycles(300);
    command(2'd1, 2'd0, {3'd5, 3'd2}, {16'h0000, 8'd3, 7'd0, 1'b0});

    // Corrected slopes, one matching and one not
    cycles(250);
    command(2'd2, 2'd0, {3'd0, 3'd0}, 32'h0000_0150);
    command(2'd2, 2'd1, {3'd0, 3'd7}, 32'h0000_0011);
    cycles(400);

    // Core reset in the middle of a second pass, then traffic again
    responses_before = responses;
    core_reset(RESET_CYCLES);
    chirp(40);
    command(2'd1, 2'd1, {3'd1, 3'd3}, {16'h0010, 8'd100, 7'd0, 1'b1});
    cycles(700);

    // An unknown condition in an if statement reads as false, so a missing
    // reset can also stop the traffic silently instead of showing an X.
    if (responses_before < 32) begin
      $error("%0d responses before the second reset, expected at least 32", responses_before);
      errors++;
    end
    if (responses - responses_before < 16) begin
      $error("%0d responses after the second reset, expected at least 16", responses - responses_before);
      errors++;
    end
    $display("samples %0d, responses %0d, error pulses %0d, unknown %0d", samples, responses,
             error_pulses, errors);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
