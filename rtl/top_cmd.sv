// Command register shared by the four partitions, with its arbitration.
module top_cmd
  import cdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,

  // CORRECTED SLOPE
  input  logic        slope_valid,
  input  logic [1:0]  slope_lane,
  input  logic [2:0]  slope_index,
  input  logic [15:0] slope_value,

  // DESCRIPTOR
  input  logic        desc_valid,
  input  logic [1:0]  desc_lane,
  input  logic [5:0]  desc_addr,
  input  logic [31:0] desc_data,

  // CONFIGURATION WRITE
  input  logic        config_start,
  input  logic        config_set,
  input  logic [31:0] config_code [TX],
  output logic        config_busy,

  // COMMAND REGISTER
  output logic        cmd_valid,
  output logic [1:0]  cmd_kind,
  output logic [1:0]  cmd_lane,
  output logic [5:0]  cmd_addr,
  output logic [31:0] cmd_data
);

  // HELD DESCRIPTOR
  // A descriptor that meets a slope waits one cycle here. Lanes dispatch at
  // least 96 cycles apart, so one entry is enough.
  logic        held;
  logic [1:0]  held_lane;
  logic [5:0]  held_addr;
  logic [31:0] held_data;

  logic        send_held;
  logic        send_desc;

  assign send_held = held && !slope_valid;
  assign send_desc = desc_valid && !slope_valid && !held;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held <= 1'b0;
      held_lane <= '0;
      held_addr <= '0;
      held_data <= '0;
    end else if (desc_valid && !send_desc) begin
      held <= 1'b1;
      held_lane <= desc_lane;
      held_addr <= desc_addr;
      held_data <= desc_data;
    end else if (send_held) begin
      held <= 1'b0;
    end
  end

  // CONFIGURATION WORDS
  logic       config_set_q;
  logic [2:0] config_left;
  logic [1:0] config_index;
  logic       send_config;

  assign config_busy = config_left != 3'd0;
  assign send_config = config_busy && !slope_valid && !held && !desc_valid;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      config_set_q <= 1'b0;
      config_left <= '0;
      config_index <= '0;
    end else if (config_start) begin
      config_set_q <= config_set;
      config_left <= 3'(TX);
      config_index <= '0;
    end else if (send_config) begin
      config_left <= config_left - 3'd1;
      config_index <= config_index + 2'd1;
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_valid <= 1'b0;
      cmd_kind <= '0;
      cmd_lane <= '0;
      cmd_addr <= '0;
      cmd_data <= '0;
    end else if (slope_valid) begin
      cmd_valid <= 1'b1;
      cmd_kind <= CMD_SLOPE;
      cmd_lane <= slope_lane;
      cmd_addr <= {3'd0, slope_index};
      cmd_data <= {16'd0, slope_value};
    end else if (send_held) begin
      cmd_valid <= 1'b1;
      cmd_kind <= CMD_TARGET;
      cmd_lane <= held_lane;
      cmd_addr <= held_addr;
      cmd_data <= held_data;
    end else if (send_desc) begin
      cmd_valid <= 1'b1;
      cmd_kind <= CMD_TARGET;
      cmd_lane <= desc_lane;
      cmd_addr <= desc_addr;
      cmd_data <= desc_data;
    end else if (send_config) begin
      cmd_valid <= 1'b1;
      cmd_kind <= CMD_CONFIG;
      cmd_lane <= '0;
      cmd_addr <= {config_set_q, 3'd0, config_index};
      cmd_data <= config_code[config_index];
    end else begin
      cmd_valid <= 1'b0;
    end
  end

endmodule
