// Shared sizes of the despreading subsystem.
package cdm_pkg;

  // SIZING
  localparam int LANES = 2;              // lanes per partition, accepted 1 to 3

  // CUBE AND WINDOW
  localparam int BINS = 256;
  localparam int CHIRP_SLOTS = 8;
  localparam int WINDOW = 32;
  localparam int TX = 4;
  localparam int KEEP = 4;

  // SCHEDULE
  localparam int SLOT_CYCLES = 288;
  localparam int LANE_OFFSET = SLOT_CYCLES / LANES;
  localparam int TARGETS = LANES * 8;

  // COMMAND KINDS
  localparam logic [1:0] CMD_CONFIG = 2'd0;
  localparam logic [1:0] CMD_TARGET = 2'd1;
  localparam logic [1:0] CMD_SLOPE = 2'd2;

  // RESPONSE KINDS
  localparam logic RSP_PEAK = 1'b0;
  localparam logic RSP_RESULT = 1'b1;

endpackage
