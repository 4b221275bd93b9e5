// Target table with host, dispatch and loop-filter ports.
module top_targets
  import cdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // HOST PORT
  input  logic        host_write,
  input  logic [4:0]  host_entry,
  input  logic [1:0]  host_field,        // 0 control, 1 slope, 2 state
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,

  // DISPATCH PORT
  output logic [TARGETS-1:0] entry_valid,
  input  logic [4:0]  dispatch_entry,
  input  logic        dispatch_clear,
  output logic [7:0]  dispatch_bin,
  output logic [15:0] dispatch_slope,

  // LOOP FILTER PORT
  input  logic [4:0]  loop_entry,
  output logic [15:0] loop_slope,
  output logic [15:0] loop_state,
  output logic        loop_host_written,
  input  logic        loop_write,
  input  logic [15:0] loop_slope_new,
  input  logic [15:0] loop_state_new
);

  // INDEXES
  localparam int ENTRY_BITS = $clog2(TARGETS);

  logic [ENTRY_BITS-1:0] host_slot;
  logic [ENTRY_BITS-1:0] dispatch_slot;
  logic [ENTRY_BITS-1:0] loop_slot;

  assign host_slot = host_entry[ENTRY_BITS-1:0];
  assign dispatch_slot = dispatch_entry[ENTRY_BITS-1:0];
  assign loop_slot = loop_entry[ENTRY_BITS-1:0];

  logic unused_wdata;

  assign unused_wdata = ^host_wdata[30:16];

  // STORAGE
  logic [7:0]  range_bin [TARGETS];
  logic [15:0] slope [TARGETS];
  logic [15:0] state [TARGETS];
  logic [TARGETS-1:0] host_written;

  // ENTRIES
  for (genvar e = 0; e < TARGETS; e++) begin : g_entry
    logic host_ctrl;
    logic host_slope;
    logic update;
    logic entry_clk;
    logic        valid_q;
    logic [7:0]  bin_q;
    logic [15:0] slope_q;
    logic [15:0] state_q;
    logic        written_q;

    assign host_ctrl = host_write && host_entry == 5'(e) && host_field == 2'd0;
    assign host_slope = host_write && host_entry == 5'(e) && host_field == 2'd1;

    // A host write to the entry in the same cycle, or one made since the
    // entry was last dispatched, discards the loop update.
    assign update = loop_write && loop_entry == 5'(e) && !host_ctrl && !host_slope && !written_q;

    // The gate is open during reset, so that a simulator that starts with
    // the reset already low still clears the entry.
    cdm_clkgate u_gate (
      .clk         (clk),
      .enable      (host_ctrl || host_slope || update || !rst_core_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        valid_q <= 1'b0;
        bin_q <= '0;
        slope_q <= '0;
        state_q <= '0;
      end else begin
        if (host_ctrl) begin
          valid_q <= host_wdata[31];
          bin_q <= host_wdata[7:0];
        end
        if (host_slope) begin
          slope_q <= host_wdata[15:0];
        end else if (update) begin
          slope_q <= loop_slope_new;
        end
        if (update) begin
          state_q <= loop_state_new;
        end
      end
    end

    // Dispatch clears the flag, but a host write in the same cycle keeps it,
    // because the descriptor then carried the old values.
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        written_q <= 1'b0;
      end else if (host_ctrl || host_slope) begin
        written_q <= 1'b1;
      end else if (dispatch_clear && dispatch_entry == 5'(e)) begin
        written_q <= 1'b0;
      end
    end

    assign entry_valid[e] = valid_q;
    assign range_bin[e] = bin_q;
    assign slope[e] = slope_q;
    assign state[e] = state_q;
    assign host_written[e] = written_q;
  end

  // READ PORTS
  always_comb begin
    host_rdata = '0;
    if (host_entry < 5'(TARGETS)) begin
      case (host_field)
        2'd0: host_rdata = {entry_valid[host_slot], 23'd0, range_bin[host_slot]};
        2'd1: host_rdata = {16'd0, slope[host_slot]};
        2'd2: host_rdata = {16'd0, state[host_slot]};
        default: host_rdata = '0;
      endcase
    end
  end

  assign dispatch_bin = range_bin[dispatch_slot];
  assign dispatch_slope = slope[dispatch_slot];

  assign loop_slope = slope[loop_slot];
  assign loop_state = state[loop_slot];
  // A host write to the entry in the update's own cycle discards the update too, so it
  // counts as host-written for the skip.
  assign loop_host_written = host_written[loop_slot]
                          || (host_write && host_entry == loop_entry && host_field[1] == 1'b0);

endmodule
