// Scan shift stimulus and chain check shared by the benches of both levels.
`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 8,
  parameter int MARGIN = 128,               // bits seen at scan_out beyond each chain's length
  parameter int MAX_CYCLES = 8192,
  parameter real PERIOD_NS = 40.0           // 25 MHz shift
) (
  output logic              shift_clock,
  output logic              reset_n,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [31:0] chain_words [CHAINS];
  int          netlist_length [CHAINS];
  bit          netlist_inverted [CHAINS];
  bit          stimulus [CHAINS][MAX_CYCLES];
  logic        observed [CHAINS][MAX_CYCLES];
  int          cycles;
  int          errors = 0;

  // CHAIN LENGTHS FROM THE NETLIST
  initial begin
    string chain_file;
    int longest;

    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "no +chains=FILE given");
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      chain_words[chain] = 'x;
    $readmemh(chain_file, chain_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain]))
        $fatal(1, "%s holds no length for chain %0d", chain_file, chain);
      netlist_inverted[chain] = chain_words[chain][31];
      netlist_length[chain] = chain_words[chain][30:0];
      if (netlist_length[chain] > longest)
        longest = netlist_length[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES)
      $fatal(1, "%0d shift cycles exceed MAX_CYCLES", cycles);
  end

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so that a chain read out
  // on another chain's port, or shifted by one place, cannot match.
  initial begin
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][cycle] = state[0];
      end
    end
  end

  // SHIFT
  // The resets are pulsed once with test mode set, so the reset pins reach
  // every register directly, and then stay high through the shift.
  initial begin
    shift_clock = 1'b0;
    reset_n = 1'b0;
    scan_in = '0;
    #(2 * PERIOD_NS);
    reset_n = 1'b1;
    #(2 * PERIOD_NS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus[chain][cycle];
      #(PERIOD_NS * 3 / 8);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
      #(PERIOD_NS / 8);
      shift_clock = 1'b1;
      #(PERIOD_NS / 2);
      shift_clock = 1'b0;
    end

    check_chains();
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  // CHAIN CHECK
  // Before the edge of cycle t, scan_out shows the bit that entered at cycle
  // t - length. The length is measured as the smallest lag (with either
  // polarity) at which every later bit matches, and must equal the netlist's.
  function automatic bit pattern_arrives(int chain, int lag, bit inverted);
    for (int cycle = lag; cycle < cycles; cycle++)
      if (observed[chain][cycle] !== (stimulus[chain][cycle - lag] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_chains;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured = -1;
      bit measured_inverted = 1'b0;
      int length = netlist_length[chain];

      for (int lag = 0; lag <= cycles - MARGIN && measured < 0; lag++)
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++)
          if (pattern_arrives(chain, lag, polarity[0])) begin
            measured = lag;
            measured_inverted = polarity[0];
          end

      if (measured == length && measured_inverted == netlist_inverted[chain]) begin
        $display("chain %0d: length %0d measured %0d%s, %0d bits checked", chain, length, measured,
                 measured_inverted ? " inverted" : "", cycles - length);
      end else begin
        errors++;
        if (measured < 0)
          $error("chain %0d: the pattern never arrives unchanged (netlist length %0d)", chain, length);
        else
          $error("chain %0d: measured length %0d%s, netlist length %0d%s", chain, measured,
                 measured_inverted ? " inverted" : "", length, netlist_inverted[chain] ? " inverted" : "");
        for (int cycle = length; cycle < cycles; cycle++)
          if (observed[chain][cycle] !== (stimulus[chain][cycle - length] ^ netlist_inverted[chain])) begin
            $display("chain %0d: first bad bit at shift cycle %0d, %b for %b", chain, cycle,
                     observed[chain][cycle], stimulus[chain][cycle - length] ^ netlist_inverted[chain]);
            break;
          end
      end
    end
  endtask

endmodule
