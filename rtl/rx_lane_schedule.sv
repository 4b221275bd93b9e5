// Slot counter, target records and slope registers of one lane.
module rx_lane_schedule
  import cdm_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        descriptor_write,
  input  logic        slope_write,
  input  logic [5:0]  command_addr,
  input  logic [31:0] command_data,
  input  logic [CHIRP_SLOTS-1:0] complete,
  output logic [8:0]  slot,             // slot cycle 0 to 287
  output logic        fetch_start,      // a target was taken at slot cycle 112
  output logic [2:0]  fetch_chirp,
  output logic [7:0]  fetch_bin,
  output logic        fetch_valid,      // target n+2, from slot cycle 113
  output logic [2:0]  fetch_index,
  output logic        fetch_flag,
  output logic        first_valid,      // target n+1, from slot cycle 287
  output logic [2:0]  first_index,
  output logic [15:0] first_slope,
  output logic        first_set,
  output logic        first_flag,
  output logic        second_valid,     // target n, from slot cycle 287
  output logic [2:0]  second_index,
  output logic        second_set,
  output logic        second_flag,
  output logic [15:0] second_slope,     // from slot cycle 160
  output logic        incomplete,
  output logic        slope_ignored
);

  localparam logic [8:0] LAST_CYCLE = 9'(SLOT_CYCLES - 1);
  localparam logic [8:0] START_CYCLE = 9'((SLOT_CYCLES - LANE * LANE_OFFSET) % SLOT_CYCLES);
  localparam logic [8:0] TAKE_CYCLE = 9'd112;
  localparam logic [8:0] SECOND_LOAD_CYCLE = 9'd159;   // new value held from 160
  localparam logic [8:0] RECORD_SHIFT_CYCLE = 9'd286;  // records held from 287

  // SLOT COUNTER
  // Lane L reads 0 in the cycle that ends at global edge L*LANE_OFFSET, so the
  // lanes keep a fixed offset from the first cycle after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= START_CYCLE;
    end else begin
      slot <= (slot == LAST_CYCLE) ? '0 : slot + 1'b1;
    end
  end

  // NEXT DESCRIPTOR
  logic        next_valid;
  logic [2:0]  next_chirp;
  logic [2:0]  next_index;
  logic [15:0] next_slope;
  logic [7:0]  next_bin;
  logic        next_set;
  logic        take;

  assign take = (slot == TAKE_CYCLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_chirp <= '0;
      next_index <= '0;
      next_slope <= '0;
      next_bin <= '0;
      next_set <= 1'b0;
    end else if (descriptor_write) begin
      next_valid <= 1'b1;
      next_chirp <= command_addr[5:3];
      next_index <= command_addr[2:0];
      next_slope <= command_data[31:16];
      next_bin <= command_data[15:8];
      next_set <= command_data[0];
    end else if (take) begin
      next_valid <= 1'b0;
    end
  end

  assign fetch_start = take && next_valid;
  assign fetch_chirp = next_chirp;
  assign fetch_bin = next_bin;
  assign incomplete = fetch_start && !complete[next_chirp];

  // TARGET RECORDS
  // Both pass records shift at the end of the slot, after the last window read
  // of the second pass and before the first sample of the next first pass.
  logic [15:0] fetch_slope;
  logic        fetch_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_index <= '0;
      fetch_slope <= '0;
      fetch_set <= 1'b0;
      fetch_flag <= 1'b0;
    end else if (take) begin
      fetch_valid <= next_valid;
      fetch_index <= next_index;
      fetch_slope <= next_slope;
      fetch_set <= next_set;
      fetch_flag <= !complete[next_chirp];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_index <= '0;
      first_slope <= '0;
      first_set <= 1'b0;
      first_flag <= 1'b0;
    end else if (slot == RECORD_SHIFT_CYCLE) begin
      first_valid <= fetch_valid;
      first_index <= fetch_index;
      first_slope <= fetch_slope;
      first_set <= fetch_set;
      first_flag <= fetch_flag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_index <= '0;
      second_set <= 1'b0;
      second_flag <= 1'b0;
    end else if (slot == RECORD_SHIFT_CYCLE) begin
      second_valid <= first_valid;
      second_index <= first_index;
      second_set <= first_set;
      second_flag <= first_flag;
    end
  end

  // SLOPES
  // At the swap the pending register moves to the second pass and is reloaded
  // for the target whose first pass just ended. A correction for that target
  // in the same cycle replaces the reload value.
  logic        pending_valid;
  logic [2:0]  pending_index;
  logic [15:0] pending_slope;
  logic        swap;
  logic        match_current;
  logic        match_new;
  logic [15:0] corrected_slope;

  assign swap = (slot == SECOND_LOAD_CYCLE);
  assign corrected_slope = command_data[15:0];
  assign match_current = pending_valid && (command_addr[2:0] == pending_index);
  assign match_new = first_valid && (command_addr[2:0] == first_index);
  assign slope_ignored = slope_write && (swap ? !match_new : !match_current);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_index <= '0;
      pending_slope <= '0;
      second_slope <= '0;
    end else if (swap) begin
      second_slope <= pending_slope;
      pending_valid <= first_valid;
      pending_index <= first_index;
      pending_slope <= (slope_write && match_new) ? corrected_slope : first_slope;
    end else if (slope_write && match_current) begin
      pending_slope <= corrected_slope;
    end
  end

  // SECOND-PASS SLOPE CHECK
  // Checked only while reset is released and the slot counter stepped by one, so
  // that a random start state before reset, or a reset inside a pass, is not judged.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && slot > 9'd160 && $past(slot) == slot - 9'd1) begin
      assert (second_slope == $past(second_slope))
        else $error("second-pass slope changed during a second pass");
    end
  end

endmodule
