// Core-side registers, configuration commit, status and counters.
module top_regs
  import cdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // REGISTER ACCESS
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // TARGET TABLE HOST PORT
  output logic        table_host_write,
  output logic [4:0]  table_host_entry,
  output logic [1:0]  table_host_field,
  output logic [31:0] table_host_wdata,
  input  logic [31:0] table_host_rdata,

  // CONTROL
  output logic        run,
  output logic        loop_enable,
  output logic [3:0]  kp_shift,
  output logic [3:0]  ki_shift,

  // COMMIT
  input  logic        frame_strobe,
  input  logic [1:0]  set_busy,
  input  logic        config_busy,
  output logic        commit_take,
  output logic        active_set,
  output logic [31:0] code_active [TX],

  // EVENTS
  input  logic [31:0] chirp_count,
  input  logic        overrun,
  input  logic        count_dropped,
  input  logic        count_skipped,
  input  logic        estimator_misaligned,
  input  logic        packer_misaligned,
  input  logic [2:0]  bins_dropped,
  input  logic [7:0]  loop_max,
  input  logic [10:0] fifo_level,

  // STATUS LEVELS FOR THE INTERRUPT
  output logic [6:1]  status_levels
);

  localparam logic [31:0] ID_VALUE = {16'hCD40, 8'(LANES), 8'h01};
  localparam logic [11:0] LOOP_RESET = 12'h302;

  // DECODE
  logic       host_write;
  logic       table_select;
  logic [5:0] word;
  logic [8:4]  entry_offset;

  assign host_write = reg_access && reg_write;
  assign table_select = reg_addr[11:8] != 4'd0;
  assign word = reg_addr[7:2];
  assign entry_offset = reg_addr[8:4] - 5'h10;

  assign table_host_entry = entry_offset;
  assign table_host_field = reg_addr[3:2];
  assign table_host_wdata = reg_wdata;
  assign table_host_write = host_write && table_select && reg_addr[3:2] != 2'd2;

  logic write_ctrl;
  logic write_status;
  logic write_commit;
  logic write_loop;
  logic [TX-1:0] write_code;

  assign write_ctrl = host_write && !table_select && word == 6'h01;
  assign write_status = host_write && !table_select && word == 6'h02;
  assign write_commit = host_write && !table_select && word == 6'h04 && reg_wdata[0];
  assign write_loop = host_write && !table_select && word == 6'h05;

  always_comb begin
    for (int k = 0; k < TX; k++) begin
      write_code[k] = host_write && !table_select && word == 6'(8 + k);
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run <= 1'b0;
      loop_enable <= 1'b0;
    end else if (write_ctrl) begin
      run <= reg_wdata[0];
      loop_enable <= reg_wdata[1];
    end
  end

  // SHADOW CONFIGURATION
  logic        shadow_clk;
  logic [11:0] loop_shadow;
  logic [31:0] code_shadow [TX];

  // The gates stay open during reset, so that the loop gains take their
  // non-zero reset value in a simulator that starts with the reset low.
  cdm_clkgate u_shadow_gate (
    .clk         (clk),
    .enable      (write_loop || |write_code || !rst_core_n),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      loop_shadow <= LOOP_RESET;
      for (int k = 0; k < TX; k++) begin
        code_shadow[k] <= '0;
      end
    end else begin
      if (write_loop) begin
        loop_shadow <= {reg_wdata[11:8], 4'd0, reg_wdata[3:0]};
      end
      for (int k = 0; k < TX; k++) begin
        if (write_code[k]) begin
          code_shadow[k] <= reg_wdata;
        end
      end
    end
  end

  // COMMIT
  // A COMMIT write in the cycle of seq_frame is seen only at the next frame,
  // because the frame tests the pending flag as it stood before that cycle.
  logic commit_pending;

  assign commit_take = frame_strobe && commit_pending && !set_busy[!active_set] && !config_busy;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      commit_pending <= 1'b0;
      active_set <= 1'b0;
    end else begin
      if (write_commit) begin
        commit_pending <= 1'b1;
      end else if (commit_take) begin
        commit_pending <= 1'b0;
      end
      if (commit_take) begin
        active_set <= !active_set;
      end
    end
  end

  // ACTIVE CONFIGURATION
  logic        active_clk;
  logic [11:0] loop_active;

  cdm_clkgate u_active_gate (
    .clk         (clk),
    .enable      (commit_take || !rst_core_n),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      loop_active <= LOOP_RESET;
      for (int k = 0; k < TX; k++) begin
        code_active[k] <= '0;
      end
    end else if (commit_take) begin
      loop_active <= loop_shadow;
      for (int k = 0; k < TX; k++) begin
        code_active[k] <= code_shadow[k];
      end
    end
  end

  assign kp_shift = loop_active[3:0];
  assign ki_shift = loop_active[11:8];

  // STATUS
  // An event in the cycle of a write-one-to-clear keeps its bit set.
  logic [6:2] status_sticky;
  logic [6:2] status_event;
  logic [6:0] status_core;

  assign status_event[2] = count_dropped;
  assign status_event[3] = overrun;
  assign status_event[4] = bins_dropped != 3'd0;
  assign status_event[5] = count_skipped;
  assign status_event[6] = estimator_misaligned || packer_misaligned;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_sticky <= '0;
    end else begin
      for (int b = 2; b <= 6; b++) begin
        if (status_event[b]) begin
          status_sticky[b] <= 1'b1;
        end else if (write_status && reg_wdata[b]) begin
          status_sticky[b] <= 1'b0;
        end
      end
    end
  end

  assign status_core = {status_sticky, commit_pending, 1'b0};

  // The fabric side masks the levels with IRQ_EN.
  assign status_levels = status_core[6:1];

  // COUNTERS
  logic [31:0] count_dropped_chirps;
  logic [31:0] count_skipped_updates;
  logic [31:0] count_misaligned;
  logic [31:0] count_dropped_bins;
  logic [31:0] count_overruns;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count_dropped_chirps <= '0;
      count_skipped_updates <= '0;
      count_misaligned <= '0;
      count_dropped_bins <= '0;
      count_overruns <= '0;
    end else begin
      count_dropped_chirps <= count_dropped_chirps + 32'(count_dropped);
      count_skipped_updates <= count_skipped_updates + 32'(count_skipped);
      count_misaligned <= count_misaligned + 32'(estimator_misaligned) + 32'(packer_misaligned);
      count_dropped_bins <= count_dropped_bins + 32'(bins_dropped);
      count_overruns <= count_overruns + 32'(overrun);
    end
  end

  // READ
  always_comb begin
    reg_rdata = '0;
    if (table_select) begin
      reg_rdata = table_host_rdata;
    end else begin
      case (word)
        6'h00: reg_rdata = ID_VALUE;
        6'h01: reg_rdata = {30'd0, loop_enable, run};
        6'h02: reg_rdata = {23'd0, active_set, 1'b0, status_core};
        6'h05: reg_rdata = {20'd0, loop_shadow};
        6'h08, 6'h09, 6'h0A, 6'h0B: reg_rdata = code_shadow[word[1:0]];
        6'h0D: reg_rdata = {20'd0, loop_active};
        6'h10, 6'h11, 6'h12, 6'h13: reg_rdata = code_active[word[1:0]];
        6'h14: reg_rdata = chirp_count;
        6'h15: reg_rdata = count_dropped_chirps;
        6'h16: reg_rdata = count_skipped_updates;
        6'h17: reg_rdata = count_misaligned;
        6'h18: reg_rdata = count_dropped_bins;
        6'h19: reg_rdata = count_overruns;
        6'h1A: reg_rdata = {24'd0, loop_max};
        6'h1B: reg_rdata = {21'd0, fifo_level};
        default: reg_rdata = '0;
      endcase
    end
  end

endmodule
