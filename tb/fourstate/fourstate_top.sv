// Four-state reset check of the top level at its own ports.
`timescale 1ns/1ps

module fourstate_top;

  localparam real CLK_NS = 7.692;
  localparam real HCLK_NS = 20.0;
  localparam real RESET_NS = 160.0;          // minimum length of either reset
  localparam int MAX_ERRORS = 20;
  localparam int TIMEOUT_CYCLES = 6000;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_STATUS = 16'h008;
  localparam logic [15:0] ADDR_IRQ_EN = 16'h00C;
  localparam logic [15:0] ADDR_CNT_CHIRPS = 16'h050;
  localparam logic [15:0] ADDR_ENTRY = 16'h100;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        hresetn = 1'bx;
  logic        hsel = 1'bx;
  logic [15:0] haddr = 'x;
  logic [1:0]  htrans = 'x;
  logic        hwrite = 1'bx;
  logic [2:0]  hsize = 'x;
  logic [2:0]  hburst = 'x;
  logic [3:0]  hprot = 'x;
  logic        hmastlock = 1'bx;
  logic [31:0] hwdata = 'x;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        seq_frame = 1'bx;
  logic        seq_chirp = 1'bx;
  logic        sp0_valid = 1'bx;
  logic        sp0_sop = 1'bx;
  logic [31:0] sp0_data = 'x;
  logic        sp1_valid = 1'bx;
  logic        sp1_sop = 1'bx;
  logic [31:0] sp1_data = 'x;
  logic        sp2_valid = 1'bx;
  logic        sp2_sop = 1'bx;
  logic [31:0] sp2_data = 'x;
  logic        sp3_valid = 1'bx;
  logic        sp3_sop = 1'bx;
  logic [31:0] sp3_data = 'x;
  logic        os_valid;
  logic        os_first;
  logic        os_last;
  logic [63:0] os_data;
  logic        os_ready = 1'bx;
  logic        scan_en = 1'bx;
  logic        test_mode = 1'bx;
  logic [16:0] scan_in = 'x;
  logic [16:0] scan_out;

  cdm_top dut (.*);

  // A single slave, so the bus's ready is the slave's own.
  assign hready = hreadyout;

  always #(CLK_NS / 2) clk = ~clk;
  always #(HCLK_NS / 2) hclk = ~hclk;

  // OUTPUT CHECKS
  // Each reset asserts asynchronously, so checking of its domain starts with it.
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  int errors = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int stream_words = 0;
  int blocks_started = 0;
  int blocks_ended = 0;
  int okay_reads = 0;
  int error_responses = 0;

  task automatic unknown(input string port, input string value);
    errors++;
    if (errors <= MAX_ERRORS)
      $error("%0.3f ns: %s is %s after reset", $realtime, port, value);
  endtask

  task automatic check_core;
    core_samples++;
    if ($isunknown(os_valid)) unknown("os_valid", $sformatf("%b", os_valid));
    if ($isunknown(os_first)) unknown("os_first", $sformatf("%b", os_first));
    if ($isunknown(os_last)) unknown("os_last", $sformatf("%b", os_last));
  endtask

  task automatic check_fabric;
    fabric_samples++;
    if ($isunknown(hreadyout)) unknown("hreadyout", $sformatf("%b", hreadyout));
    if ($isunknown(hresp)) unknown("hresp", $sformatf("%b", hresp));
    if ($isunknown(irq)) unknown("irq", $sformatf("%b", irq));
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      check_core();

      // Payload words may be unknown where they come from cube words never written
      // since power-up, so only the header word is held to known values.
      if (os_valid === 1'b1 && os_ready === 1'b1) begin
        stream_words++;
        if (os_first === 1'b1 && $isunknown(os_data)) unknown("os_data header", $sformatf("%h", os_data));
        if (os_first === 1'b1) blocks_started++;
        if (os_last === 1'b1) blocks_ended++;
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_checking) check_fabric();
  end

  // Once before the next clock edge, so that a register which only loads a
  // cleared value during the reset is still seen unknown
  task automatic core_reset_now;
    rst_n = 1'b0;
    core_checking = 1'b1;
    #0.2;
    check_core();
  endtask

  task automatic fabric_reset_now;
    hresetn = 1'b0;
    fabric_checking = 1'b1;
    #0.2;
    check_fabric();
  endtask

  // HOST
  // Inputs change just after the rising edge of their clock.
  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #1;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.5;
  endtask

  // One single transfer: address phase, then the data phase until hreadyout
  task automatic ahb(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    hclk_cycles(1);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = addr;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hclk_cycles(1);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'bx;
    haddr = 'x;
    hsize = 'x;
    if (write) hwdata = wdata;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) break;
    end
    error = hresp;
    rdata = hrdata;
    if (hresp === 1'b1) begin
      error_responses++;
    end else if (!write) begin
      okay_reads++;
      if ($isunknown(hrdata)) unknown("hrdata", $sformatf("%h", hrdata));
    end
    @(posedge hclk);
    #1;
    hwdata = 'x;
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    ahb(1'b1, addr, value, unused, error);
  endtask

  task automatic read_register(input logic [15:0] addr);
    logic [31:0] value;
    logic error;
    ahb(1'b0, addr, 'x, value, error);
  endtask

  // SEQUENCER AND SPECTRA
  task automatic idle_inputs;
    scan_en = 1'b0;
    test_mode = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    seq_frame = 1'b0;
    seq_chirp = 1'b0;
    {sp0_valid, sp1_valid, sp2_valid, sp3_valid} = '0;
    {sp0_sop, sp1_sop, sp2_sop, sp3_sop} = '0;
  endtask

  task automatic strobe(input logic frame);
    seq_frame = frame;
    seq_chirp = 1'b1;
    clk_cycles(1);
    seq_frame = 1'b0;
    seq_chirp = 1'b0;
  endtask

  task automatic spectra;
    for (int bin = 0; bin < 256; bin++) begin
      {sp0_valid, sp1_valid, sp2_valid, sp3_valid} = '1;
      {sp0_sop, sp1_sop, sp2_sop, sp3_sop} = {4{bin == 0}};
      sp0_data = {16'(bin * 3), 16'(-bin)};
      sp1_data = {16'(bin * 5), 16'(bin)};
      sp2_data = {16'(-bin * 7), 16'(bin * 2)};
      sp3_data = {16'(bin), 16'(bin * 11)};
      clk_cycles(1);
    end
    {sp0_valid, sp1_valid, sp2_valid, sp3_valid} = '0;
    {sp0_sop, sp1_sop, sp2_sop, sp3_sop} = '0;
    {sp0_data, sp1_data, sp2_data, sp3_data} = 'x;
  endtask

  // Host back-pressure: ready low one cycle in three
  int ready_phase = 0;
  always @(posedge clk) begin
    if (core_checking) begin
      #0.5;
      ready_phase = (ready_phase + 1) % 3;
      os_ready = (ready_phase != 0);
    end
  end

  task automatic wait_for_words(input int count);
    int waited = 0;
    while (stream_words < count && waited < TIMEOUT_CYCLES) begin
      clk_cycles(1);
      waited++;
    end
  endtask

  // A transfer that never completes would hang the host tasks.
  initial begin
    #(TIMEOUT_CYCLES * 8 * CLK_NS);
    $error("no end after %0d clk cycles", TIMEOUT_CYCLES * 8);
    $finish;
  end

  initial begin
    int words_before_reset;

    // Both resets from an unknown level before the first edge of either clock
    #1;
    idle_inputs();
    fork
      core_reset_now();
      fabric_reset_now();
    join

    // Released apart and off both clocks' edges
    #(RESET_NS + 3.1);
    rst_n = 1'b1;
    #5.9;
    hresetn = 1'b1;
    hclk_cycles(3);

    // Two targets, loop running
    read_register(ADDR_ID);
    write_register(ADDR_ENTRY + 16'h000, 32'h8000_0010);
    write_register(ADDR_ENTRY + 16'h004, 32'h0000_0100);
    write_register(ADDR_ENTRY + 16'h080, 32'h8000_00F8);
    write_register(ADDR_IRQ_EN, 32'h0000_007F);
    write_register(ADDR_STATUS, 32'h0000_007F);
    write_register(ADDR_CTRL, 32'h0000_0003);

    // Chirp 0 whole, then the strobe that requests its round
    clk_cycles(1);
    strobe(1'b1);
    clk_cycles(2);
    spectra();
    clk_cycles(20);
    strobe(1'b0);
    wait_for_words(65);
    read_register(ADDR_CNT_CHIRPS);

    // A round for chirp 1, which never arrived, cut by a core reset in its block while a read waits
    strobe(1'b0);
    words_before_reset = stream_words;
    wait_for_words(words_before_reset + 8);
    fork
      read_register(ADDR_STATUS);
      begin
        hclk_cycles(2);
        core_reset_now();
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    hclk_cycles(12);
    read_register(ADDR_STATUS);

    // Fabric reset alone while a write waits
    clk_cycles(1);
    strobe(1'b1);
    fork
      write_register(ADDR_CTRL, 32'h0000_0001);
      begin
        hclk_cycles(1);
        #3.7;
        fabric_reset_now();
        #(RESET_NS);
        hresetn = 1'b1;
      end
    join
    hclk_cycles(4);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h0000_007F);
    read_register(ADDR_CTRL);
    clk_cycles(300);

    // An unknown condition in an if statement reads as false, so a missing
    // reset can also stop the traffic silently instead of showing an X.
    if (blocks_started < 2 || blocks_ended < 1) begin
      $error("%0d blocks started and %0d ended, expected at least 2 and 1", blocks_started,
             blocks_ended);
      errors++;
    end
    if (okay_reads < 4) begin
      $error("%0d reads completed OKAY, expected at least 4", okay_reads);
      errors++;
    end
    $display("core samples %0d, fabric samples %0d, stream words %0d, blocks %0d started %0d ended",
             core_samples, fabric_samples, stream_words, blocks_started, blocks_ended);
    $display("reads OKAY %0d, ERROR responses %0d, unknown %0d", okay_reads, error_responses,
             errors);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
