  // COMMON CHECKS
  real hclk_period_ns = 20.0;
  logic [15:0] unmapped [14] = '{16'h018, 16'h01C, 16'h030, 16'h038, 16'h03C, 16'h070, 16'h0FC,
                                  16'h10C, 16'h1FC, 16'h200, 16'h7FFC, 16'h8000, 16'hFFFC, 16'h0500};


  // Register, reset value and the bits that have one.
  logic [15:0] default_address [19] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_EN, ADDR_COMMIT, ADDR_LOOP,
      ADDR_LOOP_ACTIVE, ADDR_CODE, ADDR_CODE + 16'd4, ADDR_CODE + 16'd8, ADDR_CODE + 16'd12,
      ADDR_CODE_ACTIVE, ADDR_CODE_ACTIVE + 16'd4, ADDR_CODE_ACTIVE + 16'd8, ADDR_CODE_ACTIVE + 16'd12,
      ADDR_CNT_DROPPED_CHIRPS, ADDR_CNT_SKIPPED, ADDR_CNT_MISALIGNED, ADDR_CNT_OVERRUNS};
  logic [31:0] default_value [19] = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, LOOP_RESET, LOOP_RESET,
      32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  logic [31:0] default_mask [19] = '{32'hFFFF_FFFF, 32'h3, STATUS_MASK, 32'h7F, 32'hFFFF_FFFF, LOOP_MASK,
      LOOP_MASK, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
      32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

  task automatic check_defaults(input bit core_reset, input int chirps, input int dropped_bins);
    logic [31:0] value;
    for (int i = 0; i < 19; i++) begin
      value = default_value[i];
      if (default_address[i] == ADDR_STATUS) begin
        value[STATUS_CORE_RESET] = core_reset;
        value[STATUS_BINS_DROPPED] = (dropped_bins != 0);
      end
      reg_check(default_address[i], value, default_mask[i], $sformatf("reset value at 0x%03h", default_address[i]));
    end
    reg_check(ADDR_CNT_CHIRPS, 32'(chirps), '1, "CNT_CHIRPS");
    reg_check(ADDR_CNT_DROPPED_BINS, 32'(dropped_bins), '1, "CNT_DROPPED_BINS");
    for (int i = 0; i < 2; i++)
      reg_check(ADDR_LOOP_MAX + 16'(4 * i), 32'h0, '1, $sformatf("reset value at 0x%03h", ADDR_LOOP_MAX + 16'(4 * i)));
    for (int i = 0; i < 3 * TARGETS; i++)
      reg_check(entry_address(i / 3, i % 3), 32'h0, (i % 3 == 0) ? ENTRY_CTRL_MASK : 32'hFFFF,
                $sformatf("entry %0d word %0d", i / 3, i % 3));
  endtask

  task automatic check_status_bit(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS bit %0d (%s) reads %0d", bit_index, what, status[bit_index]));
  endtask

  // W1C: writing 0 keeps the bit, writing 1 clears it.
  task automatic clear_status_bit(input int bit_index, input string what);
    check_status_bit(bit_index, 1'b1, what);
    reg_write(ADDR_STATUS, 32'h0);
    check_status_bit(bit_index, 1'b1, {what, " after writing 0"});
    reg_write(ADDR_STATUS, 32'h1 << bit_index);
    check_status_bit(bit_index, 1'b0, {what, " after writing 1"});
  endtask

  task automatic check_irq(input logic value, input string what);
    repeat (4) @(posedge hclk);
    if (irq !== value) fail($sformatf("irq is %b %s", irq, what));
  endtask

  task automatic run_full_case(input string name);
    load_case(name);
    loop_traffic = case_ctrl[1];
    program_case();
    play_case(case_strobes, 0, 1);
    check_counters(0, 0);
    check_skipped();
    check_final_table();
    check_status_bit(STATUS_BINS_DROPPED, meta[META_DROPPED_BINS] != 0, "bins_dropped");
    check_status_bit(STATUS_UPDATE_SKIPPED, meta[META_SKIPPED] != 0 || meta[META_SKIPPED_ALTERNATE] != 0,
                     "update_skipped");
  endtask

  // Waits until both resets are high, then for the first hclk edge that sees them high.
  task automatic wait_fabric_release();
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    @(posedge hclk);
  endtask

  // WORKLOAD
  task automatic test_workload();
    run_full_case("workload");
    reg_check(ADDR_CNT_SKIPPED, 32'h0, '1, "CNT_SKIPPED in steady operation");
    report_throughput(case_strobes);
  endtask

  // CASES OF THE MODEL
  task automatic test_commit();
    string name;
    name = "commit1";
    void'($value$plusargs("case=%s", name));
    run_full_case(name);
  endtask

  // HOST WRITE AGAINST A LOOP UPDATE
  // Entry 0 alone, strobes nine slots apart, so that every round dispatches the entry 188
  // cycles after its strobe. Each round writes ENTRY_SLOPE(0) once, landing one cycle later
  // than in the round before, across the cycle of the entry's loop update. hclk is
  // stretched before each write so that its address phase keeps one phase to clk, because
  // a 20 ns grid alone would move the landing in steps of up to three cycles.
  localparam int SWEEP_ROUNDS = 28;
  localparam int SWEEP_PERIOD = 9 * 288;
  localparam int SWEEP_FIRST_LANDING = 464;
  localparam int CROSSING_CYCLES = 5;        // address phase to the write on clk, about

  function automatic real edge_time(input real reference_time, input int reference, input int g);
    return reference_time + real'(g - reference) * 2.0 * clk_half_ns;
  endfunction

  task automatic check_update_collision();
    int first;
    int last_kept;
    int first_written;
    real reference_time;
    logic [31:0] skipped_before;
    logic [31:0] state_before;

    reset_pulse(1'b1, 1'b0, RESET_NS);
    wait_fabric_release();
    repeat (2) @(posedge hclk);
    reg_write(ADDR_STATUS, 32'h7F);
    clear_stream_record();
    stream_compare = 1'b0;
    reg_write(ADDR_LOOP, 32'h0000_0101);
    reg_write(ADDR_COMMIT, 32'h1);
    reg_write(entry_address(0, 0), {1'b1, 23'h0, 8'd100});
    reg_write(entry_address(0, 1), 32'd200);
    reg_write(ADDR_CTRL, 32'h3);
    reg_read(ADDR_CNT_SKIPPED, skipped_before);
    reg_read(entry_address(0, 2), state_before);
    first = core_time() + 100;
    first += (388 - first % 288) % 288;
    last_kept = -1;
    first_written = -1;

    fork
      send_strobes(first, SWEEP_PERIOD, SWEEP_ROUNDS + 1, 100);
      begin
        while (core_time() < first) @(negedge clk);
        reference_time = $realtime + clk_half_ns;
        for (int i = 0; i < SWEEP_ROUNDS; i++) begin
          int dispatch;
          int landing;
          real address_at;
          real stretch;
          logic [15:0] slope;
          logic [31:0] skipped;
          logic [31:0] state;
          logic [31:0] status;

          // an hclk edge 2 ns before clk, CROSSING_CYCLES ahead of the landing
          dispatch = first + (i + 1) * SWEEP_PERIOD + 188;
          landing = dispatch + SWEEP_FIRST_LANDING + i;
          address_at = edge_time(reference_time, first, landing - CROSSING_CYCLES) - 2.0;
          while (core_time() < dispatch) @(negedge clk);
          @(negedge hclk);
          stretch = address_at - ($realtime + hclk_half_ns);
          hclk_stretch_ns = stretch - 2.0 * hclk_half_ns * $floor(stretch / (2.0 * hclk_half_ns));
          #(address_at - 3.0 * hclk_half_ns - $realtime);
          slope = 16'(230 + 30 * i);
          reg_write(entry_address(0, 1), {16'h0, slope});
          if (address_time - 1.0 > address_at + 0.1 || address_time - 1.0 < address_at - 0.1)
            fail($sformatf("sweep round %0d: address phase at %0.3f ns, planned %0.3f ns", i, address_time - 1.0, address_at));

          // the update is long over 600 cycles after the dispatch
          while (core_time() < dispatch + 600) @(negedge clk);
          reg_read(ADDR_CNT_SKIPPED, skipped);
          reg_read(entry_address(0, 2), state);
          reg_read(ADDR_STATUS, status);
          reg_check(entry_address(0, 1), {16'h0, slope}, 32'hFFFF, $sformatf("ENTRY_SLOPE(0) after sweep round %0d", i));
          if (state[15:0] === state_before[15:0]) begin
            if (skipped !== skipped_before + 32'd1 || status[STATUS_UPDATE_SKIPPED] !== 1'b1)
              fail($sformatf("write %0d cycles after the dispatch kept ENTRY_STATE(0), but CNT_SKIPPED went %0d to %0d and update_skipped is %0d",
                             landing - dispatch, skipped_before, skipped, status[STATUS_UPDATE_SKIPPED]));
            if (first_written >= 0)
              fail($sformatf("write %0d cycles after the dispatch kept ENTRY_STATE(0), a write %0d cycles after it did not",
                             landing - dispatch, SWEEP_FIRST_LANDING + first_written));
            last_kept = i;
          end else begin
            if (skipped !== skipped_before || status[STATUS_UPDATE_SKIPPED] !== 1'b0)
              fail($sformatf("write %0d cycles after the dispatch, ENTRY_STATE(0) updated, but CNT_SKIPPED went %0d to %0d and update_skipped is %0d",
                             landing - dispatch, skipped_before, skipped, status[STATUS_UPDATE_SKIPPED]));
            if (first_written < 0) first_written = i;
          end
          if (status[STATUS_UPDATE_SKIPPED] === 1'b1) reg_write(ADDR_STATUS, 32'h1 << STATUS_UPDATE_SKIPPED);
          skipped_before = skipped;
          state_before = state;
        end
      end
    join

    $display("host write against the loop update: state kept up to %0d cycles after the dispatch, updated from %0d",
             SWEEP_FIRST_LANDING + last_kept, SWEEP_FIRST_LANDING + first_written);
    if (last_kept < 0 || first_written < 0) fail("the sweep of host writes never crossed the loop update");
    for (int waited = 0; waited < 2000 && (chirp_seen[SWEEP_ROUNDS - 1] == 0 || in_block); waited++) @(posedge clk);
    for (int c = 0; c < SWEEP_ROUNDS; c++)
      if (chirp_seen[c] != 1 || header_seen[c][55:40] !== 16'h0001)
        fail($sformatf("sweep round for chirp %0d: %0d blocks, header %016h", c, chirp_seen[c], header_seen[c]));
  endtask

  task automatic test_collision();
    run_full_case("collision");
    check_update_collision();
  endtask

  // Starts of one to two bins at the reset gains follow the edges case, after a core reset.
  task automatic test_edges();
    run_full_case("edges");
    reset_pulse(1'b1, 1'b0, RESET_NS);
    wait_fabric_release();
    repeat (2) @(posedge hclk);
    clear_status_bit(STATUS_CORE_RESET, "core_reset");
    clear_stream_record();
    run_full_case("wide");
  endtask

  // Strobes every spacing cycles from slot time first on, a frame with the first, and every
  // receiver's bins 0 to 255 in the 256 cycles after each strobe. With tone_bin in 0 to 255
  // each chirp holds one tone there, otherwise chirps of odd groups of eight hold noise and
  // the others zero.
  task automatic send_strobes(input int first, input int spacing, input int strobes, input int tone_bin);
    while (core_time() < first) @(negedge clk);
    for (int m = 0; m < strobes; m++)
      for (int t = 0; t < spacing; t++) begin
        seq_frame = (m == 0 && t == 0);
        seq_chirp = (t == 0);
        for (int r = 0; r < 4; r++) begin
          int bin;
          bin = t - 1;
          sp_valid[r] = (bin >= 0 && bin < 256);
          sp_sop[r] = (bin == 0);
          if (!sp_valid[r]) sp_data[r] = random32();
          else if (tone_bin >= 0) sp_data[r] = (bin == tone_bin) ? 32'h7530_0000 : 32'h0;
          else sp_data[r] = ((m / 8) % 2 == 1) ? random32() : 32'h0;
        end
        @(negedge clk);
      end
    clear_inputs();
  endtask

  // After both resets, all entries valid and the loop disabled, strobes every spacing cycles.
  task automatic fast_chirps(input int spacing, input int strobes);
    reset_pulse(1'b1, 1'b1, RESET_NS);
    wait_fabric_release();
    clear_stream_record();
    clear_signature_record();
    stream_compare = 1'b0;
    signature_check = 1'b1;
    signature_targets = TARGETS;
    signature_rounds = strobes - 1;
    reg_write(ADDR_STATUS, 32'h7F);
    for (int k = 0; k < 4; k++) reg_write(ADDR_CODE + 16'(4 * k), random32());
    reg_write(ADDR_COMMIT, 32'h1);
    for (int e = 0; e < TARGETS; e++) begin
      reg_write(entry_address(e, 0), {1'b1, 23'h0, 8'(random32())});
      reg_write(entry_address(e, 1), random32());
    end
    reg_write(ADDR_CTRL, 32'h1);
    send_strobes(core_time() + 16, spacing, strobes, -1);
  endtask

  // Chirp c+8 overwrites chirp slot c mod 8 while the round for chirp c still reads it, at
  // spacings of 258 to 330 cycles. Dispatching a round ends at most 2,449 cycles after its
  // strobe, so every block is out 2 x 2,449 + 1,000 cycles after the last strobe. The last
  // round starts after the last strobe and cannot be stale, so the stream ends on a whole
  // block.
  // os_ready is held low for the first stall_cycles cycles. 6,000 keeps the first block's
  // cut unpassed when the next round's first result arrives, with room in the banks, so
  // that block is refused for the cut alone. 2,000 is too short for that and 12,000 leaves
  // no noise target to check.
  task automatic check_fast_chirps(input int spacing, input int stall_cycles);
    int rounds;
    int refused;
    logic [31:0] overruns;
    logic [31:0] dropped;
    logic [31:0] status;

    ready_mode = (stall_cycles > 0) ? 2 : 0;
    fork
      begin
        repeat (stall_cycles) @(posedge clk);
        ready_mode = 0;
      end
    join_none
    fast_chirps(spacing, 40);
    repeat (2 * 2449 + 1000) @(posedge clk);
    if (in_block) fail($sformatf("chirps every %0d cycles: block for chirp %0d not finished", spacing, block_chirp));
    reg_check(ADDR_CNT_CHIRPS, 32'd40, '1, "CNT_CHIRPS after 40 fast chirps");
    signature_check = 1'b0;

    // every round that started is streamed whole, cut or refused, and counted when not whole
    reg_read(ADDR_CNT_OVERRUNS, overruns);
    reg_read(ADDR_CNT_DROPPED_CHIRPS, dropped);
    reg_read(ADDR_STATUS, status);
    rounds = signature_rounds - int'(overruns);
    refused = rounds - signature_blocks;
    $display("chirps every %0d cycles: %0d rounds, %0d blocks whole, %0d cut, %0d refused, CNT_DROPPED_CHIRPS %0d, %0d whole after a cut",
             spacing, rounds, signature_whole, signature_cuts, refused, dropped, signature_whole_after_cut);
    $display("chirps every %0d cycles: %0d of %0d unflagged results of zero chirps not 0, %0d of %0d noise targets all 0",
             spacing, zero_words_wrong, zero_words_checked, noise_targets_wrong, noise_targets_checked);
    if (refused < 0)
      fail($sformatf("chirps every %0d cycles: %0d blocks from %0d rounds", spacing, signature_blocks, rounds));
    if (int'(dropped) != signature_cuts + refused)
      fail($sformatf("chirps every %0d cycles: CNT_DROPPED_CHIRPS reads %0d with %0d blocks cut and %0d refused",
                     spacing, dropped, signature_cuts, refused));
    if (dropped != 0 && status[STATUS_CHIRP_DROPPED] !== 1'b1)
      fail($sformatf("chirps every %0d cycles: STATUS.chirp_dropped clear with %0d blocks dropped", spacing, dropped));
    if (signature_cuts == 0)
      fail($sformatf("chirps every %0d cycles: no block was cut", spacing));
    if (stall_cycles > 0 && refused == 0)
      fail($sformatf("chirps every %0d cycles: no block refused behind the stalled stream", spacing));
    if (signature_whole_after_cut == 0)
      fail($sformatf("chirps every %0d cycles: no whole block after a cut", spacing));
  endtask

  // STALE TARGET IN ITS OPEN SLOT
  // Strobe 8 overwrites chirp slot 0 delay cycles after slot cycle 112 of the slot that
  // dispatches entry 8 lane + index for chirp 0. The slot was complete when the lane took
  // the window fetch, so the partition does not flag it. The range bin is below 16, so the
  // window wraps and the fetch reaches bins 0 and up after chirp 8 has written them, for
  // delays of -1 to about 18. Chirp 0 is zero and chirp 8 noise, so the target must be
  // flagged or read 0. Strobes 2 to 7 carry no spectrum and replace one another behind
  // the round, and strobe 9 asks for chirp 8 in place of strobe 8's request.
  // The other lane's target in its open slot, one place earlier in block order, is left
  // out of the round, so the target itself is the first stale one and the block is cut
  // just before it. Lane 0's first slot has no such target, and a stale first target
  // sets the header's mask, so that block is whole with mask F.
  task automatic check_open_slot(input int lane, input int index, input int range_bin, input int delay);
    int strobe [10];
    int round_start;
    int slot_start;
    int first_stale;
    int left_out;
    logic [31:0] overruns;
    logic [31:0] dropped;

    reset_pulse(1'b1, 1'b1, RESET_NS);
    wait_fabric_release();
    clear_stream_record();
    clear_signature_record();
    stream_compare = 1'b0;
    signature_check = 1'b1;
    first_stale = 2 * index + lane - 1;
    left_out = (first_stale < 0) ? -1 : 8 * (first_stale % 2) + first_stale / 2;
    signature_targets = TARGETS - (left_out >= 0);
    signature_rounds = 9;
    reg_write(ADDR_STATUS, 32'h7F);
    for (int k = 0; k < 4; k++) reg_write(ADDR_CODE + 16'(4 * k), random32());
    reg_write(ADDR_COMMIT, 32'h1);
    for (int e = 0; e < TARGETS; e++) begin
      logic [7:0] bin;
      bin = (e == 8 * lane + index) ? 8'(range_bin) : 8'(random32());
      reg_write(entry_address(e, 0), {e != left_out, 23'h0, bin});
      reg_write(entry_address(e, 1), random32());
    end
    reg_write(ADDR_CTRL, 32'h1);

    // strobe 1 at slot cycle 100, so the round for chirp 0 starts 188 cycles later
    strobe[1] = core_time() + 400;
    strobe[1] += (388 - strobe[1] % 288) % 288;
    strobe[0] = strobe[1] - 300;
    round_start = strobe[1] + 188;
    for (int m = 2; m < 8; m++) strobe[m] = round_start + 2 + 16 * (m - 2);
    slot_start = round_start + 288 * index + LANE_OFFSET * lane;
    strobe[8] = slot_start + 112 + delay;
    strobe[9] = strobe[8] + 300;

    // spectra of chirps 0 and 8 only
    while (core_time() < strobe[0]) @(negedge clk);
    while (core_time() <= strobe[9] + 8) begin
      int now;
      int bin;
      now = core_time();
      seq_frame = (now == strobe[0]);
      seq_chirp = 1'b0;
      foreach (strobe[m]) if (now == strobe[m]) seq_chirp = 1'b1;
      bin = (now > strobe[8]) ? now - strobe[8] - 1 : now - strobe[0] - 1;
      for (int r = 0; r < 4; r++) begin
        sp_valid[r] = (bin >= 0 && bin < 256);
        sp_sop[r] = (bin == 0);
        sp_data[r] = (sp_valid[r] && now < strobe[8]) ? 32'h0 : random32();
      end
      @(negedge clk);
    end
    clear_inputs();
    for (int waited = 0; waited < 6000 && (chirp_seen[8] == 0 || in_block); waited++) @(posedge clk);
    signature_check = 1'b0;

    reg_read(ADDR_CNT_OVERRUNS, overruns);
    reg_read(ADDR_CNT_DROPPED_CHIRPS, dropped);
    $display("open slot of lane %0d index %0d, strobe 8 at slot cycle %0d: %0d blocks, %0d cut after %0d targets, header masks %h and %h",
             lane, index, 112 + delay, signature_blocks, signature_cuts, signature_cut_targets,
             header_seen[0][55:52], header_seen[8][55:52]);
    if (chirp_seen[0] != 1 || chirp_seen[8] != 1 || signature_blocks != 2)
      fail($sformatf("open slot of lane %0d index %0d: %0d blocks for chirp 0, %0d for chirp 8, %0d in all",
                     lane, index, chirp_seen[0], chirp_seen[8], signature_blocks));
    if (first_stale <= 0) begin
      if (signature_cuts != 0 || header_seen[0][55:52] !== 4'hF)
        fail($sformatf("open slot of lane %0d index %0d: block for chirp 0 not whole with mask F (header %016h, %0d cut)",
                       lane, index, header_seen[0], signature_cuts));
    end else if (signature_cuts != 1 || signature_cut_targets != first_stale || header_seen[0][55:52] !== 4'h0) begin
      fail($sformatf("open slot of lane %0d index %0d: block for chirp 0 cut %0d times after %0d targets with mask %h, expected once after %0d with mask 0",
                     lane, index, signature_cuts, signature_cut_targets, header_seen[0][55:52], first_stale));
    end
    if (header_seen[8][55:52] !== 4'h0 || signature_whole != 1 + (first_stale <= 0))
      fail($sformatf("open slot of lane %0d index %0d: block for chirp 8 not whole with mask 0 (header %016h)",
                     lane, index, header_seen[8]));
    if (zero_words_wrong != 0 || noise_targets_checked != 4 * signature_targets || noise_targets_wrong != 0)
      fail($sformatf("open slot of lane %0d index %0d: %0d of %0d results of chirp 0 not 0, %0d of %0d noise targets all 0",
                     lane, index, zero_words_wrong, zero_words_checked, noise_targets_wrong, noise_targets_checked));
    if (overruns !== 32'd7)
      fail($sformatf("open slot of lane %0d index %0d: CNT_OVERRUNS reads %0d, expected 7", lane, index, overruns));
    if (dropped !== 32'(first_stale > 0))
      fail($sformatf("open slot of lane %0d index %0d: CNT_DROPPED_CHIRPS reads %0d", lane, index, dropped));
  endtask

  // After the case, chirp A gets rx3's spectrum so late that the next strobe cuts it, and
  // the round for the chirp before it reads a slot that was never written.
  task automatic test_incomplete();
    int chirp_a;
    int dropped;
    int members;
    logic [31:0] bins_before;
    logic [31:0] skipped_before;
    logic [31:0] slope_before [TARGETS];

    // a zero chirp alone gives 0 in every result
    fast_chirps(300, 2);
    wait_block(0, "zero chirp alone");
    signature_check = 1'b0;
    if (zero_words_checked != 4 * 16 * TARGETS || zero_words_wrong != 0)
      fail($sformatf("zero chirp alone: %0d of %0d results not 0", zero_words_wrong, zero_words_checked));

    // chirps closer than a round
    check_fast_chirps(300, 0);
    check_fast_chirps(261, 6000);

    // a stale target in its open dispatch slot, which the partition does not flag
    check_open_slot(0, 0, 0, 2);
    check_open_slot(0, 3, 2, 6);
    check_open_slot(1, 1, 1, 14);
    check_open_slot(1, 2, 3, 10);
    check_open_slot(1, 3, 1, 8);

    // the case after both resets
    reset_pulse(1'b1, 1'b1, RESET_NS);
    wait_fabric_release();
    clear_stream_record();
    run_full_case("incomplete");

    stream_compare = 1'b0;
    chirp_a = case_strobes;
    members = $countones(valid_mask);
    reg_read(ADDR_CNT_DROPPED_BINS, bins_before);
    reg_read(ADDR_CNT_SKIPPED, skipped_before);
    for (int e = 0; e < TARGETS; e++) reg_read(entry_address(e, 1), slope_before[e]);
    dropped = 0;
    @(negedge clk);
    for (int t = 0; t < chirp_cycles + 170; t++) begin
      seq_chirp = (t == 0) || (t == chirp_cycles);
      for (int r = 0; r < 4; r++) begin
        int bin;
        bin = t - spectrum_offset;
        if (r == 3) bin = (t < chirp_cycles) ? t - (chirp_cycles - 100) : t - (chirp_cycles - 100) - 1;
        sp_valid[r] = (bin >= 0 && bin < 256 && !(r == 3 && t == chirp_cycles));
        sp_sop[r] = (bin == 0);
        sp_data[r] = spectra[r * case_chirps * 256 + (bin & 255)];
        if (r == 3 && sp_valid[r] && t > chirp_cycles) dropped++;
      end
      @(negedge clk);
    end
    clear_inputs();
    for (int waited = 0; waited < 5000 && chirp_seen[chirp_a] == 0; waited++) @(posedge clk);
    while (in_block) @(posedge clk);
    repeat (600) @(posedge clk);

    if (chirp_seen[chirp_a - 1] != 1 || header_seen[chirp_a - 1][55:52] !== 4'hF)
      fail($sformatf("round for never-written chirp %0d: %0d blocks, header %016h", chirp_a - 1,
                     chirp_seen[chirp_a - 1], header_seen[chirp_a - 1]));
    if (chirp_seen[chirp_a] != 1 || header_seen[chirp_a][55:52] !== 4'b1000
        || header_seen[chirp_a][47:40] !== 8'(members))
      fail($sformatf("round for chirp %0d cut on rx3: %0d blocks, header %016h", chirp_a,
                     chirp_seen[chirp_a], header_seen[chirp_a]));
    reg_check(ADDR_CNT_DROPPED_BINS, bins_before + 32'(dropped), '1, "CNT_DROPPED_BINS after the cut spectrum");
    reg_check(ADDR_CNT_SKIPPED, skipped_before + 32'(2 * members), '1, "CNT_SKIPPED after two flagged rounds");
    for (int e = 0; e < TARGETS; e++)
      reg_check(entry_address(e, 1), slope_before[e], 32'hFFFF, $sformatf("ENTRY_SLOPE(%0d) after flagged rounds", e));
  endtask

  // BACK-PRESSURE
  // Blocks of case chirps 0 to count-1 that have arrived whole.
  function automatic int blocks_whole(input int count);
    int whole;
    whole = 0;
    for (int c = 0; c < count; c++)
      if (block_received[c] > 0 && !(in_block && block_case_chirp == c)) whole++;
    return whole;
  endfunction

  task automatic test_backpressure();
    int dropped;
    int stalled_from;
    logic [31:0] counted;
    logic [31:0] level;
    logic [31:0] previous_level;

    load_case("workload");
    loop_traffic = case_ctrl[1];
    program_case();
    ready_mode = 1;
    ready_percent = 50;
    play_case(case_strobes, 0, 0);

    // stall long enough for one round to find the FIFO full
    while (strobes_sent < 3) @(negedge clk);
    ready_mode = 2;
    stalled_from = core_time();
    previous_level = 0;
    while (core_time() < strobe_time(3) + 1400) begin
      repeat (300) @(negedge clk);
      reg_read(ADDR_FIFO_LEVEL, level);
      if (level > 1024 || level < previous_level)
        fail($sformatf("FIFO_LEVEL reads %0d after %0d during a stall", level, previous_level));
      previous_level = level;
    end
    $display("stall from slot time %0d to %0d, FIFO_LEVEL %0d", stalled_from, core_time(), level);
    ready_mode = 1;
    ready_percent = 70;
    while (strobes_sent < 5) @(negedge clk);
    ready_mode = 0;

    // Blocks 0 to 4 are each whole or dropped, and counted. Every one was admitted or refused
    // at its first result, long before strobe 6, and the admitted ones are waited for.
    while (core_time() < strobe_time(6)) @(negedge clk);
    reg_read(ADDR_CNT_DROPPED_CHIRPS, counted);
    for (int waited = 0; waited < 2 * chirp_cycles && blocks_whole(5) < 5 - int'(counted); waited++)
      @(negedge clk);
    dropped = 5 - blocks_whole(5);
    $display("back-pressure dropped %0d of blocks 0 to 4", dropped);
    if (dropped == 0) fail("back-pressure dropped no chirp");
    if (counted !== 32'(dropped))
      fail($sformatf("CNT_DROPPED_CHIRPS reads %0d with %0d of blocks 0 to 4 dropped", counted, dropped));
    reg_write(ADDR_IRQ_EN, 32'h1 << STATUS_CHIRP_DROPPED);
    check_irq(1'b1, "with chirp_dropped enabled");
    clear_status_bit(STATUS_CHIRP_DROPPED, "chirp_dropped");
    check_irq(1'b0, "after chirp_dropped was cleared");
    reg_check(ADDR_CNT_MISALIGNED, 32'h0, '1, "CNT_MISALIGNED before the core reset");

    // core reset while the stream is stalled with a word waiting
    ready_mode = 2;
    for (int waited = 0; waited < 2 * chirp_cycles && os_valid !== 1'b1; waited++) @(negedge clk);
    repeat (50) @(negedge clk);
    if (os_valid !== 1'b1) fail("no stalled stream word before the core reset");
    traffic_stop = 1'b1;
    #(real'(random_below(700)) / 100.0);
    reset_pulse(1'b1, 1'b0, RESET_NS);
    wait (traffic_done);
    ready_mode = 0;
    wait_fabric_release();
    repeat (4) @(posedge hclk);
    reg_check(ADDR_FIFO_LEVEL, 32'h0, '1, "FIFO_LEVEL after the core reset");
    clear_status_bit(STATUS_CORE_RESET, "core_reset");

    // the stream starts again on a header
    clear_stream_record();
    load_case("workload");
    program_case();
    play_case(2, 0, 1);
  endtask

  // REGISTERS
  task automatic idle_transfer(input logic [1:0] kind);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = kind;
    haddr = ADDR_CODE;
    hwrite = 1'b1;
    @(posedge hclk);
    #1;
    ahb_idle();
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("htrans %0d not answered OKAY without wait states", kind));
  endtask

  task automatic check_read_write(input logic [15:0] address, input logic [31:0] mask, input string what);
    logic [31:0] patterns [5];
    patterns[0] = '1;
    patterns[1] = '0;
    patterns[2] = 32'hA5A5_5A5A;
    patterns[3] = 32'h5A5A_A5A5;
    patterns[4] = random32();
    foreach (patterns[i]) begin
      reg_write(address, patterns[i]);
      reg_check(address, patterns[i], mask, what);
    end
  endtask

  task automatic check_read_only(input logic [15:0] address, input string what);
    logic [31:0] previous;
    reg_read(address, previous);
    reg_write(address, ~previous);
    reg_check(address, previous, '1, {what, " after a write"});
  endtask

  // A commit raced against seq_frame. A frame taken at the pin before the COMMIT address
  // phase must leave it pending, a frame after the write has completed must take it, and
  // in between either is right, but always whole.
  task automatic commit_race(input int offset, inout bit active_set, inout int early, inout int late);
    logic [31:0] codes [4];
    logic [31:0] loop_value;
    logic [31:0] status;
    real frame_time;
    real commit_address_time;
    real commit_done_time;
    bit taken;

    for (int k = 0; k < 4; k++) begin
      codes[k] = random32();
      reg_write(ADDR_CODE + 16'(4 * k), codes[k]);
    end
    loop_value = {20'h0, 4'(random32()), 4'h0, 4'(random32())};
    reg_write(ADDR_LOOP, loop_value);

    fork
      begin
        repeat (30) @(negedge clk);
        reg_write(ADDR_COMMIT, 32'h1);
      end
      begin
        repeat (30 + offset) @(negedge clk);
        seq_frame = 1'b1;
        @(posedge clk);
        frame_time = $realtime;
        @(negedge clk);
        seq_frame = 1'b0;
      end
    join
    commit_address_time = address_time - 1.0;
    commit_done_time = done_time;
    repeat (4) @(posedge hclk);
    reg_read(ADDR_STATUS, status);
    taken = !status[STATUS_COMMIT_PENDING];
    if (frame_time < commit_address_time && taken)
      fail($sformatf("commit taken at a seq_frame %0.1f ns before its address phase", commit_address_time - frame_time));
    if (frame_time > commit_done_time + 2.0 * clk_half_ns && !taken)
      fail($sformatf("commit not taken at a seq_frame %0.1f ns after the write completed", frame_time - commit_done_time));
    if (taken) early++;
    else late++;

    // a pending commit goes at the next frame
    if (!taken) begin
      if (status[STATUS_ACTIVE_SET] !== active_set) fail("active set changed without a commit");
      @(negedge clk);
      seq_frame = 1'b1;
      @(negedge clk);
      seq_frame = 1'b0;
      repeat (4) @(posedge hclk);
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_COMMIT_PENDING] !== 1'b0) fail("commit still pending after a second seq_frame");
    end
    if (status[STATUS_ACTIVE_SET] !== !active_set) fail("active set did not change at the commit");
    active_set = !active_set;
    reg_check(ADDR_LOOP_ACTIVE, loop_value, LOOP_MASK, "LOOP_ACTIVE after a commit");
    for (int k = 0; k < 4; k++)
      reg_check(ADDR_CODE_ACTIVE + 16'(4 * k), codes[k], '1, $sformatf("CODE_ACTIVE%0d after a commit", k));
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    bit active_set;
    int early;
    int late;
    int entry;

    // reset values, with core_reset set by the power-up
    check_defaults(1'b1, 0, 0);
    check_irq(1'b0, "with IRQ_EN clear");

    // read-write registers
    check_read_write(ADDR_CTRL, 32'h3, "CTRL");
    check_read_write(ADDR_IRQ_EN, 32'h7F, "IRQ_EN");
    check_read_write(ADDR_LOOP, LOOP_MASK, "LOOP");
    for (int k = 0; k < 4; k++) check_read_write(ADDR_CODE + 16'(4 * k), '1, $sformatf("CODE%0d", k));
    for (int e = 0; e < TARGETS; e++) begin
      reg_write(entry_address(e, 0), {e[0], 23'h0, 8'(37 * e + 3)});
      reg_write(entry_address(e, 1), 32'(16'h1357 * (e + 1)));
    end
    for (int e = 0; e < TARGETS; e++) begin
      reg_check(entry_address(e, 0), {e[0], 23'h0, 8'(37 * e + 3)}, ENTRY_CTRL_MASK, $sformatf("ENTRY_CTRL(%0d)", e));
      reg_check(entry_address(e, 1), 32'(16'h1357 * (e + 1)), 32'hFFFF, $sformatf("ENTRY_SLOPE(%0d)", e));
    end
    entry = random_below(TARGETS);
    check_read_write(entry_address(entry, 0), ENTRY_CTRL_MASK, "ENTRY_CTRL");
    check_read_write(entry_address(entry, 1), 32'hFFFF, "ENTRY_SLOPE");

    // read-only registers keep their value
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_IRQ_EN, 32'h0);
    check_read_only(ADDR_ID, "ID");
    check_read_only(ADDR_LOOP_ACTIVE, "LOOP_ACTIVE");
    for (int k = 0; k < 4; k++) check_read_only(ADDR_CODE_ACTIVE + 16'(4 * k), $sformatf("CODE_ACTIVE%0d", k));
    for (logic [15:0] address = ADDR_CNT_CHIRPS; address <= ADDR_FIFO_LEVEL; address += 4)
      check_read_only(address, $sformatf("counter at 0x%03h", address));
    check_read_only(entry_address(entry, 2), "ENTRY_STATE");
    reg_write(ADDR_COMMIT, 32'h0);
    reg_check(ADDR_COMMIT, 32'h0, '1, "COMMIT");
    check_status_bit(STATUS_COMMIT_PENDING, 1'b0, "commit_pending after writing COMMIT with 0");

    // ERROR: unmapped, sizes, misaligned; nothing is written
    reg_write(ADDR_CODE, 32'h1234_5678);
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 3'd2, "unmapped");
      expect_error(1'b1, unmapped[i], 3'd2, "unmapped");
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b1, ADDR_CODE, 3'(size), "size");
        expect_error(1'b0, ADDR_CODE, 3'(size), "size");
      end
    for (int low = 1; low < 4; low++) begin
      expect_error(1'b1, ADDR_CODE + 16'(low), 3'd2, "misaligned");
      expect_error(1'b0, ADDR_CODE + 16'(low), 3'd2, "misaligned");
    end
    expect_error(1'b1, ADDR_CODE + 16'd2, 3'd1, "misaligned halfword");
    reg_check(ADDR_CODE, 32'h1234_5678, '1, "CODE0 after refused writes");
    idle_transfer(2'b00);
    reg_check(ADDR_CODE, 32'h1234_5678, '1, "CODE0 after an IDLE transfer");

    // W1C and the interrupt
    check_status_bit(STATUS_CORE_RESET, 1'b1, "core_reset after power-up");
    reg_write(ADDR_IRQ_EN, 32'h1);
    check_irq(1'b1, "with core_reset enabled");
    clear_status_bit(STATUS_CORE_RESET, "core_reset");
    check_irq(1'b0, "after core_reset was cleared");

    // bins before any strobe are dropped and counted, a sop among them too
    @(negedge clk);
    for (int r = 0; r < 4; r++) begin
      sp_valid[r] = 1'b1;
      sp_sop[r] = 1'b1;
      sp_data[r] = random32();
    end
    @(negedge clk);
    for (int r = 0; r < 4; r++) sp_sop[r] = 1'b0;
    @(negedge clk);
    clear_inputs();
    reg_check(ADDR_CNT_DROPPED_BINS, 32'd8, '1, "CNT_DROPPED_BINS after eight early bins");
    reg_write(ADDR_IRQ_EN, 32'h1 << STATUS_BINS_DROPPED);
    check_irq(1'b1, "with bins_dropped enabled");
    clear_status_bit(STATUS_BINS_DROPPED, "bins_dropped");
    check_irq(1'b0, "after bins_dropped was cleared");
    reg_check(ADDR_CNT_DROPPED_BINS, 32'd8, '1, "CNT_DROPPED_BINS after the W1C");
    reg_write(ADDR_IRQ_EN, 32'h0);

    // commit against seq_frame, from well before the write to well after it
    reg_read(ADDR_STATUS, value);
    active_set = value[STATUS_ACTIVE_SET];
    early = 0;
    late = 0;
    for (int offset = -20; offset <= 40; offset += 2)
      commit_race(offset + (random_below(2)), active_set, early, late);
    $display("commit races: %0d taken at their frame, %0d at the next", early, late);
    if (early == 0 || late == 0) fail("commit races never saw one of the outcomes");

    // overrun: a waiting round replaced by a newer one
    for (int e = 0; e < TARGETS; e++) reg_write(entry_address(e, 0), 32'h8000_0000 | 32'(16 * e));
    reg_write(ADDR_CTRL, 32'h1);
    for (int m = 0; m < 4; m++) begin
      @(negedge clk);
      seq_chirp = 1'b1;
      @(negedge clk);
      seq_chirp = 1'b0;
      repeat (300) @(negedge clk);
    end
    reg_check(ADDR_CNT_CHIRPS, 32'd4, '1, "CNT_CHIRPS after four strobes");
    reg_check(ADDR_CNT_OVERRUNS, 32'd1, '1, "CNT_OVERRUNS after a replaced round");
    clear_status_bit(STATUS_OVERRUN, "overrun");
    reg_write(ADDR_CTRL, 32'h0);
    for (int waited = 0; waited < 3 * 2304 && chirp_seen[2] == 0; waited++) @(posedge clk);
    while (in_block) @(posedge clk);
    if (chirp_seen[0] != 1 || chirp_seen[1] != 0 || chirp_seen[2] != 1)
      fail($sformatf("rounds after the overrun: blocks %0d %0d %0d for chirps 0 1 2",
                     chirp_seen[0], chirp_seen[1], chirp_seen[2]));
    if (header_seen[0][55:40] !== 16'hF010 || header_seen[2][55:40] !== 16'hF010)
      fail($sformatf("headers of never-written chirps %016h %016h", header_seen[0], header_seen[2]));
    reg_check(ADDR_CNT_SKIPPED, 32'h0, '1, "CNT_SKIPPED with the loop disabled");

    check_loop_filter();
  endtask

  // CORE RESET
  task automatic test_reset_core();
    logic [31:0] value;
    bit error;
    bit aborted;
    real assert_time;

    check_irq_core_reset();

    // an address phase at the second hclk edge after the release still gets ERROR
    rst_n = 1'b0;
    #(RESET_NS);
    @(posedge hclk);
    #(2.0 + real'(random_below(1400)) / 100.0);
    rst_n = 1'b1;
    expect_error(1'b0, ADDR_ID, 3'd2, "address phase one hclk edge after the core reset was seen released");
    reg_check(ADDR_ID, ID_VALUE, '1, "ID after that ERROR");

    load_case("workload");
    loop_traffic = case_ctrl[1];
    program_case();
    play_case(case_strobes, 0, 0);
    while (strobes_sent < 3) @(negedge clk);
    for (int waited = 0; waited < 2000 && os_valid !== 1'b1; waited++) @(negedge clk);
    reg_check(ADDR_CNT_MISALIGNED, 32'h0, '1, "CNT_MISALIGNED before the core reset");

    // reset in the middle of a read, with the stream and the spectra running
    fork
      begin
        ahb_transfer(1'b0, ADDR_CNT_CHIRPS, 32'h0, 3'd2, value, error, aborted);
      end
      begin
        repeat (2) @(posedge hclk);
        #(real'(random_below(1500)) / 100.0);
        assert_time = $realtime;
        rst_n = 1'b0;
        traffic_stop = 1'b1;
      end
    join
    // The core reset reaches hclk through a synchronizer, so an access whose crossing had
    // already returned may still end OKAY at the first three hclk edges of the reset.
    if (!error && done_time > assert_time + 3.0 * hclk_period_ns)
      fail($sformatf("read completed OKAY %0.1f ns after the core reset was asserted", done_time - assert_time));
    if (!error && value !== 32'(strobes_sent) && value !== 32'(strobes_sent - 1))
      fail($sformatf("read completed OKAY in the core reset with CNT_CHIRPS %0d, %0d strobes sent", value, strobes_sent));

    // no access and no port input is taken in reset
    expect_error(1'b0, ADDR_ID, 3'd2, "access during the core reset");
    wait (traffic_done);
    @(negedge clk);
    seq_chirp = 1'b1;
    for (int r = 0; r < 4; r++) begin
      sp_valid[r] = 1'b1;
      sp_sop[r] = 1'b1;
    end
    @(negedge clk);
    clear_inputs();
    if ($realtime < assert_time + RESET_NS) #(assert_time + RESET_NS - $realtime);
    rst_n = 1'b1;

    // a strobe, a bin on every port and a register read in the first accepted cycle
    fork
      begin
        @(core_released);
        @(negedge clk);
        @(negedge clk);
        seq_chirp = 1'b1;
        for (int r = 0; r < 4; r++) begin
          sp_valid[r] = 1'b1;
          sp_sop[r] = 1'b0;
          sp_data[r] = random32();
        end
        @(negedge clk);
        clear_inputs();
      end
      begin
        @(posedge hclk);
        ahb_transfer(1'b0, ADDR_ID, 32'h0, 3'd2, value, error, aborted);
        if (error || aborted || value !== ID_VALUE)
          fail($sformatf("first access after the core reset: error %0d, ID %08h", error, value));
      end
    join

    // defaults, then a checked chirp
    check_defaults(1'b1, 1, 4);
    clear_status_bit(STATUS_CORE_RESET, "core_reset");
    clear_status_bit(STATUS_BINS_DROPPED, "bins_dropped");
    clear_stream_record();
    program_case();
    play_case(3, 1, 1);
    reg_check(ADDR_CNT_CHIRPS, 32'd4, '1, "CNT_CHIRPS after the checked chirps");
    reg_check(ADDR_CNT_DROPPED_CHIRPS, 32'h0, '1, "CNT_DROPPED_CHIRPS");
  endtask

  // IRQ_EN is kept by a core reset, whose core_reset bit then holds irq high until the
  // host clears it, and cleared by a fabric reset.
  task automatic check_irq_core_reset();
    logic [31:0] enable;
    logic [31:0] value;
    bit watching;
    int low_edges;

    enable = 32'h11 | (random32() & 32'h6E);
    reg_write(ADDR_IRQ_EN, enable);
    reg_write(ADDR_STATUS, 32'h7F);
    check_status_bit(STATUS_CORE_RESET, 1'b0, "core_reset before the core reset");
    check_irq(1'b0, "with every STATUS bit cleared");

    @(posedge hclk);
    #(real'(random_below(1900)) / 100.0);
    rst_n = 1'b0;
    watching = 1'b1;
    low_edges = 0;
    fork
      begin
        repeat (4) @(posedge hclk);
        #1;
        while (watching) begin
          if (irq !== 1'b1) low_edges++;
          @(posedge hclk);
          #1;
        end
      end
    join_none
    #(RESET_NS);
    rst_n = 1'b1;

    // first accepted address phase, h0+2
    @(posedge hclk);
    reg_read(ADDR_IRQ_EN, value);
    if ((value & 32'h7F) !== enable)
      fail($sformatf("IRQ_EN reads %08h after a core reset, expected %08h", value, enable));
    check_status_bit(STATUS_CORE_RESET, 1'b1, "core_reset after the core reset");
    watching = 1'b0;
    if (low_edges != 0)
      fail($sformatf("irq low at %0d hclk edges between the fourth after the core reset and the clear of core_reset",
                     low_edges));
    reg_write(ADDR_STATUS, 32'h1 << STATUS_CORE_RESET);
    check_irq(1'b0, "after core_reset was cleared");

    // a dropped bin raises irq with the enable kept through the reset
    @(negedge clk);
    sp_valid[0] = 1'b1;
    sp_sop[0] = 1'b1;
    @(negedge clk);
    clear_inputs();
    reg_check(ADDR_CNT_DROPPED_BINS, 32'd1, '1, "CNT_DROPPED_BINS after a bin before any strobe");
    check_irq(1'b1, "with bins_dropped enabled before the core reset");
    clear_status_bit(STATUS_BINS_DROPPED, "bins_dropped");
    check_irq(1'b0, "after bins_dropped was cleared");

    // a fabric reset clears the enables
    reset_pulse(1'b0, 1'b1, RESET_NS);
    wait_fabric_release();
    reg_check(ADDR_IRQ_EN, 32'h0, 32'h7F, "IRQ_EN after a fabric reset");
    check_irq(1'b0, "after a fabric reset, with core_reset set and IRQ_EN cleared");
    clear_status_bit(STATUS_CORE_RESET, "core_reset");
  endtask

  // FABRIC RESET
  // Writes to the shadow codes are cut by fabric resets while the core streams on. A cut
  // write lands whole or not at all, and no other register changes.
  task automatic test_reset_fabric();
    logic [31:0] code_model [4];
    int landed;
    int lost;

    load_case("workload");
    loop_traffic = case_ctrl[1];
    program_case();
    play_case(case_strobes, 0, 0);
    for (int k = 0; k < 4; k++) code_model[k] = case_code[k];
    landed = 0;
    lost = 0;

    for (int i = 0; i < 16; i++) begin
      int k;
      bit write;
      bit error;
      bit aborted;
      bit cut_error;
      bit cut_aborted;
      logic [31:0] value;
      logic [31:0] data;
      real delay;
      reg_write(ADDR_IRQ_EN, 32'(1 + random_below(127)));
      repeat (60 + random_below(200)) @(negedge clk);
      k = random_below(4);
      value = random32();
      write = (i % 5 != 4);
      delay = real'(i) * 10.0 + real'(random_below(1000)) / 100.0;
      fork
        ahb_transfer(write, ADDR_CODE + 16'(4 * k), value, 3'd2, data, cut_error, cut_aborted);
        begin
          #(delay);
          reset_pulse(1'b0, 1'b1, RESET_NS);
        end
      join
      if (!cut_aborted && cut_error) fail("transfer answered ERROR before a fabric reset");
      if (!cut_aborted && !write && data !== code_model[k]) fail("read before a fabric reset returned wrong data");

      // first accepted cycle
      wait_fabric_release();
      ahb_transfer(1'b0, ADDR_CODE + 16'(4 * k), 32'h0, 3'd2, data, error, aborted);
      if (error || aborted) fail("first access after a fabric reset not taken");
      if (write && !cut_aborted && data !== value) fail("write completed before a fabric reset was lost");
      if (data !== code_model[k] && !(write && data === value))
        fail($sformatf("CODE%0d reads %08h after a fabric reset, expected %08h or %08h", k, data, code_model[k], value));
      if (write) begin
        if (data === value && data !== code_model[k]) landed++;
        else lost++;
      end
      code_model[k] = data;
      for (int j = 0; j < 4; j++)
        reg_check(ADDR_CODE + 16'(4 * j), code_model[j], '1, $sformatf("CODE%0d after a fabric reset", j));
      reg_check(ADDR_LOOP, case_loop, LOOP_MASK, "LOOP after a fabric reset");
      reg_check(ADDR_CTRL, case_ctrl, 32'h3, "CTRL after a fabric reset");
      reg_check(ADDR_IRQ_EN, 32'h0, 32'h7F, "IRQ_EN after a fabric reset");
    end
    $display("writes cut by a fabric reset: %0d landed, %0d not", landed, lost);
    if (landed == 0 || lost == 0) fail("fabric resets never saw one of the outcomes");

    wait (traffic_done);
    wait_blocks(case_strobes, 2 * chirp_cycles);
    check_blocks(case_strobes);
    check_counters(0, 0);
    check_skipped();
    check_final_table();
  endtask

  // BOTH RESETS
  // From a random state, each reset alone and both together at the minimum length, at every
  // clk cycle of a register write crossing between the clocks.
  task automatic test_reset_both();
    logic [31:0] code_model [4];
    logic [31:0] loop_model;
    int stop_at;

    load_case("workload");
    loop_traffic = case_ctrl[1];
    program_case();
    ready_mode = 1;
    ready_percent = 20 + random_below(80);
    play_case(case_strobes, 0, 0);
    stop_at = strobe_time(1) + random_below(2 * chirp_cycles);
    while (core_time() < stop_at) @(negedge clk);
    stream_compare = 1'b0;
    traffic_stop = 1'b1;
    for (int k = 0; k < 4; k++) code_model[k] = case_code[k];
    loop_model = case_loop;

    for (int offset = 0; offset < 24; offset++)
      for (int kind = 0; kind < 3; kind++) begin
        bit core;
        bit fabric;
        bit error;
        bit aborted;
        bit cut_error;
        bit cut_aborted;
        int k;
        logic [31:0] value;
        logic [31:0] data;
        real assert_time;
        core = (kind != 1);
        fabric = (kind != 0);
        k = random_below(4);
        value = random32();
        fork
          ahb_transfer(1'b1, ADDR_CODE + 16'(4 * k), value, 3'd2, data, cut_error, cut_aborted);
          begin
            repeat (offset) @(posedge clk);
            #(real'(random_below(int'(200.0 * clk_half_ns))) / 100.0);
            assert_time = $realtime;
            if (kind == 2 && random_below(2) == 1) begin
              real skew;
              skew = real'(random_below(3000)) / 100.0;
              fork
                reset_pulse(1'b1, 1'b0, RESET_NS);
                begin
                  #(skew);
                  reset_pulse(1'b0, 1'b1, RESET_NS);
                end
              join
            end else begin
              reset_pulse(core, fabric, RESET_NS);
            end
          end
        join
        if (kind == 0 && !cut_aborted && !cut_error && done_time > assert_time + 3.0 * hclk_period_ns)
          fail($sformatf("write completed OKAY %0.1f ns into a core reset", done_time - assert_time));

        wait_fabric_release();
        ahb_transfer(1'b0, ADDR_CODE + 16'(4 * k), 32'h0, 3'd2, data, error, aborted);
        if (error || aborted) fail($sformatf("first access after reset kind %0d at offset %0d not taken", kind, offset));
        if (core) begin
          for (int j = 0; j < 4; j++) code_model[j] = 32'h0;
          loop_model = LOOP_RESET;
          if (data !== 32'h0) fail($sformatf("CODE%0d reads %08h after a core reset", k, data));
          clear_status_bit(STATUS_CORE_RESET, "core_reset");
          reg_check(ADDR_CTRL, 32'h0, 32'h3, "CTRL after a core reset");
        end else begin
          if (data !== code_model[k] && data !== value)
            fail($sformatf("CODE%0d reads %08h after a fabric reset, expected %08h or %08h", k, data,
                           code_model[k], value));
          if (!cut_aborted && data !== value) fail("write completed before a fabric reset was lost");
          code_model[k] = data;
        end
        for (int j = 0; j < 4; j++)
          reg_check(ADDR_CODE + 16'(4 * j), code_model[j], '1, $sformatf("CODE%0d after reset kind %0d", j, kind));
        reg_check(ADDR_LOOP, loop_model, LOOP_MASK, "LOOP after a reset");
        if (random_below(4) == 0) begin
          loop_model = {20'h0, 4'(random32()), 4'h0, 4'(random32())};
          reg_write(ADDR_LOOP, loop_model);
        end
      end

    // both at the minimum length, then a checked chirp
    #(real'(random_below(2000)) / 100.0);
    reset_pulse(1'b1, 1'b1, RESET_NS);
    wait_fabric_release();
    repeat (2) @(posedge hclk);
    clear_status_bit(STATUS_CORE_RESET, "core_reset");
    clear_stream_record();
    ready_mode = 1;
    program_case();
    play_case(2, 0, 1);
    reg_check(ADDR_CNT_CHIRPS, 32'd2, '1, "CNT_CHIRPS after the checked chirp");
  endtask

  // LANE ARITHMETIC
  // The lane's numerics, bit exact, for the synthetic spectrum below. The transform works
  // in place on module arrays, because some simulators mishandle array arguments.
  // Loop bounds are variables so that the arithmetic is not unrolled at build time.
  int points = 32;
  int ways = 4;
  int entries = TARGETS;
  int rotator_size = 256;
  int stage_re [32];
  int stage_im [32];
  int work_re [32];
  int work_im [32];
  int sample_re [32];
  int sample_im [32];
  int twiddle_re [32];
  int twiddle_im [32];
  int rotator_c [256];
  int rotator_s [256];

  function automatic int q14(input real value);
    real scaled;
    scaled = 16384.0 * value;
    return (scaled >= 0.0) ? int'($floor(scaled + 0.5)) : -int'($floor(-scaled + 0.5));
  endfunction

  function automatic int sat16(input int value);
    return (value > 32767) ? 32767 : (value < -32768) ? -32768 : value;
  endfunction

  task automatic make_tables();
    for (int k = 0; k < points; k++) begin
      twiddle_re[k] = q14($cos(2.0 * 3.14159265358979 * real'(k) / 32.0));
      twiddle_im[k] = q14(-$sin(2.0 * 3.14159265358979 * real'(k) / 32.0));
    end
    for (int i = 0; i < rotator_size; i++) begin
      rotator_c[i] = q14($cos(2.0 * 3.14159265358979 * real'(i) / 256.0));
      rotator_s[i] = q14($sin(2.0 * 3.14159265358979 * real'(i) / 256.0));
    end
  endtask

  function automatic int bitrev5(input int i);
    return {i[0], i[1], i[2], i[3], i[4]};
  endfunction

  function automatic void radix4(input int i0, input int i1, input int i2, input int i3, input int step);
    int order [4] = '{0, 2, 1, 3};
    int index [4];
    int a_re [4];
    int a_im [4];
    int out_re [4];
    int out_im [4];
    index = '{i0, i1, i2, i3};
    a_re[0] = (stage_re[i0] + stage_re[i2]) >>> 1;
    a_im[0] = (stage_im[i0] + stage_im[i2]) >>> 1;
    a_re[1] = (stage_re[i0] - stage_re[i2]) >>> 1;
    a_im[1] = (stage_im[i0] - stage_im[i2]) >>> 1;
    a_re[2] = (stage_re[i1] + stage_re[i3]) >>> 1;
    a_im[2] = (stage_im[i1] + stage_im[i3]) >>> 1;
    a_re[3] = (stage_re[i1] - stage_re[i3]) >>> 1;
    a_im[3] = (stage_im[i1] - stage_im[i3]) >>> 1;
    out_re[0] = (a_re[0] + a_re[2]) >>> 1;
    out_im[0] = (a_im[0] + a_im[2]) >>> 1;
    out_re[1] = (a_re[0] - a_re[2]) >>> 1;
    out_im[1] = (a_im[0] - a_im[2]) >>> 1;

    // minus j: (im, -re)
    out_re[2] = (a_re[1] + a_im[3]) >>> 1;
    out_im[2] = (a_im[1] - a_re[3]) >>> 1;
    out_re[3] = (a_re[1] - a_im[3]) >>> 1;
    out_im[3] = (a_im[1] + a_re[3]) >>> 1;

    for (int m = 0; m < ways; m++) begin
      int w_re;
      int w_im;
      w_re = twiddle_re[step * order[m]];
      w_im = twiddle_im[step * order[m]];
      stage_re[index[m]] = sat16((out_re[m] * w_re - out_im[m] * w_im) >>> 14);
      stage_im[index[m]] = sat16((out_re[m] * w_im + out_im[m] * w_re) >>> 14);
    end
  endfunction

  // Forward transform of work_re/work_im, in place, output in natural order.
  function automatic void fft32();
    stage_re = work_re;
    stage_im = work_im;
    for (int n = 0; n < points / 4; n++) radix4(n, n + 8, n + 16, n + 24, n);
    for (int base = 0; base < points; base += 8)
      for (int n = 0; n < points / 16; n++) radix4(base + n, base + n + 2, base + n + 4, base + n + 6, 4 * n);
    for (int i = 0; i < points / 2; i++) begin
      work_re[bitrev5(2 * i)] = (stage_re[2 * i] + stage_re[2 * i + 1]) >>> 1;
      work_im[bitrev5(2 * i)] = (stage_im[2 * i] + stage_im[2 * i + 1]) >>> 1;
      work_re[bitrev5(2 * i + 1)] = (stage_re[2 * i] - stage_re[2 * i + 1]) >>> 1;
      work_im[bitrev5(2 * i + 1)] = (stage_im[2 * i] - stage_im[2 * i + 1]) >>> 1;
    end
  endfunction

  // Inverse transform of the window around range_bin into sample_re/sample_im.
  function automatic void time_samples(input logic [7:0] range_bin);
    for (int j = 0; j < points; j++) begin
      logic [31:0] word;
      word = synthetic[8'(range_bin - 8'd16 + 8'(j))];
      work_re[j] = int'(signed'(word[31:16]));
      work_im[j] = sat16(-int'(signed'(word[15:0])));
    end
    fft32();
    for (int n = 0; n < points; n++) begin
      sample_re[n] = work_re[n];
      sample_im[n] = sat16(-work_im[n]);
    end
  endfunction

  // Kept bin k of one transmitter in one pass, as a stream word half.
  function automatic logic [31:0] kept_word(input logic [15:0] slope, input logic [31:0] code, input int k);
    for (int n = 0; n < points; n++) begin
      logic [15:0] phase;
      int c;
      int s;
      phase = 16'(slope * 16'(n));
      c = rotator_c[phase[15:8]];
      s = rotator_s[phase[15:8]];
      work_re[n] = sat16((sample_re[n] * c + sample_im[n] * s) >>> 14);
      work_im[n] = sat16((sample_im[n] * c - sample_re[n] * s) >>> 14);
      if (code[n]) begin
        work_re[n] = sat16(-work_re[n]);
        work_im[n] = sat16(-work_im[n]);
      end
    end
    fft32();
    return {16'(work_re[15 + k]), 16'(work_im[15 + k])};
  endfunction

  // Compares one captured block with the arithmetic, at the given second-pass slopes.
  task automatic check_block_words(input int chirp, input logic [7:0] range_bin [TARGETS],
                                   input logic [15:0] slope [TARGETS], input logic [31:0] code [4]);
    int wrong;
    wrong = 0;
    make_tables();
    for (int p = 0; p < entries; p++) begin
      int entry;
      entry = (p % LANES) * 8 + p / LANES;
      time_samples(range_bin[entry]);
      for (int tx = 0; tx < ways; tx++)
        for (int k = 0; k < ways; k++) begin
          logic [31:0] want;
          want = kept_word(slope[entry], code[tx], k);
          for (int r = 0; r < ways; r++) begin
            logic [31:0] seen;
            seen = captured[chirp][1 + 32 * p + 8 * tx + 2 * k + r / 2][32 * (r % 2) +: 32];
            if (seen !== want) begin
              wrong++;
              if (wrong <= 4)
                fail($sformatf("chirp %0d entry %0d tx %0d bin %0d rx%0d: %08h, expected %08h",
                               chirp, entry, tx, k, r, seen, want));
            end
          end
        end
    end
    if (wrong > 4) fail($sformatf("chirp %0d: %0d result words wrong in all", chirp, wrong));
  endtask

  // LOOP FILTER FROM THE STREAM
  // One spectrum goes to all four receivers. Round A runs with the loop disabled, so its
  // results are exactly the first-pass peaks of round B, which reads the same spectrum
  // with the same slopes. The table after round B is worked out from round A's block, and
  // every result word of both rounds is compared with the lane arithmetic above.
  logic [31:0] synthetic [256];

  function automatic logic [15:0] clip16(input real value);
    if (value >= 32767.0) return 16'h7FFF;
    if (value <= -32768.0) return 16'h8000;
    return 16'(int'(value));
  endfunction

  // Power of the halved step from the previous kept bin, each part rounded up and clipped.
  function automatic longint step_power(input logic [31:0] word, input logic [31:0] previous);
    longint total;
    total = 0;
    for (int part = 0; part < 2; part++) begin
      longint step;
      step = longint'(signed'(word[16 * part +: 16])) - longint'(signed'(previous[16 * part +: 16]));
      step = (step + 1) >>> 1;
      if (step > 32767) step = 32767;
      total += step * step;
    end
    return total;
  endfunction

  // Lane 0 windows hold one peak each, 3 dB apart, between neighbours in antiphase, so
  // that Psum's leading one steps bit by bit from 25 down. Lane 1 windows lie on a tone
  // clipped at full scale, whose inverse transform reaches -32768 in the imaginary part
  // before the output conjugate.
  task automatic make_synthetic(output logic [7:0] range_bin [TARGETS]);
    for (int b = 0; b < 128; b++)
      synthetic[b] = {16'(random_below(129) - 64), 16'(random_below(129) - 64)};
    for (int b = 128; b < 256; b++) begin
      real angle;
      angle = 2.0 * 3.14159265358979 * real'(b) / 8.0 + 3.14159265358979 / 2.0;
      synthetic[b] = {clip16(40000.0 * $cos(angle)), clip16(40000.0 * $sin(angle))};
    end
    for (int k = 0; k < 8; k++) begin
      int bin;
      logic [15:0] level;
      bin = 16 + 14 * k;
      level = 16'(((k % 2 == 0) ? 32767 : 23170) >> (k / 2));
      synthetic[bin] = {level, level};
      synthetic[bin + 1] = {16'(-level), 16'(-(level >> 1))};
      synthetic[bin - 1] = {16'(-(level >> 1)), 16'(-level)};
      range_bin[k] = 8'(bin);
    end
    for (int e = 8; e < TARGETS; e++) range_bin[e] = 8'(144 + 8 * (e - 8));
  endtask

  // A strobe, with the frame when asked, then the spectrum on all four ports with
  // gaps of their own.
  task automatic send_synthetic_chirp(input bit frame, input bit spectrum);
    int word [4];
    @(negedge clk);
    seq_frame = frame;
    seq_chirp = 1'b1;
    @(negedge clk);
    clear_inputs();
    if (!spectrum) return;
    repeat (12) @(negedge clk);
    for (int r = 0; r < 4; r++) word[r] = 0;
    for (int t = 0; word[0] < 256 || word[1] < 256 || word[2] < 256 || word[3] < 256; t++) begin
      for (int r = 0; r < 4; r++) begin
        if (word[r] < 256 && (t + 5 * r) % 37 != 0) begin
          sp_valid[r] = 1'b1;
          sp_sop[r] = (word[r] == 0);
          sp_data[r] = synthetic[word[r]];
          word[r]++;
        end else begin
          sp_valid[r] = 1'b0;
          sp_sop[r] = 1'b0;
          sp_data[r] = random32();
        end
      end
      @(negedge clk);
    end
    clear_inputs();
  endtask

  task automatic wait_block(input int chirp, input string what);
    for (int waited = 0; waited < 8000 && (chirp_seen[chirp] == 0 || in_block); waited++) @(posedge clk);
    if (chirp_seen[chirp] != 1 || in_block || header_seen[chirp][55:40] !== 16'(TARGETS))
      fail($sformatf("%s: %0d blocks for chirp %0d, header %016h", what, chirp_seen[chirp], chirp, header_seen[chirp]));
  endtask

  task automatic check_loop_filter();
    logic [7:0] range_bin [TARGETS];
    logic [15:0] slope [TARGETS];
    logic [15:0] corrected [TARGETS];
    logic [31:0] state [TARGETS];
    logic [31:0] code [4];
    logic [31:0] value;
    int kp_shift;
    int ki_shift;
    int lowest;
    int highest;
    logic [39:0] leads_seen;
    int start;

    reset_pulse(1'b1, 1'b0, RESET_NS);
    wait_fabric_release();
    repeat (2) @(posedge hclk);
    clear_status_bit(STATUS_CORE_RESET, "core_reset");
    clear_stream_record();
    stream_compare = 1'b0;
    capture_blocks = 1'b1;
    lockstep_check = 1'b1;
    loop_traffic = 1'b1;

    // set-up with the loop disabled
    make_synthetic(range_bin);
    kp_shift = random_below(7);
    ki_shift = random_below(7);
    code[0] = 32'h0000_0000;
    code[1] = 32'hFFFF_FFFF;
    code[2] = 32'h8000_0001;
    code[3] = random32();
    reg_write(ADDR_LOOP, {20'h0, 4'(ki_shift), 4'h0, 4'(kp_shift)});
    for (int k = 0; k < 4; k++) reg_write(ADDR_CODE + 16'(4 * k), code[k]);
    reg_write(ADDR_COMMIT, 32'h1);
    for (int e = 0; e < TARGETS; e++) begin
      slope[e] = 16'(random_below(601) - 300);
      reg_write(entry_address(e, 0), {1'b1, 23'h0, range_bin[e]});
      reg_write(entry_address(e, 1), {16'h0, slope[e]});
    end
    reg_write(ADDR_CTRL, 32'h1);

    // round A over chirp 0, while chirp 1 brings the same spectrum
    start = int'(cycle);
    send_synthetic_chirp(1'b1, 1'b1);
    while (int'(cycle) < start + 2662) @(negedge clk);
    send_synthetic_chirp(1'b0, 1'b1);
    wait_block(0, "round with the loop disabled");
    for (int e = 0; e < TARGETS; e++) begin
      reg_read(entry_address(e, 2), state[e]);
      reg_check(entry_address(e, 1), {16'h0, slope[e]}, 32'hFFFF, $sformatf("ENTRY_SLOPE(%0d) with the loop disabled", e));
    end

    // round B over chirp 1 with the loop on
    reg_write(ADDR_CTRL, 32'h3);
    send_synthetic_chirp(1'b0, 1'b0);
    wait_block(1, "round with the loop enabled");
    reg_write(ADDR_CTRL, 32'h0);
    capture_blocks = 1'b0;
    lockstep_check = 1'b0;

    // estimator and filter arithmetic on round A's peaks
    lowest = 64;
    highest = -1;
    leads_seen = '0;
    for (int p = 0; p < TARGETS; p++) begin
      int entry;
      int lead;
      longint difference_sum;
      longint power_sum;
      longint reciprocal;
      longint product;
      int error;
      int delta;
      logic [15:0] new_slope;
      entry = (p % LANES) * 8 + p / LANES;
      difference_sum = 0;
      power_sum = 0;
      for (int tx = 0; tx < 4; tx++)
        for (int r = 0; r < 4; r++) begin
          logic [31:0] kept [3];
          for (int b = 0; b < 3; b++)
            kept[b] = captured[0][1 + 32 * p + 8 * tx + 2 * b + r / 2][32 * (r % 2) +: 32];
          difference_sum += step_power(kept[2], kept[1]) - step_power(kept[1], kept[0]);
          power_sum += step_power(kept[2], kept[1]) + step_power(kept[1], kept[0]);
        end
      error = 0;
      if (power_sum != 0) begin
        int mantissa;
        lead = 0;
        for (int j = 0; j < 40; j++)
          if ((power_sum >> j) != 0) lead = j;
        mantissa = (lead >= 5) ? int'((power_sum >> (lead - 5)) & 31) : int'((power_sum << (5 - lead)) & 31);
        reciprocal = (2 * 2097152 + longint'(32 + mantissa)) / longint'(2 * (32 + mantissa));
        if (reciprocal > 65535) reciprocal = 65535;
        product = (difference_sum * reciprocal) >>> (lead + 5);
        error = (product > 32767) ? 32767 : (product < -32768) ? -32768 : int'(product);
        if (lead < lowest) lowest = lead;
        if (lead > highest) highest = lead;
        leads_seen[lead] = 1'b1;
      end
      delta = ((error - int'(signed'(state[entry][15:0]))) >>> kp_shift) + (error >>> ki_shift);
      new_slope = 16'(int'(slope[entry]) + delta);
      reg_check(entry_address(entry, 2), 32'(16'(error)), 32'hFFFF,
                $sformatf("ENTRY_STATE(%0d) after one update, Psum leading one %0d", entry, lead));
      corrected[entry] = new_slope;
      reg_check(entry_address(entry, 1), {16'h0, new_slope}, 32'hFFFF,
                $sformatf("ENTRY_SLOPE(%0d) after one update, error %0d", entry, error));
    end
    check_block_words(0, range_bin, slope, code);
    check_block_words(1, range_bin, corrected, code);
    $display("loop filter: %0d updates checked, Psum leading one %0d to %0d, kp_shift %0d, ki_shift %0d, %0d words in lockstep",
             TARGETS, lowest, highest, kp_shift, ki_shift, lockstep_words);
    if (!(&leads_seen[25:18])) fail($sformatf("Psum leading ones %b, not every bit from 18 to 25", leads_seen[36:0]));
    reg_check(ADDR_CNT_SKIPPED, 32'h0, '1, "CNT_SKIPPED after the checked updates");
  endtask
