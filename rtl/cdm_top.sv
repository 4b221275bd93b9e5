// Top level of the despreading subsystem with its four receiver partitions.
module cdm_top
  import cdm_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // STROBES
  input  logic        seq_frame,
  input  logic        seq_chirp,

  // SPECTRA
  input  logic        sp0_valid,
  input  logic        sp0_sop,
  input  logic [31:0] sp0_data,
  input  logic        sp1_valid,
  input  logic        sp1_sop,
  input  logic [31:0] sp1_data,
  input  logic        sp2_valid,
  input  logic        sp2_sop,
  input  logic [31:0] sp2_data,
  input  logic        sp3_valid,
  input  logic        sp3_sop,
  input  logic [31:0] sp3_data,

  // STREAM
  output logic        os_valid,
  output logic        os_first,
  output logic        os_last,
  output logic [63:0] os_data,
  input  logic        os_ready,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // RESETS
  logic rst_core_n;
  logic rst_fabric_n;

  top_reset u_reset (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .test_mode    (test_mode),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n)
  );

  // AHB SLAVE
  logic        start;
  logic        start_write;
  logic [11:2] start_addr;
  logic [31:0] start_wdata;
  logic        idle_h;
  logic        done_h;
  logic [31:0] read_data_h;
  logic        core_in_reset_h;
  logic [6:1]  status_h;

  top_ahb u_ahb (
    .hclk               (hclk),
    .rst_fabric_n       (rst_fabric_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .irq                (irq),
    .start              (start),
    .start_write        (start_write),
    .start_addr         (start_addr),
    .start_wdata        (start_wdata),
    .idle_h             (idle_h),
    .done_h             (done_h),
    .read_data_h        (read_data_h),
    .core_in_reset_h    (core_in_reset_h),
    .status_h           (status_h)
  );

  // Burst type, protection and lock carry nothing for single-word registers.
  // Chain 16 is stitched by the flow alone.
  logic unused_inputs;

  assign unused_inputs = ^{hburst, hprot, hmastlock, scan_in[16]};

  // CLOCK DOMAIN CROSSING
  logic        reg_access;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [6:1]  status_levels;

  top_cdc u_cdc (
    .hclk               (hclk),
    .rst_fabric_n       (rst_fabric_n),
    .rst_n              (rst_n),
    .start              (start),
    .start_write        (start_write),
    .start_addr         (start_addr),
    .start_wdata        (start_wdata),
    .idle_h             (idle_h),
    .done_h             (done_h),
    .read_data_h        (read_data_h),
    .core_in_reset_h    (core_in_reset_h),
    .status_h           (status_h),
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .reg_access         (reg_access),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .status_core        (status_levels)
  );

  // REGISTERS
  logic        table_host_write;
  logic [4:0]  table_host_entry;
  logic [1:0]  table_host_field;
  logic [31:0] table_host_wdata;
  logic [31:0] table_host_rdata;
  logic        run;
  logic        loop_enable;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic        frame_strobe;
  logic [1:0]  set_busy;
  logic        config_busy;
  logic        commit_take;
  logic        active_set;
  logic [31:0] code_active [TX];
  logic [31:0] chirp_count;
  logic        overrun;
  logic        count_dropped;
  logic        count_skipped;
  logic        estimator_misaligned;
  logic        packer_misaligned;
  logic [2:0]  bins_dropped;
  logic [7:0]  loop_max;
  logic [10:0] fifo_level;

  top_regs u_regs (
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
    .reg_access           (reg_access),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .table_host_write     (table_host_write),
    .table_host_entry     (table_host_entry),
    .table_host_field     (table_host_field),
    .table_host_wdata     (table_host_wdata),
    .table_host_rdata     (table_host_rdata),
    .run                  (run),
    .loop_enable          (loop_enable),
    .kp_shift             (kp_shift),
    .ki_shift             (ki_shift),
    .frame_strobe         (frame_strobe),
    .set_busy             (set_busy),
    .config_busy          (config_busy),
    .commit_take          (commit_take),
    .active_set           (active_set),
    .code_active          (code_active),
    .chirp_count          (chirp_count),
    .overrun              (overrun),
    .count_dropped        (count_dropped),
    .count_skipped        (count_skipped),
    .estimator_misaligned (estimator_misaligned),
    .packer_misaligned    (packer_misaligned),
    .bins_dropped         (bins_dropped),
    .loop_max             (loop_max),
    .fifo_level           (fifo_level),
    .status_levels        (status_levels)
  );

  // TARGET TABLE
  logic [TARGETS-1:0] entry_valid;
  logic [4:0]  dispatch_entry;
  logic        dispatch_clear;
  logic [7:0]  dispatch_bin;
  logic [15:0] dispatch_slope;
  logic [4:0]  table_index;
  logic [15:0] table_slope;
  logic [15:0] table_state;
  logic        table_host_written;
  logic        table_write;
  logic [15:0] table_state_new;
  logic [15:0] slope_value;

  top_targets u_targets (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .host_write        (table_host_write),
    .host_entry        (table_host_entry),
    .host_field        (table_host_field),
    .host_wdata        (table_host_wdata),
    .host_rdata        (table_host_rdata),
    .entry_valid       (entry_valid),
    .dispatch_entry    (dispatch_entry),
    .dispatch_clear    (dispatch_clear),
    .dispatch_bin      (dispatch_bin),
    .dispatch_slope    (dispatch_slope),
    .loop_entry        (table_index),
    .loop_slope        (table_slope),
    .loop_state        (table_state),
    .loop_host_written (table_host_written),
    .loop_write        (table_write),
    .loop_slope_new    (slope_value),
    .loop_state_new    (table_state_new)
  );

  // SEQUENCER
  logic        desc_valid;
  logic [1:0]  desc_lane;
  logic [5:0]  desc_addr;
  logic [31:0] desc_data;
  logic        round_start;
  logic [31:0] round_chirp;
  logic [7:0]  round_targets;
  logic [TARGETS-1:0] stale;

  top_seq u_seq (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .seq_frame      (seq_frame),
    .seq_chirp      (seq_chirp),
    .frame_strobe   (frame_strobe),
    .chirp_count    (chirp_count),
    .run            (run),
    .active_set     (active_set),
    .commit_take    (commit_take),
    .set_busy       (set_busy),
    .overrun        (overrun),
    .entry_valid    (entry_valid),
    .dispatch_entry (dispatch_entry),
    .dispatch_clear (dispatch_clear),
    .dispatch_bin   (dispatch_bin),
    .dispatch_slope (dispatch_slope),
    .desc_valid     (desc_valid),
    .desc_lane      (desc_lane),
    .desc_addr      (desc_addr),
    .desc_data      (desc_data),
    .stale          (stale),
    .round_start    (round_start),
    .round_chirp    (round_chirp),
    .round_targets  (round_targets)
  );

  // COMMAND REGISTER
  logic        slope_valid;
  logic [1:0]  slope_lane;
  logic [2:0]  slope_index;
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [1:0]  cmd_lane;
  logic [5:0]  cmd_addr;
  logic [31:0] cmd_data;

  top_cmd u_cmd (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .slope_valid  (slope_valid),
    .slope_lane   (slope_lane),
    .slope_index  (slope_index),
    .slope_value  (slope_value),
    .desc_valid   (desc_valid),
    .desc_lane    (desc_lane),
    .desc_addr    (desc_addr),
    .desc_data    (desc_data),
    .config_start (commit_take),
    .config_set   (!active_set),
    .config_code  (code_active),
    .config_busy  (config_busy),
    .cmd_valid    (cmd_valid),
    .cmd_kind     (cmd_kind),
    .cmd_lane     (cmd_lane),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data)
  );

  // PARTITIONS
  logic [3:0]  rsp_valid;
  logic [3:0]  rsp_kind;
  logic [9:0]  rsp_tag [4];
  logic [31:0] rsp_data [4];
  logic [3:0]  st_error [4];
  logic [7:0]  chain_out [4];

  // Chains 0 to 7 run through u_rx0 then u_rx1, chains 8 to 15 through u_rx3
  // then u_rx2. The flow inserts the top's own segments ahead of them, and
  // chain 16 holds the hclk flops alone.
  assign scan_out = {1'b0, chain_out[2], chain_out[1]};

  cdm_rx u_rx0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:0]),
    .scan_out  (chain_out[0]),
    .sp_valid  (sp0_valid),
    .sp_sop    (sp0_sop),
    .sp_data   (sp0_data),
    .seq_frame (seq_frame),
    .seq_chirp (seq_chirp),
    .cmd_valid (cmd_valid),
    .cmd_kind  (cmd_kind),
    .cmd_lane  (cmd_lane),
    .cmd_addr  (cmd_addr),
    .cmd_data  (cmd_data),
    .rsp_valid (rsp_valid[0]),
    .rsp_kind  (rsp_kind[0]),
    .rsp_tag   (rsp_tag[0]),
    .rsp_data  (rsp_data[0]),
    .st_error  (st_error[0])
  );

  cdm_rx u_rx1 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain_out[0]),
    .scan_out  (chain_out[1]),
    .sp_valid  (sp1_valid),
    .sp_sop    (sp1_sop),
    .sp_data   (sp1_data),
    .seq_frame (seq_frame),
    .seq_chirp (seq_chirp),
    .cmd_valid (cmd_valid),
    .cmd_kind  (cmd_kind),
    .cmd_lane  (cmd_lane),
    .cmd_addr  (cmd_addr),
    .cmd_data  (cmd_data),
    .rsp_valid (rsp_valid[1]),
    .rsp_kind  (rsp_kind[1]),
    .rsp_tag   (rsp_tag[1]),
    .rsp_data  (rsp_data[1]),
    .st_error  (st_error[1])
  );

  cdm_rx u_rx2 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain_out[3]),
    .scan_out  (chain_out[2]),
    .sp_valid  (sp2_valid),
    .sp_sop    (sp2_sop),
    .sp_data   (sp2_data),
    .seq_frame (seq_frame),
    .seq_chirp (seq_chirp),
    .cmd_valid (cmd_valid),
    .cmd_kind  (cmd_kind),
    .cmd_lane  (cmd_lane),
    .cmd_addr  (cmd_addr),
    .cmd_data  (cmd_data),
    .rsp_valid (rsp_valid[2]),
    .rsp_kind  (rsp_kind[2]),
    .rsp_tag   (rsp_tag[2]),
    .rsp_data  (rsp_data[2]),
    .st_error  (st_error[2])
  );

  cdm_rx u_rx3 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:8]),
    .scan_out  (chain_out[3]),
    .sp_valid  (sp3_valid),
    .sp_sop    (sp3_sop),
    .sp_data   (sp3_data),
    .seq_frame (seq_frame),
    .seq_chirp (seq_chirp),
    .cmd_valid (cmd_valid),
    .cmd_kind  (cmd_kind),
    .cmd_lane  (cmd_lane),
    .cmd_addr  (cmd_addr),
    .cmd_data  (cmd_data),
    .rsp_valid (rsp_valid[3]),
    .rsp_kind  (rsp_kind[3]),
    .rsp_tag   (rsp_tag[3]),
    .rsp_data  (rsp_data[3]),
    .st_error  (st_error[3])
  );

  // RESPONSE INPUT REGISTERS
  logic [3:0]  peak_valid;
  logic [3:0]  result_valid;
  logic [9:0]  response_tag [4];
  logic [31:0] response_data [4];

  top_rsp u_rsp (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .rsp_valid    (rsp_valid),
    .rsp_kind     (rsp_kind),
    .rsp_tag      (rsp_tag),
    .rsp_data     (rsp_data),
    .bin_error    ({st_error[3][0], st_error[2][0], st_error[1][0], st_error[0][0]}),
    .stale        (stale),
    .peak_valid   (peak_valid),
    .result_valid (result_valid),
    .tag          (response_tag),
    .data         (response_data),
    .bins_dropped (bins_dropped)
  );

  // ESTIMATOR AND LOOP FILTER
  top_estimator u_estimator (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .peak_valid         (peak_valid),
    .peak_tag           (response_tag),
    .peak_data          (response_data),
    .loop_enable        (loop_enable),
    .kp_shift           (kp_shift),
    .ki_shift           (ki_shift),
    .table_index        (table_index),
    .table_slope        (table_slope),
    .table_state        (table_state),
    .table_host_written (table_host_written),
    .slope_valid        (slope_valid),
    .slope_lane         (slope_lane),
    .slope_index        (slope_index),
    .slope_value        (slope_value),
    .table_write        (table_write),
    .table_state_new    (table_state_new),
    .count_skipped      (count_skipped),
    .count_misaligned   (estimator_misaligned),
    .loop_max           (loop_max)
  );

  // OUTPUT PACKER
  top_packer u_packer (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .result_valid     (result_valid),
    .result_tag       (response_tag),
    .result_data      (response_data),
    .round_start      (round_start),
    .round_chirp      (round_chirp),
    .round_targets    (round_targets),
    .count_dropped    (count_dropped),
    .count_misaligned (packer_misaligned),
    .fifo_level       (fifo_level),
    .os_valid         (os_valid),
    .os_first         (os_first),
    .os_last          (os_last),
    .os_data          (os_data),
    .os_ready         (os_ready)
  );

endmodule
