// Chirp sequencer that dispatches one round of target descriptors per chirp.
module top_seq
  import cdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,

  // STROBES
  input  logic        seq_frame,
  input  logic        seq_chirp,
  output logic        frame_strobe,
  output logic [31:0] chirp_count,

  // CONTROL AND CONFIGURATION SETS
  input  logic        run,
  input  logic        active_set,
  input  logic        commit_take,
  output logic [1:0]  set_busy,
  output logic        overrun,

  // TARGET TABLE
  input  logic [TARGETS-1:0] entry_valid,
  output logic [4:0]  dispatch_entry,
  output logic        dispatch_clear,
  input  logic [7:0]  dispatch_bin,
  input  logic [15:0] dispatch_slope,

  // DESCRIPTOR
  output logic        desc_valid,
  output logic [1:0]  desc_lane,
  output logic [5:0]  desc_addr,
  output logic [31:0] desc_data,
  output logic [TARGETS-1:0] stale,

  // ROUNDS FOR THE PACKER
  output logic        round_start,
  output logic [31:0] round_chirp,
  output logic [7:0]  round_targets
);

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;
  localparam logic [9:0] SET_HOLD = 10'(3 * SLOT_CYCLES + 64);

  // STROBE REGISTERS
  logic chirp_strobe;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_strobe <= 1'b0;
      chirp_strobe <= 1'b0;
    end else begin
      frame_strobe <= seq_frame;
      chirp_strobe <= seq_chirp;
    end
  end

  // CHIRP COUNT AND RECORDED SET
  // A chirp strobe in the cycle of a commit records the new set, so the
  // first chirp of a frame uses the configuration committed at that frame.
  logic previous_set;                    // set recorded by the last strobe
  logic counted;                         // chirp_count is not 0

  // The count's zero test is registered with the count, because the strobe's request
  // starts a round in the same cycle and has no time for a 32-bit compare.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      chirp_count <= '0;
      counted <= 1'b0;
      previous_set <= 1'b0;
    end else if (chirp_strobe) begin
      chirp_count <= chirp_count + 32'd1;
      counted <= chirp_count != 32'hFFFF_FFFF;
      previous_set <= active_set ^ commit_take;
    end
  end

  // SLOT COUNTER MIRROR
  // Reset to 0 on the core reset net, so it reads 0 at the first edge at
  // which the partitions capture and equals lane 0's slot cycle from then on.
  logic [8:0] slot_cycle;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_cycle <= '0;
    end else if (slot_cycle == 9'(SLOT_CYCLES - 1)) begin
      slot_cycle <= '0;
    end else begin
      slot_cycle <= slot_cycle + 9'd1;
    end
  end

  // Lane L's descriptor is loaded into the command register in the last
  // cycle of the lane's slot, so the register holds it at slot cycle 0.
  logic                 tick;
  logic [LANE_BITS-1:0] tick_lane;

  always_comb begin
    tick = 1'b0;
    tick_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_cycle == 9'((lane * LANE_OFFSET + SLOT_CYCLES - 1) % SLOT_CYCLES)) begin
        tick = 1'b1;
        tick_lane = LANE_BITS'(lane);
      end
    end
  end

  // REQUEST
  logic request;
  logic pending;
  logic [TARGETS-1:0] pending_members;
  logic [31:0] pending_chirp;
  logic        pending_set;

  assign request = chirp_strobe && run && counted;

  // ROUND START
  logic active;
  logic start;
  logic [TARGETS-1:0] start_members;
  logic [31:0] start_chirp;
  logic        start_set;

  assign start = tick && tick_lane == '0 && !active && (pending || request);
  assign start_members = pending ? pending_members : entry_valid;
  assign start_chirp = pending ? pending_chirp : chirp_count - 32'd1;
  assign start_set = pending ? pending_set : previous_set;

  // A request waits while a round dispatches. A newer request replaces a
  // waiting one and counts as an overrun.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending <= 1'b0;
      pending_members <= '0;
      pending_chirp <= '0;
      pending_set <= 1'b0;
    end else if (request && !(start && !pending)) begin
      pending <= 1'b1;
      pending_members <= entry_valid;
      pending_chirp <= chirp_count - 32'd1;
      pending_set <= previous_set;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  assign overrun = request && pending && !start;

  // ROUND STATE
  logic [TARGETS-1:0] members;
  logic [2:0]  chirp_slot;
  logic        round_set;
  logic [2:0]  index;

  logic                 dispatching;
  logic [TARGETS-1:0]   dispatch_members;
  logic [2:0]           dispatch_slot;
  logic                 dispatch_set;
  logic                 last_dispatch;

  assign dispatching = tick && (active || start);
  assign dispatch_members = start ? start_members : members;
  assign dispatch_slot = start ? start_chirp[2:0] : chirp_slot;
  assign dispatch_set = start ? start_set : round_set;
  assign dispatch_entry = 5'({tick_lane, index});
  assign last_dispatch = index == 3'd7 && tick_lane == LANE_BITS'(LANES - 1);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      members <= '0;
      chirp_slot <= '0;
      round_set <= 1'b0;
      index <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        members <= start_members;
        chirp_slot <= start_chirp[2:0];
        round_set <= start_set;
      end
      if (dispatching && tick_lane == LANE_BITS'(LANES - 1)) begin
        index <= index + 3'd1;
        if (last_dispatch) begin
          active <= 1'b0;
        end
      end
    end
  end

  // DESCRIPTOR
  assign desc_valid = dispatching && dispatch_members[$clog2(TARGETS)'(dispatch_entry)];
  assign dispatch_clear = desc_valid;
  assign desc_lane = 2'(tick_lane);
  assign desc_addr = {dispatch_slot, index};
  assign desc_data = {dispatch_slope, dispatch_bin, 7'd0, dispatch_set};

  // STALE TARGETS
  // Strobe m writes chirp slot m mod 8, so it overwrites the chirp of a round that is
  // still fetching from that slot. Every member of that round not yet dispatched, and
  // the target in each lane's current slot, whose fetch can run until about slot cycle
  // 160, then reads the new chirp and is flagged.
  logic [2:0]       strobe_slot;
  logic             overtaken;            // the active round's slot has been overwritten
  logic [LANES-1:0] open_valid;           // the lane's current slot holds a target
  logic [2:0]       open_index [LANES];
  logic [2:0]       open_slot [LANES];

  assign strobe_slot = chirp_count[2:0];

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overtaken <= 1'b0;
    end else if (start) begin
      overtaken <= 1'b0;
    end else if (chirp_strobe && active && strobe_slot == chirp_slot) begin
      overtaken <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open_valid <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        open_index[lane] <= '0;
        open_slot[lane] <= '0;
      end
    end else if (tick) begin
      open_valid[tick_lane] <= desc_valid;
      open_index[tick_lane] <= index;
      open_slot[tick_lane] <= dispatch_slot;
    end
  end

  for (genvar e = 0; e < TARGETS; e++) begin : g_stale
    localparam int LANE = e / 8;

    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        stale[e] <= 1'b0;
      end else if (desc_valid && dispatch_entry == 5'(e)) begin
        stale[e] <= (overtaken && !start) || (chirp_strobe && strobe_slot == dispatch_slot);
      end else if (chirp_strobe && open_valid[LANE] && open_index[LANE] == 3'(e % 8)
                   && open_slot[LANE] == strobe_slot) begin
        stale[e] <= 1'b1;
      end
    end
  end

  // ROUNDS FOR THE PACKER
  always_comb begin
    round_targets = '0;
    for (int e = 0; e < TARGETS; e++) begin
      round_targets = round_targets + 8'(start_members[e]);
    end
  end

  assign round_start = start;
  assign round_chirp = start_chirp;

  // CONFIGURATION SET USE
  // A set stays busy while a round that names it waits or dispatches, while
  // the last recorded chirp names it, and for three slots and 64 cycles after
  // its last descriptor, when the target has left both passes.
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic [9:0] hold;

    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        hold <= '0;
      end else if (desc_valid && dispatch_set == 1'(s)) begin
        hold <= SET_HOLD;
      end else if (hold != 10'd0) begin
        hold <= hold - 10'd1;
      end
    end

    assign set_busy[s] = hold != 10'd0
                      || (active && round_set == 1'(s))
                      || (pending && pending_set == 1'(s))
                      || (counted && previous_set == 1'(s));
  end

endmodule
