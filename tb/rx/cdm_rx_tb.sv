// Self-checking testbench of the receiver partition on its own ports.
`timescale 1ns/1ps

module cdm_rx_tb;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_EXPECT = 1024;
  localparam int MAX_ERRORS = 1024;
  localparam int PEAK_LATENCY_MIN = 51;    // 32 + P + 2 with P of 17
  localparam int PEAK_LATENCY_MAX = 170;   // P of 128, with room for the bin selector
  localparam int RESULT_SLACK = 2;         // a result may wait in its lane queue

  // CLOCK
  real period_ns = 7.692;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // PARTITION
  logic        rst_n = 1'b0;
  logic        sp_valid = 1'b0;
  logic        sp_sop = 1'b0;
  logic [31:0] sp_data = '0;
  logic        seq_frame = 1'b0;
  logic        seq_chirp = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [1:0]  cmd_kind = '0;
  logic [1:0]  cmd_lane = '0;
  logic [5:0]  cmd_addr = '0;
  logic [31:0] cmd_data = '0;
  logic [7:0]  scan_out;
  logic        rsp_valid;
  logic        rsp_kind;
  logic [9:0]  rsp_tag;
  logic [31:0] rsp_data;
  logic [3:0]  st_error;

  cdm_rx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out),
    .sp_valid  (sp_valid),
    .sp_sop    (sp_sop),
    .sp_data   (sp_data),
    .seq_frame (seq_frame),
    .seq_chirp (seq_chirp),
    .cmd_valid (cmd_valid),
    .cmd_kind  (cmd_kind),
    .cmd_lane  (cmd_lane),
    .cmd_addr  (cmd_addr),
    .cmd_data  (cmd_data),
    .rsp_valid (rsp_valid),
    .rsp_kind  (rsp_kind),
    .rsp_tag   (rsp_tag),
    .rsp_data  (rsp_data),
    .st_error  (st_error)
  );

  // CASE FILES
  logic [79:0] stim [MAX_CYCLES];
  logic [79:0] expect_word [MAX_EXPECT];
  logic [55:0] error_window [MAX_ERRORS];
  logic [31:0] params [3];
  logic        error_seen [MAX_ERRORS];
  string       test_name;
  string       folder;
  int          cycles;
  int          expects;
  int          errors;

  // CHECK STATE
  int  failures = 0;
  int  next_expect = 0;
  int  latency = 0;
  bit  latency_known = 1'b0;
  int  pulses = 0;
  int  data_compared = 0;
  bit  in_reset = 1'b1;

  task automatic fail(input string text, input int cycle);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    failures++;
    if (failures >= 10) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endtask

  // RESPONSE BUS
  task automatic check_response(input int cycle);
    logic [79:0] word;
    int anchor;
    bit kind;
    bit known;
    logic [9:0] tag;
    logic [31:0] data;
    int offset;

    if (next_expect < expects) begin
      word = expect_word[next_expect];
      anchor = int'(word[79:56]);
      kind = word[52];
      known = word[48];
      tag = word[41:32];
      data = word[31:0];
    end

    if (!rsp_valid) begin
      if (next_expect < expects) begin
        if (!latency_known && cycle > anchor + PEAK_LATENCY_MAX) begin
          fail($sformatf("no response for tag %03x kind %0d", tag, kind), cycle);
          next_expect++;
        end else if (latency_known && cycle > anchor + latency + (kind ? RESULT_SLACK : 0)) begin
          fail($sformatf("response for tag %03x kind %0d missing", tag, kind), cycle);
          next_expect++;
        end
      end
      return;
    end

    if (next_expect >= expects) begin
      fail($sformatf("unexpected response tag %03x kind %0d", rsp_tag, rsp_kind), cycle);
      return;
    end
    next_expect++;

    if (rsp_kind !== kind || rsp_tag !== tag) begin
      fail($sformatf("response tag %03x kind %0d, expected tag %03x kind %0d",
                     rsp_tag, rsp_kind, tag, kind), cycle);
      return;
    end
    if (known) begin
      data_compared++;
      if (rsp_data !== data) begin
        fail($sformatf("tag %03x kind %0d data %08x, expected %08x", tag, kind, rsp_data, data),
             cycle);
      end
    end

    // Peaks are never delayed, so every peak keeps the latency of the first one.
    offset = cycle - anchor;
    if (!latency_known) begin
      if (kind || offset < PEAK_LATENCY_MIN || offset > PEAK_LATENCY_MAX) begin
        fail($sformatf("first response tag %03x kind %0d at offset %0d", tag, kind, offset),
             cycle);
      end
      latency = offset;
      latency_known = 1'b1;
      $display("peak latency %0d cycles from the first sample of its transmitter", latency);
    end else if (!kind && offset != latency) begin
      fail($sformatf("peak tag %03x at offset %0d, expected %0d", tag, offset, latency), cycle);
    end else if (kind && (offset < latency || offset > latency + RESULT_SLACK)) begin
      fail($sformatf("result tag %03x at offset %0d, expected %0d to %0d",
                     tag, offset, latency, latency + RESULT_SLACK), cycle);
    end
  endtask

  // ERROR PULSES
  task automatic check_errors(input int cycle);
    bit matched;

    if (st_error[3]) begin
      fail("result queue overflow", cycle);
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (st_error[bit_index]) begin
        pulses++;
        matched = 1'b0;
        for (int i = 0; i < errors && !matched; i++) begin
          if (!error_seen[i] && int'(error_window[i][49:48]) == bit_index
              && int'(error_window[i][47:24]) <= cycle && cycle <= int'(error_window[i][23:0])) begin
            error_seen[i] = 1'b1;
            matched = 1'b1;
          end
        end
        if (!matched) begin
          fail($sformatf("unexpected st_error[%0d] pulse", bit_index), cycle);
        end
      end
    end
    for (int i = 0; i < errors; i++) begin
      if (!error_seen[i] && int'(error_window[i][23:0]) < cycle) begin
        fail($sformatf("st_error[%0d] pulse missing in cycles %0d to %0d", error_window[i][49:48],
                       error_window[i][47:24], error_window[i][23:0]), cycle);
        error_seen[i] = 1'b1;
      end
    end
  endtask

  // DRIVE ONE CYCLE
  task automatic drive(input logic [79:0] line);
    rst_n = line[79];
    seq_chirp = line[78];
    seq_frame = line[77];
    sp_valid = line[76];
    sp_sop = line[75];
    cmd_valid = line[74];
    cmd_kind = line[73:72];
    cmd_lane = line[71:70];
    cmd_addr = line[69:64];
    cmd_data = line[63:32];
    sp_data = line[31:0];
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "schedule";
    end
    folder = {"tests/cases/rx_", test_name, "/"};
    $readmemh({folder, "params.hex"}, params);
    cycles = int'(params[0]);
    expects = int'(params[1]);
    errors = int'(params[2]);
    if (cycles < 1 || cycles > MAX_CYCLES || expects > MAX_EXPECT || errors > MAX_ERRORS) begin
      $display("BENCH FAIL case %s missing or too large", folder);
      $finish;
    end
    $readmemh({folder, "stim.hex"}, stim, 0, cycles - 1);
    if (expects > 0) begin
      $readmemh({folder, "expect.hex"}, expect_word, 0, expects - 1);
    end
    if (errors > 0) begin
      $readmemh({folder, "errors.hex"}, error_window, 0, errors - 1);
    end
    for (int i = 0; i < errors; i++) begin
      error_seen[i] = 1'b0;
    end

    // Outputs in cycle c are sampled before line c is driven.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (in_reset) begin
        if (rsp_valid !== 1'b0 || st_error !== 4'b0) begin
          fail("response or error output active in reset", cycle);
        end
      end else begin
        if ($isunknown({rsp_valid, st_error}) || (rsp_valid && $isunknown({rsp_kind, rsp_tag, rsp_data}))) begin
          fail("unknown response or error output", cycle);
        end
        check_response(cycle);
        check_errors(cycle);
      end
      drive(stim[cycle]);
      in_reset = !stim[cycle][79];
    end

    if (next_expect != expects) begin
      fail($sformatf("%0d of %0d responses seen", next_expect, expects), cycles);
    end
    for (int i = 0; i < errors; i++) begin
      if (!error_seen[i]) begin
        fail($sformatf("st_error[%0d] pulse missing", error_window[i][49:48]), cycles);
      end
    end
    $display("%s: %0d cycles, %0d responses (%0d data compared), %0d error pulses", test_name,
             cycles, next_expect, data_compared, pulses);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
