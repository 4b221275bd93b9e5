// Register handshake between the fabric clock and the core clock.
module top_cdc (
  // FABRIC SIDE
  input  logic        hclk,
  input  logic        rst_fabric_n,
  input  logic        rst_n,                // raw core reset, for the fabric's view
  input  logic        start,
  input  logic        start_write,
  input  logic [11:2] start_addr,
  input  logic [31:0] start_wdata,
  output logic        idle_h,
  output logic        done_h,
  output logic [31:0] read_data_h,
  output logic        core_in_reset_h,
  output logic [6:1]  status_h,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_core_n,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic [6:1]  status_core
);

  // CORE RESET AS SEEN ON HCLK
  // The raw reset is synchronized as data, for its assertion too, so that every
  // register of the slave sees the view change only at hclk edges. It resets to
  // ready because the fabric side cannot know the core's state after its own reset.
  logic core_ready_h;

  cdm_sync2 #(.RESET_VALUE(1'b1)) u_core_view (
    .clk   (hclk),
    .rst_n (rst_fabric_n),
    .d     (rst_n),
    .q     (core_ready_h)
  );

  assign core_in_reset_h = !core_ready_h;

  // REQUEST
  logic req_h;
  logic ack_h;
  logic req_c;
  logic ack_c;

  always_ff @(posedge hclk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      req_h <= 1'b0;
    end else if (core_in_reset_h) begin
      req_h <= 1'b0;
    end else if (start) begin
      req_h <= 1'b1;
    end else if (ack_h) begin
      req_h <= 1'b0;
    end
  end

  assign idle_h = !req_h && !ack_h;
  assign done_h = req_h && ack_h;

  // Payload registers have no reset. They load only when both sides are idle,
  // so a reset of either domain can never change a transfer in flight.
  logic        write_h;
  logic [11:2] addr_h;
  logic [31:0] wdata_h;

  always_ff @(posedge hclk) begin
    if (start && idle_h) begin
      write_h <= start_write;
      addr_h <= start_addr;
      wdata_h <= start_wdata;
    end
  end

  // The acknowledge synchronizer resets to 1, so after a fabric reset the
  // fabric side waits until it has seen the core side drop its acknowledge.
  cdm_sync2 #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_fabric_n),
    .d     (ack_c),
    .q     (ack_h)
  );

  // STATUS LEVELS FOR THE INTERRUPT
  for (genvar b = 1; b <= 6; b++) begin : g_status
    cdm_sync2 u_status_sync (
      .clk   (hclk),
      .rst_n (rst_fabric_n),
      .d     (status_core[b]),
      .q     (status_h[b])
    );
  end

  // CORE SIDE HANDSHAKE
  cdm_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (req_h),
    .q     (req_c)
  );

  assign reg_access = req_c && !ack_c;
  assign reg_write = write_h;
  assign reg_addr = addr_h;
  assign reg_wdata = wdata_h;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ack_c <= 1'b0;
    end else begin
      ack_c <= req_c;
    end
  end

  // READ DATA PAYLOAD
  logic [31:0] rdata_c;

  always_ff @(posedge clk) begin
    if (reg_access) begin
      rdata_c <= reg_rdata;
    end
  end

  assign read_data_h = rdata_c;

endmodule
