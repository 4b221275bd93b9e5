// Receiver partition of the despreading subsystem.
module cdm_rx
  import cdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        sp_valid,
  input  logic        sp_sop,
  input  logic [31:0] sp_data,
  input  logic        seq_frame,
  input  logic        seq_chirp,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [1:0]  cmd_lane,
  input  logic [5:0]  cmd_addr,
  input  logic [31:0] cmd_data,
  output logic        rsp_valid,
  output logic        rsp_kind,
  output logic [9:0]  rsp_tag,
  output logic [31:0] rsp_data,
  output logic [3:0]  st_error
);

  // TEST
  // Chains are stitched after synthesis. The frame strobe only matters at the
  // top, and no reset is synchronized here.
  logic unused_inputs;

  assign unused_inputs = ^{test_mode, scan_in, seq_frame};
  assign scan_out = '0;

  // INGEST
  logic                   write_valid;
  logic                   write_bank;
  logic [8:0]             write_addr;
  logic [63:0]            write_data;
  logic [CHIRP_SLOTS-1:0] complete;
  logic                   bin_dropped;

  rx_ingest u_ingest (
    .clk         (clk),
    .rst_n       (rst_n),
    .sp_valid    (sp_valid),
    .sp_sop      (sp_sop),
    .sp_data     (sp_data),
    .seq_chirp   (seq_chirp),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .complete    (complete),
    .bin_dropped (bin_dropped)
  );

  // CUBE
  logic [LANES-1:0]        read_request;
  logic [LANES-1:0]        read_bank;
  logic [LANES-1:0][8:0]   read_addr;
  logic [LANES-1:0]        read_grant;
  logic [LANES-1:0]        read_valid;
  logic [LANES-1:0][63:0]  read_data;

  rx_cube u_cube (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  // COMMANDS AND RESPONSES
  logic                    config_write;
  logic [LANES-1:0]        descriptor_write;
  logic [LANES-1:0]        slope_write;
  logic [5:0]              command_addr;
  logic [31:0]             command_data;
  logic [LANES-1:0]        present_valid;
  logic [LANES-1:0]        present_kind;
  logic [LANES-1:0][9:0]   present_tag;
  logic [LANES-1:0][31:0]  present_data;
  logic [LANES-1:0]        incomplete;
  logic [LANES-1:0]        slope_ignored;

  rx_port u_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_lane         (cmd_lane),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .config_write     (config_write),
    .descriptor_write (descriptor_write),
    .slope_write      (slope_write),
    .command_addr     (command_addr),
    .command_data     (command_data),
    .present_valid    (present_valid),
    .present_kind     (present_kind),
    .present_tag      (present_tag),
    .present_data     (present_data),
    .bin_dropped      (bin_dropped),
    .incomplete       (incomplete),
    .slope_ignored    (slope_ignored),
    .rsp_valid        (rsp_valid),
    .rsp_kind         (rsp_kind),
    .rsp_tag          (rsp_tag),
    .rsp_data         (rsp_data),
    .st_error         (st_error)
  );

  // CONFIGURATION
  logic [1:0][TX-1:0][31:0] codes;

  rx_config u_config (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (config_write),
    .write_addr (command_addr),
    .write_data (command_data),
    .codes      (codes)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rx_lane #(
      .LANE (lane)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .descriptor_write (descriptor_write[lane]),
      .slope_write      (slope_write[lane]),
      .command_addr     (command_addr),
      .command_data     (command_data),
      .codes            (codes),
      .complete         (complete),
      .read_request     (read_request[lane]),
      .read_bank        (read_bank[lane]),
      .read_addr        (read_addr[lane]),
      .read_grant       (read_grant[lane]),
      .read_valid       (read_valid[lane]),
      .read_data        (read_data[lane]),
      .present_valid    (present_valid[lane]),
      .present_kind     (present_kind[lane]),
      .present_tag      (present_tag[lane]),
      .present_data     (present_data[lane]),
      .incomplete       (incomplete[lane]),
      .slope_ignored    (slope_ignored[lane])
    );
  end

endmodule
