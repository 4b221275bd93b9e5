// Self-checking top-level testbench of the despreading subsystem.
`timescale 1ns/1ps

module cdm_tb;

  import cdm_pkg::*;

  // SIZES
  localparam int SPECTRA_WORDS = 4 * 16 * 256;
  localparam int EXPECTED_WORDS = 16384;
  localparam int META_WORDS = 1024;
  localparam int EVENT_WORDS = 3 * 64;
  localparam int MAX_CHIRPS = 64;
  localparam int MAX_ERRORS = 30;
  localparam real RESET_NS = 160.0;          // minimum length of either reset
  localparam logic [63:0] NO_WORD = 64'hDEAD_BEEF_DEAD_BEEF;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_STATUS = 16'h008;
  localparam logic [15:0] ADDR_IRQ_EN = 16'h00C;
  localparam logic [15:0] ADDR_COMMIT = 16'h010;
  localparam logic [15:0] ADDR_LOOP = 16'h014;
  localparam logic [15:0] ADDR_CODE = 16'h020;
  localparam logic [15:0] ADDR_LOOP_ACTIVE = 16'h034;
  localparam logic [15:0] ADDR_CODE_ACTIVE = 16'h040;
  localparam logic [15:0] ADDR_CNT_CHIRPS = 16'h050;
  localparam logic [15:0] ADDR_CNT_DROPPED_CHIRPS = 16'h054;
  localparam logic [15:0] ADDR_CNT_SKIPPED = 16'h058;
  localparam logic [15:0] ADDR_CNT_MISALIGNED = 16'h05C;
  localparam logic [15:0] ADDR_CNT_DROPPED_BINS = 16'h060;
  localparam logic [15:0] ADDR_CNT_OVERRUNS = 16'h064;
  localparam logic [15:0] ADDR_LOOP_MAX = 16'h068;
  localparam logic [15:0] ADDR_FIFO_LEVEL = 16'h06C;
  localparam logic [15:0] ADDR_ENTRY = 16'h100;

  localparam logic [31:0] ID_VALUE = {16'hCD40, 8'(LANES), 8'h01};
  localparam logic [31:0] LOOP_RESET = 32'h0000_0302;
  localparam logic [31:0] LOOP_MASK = 32'h0000_0F0F;
  localparam logic [31:0] STATUS_MASK = 32'h0000_017F;
  localparam logic [31:0] ENTRY_CTRL_MASK = 32'h8000_00FF;

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_COMMIT_PENDING = 1;
  localparam int STATUS_CHIRP_DROPPED = 2;
  localparam int STATUS_OVERRUN = 3;
  localparam int STATUS_BINS_DROPPED = 4;
  localparam int STATUS_UPDATE_SKIPPED = 5;
  localparam int STATUS_MISALIGNED = 6;
  localparam int STATUS_ACTIVE_SET = 8;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = 3'd0;
  logic [3:0]  hprot = 4'b0011;
  logic        hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        seq_frame = 1'b0;
  logic        seq_chirp = 1'b0;
  logic        sp_valid [4];
  logic        sp_sop [4];
  logic [31:0] sp_data [4];
  logic        os_valid;
  logic        os_first;
  logic        os_last;
  logic [63:0] os_data;
  logic        os_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // The only slave on the bus: its HREADYOUT is the bus HREADY.
  assign hready = hreadyout;

  cdm_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .seq_frame (seq_frame),
    .seq_chirp (seq_chirp),
    .sp0_valid (sp_valid[0]),
    .sp0_sop   (sp_sop[0]),
    .sp0_data  (sp_data[0]),
    .sp1_valid (sp_valid[1]),
    .sp1_sop   (sp_sop[1]),
    .sp1_data  (sp_data[1]),
    .sp2_valid (sp_valid[2]),
    .sp2_sop   (sp_sop[2]),
    .sp2_data  (sp_data[2]),
    .sp3_valid (sp_valid[3]),
    .sp3_sop   (sp_sop[3]),
    .sp3_data  (sp_data[3]),
    .os_valid  (os_valid),
    .os_first  (os_first),
    .os_last   (os_last),
    .os_data   (os_data),
    .os_ready  (os_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  int error_count = 0;
  real clk_half_ns = 3.846;
  real hclk_half_ns = 10.0;
  real hclk_phase_ns = 3.1;
  real hclk_stretch_ns = 0.0;                // added once to the hclk low phase under way
  int unsigned watchdog_cycles = 400000;

  // ERRORS
  int unsigned cycle = 0;
  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endtask

  // RANDOM NUMBERS
  // A private generator keeps the simulators on one sequence for a seed.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // CLOCKS
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    real phase_ns;
    phase_ns = hclk_phase_ns;
    if ($value$plusargs("seed=%d", seed))
      phase_ns = 0.37 + real'(seed % 53) * 0.35;
    #(phase_ns);
    forever begin
      #(hclk_half_ns);
      if (hclk == 1'b0 && hclk_stretch_ns > 0.0) begin
        #(hclk_stretch_ns);
        hclk_stretch_ns = 0.0;
      end
      hclk = ~hclk;
    end
  end

  // CYCLE COUNT AND SLOT ORIGIN
  int unsigned core_origin = 0;              // cycle of edge e2 after the last core reset
  logic rst_n_sampled = 1'b0;
  event core_released;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n_sampled <= rst_n;
    if (rst_n === 1'b1 && rst_n_sampled !== 1'b1) begin
      core_origin <= cycle + 2;
      -> core_released;
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      $display("ERROR watchdog: run %s still going after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // CASE DATA
  string case_name = "";
  logic [31:0] params [0:31];
  logic [31:0] targets [0:63];
  logic [31:0] spectra [0:SPECTRA_WORDS-1];
  logic [31:0] spectrum_control [0:63];
  logic [31:0] events [0:EVENT_WORDS-1];
  logic [63:0] expected [0:EXPECTED_WORDS-1];
  logic [63:0] expected_mask [0:EXPECTED_WORDS-1];
  logic [31:0] meta [0:META_WORDS-1];
  int case_chirps;
  int case_strobes;
  int chirp_cycles;
  int frame_chirps;
  int first_strobe;
  int frame_lead;
  int spectrum_offset;
  int pre_strobe_words;
  int event_count;
  bit has_alternate;
  logic [31:0] case_loop;
  logic [31:0] case_ctrl;
  logic [31:0] case_code [4];
  int block_base [MAX_CHIRPS];               // first word of each chirp's expected block
  int block_length [MAX_CHIRPS];
  int case_blocks;

  // expected_meta.hex
  localparam int META_BLOCKS = 0;
  localparam int META_CHIRPS = 2;
  localparam int META_SKIPPED = 4;
  localparam int META_SKIPPED_ALTERNATE = 5;
  localparam int META_DROPPED_BINS = 7;
  localparam int META_OVERRUNS = 8;
  localparam int META_ACTIVE_SET = 9;
  localparam int META_ACTIVE_LOOP = 10;
  localparam int META_ACTIVE_CODES = 11;
  localparam int META_COMMIT_PENDING = 15;
  localparam int META_SLOPES = 16;
  localparam int META_STATES = 32;
  localparam int META_ALTERNATE = 32;        // distance of the alternate table

  task automatic load_case(input string name);
    string folder;
    int position;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (params[i]) params[i] = '0;
    foreach (targets[i]) targets[i] = '0;
    foreach (spectra[i]) spectra[i] = '0;
    foreach (spectrum_control[i]) spectrum_control[i] = '0;
    foreach (events[i]) events[i] = '0;
    foreach (expected[i]) expected[i] = NO_WORD;
    foreach (expected_mask[i]) expected_mask[i] = '1;
    foreach (meta[i]) meta[i] = '0;
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "targets.hex"}, targets);
    $readmemh({folder, "spectra.hex"}, spectra);
    $readmemh({folder, "spectra_ctrl.hex"}, spectrum_control);
    $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "expected_mask.hex"}, expected_mask);
    $readmemh({folder, "expected_meta.hex"}, meta);
    case_chirps = int'(params[0]);
    case_loop = params[2];
    case_ctrl = params[3];
    for (int k = 0; k < 4; k++) case_code[k] = params[4 + k];
    chirp_cycles = int'(params[8]);
    frame_chirps = int'(params[9]);
    first_strobe = int'(params[10]);
    frame_lead = int'(params[11]);
    spectrum_offset = int'(params[12]);
    pre_strobe_words = int'(params[13]);
    event_count = int'(params[14]);
    has_alternate = params[17][0];
    case_strobes = case_chirps + 1;
    if (case_chirps < 1 || case_chirps > 16 || chirp_cycles < 600 || frame_chirps < 1
        || first_strobe < 1000 || frame_lead < 1 || event_count > EVENT_WORDS / 3) begin
      fail($sformatf("case %s: parameters unreadable", name));
      case_chirps = 0;
      case_strobes = 0;
      event_count = 0;
    end
    if (event_count > 0) $readmemh({folder, "events.hex"}, events);

    // blocks by chirp number
    foreach (block_base[c]) begin
      block_base[c] = -1;
      block_length[c] = 0;
    end
    case_blocks = 0;
    position = 0;
    while (position < EXPECTED_WORDS && expected[position] !== NO_WORD) begin
      int chirp;
      int length;
      if (expected[position][63:56] !== 8'hA5) begin
        fail($sformatf("case %s: expected.hex word %0d is not a block header", name, position));
        break;
      end
      chirp = int'(expected[position][31:0]);
      length = 1 + 32 * int'(expected[position][47:40]);
      if (chirp >= MAX_CHIRPS) begin
        fail($sformatf("case %s: block for chirp %0d out of range", name, chirp));
        break;
      end
      block_base[chirp] = position;
      block_length[chirp] = length;
      case_blocks++;
      position += length;
    end
    if (case_blocks != int'(meta[META_BLOCKS]) || position != int'(params[15]))
      fail($sformatf("case %s: %0d blocks in %0d words, the case says %0d in %0d",
                     name, case_blocks, position, meta[META_BLOCKS], params[15]));
    $display("case %s: %0d chirps, %0d blocks, %0d host events, period %0d, frame %0d chirps",
             name, case_chirps, case_blocks, event_count, chirp_cycles, frame_chirps);
  endtask

  // AHB-LITE MASTER
  // Signals change 1 ns after the rising edge of hclk and HREADYOUT is looked at on the
  // falling edge, where it holds the value that the next rising edge samples.
  int ahb_okay_count = 0;
  real address_time;                         // edge that took the last address phase
  real done_time;                            // edge that ended the last data phase

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // One process drives the bus, so the protocol code exists once however many places
  // start a transfer.
  bit request_valid = 1'b0;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  logic [31:0] response_data;
  bit response_error;
  bit response_aborted;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data,
                              output bit error, output bit aborted);
    wait (!request_valid);
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_valid = 1'b1;
    wait (!request_valid);
    read_data = response_data;
    error = response_error;
    aborted = response_aborted;
  endtask

  initial begin : ahb_master
    forever begin
      int wait_states;
      wait (request_valid);
      response_data = 'x;
      response_error = 1'b0;
      response_aborted = 1'b0;
      @(posedge hclk);
      #1;
      if (hresetn !== 1'b1) begin
        response_aborted = 1'b1;
        request_valid = 1'b0;
        continue;
      end

      // address phase
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = request_address;
      hwrite = request_write;
      hsize = request_size;
      hburst = 3'(random_below(8));
      hprot = 4'(random32());
      hmastlock = 1'b0;
      do begin
        @(negedge hclk);
        if (hresetn !== 1'b1) response_aborted = 1'b1;
      end while (hreadyout !== 1'b1 && !response_aborted);
      if (response_aborted) begin
        ahb_idle();
        request_valid = 1'b0;
        continue;
      end
      @(posedge hclk);
      #1;

      // data phase
      ahb_idle();
      hwdata = request_write ? request_data : random32();
      address_time = $realtime;
      wait_states = 0;
      do begin
        @(negedge hclk);
        if (hresetn !== 1'b1) response_aborted = 1'b1;
        wait_states++;
        if (wait_states > 400) begin
          fail($sformatf("transfer to 0x%03h never completes", request_address));
          response_aborted = 1'b1;
        end
      end while (hreadyout !== 1'b1 && !response_aborted);
      if (response_aborted) begin
        request_valid = 1'b0;
        continue;
      end
      response_data = hrdata;
      response_error = hresp;
      if ($isunknown(hresp))
        fail($sformatf("HRESP unknown at the end of a transfer to 0x%03h", request_address));
      @(posedge hclk);
      done_time = $realtime;
      #1;
      if (!response_error) ahb_okay_count++;
      request_valid = 1'b0;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, address, data, 3'd2, ignored, error, aborted);
    if (aborted) fail($sformatf("write to 0x%03h cut by a fabric reset", address));
    else if (error) fail($sformatf("write to 0x%03h answered ERROR", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error, aborted);
    if (aborted) fail($sformatf("read of 0x%03h cut by a fabric reset", address));
    else if (error) fail($sformatf("read of 0x%03h answered ERROR", address));
    else if ($isunknown(data)) fail($sformatf("read of 0x%03h returned unknown bits %h", address, data));
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s (0x%03h) reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    ahb_transfer(write, address, random32(), size, data, error, aborted);
    if (!error || aborted)
      fail($sformatf("%s: %s of 0x%04h size %0d not answered ERROR", what, write ? "write" : "read", address, size));
  endtask

  function automatic logic [15:0] entry_address(input int entry, input int field);
    return ADDR_ENTRY + 16'(16 * entry + 4 * field);
  endfunction

  // AHB RESPONSE RULES
  logic error_first_cycle = 1'b0;
  bit fabric_checks = 1'b0;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1 || !fabric_checks) begin
      error_first_cycle <= 1'b0;
    end else begin
      if ($isunknown({hreadyout, hresp, irq}))
        fail("HREADYOUT, HRESP or irq unknown out of reset");
      if (error_first_cycle && !(hresp === 1'b1 && hreadyout === 1'b1))
        fail("ERROR response without its second cycle");
      if (!error_first_cycle && hresp === 1'b1 && hreadyout === 1'b1)
        fail("ERROR response without its first cycle");
      error_first_cycle <= (hresp === 1'b1 && hreadyout === 1'b0);
    end
  end

  // SPECTRA, STROBES AND TRAFFIC
  bit traffic_stop = 1'b0;
  bit traffic_done = 1'b1;
  bit spectrum_gaps = 1'b1;
  int strobes_sent = 0;

  task automatic clear_inputs();
    seq_frame = 1'b0;
    seq_chirp = 1'b0;
    for (int r = 0; r < 4; r++) begin
      sp_valid[r] = 1'b0;
      sp_sop[r] = 1'b0;
      sp_data[r] = '0;
    end
  endtask

  // Slot time of the next rising clk edge, taken on a falling edge.
  function automatic int core_time();
    return int'(cycle) - int'(core_origin);
  endfunction

  function automatic int strobe_time(input int m);
    return first_strobe + m * chirp_cycles;
  endfunction

  // Word i of receiver r's input for chirp m: lead words without sop, a restarted
  // beginning, the 256 bins, then extra words past bin 255. All but the bins carry the
  // spectrum inverted.
  task automatic spectrum_word(input int r, input int m, input int i, output logic valid,
                               output logic sop, output logic [31:0] data, output bit last);
    logic [31:0] control;
    int lead;
    int restart;
    int extra;
    control = spectrum_control[r * case_chirps + m];
    lead = int'(control[15:8]);
    restart = int'(control[23:16]);
    extra = int'(control[31:24]);
    valid = 1'b1;
    sop = 1'b0;
    last = (i == lead + restart + 256 + extra - 1);
    if (i < lead) begin
      data = ~spectra[(r * case_chirps + m) * 256 + i];
    end else if (i < lead + restart) begin
      sop = (i == lead);
      data = ~spectra[(r * case_chirps + m) * 256 + (i - lead)];
    end else if (i < lead + restart + 256) begin
      sop = (i == lead + restart);
      data = spectra[(r * case_chirps + m) * 256 + (i - lead - restart)];
    end else begin
      data = ~spectra[(r * case_chirps + m) * 256 + (i - lead - restart - 256)];
    end
  endtask

  // Strobes 0..strobes-1 of the case at their slot times, frames frame_lead cycles ahead of
  // each frame's first strobe, and the spectra from spectrum_offset after each strobe.
  task automatic run_traffic(input int strobes);
    int word [4];
    int chirp [4];
    int pre_words;
    int end_time;
    traffic_done = 1'b0;
    strobes_sent = 0;
    pre_words = 0;
    for (int r = 0; r < 4; r++) word[r] = -1;
    end_time = strobe_time(strobes - 1) + 8;
    while (!traffic_stop && core_time() < end_time) begin
      int now;
      @(negedge clk);
      if (traffic_stop) break;
      now = core_time();
      seq_chirp = 1'b0;
      seq_frame = 1'b0;
      for (int m = 0; m < strobes; m++) begin
        if (now == strobe_time(m)) begin
          seq_chirp = 1'b1;
          strobes_sent++;
          for (int r = 0; r < 4; r++) word[r] = -1;
        end
        if (now == strobe_time(m) - frame_lead && m % frame_chirps == 0)
          seq_frame = 1'b1;
        for (int r = 0; r < 4; r++)
          if (now == strobe_time(m) + spectrum_offset + r && m < case_chirps
              && !spectrum_control[r * case_chirps + m][0]) begin
            word[r] = 0;
            chirp[r] = m;
          end
      end

      // Words before the first strobe open with a sop, and are dropped all the same.
      for (int r = 0; r < 4; r++) begin
        logic valid;
        logic sop;
        logic [31:0] data;
        bit last;
        if (now >= strobe_time(0) - 200 && pre_words < pre_strobe_words) begin
          sp_valid[r] = 1'b1;
          sp_sop[r] = (pre_words == 0);
          sp_data[r] = 32'h0;
          if (r == 3) pre_words++;
        end else if (word[r] >= 0 && !(spectrum_gaps && (now + 7 * r) % 41 == 0)) begin
          spectrum_word(r, chirp[r], word[r], valid, sop, data, last);
          sp_valid[r] = valid;
          sp_sop[r] = sop;
          sp_data[r] = data;
          word[r] = last ? -1 : word[r] + 1;
        end else begin
          sp_valid[r] = 1'b0;
          sp_sop[r] = 1'b0;
          sp_data[r] = random32();
        end
      end
    end
    @(negedge clk);
    clear_inputs();
    traffic_done = 1'b1;
  endtask

  // OUTPUT STREAM READY
  // Modes: 0 always ready, 1 random with ready_percent, 2 held low.
  int ready_mode = 0;
  int ready_percent = 100;

  always @(negedge clk) begin
    case (ready_mode)
      0: os_ready <= 1'b1;
      1: os_ready <= (random_below(100) < ready_percent);
      default: os_ready <= 1'b0;
    endcase
  end

  // STREAM PROTOCOL
  bit core_checks = 1'b0;
  logic stall_pending = 1'b0;
  logic [65:0] stall_word;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (core_checks && os_valid !== 1'b0)
        fail("os_valid not low during the core reset");
      stall_pending <= 1'b0;
    end else if (core_checks) begin
      if ($isunknown({os_valid, os_first, os_last}))
        fail("os_valid, os_first or os_last unknown out of reset");
      if (stall_pending && !(os_valid === 1'b1 && {os_first, os_last, os_data} === stall_word))
        fail("stream word changed or withdrawn while os_ready was low");
      stall_pending <= (os_valid === 1'b1 && os_ready === 1'b0);
      stall_word <= {os_first, os_last, os_data};
    end
  end

  // STREAM MONITOR
  bit stream_compare = 1'b0;                 // hold blocks to the case's expected blocks
  int chirp_offset = 0;                      // stream chirp number minus case chirp number
  int block_received [MAX_CHIRPS];
  int chirp_seen [MAX_CHIRPS];               // headers by stream chirp number
  logic [63:0] header_seen [MAX_CHIRPS];
  int blocks_received = 0;
  int blocks_cut = 0;
  int words_received = 0;
  int mismatch_count = 0;
  bit in_block = 1'b0;
  int block_chirp;
  int block_case_chirp;
  int block_position;
  int block_size;
  bit block_known;
  int unsigned completion [16];
  bit partition_good [16][4];
  int lane_of_position [16];
  int good_targets [MAX_CHIRPS][4][3];
  int longest_interval = 0;

  // Blocks of the first chirps are kept whole for runs that work on the results
  // themselves, and with one spectrum on every receiver all four results must agree.
  localparam int CAPTURE_CHIRPS = 4;
  localparam int BLOCK_WORDS = 1 + 32 * TARGETS;
  bit capture_blocks = 1'b0;
  bit lockstep_check = 1'b0;
  logic [63:0] captured [CAPTURE_CHIRPS][BLOCK_WORDS];
  logic [63:0] previous_word;
  int lockstep_words = 0;

  // Runs with chirps closer than a round: chirps of odd groups of eight (chirp div 8) carry
  // full-scale noise and the others a zero spectrum, whose results are exactly 0. A result
  // whose receiver is not flagged in the header must come from the chirp that it names.
  // A stale target cuts its block at the target's first result, so a block may end at a
  // target boundary without os_last when the next header follows.
  bit signature_check = 1'b0;
  int signature_targets;                     // ntargets of every block
  int signature_rounds;                      // chirps 0 to signature_rounds-1 were requested
  int signature_blocks;
  int signature_cuts;
  int signature_cut_targets;                 // whole targets before the last cut
  int signature_whole;
  int signature_whole_after_cut;
  int signature_last_chirp;
  logic [3:0] signature_mask;
  int zero_words_checked;
  int zero_words_wrong;
  int noise_targets_checked;
  int noise_targets_wrong;
  bit noise_target_zero [4];

  task automatic clear_signature_record();
    signature_blocks = 0;
    signature_cuts = 0;
    signature_cut_targets = -1;
    signature_whole = 0;
    signature_whole_after_cut = 0;
    signature_last_chirp = -1;
    zero_words_checked = 0;
    zero_words_wrong = 0;
    noise_targets_checked = 0;
    noise_targets_wrong = 0;
  endtask

  task automatic signature_header(input logic [63:0] data);
    if (int'(data[47:40]) != signature_targets)
      fail($sformatf("block for chirp %0d holds %0d targets, expected %0d", block_chirp, data[47:40], signature_targets));
    if (block_chirp <= signature_last_chirp)
      fail($sformatf("block for chirp %0d after the block for chirp %0d", block_chirp, signature_last_chirp));
    if (block_chirp >= signature_rounds)
      fail($sformatf("block for chirp %0d, which was never requested", block_chirp));
    signature_last_chirp = block_chirp;
    signature_blocks++;
    signature_mask = data[55:52];
  endtask

  task automatic signature_word(input logic [63:0] data);
    int index;
    bit zero_chirp;
    index = block_position - 1;
    zero_chirp = ((block_chirp / 8) % 2 == 0);
    if (index % 32 == 0) foreach (noise_target_zero[r]) noise_target_zero[r] = 1'b1;
    for (int half = 0; half < 2; half++) begin
      int r;
      logic [31:0] value;
      r = 2 * (index % 2) + half;
      value = data[32 * half +: 32];
      if (signature_mask[r]) continue;
      if (zero_chirp) begin
        zero_words_checked++;
        if (value !== 32'h0) begin
          zero_words_wrong++;
          if (zero_words_wrong <= 4)
            fail($sformatf("chirp %0d target %0d tx %0d bin %0d rx%0d: %08h from a zero spectrum, not flagged",
                           block_chirp, index / 32, (index % 32) / 8, (index % 8) / 2, r, value));
        end
      end else if (value !== 32'h0) begin
        noise_target_zero[r] = 1'b0;
      end
    end
    if (index % 32 == 31 && !zero_chirp)
      for (int r = 0; r < 4; r++)
        if (!signature_mask[r]) begin
          noise_targets_checked++;
          if (noise_target_zero[r]) begin
            noise_targets_wrong++;
            if (noise_targets_wrong <= 4)
              fail($sformatf("chirp %0d target %0d rx%0d: all 16 results 0 from a noise spectrum, not flagged",
                             block_chirp, index / 32, r));
          end
        end
  endtask

  task automatic signature_cut();
    if (block_position % 32 != 0 || block_position == 0 || block_position >= block_size - 1)
      fail($sformatf("block for chirp %0d ends at word %0d of %0d without os_last, not after a whole target",
                     block_chirp, block_position, block_size));
    signature_cuts++;
    signature_cut_targets = block_position / 32;
    $display("cycle %0d: block for chirp %0d cut after %0d of %0d targets", cycle, block_chirp, block_position / 32,
             (block_size - 1) / 32);
  endtask

  task automatic clear_stream_record();
    foreach (block_received[c]) begin
      block_received[c] = 0;
      chirp_seen[c] = 0;
      header_seen[c] = '0;
    end
    foreach (good_targets[c, r, l]) good_targets[c][r][l] = 0;
    blocks_received = 0;
    blocks_cut = 0;
    words_received = 0;
    mismatch_count = 0;
    longest_interval = 0;
  endtask

  // Block order: for k = 0..7 and lane 0..LANES-1, the member entry lane*8+k.
  task automatic set_members(input logic [15:0] valid_mask);
    int position;
    position = 0;
    foreach (lane_of_position[p]) lane_of_position[p] = 0;
    for (int k = 0; k < 8; k++)
      for (int lane = 0; lane < LANES; lane++)
        if (valid_mask[lane * 8 + k]) begin
          lane_of_position[position] = lane;
          position++;
        end
  endtask

  // A target is finished on its 32nd word. Intervals count between targets of one lane
  // within one block, where the lane runs a target in every slot.
  task automatic finish_block();
    int previous [3];
    for (int lane = 0; lane < 3; lane++) previous[lane] = -1;
    if (block_known) begin
      for (int p = 0; p < (block_size - 1) / 32; p++) begin
        int lane;
        lane = lane_of_position[p];
        for (int r = 0; r < 4; r++)
          if (partition_good[p][r]) good_targets[block_case_chirp][r][lane]++;
        if (previous[lane] >= 0 && int'(completion[p] - completion[previous[lane]]) > longest_interval)
          longest_interval = int'(completion[p] - completion[previous[lane]]);
        previous[lane] = p;
      end
    end
    if (signature_check) begin
      signature_whole++;
      if (signature_cuts > 0) signature_whole_after_cut++;
    end
    blocks_received++;
    in_block = 1'b0;
  endtask

  task automatic take_word(input logic [63:0] data, input logic first, input logic last);
    words_received++;
    if (first) begin
      if (in_block) begin
        if (signature_check) signature_cut();
        else fail($sformatf("block of chirp %0d cut at word %0d by a new header", block_chirp, block_position));
        in_block = 1'b0;
      end
      if (data[63:56] !== 8'hA5 || data[51:48] !== 4'h0 || data[39:32] !== 8'h00 || data[47:40] > 8'(TARGETS))
        fail($sformatf("malformed header %016h", data));
      block_chirp = int'(data[31:0]);
      block_size = 1 + 32 * int'(data[47:40]);
      block_position = 0;
      block_case_chirp = block_chirp - chirp_offset;
      if (block_chirp >= 0 && block_chirp < MAX_CHIRPS) begin
        chirp_seen[block_chirp]++;
        header_seen[block_chirp] = data;
      end
      block_known = stream_compare && block_case_chirp >= 0 && block_case_chirp < MAX_CHIRPS
                    && block_base[block_case_chirp] >= 0;
      if (stream_compare && !block_known)
        fail($sformatf("block for chirp %0d (case chirp %0d) was not expected", block_chirp, block_case_chirp));
      if (block_known) begin
        block_received[block_case_chirp]++;
        if (block_received[block_case_chirp] > 1)
          fail($sformatf("block for chirp %0d arrived twice", block_chirp));
        if (data[63:32] !== expected[block_base[block_case_chirp]][63:32])
          fail($sformatf("header of chirp %0d is %016h, expected %016h", block_chirp, data,
                         expected[block_base[block_case_chirp]]));
      end
      foreach (partition_good[p, r]) partition_good[p][r] = 1'b1;
      if (signature_check) signature_header(data);
      in_block = 1'b1;
    end else if (!in_block) begin
      fail($sformatf("stream word %016h outside a block", data));
      return;
    end else begin
      block_position++;
      if (capture_blocks && block_chirp >= 0 && block_chirp < CAPTURE_CHIRPS && block_position < BLOCK_WORDS)
        captured[block_chirp][block_position] = data;
      if (lockstep_check) begin
        lockstep_words++;
        if (data[63:32] !== data[31:0] || (block_position % 2 == 0 && data !== previous_word))
          fail($sformatf("chirp %0d word %0d: receivers differ on one spectrum (%016h after %016h)",
                         block_chirp, block_position, data, previous_word));
        previous_word = data;
      end
      if (signature_check) signature_word(data);
      if (block_known) begin
        logic [63:0] want;
        logic [63:0] mask;
        int index;
        int target;
        index = block_position - 1;
        target = index / 32;
        want = expected[block_base[block_case_chirp] + block_position];
        mask = expected_mask[block_base[block_case_chirp] + block_position];
        for (int half = 0; half < 2; half++) begin
          int r;
          r = 2 * (index % 2) + half;
          if ((data[32 * half +: 32] & mask[32 * half +: 32]) !== (want[32 * half +: 32] & mask[32 * half +: 32])) begin
            partition_good[target][r] = 1'b0;
            mismatch_count++;
            if (mismatch_count <= 8)
              fail($sformatf("chirp %0d target %0d tx %0d bin %0d rx%0d: %08h, expected %08h",
                             block_chirp, target, (index % 32) / 8, (index % 8) / 2, r,
                             data[32 * half +: 32], want[32 * half +: 32]));
          end
        end
        if (index % 32 == 31) completion[target] = cycle;
      end
    end
    if (last != (block_position == block_size - 1))
      fail($sformatf("os_last %0d at word %0d of a %0d-word block", last, block_position, block_size));
    if (last || block_position == block_size - 1) finish_block();
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && in_block) begin
      blocks_cut++;
      in_block = 1'b0;
    end
    if (rst_n === 1'b1 && core_checks && os_valid === 1'b1 && os_ready === 1'b1)
      take_word(os_data, os_first, os_last);
  end

  function automatic bit blocks_complete(input int first, input int count);
    for (int c = first; c < first + count; c++)
      if (c < MAX_CHIRPS && block_base[c] >= 0 && block_received[c] == 0) return 1'b0;
    return !in_block;
  endfunction

  // Blocks that the strobes sent can produce: chirp c needs strobe c+1.
  task automatic wait_blocks(input int strobes, input int limit);
    for (int waited = 0; waited < limit && !blocks_complete(0, strobes - 1); waited++)
      @(posedge clk);
  endtask

  task automatic check_blocks(input int strobes);
    for (int c = 0; c < strobes - 1; c++)
      if (block_base[c] >= 0 && block_received[c] == 0)
        fail($sformatf("no block for case chirp %0d", c));
  endtask

  // RESETS
  task automatic reset_pulse(input bit core, input bit fabric, input real length_ns);
    if (core) rst_n = 1'b0;
    if (fabric) hresetn = 1'b0;
    #(length_ns);
    if (core) rst_n = 1'b1;
    if (fabric) hresetn = 1'b1;
  endtask

  // The resets fall after time 0, so that their falling edge clears every flop before
  // the first clock edge.
  task automatic power_up();
    clear_inputs();
    ahb_idle();
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS + 40.0 + real'(random_below(1000)) / 100.0);
    rst_n = 1'b1;
    #(3.3 + real'(random_below(1000)) / 100.0);
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    core_checks = 1'b1;
    fabric_checks = 1'b1;
  endtask

  // HOST SET-UP AND PLAY OF A CASE
  logic [15:0] valid_mask;

  task automatic program_case();
    reg_write(ADDR_LOOP, case_loop);
    for (int k = 0; k < 4; k++) reg_write(ADDR_CODE + 16'(4 * k), case_code[k]);
    reg_write(ADDR_COMMIT, 32'h1);
    valid_mask = 16'h0;
    for (int e = 0; e < TARGETS; e++) begin
      reg_write(entry_address(e, 0), targets[e]);
      reg_write(entry_address(e, 1), targets[16 + e]);
      valid_mask[e] = targets[e][31];
    end
    set_members(valid_mask);
  endtask

  // Plays strobes 0..strobes-1 of the case with its host writes at their slot times. CTRL
  // is written once strobe 0 has been taken: strobe 0 never starts a round, and a strobe
  // given at the first cycle after a reset must not start one either.
  task automatic play_case(input int strobes, input int offset, input bit wait_for_blocks);
    chirp_offset = offset;
    stream_compare = 1'b1;
    traffic_stop = 1'b0;
    strobes_sent = 0;
    fork
      run_traffic(strobes);
    join_none
    wait (strobes_sent > 0 || traffic_stop);
    reg_write(ADDR_CTRL, case_ctrl);
    for (int i = 0; i < event_count && !traffic_stop; i++) begin
      int at;
      at = int'(events[3 * i]);
      if (at > strobe_time(strobes - 1)) break;
      while (core_time() < at && !traffic_stop) @(negedge clk);
      if (!traffic_stop) reg_write(16'(events[3 * i + 1]), events[3 * i + 2]);
    end
    if (wait_for_blocks) begin
      wait (traffic_done);
      wait_blocks(strobes, 2 * chirp_cycles);
      check_blocks(strobes);
    end
  endtask

  // Final table, either the model's or its alternate for a host write of unknown order.
  task automatic check_final_table();
    logic [31:0] slope [TARGETS];
    logic [31:0] state [TARGETS];
    int differences [2];
    for (int e = 0; e < TARGETS; e++) begin
      reg_read(entry_address(e, 1), slope[e]);
      reg_read(entry_address(e, 2), state[e]);
    end
    for (int a = 0; a < 2; a++) begin
      differences[a] = 0;
      for (int e = 0; e < TARGETS; e++)
        if (slope[e][15:0] !== meta[META_SLOPES + a * META_ALTERNATE + e][15:0]
            || state[e][15:0] !== meta[META_STATES + a * META_ALTERNATE + e][15:0])
          differences[a]++;
    end
    if (differences[0] != 0 && !(has_alternate && differences[1] == 0))
      for (int e = 0; e < TARGETS; e++)
        if (slope[e][15:0] !== meta[META_SLOPES + e][15:0] || state[e][15:0] !== meta[META_STATES + e][15:0])
          fail($sformatf("entry %0d ends with slope %04h state %04h, expected %04h %04h", e,
                         slope[e][15:0], state[e][15:0], meta[META_SLOPES + e][15:0], meta[META_STATES + e][15:0]));
  endtask

  task automatic check_counters(input int extra_chirps, input int extra_bins);
    reg_check(ADDR_CNT_CHIRPS, meta[META_CHIRPS] + extra_chirps, '1, "CNT_CHIRPS");
    reg_check(ADDR_CNT_DROPPED_BINS, meta[META_DROPPED_BINS] + extra_bins, '1, "CNT_DROPPED_BINS");
    reg_check(ADDR_CNT_OVERRUNS, meta[META_OVERRUNS], '1, "CNT_OVERRUNS");
    reg_check(ADDR_CNT_DROPPED_CHIRPS, 32'h0, '1, "CNT_DROPPED_CHIRPS");
    reg_check(ADDR_LOOP_ACTIVE, meta[META_ACTIVE_LOOP], LOOP_MASK, "LOOP_ACTIVE");
    for (int k = 0; k < 4; k++)
      reg_check(ADDR_CODE_ACTIVE + 16'(4 * k), meta[META_ACTIVE_CODES + k], '1, $sformatf("CODE_ACTIVE%0d", k));
    reg_check(ADDR_STATUS, (meta[META_ACTIVE_SET] << STATUS_ACTIVE_SET) | (meta[META_COMMIT_PENDING] << STATUS_COMMIT_PENDING),
              32'h102, "STATUS active set and commit_pending");
  endtask

  task automatic check_skipped();
    logic [31:0] value;
    reg_read(ADDR_CNT_SKIPPED, value);
    if (value !== meta[META_SKIPPED] && !(has_alternate && value === meta[META_SKIPPED_ALTERNATE]))
      fail($sformatf("CNT_SKIPPED reads %0d, expected %0d", value, meta[META_SKIPPED]));
  endtask

  // FIGURES
  bit loop_traffic = 1'b0;

  task automatic report_throughput(input int strobes);
    int per_chirp;
    int per_lane;
    per_chirp = 1 << 30;
    per_lane = 1 << 30;
    for (int c = 0; c < strobes - 1; c++) begin
      if (block_base[c] < 0) continue;
      for (int r = 0; r < 4; r++) begin
        int total;
        total = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          total += good_targets[c][r][lane];
          if (good_targets[c][r][lane] < per_lane) per_lane = good_targets[c][r][lane];
        end
        if (total < per_chirp) per_chirp = total;
      end
    end
    if (per_chirp == (1 << 30)) begin
      per_chirp = 0;
      per_lane = 0;
    end
    $display("FIGURE target_cycles %0d", longest_interval);
    $display("FIGURE targets_per_chirp %0d", per_chirp);
    $display("FIGURE lane_targets_per_chirp %0d", per_lane);
  endtask

  task automatic finish_run();
    logic [31:0] value;
    if (hresetn === 1'b1 && rst_n === 1'b1) begin
      reg_check(ADDR_CNT_MISALIGNED, 32'h0, '1, "CNT_MISALIGNED at the end");
      if (loop_traffic) begin
        reg_read(ADDR_LOOP_MAX, value);
        $display("FIGURE loop_cycles %0d", value);
        if (value == 0) fail("LOOP_MAX reads 0 after loop updates");
      end
    end else begin
      fail("run ended in reset");
    end
    $display("run %s: %0d stream words, %0d blocks, %0d cut, %0d AHB transfers OKAY",
             test_name, words_received, blocks_received, blocks_cut, ahb_okay_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  `include "cdm_tb_tests.svh"

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    void'(random32());
    clear_inputs();
    clear_stream_record();
    foreach (block_base[c]) block_base[c] = -1;
    $display("run %s, seed %0d", test_name, seed);
    power_up();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "ahb": test_ahb();
      "commit": test_commit();
      "collision": test_collision();
      "incomplete": test_incomplete();
      "edges": test_edges();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
