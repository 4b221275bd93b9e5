// Command and response buses of the partition, registered at the pins.
module rx_port
  import cdm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cmd_valid,
  input  logic [1:0]             cmd_kind,
  input  logic [1:0]             cmd_lane,
  input  logic [5:0]             cmd_addr,
  input  logic [31:0]            cmd_data,
  output logic                   config_write,
  output logic [LANES-1:0]       descriptor_write,
  output logic [LANES-1:0]       slope_write,
  output logic [5:0]             command_addr,
  output logic [31:0]            command_data,
  input  logic [LANES-1:0]       present_valid,
  input  logic [LANES-1:0]       present_kind,
  input  logic [LANES-1:0][9:0]  present_tag,
  input  logic [LANES-1:0][31:0] present_data,
  input  logic                   bin_dropped,
  input  logic [LANES-1:0]       incomplete,
  input  logic [LANES-1:0]       slope_ignored,
  output logic                   rsp_valid,
  output logic                   rsp_kind,
  output logic [9:0]             rsp_tag,
  output logic [31:0]            rsp_data,
  output logic [3:0]             st_error
);

  // COMMAND PIN REGISTERS
  logic       command_valid;
  logic [1:0] command_kind;
  logic [1:0] command_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_kind <= '0;
      command_lane <= '0;
      command_addr <= '0;
      command_data <= '0;
    end else begin
      command_valid <= cmd_valid;
      command_kind <= cmd_kind;
      command_lane <= cmd_lane;
      command_addr <= cmd_addr;
      command_data <= cmd_data;
    end
  end

  // COMMAND DECODE
  assign config_write = command_valid && (command_kind == CMD_CONFIG);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    assign descriptor_write[lane] = command_valid && (command_kind == CMD_TARGET) && (command_lane == 2'(lane));
    assign slope_write[lane] = command_valid && (command_kind == CMD_SLOPE) && (command_lane == 2'(lane));
  end

  // PEAK STAGE
  // Peaks never wait at up to two lanes because the lanes' peaks are offset by
  // half a slot. At three lanes a peak that meets a lower lane's peak joins its
  // own lane's queue instead of being lost.
  logic [LANES-1:0] peak;
  logic [LANES-1:0] peak_lower;
  logic [LANES-1:0] peak_win;
  logic [LANES-1:0] queue_push;
  logic             peak_valid;
  logic [9:0]       peak_tag;
  logic [31:0]      peak_data;

  always_comb begin
    peak = present_valid & ~present_kind;
    peak_lower = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      peak_lower[lane] = peak_lower[lane - 1] || peak[lane - 1];
    end
    peak_win = peak & ~peak_lower;
    queue_push = present_valid & (present_kind | peak_lower);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_tag <= '0;
      peak_data <= '0;
    end else begin
      peak_valid <= |peak_win;
      for (int lane = 0; lane < LANES; lane++) begin
        if (peak_win[lane]) begin
          peak_tag <= present_tag[lane];
          peak_data <= present_data[lane];
        end
      end
    end
  end

  // RESULT QUEUES
  // Every lane presents its kept bins in bursts of four, 32 cycles apart. At two lanes the
  // bursts of the lanes are 16 cycles apart, so a result leaves in the cycle after it is
  // queued and two entries suffice. At three lanes the bursts coincide, and a lane can hold
  // all four words of a burst while the other two lanes take the bus.
  localparam int QUEUE_DEPTH = (LANES > 2) ? 4 : 2;

  logic [LANES-1:0]        queue_empty;
  logic [LANES-1:0]        queue_full;
  logic [LANES-1:0]        queue_pop;
  logic [LANES-1:0][42:0]  queue_head;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    rx_queue #(
      .WIDTH (43),
      .DEPTH (QUEUE_DEPTH),
      .GATED (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .flush     (1'b0),
      .push      (queue_push[lane]),
      .push_data ({present_kind[lane], present_tag[lane], present_data[lane]}),
      .pop       (queue_pop[lane]),
      .head      (queue_head[lane]),
      .empty     (queue_empty[lane]),
      .full      (queue_full[lane])
    );
  end

  always_comb begin
    queue_pop = '0;
    if (!peak_valid) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (!queue_empty[lane]) begin
          queue_pop = '0;
          queue_pop[lane] = 1'b1;
        end
      end
    end
  end

  // RESPONSE PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_kind <= 1'b0;
      rsp_tag <= '0;
      rsp_data <= '0;
    end else begin
      rsp_valid <= peak_valid || (|queue_pop);
      if (peak_valid) begin
        rsp_kind <= RSP_PEAK;
        rsp_tag <= peak_tag;
        rsp_data <= peak_data;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (queue_pop[lane]) begin
            {rsp_kind, rsp_tag, rsp_data} <= queue_head[lane];
          end
        end
      end
    end
  end

  // ERROR PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_error <= '0;
    end else begin
      st_error <= {|(queue_push & queue_full), |slope_ignored, |incomplete, bin_dropped};
    end
  end

endmodule
