// Chirp cube of two 512x64 banks shared by the ingest writer and the lanes.
module rx_cube
  import cdm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        write_valid,
  input  logic                        write_bank,
  input  logic [8:0]                  write_addr,
  input  logic [63:0]                 write_data,
  input  logic [LANES-1:0]            read_request,
  input  logic [LANES-1:0]            read_bank,
  input  logic [LANES-1:0][8:0]       read_addr,
  output logic [LANES-1:0]            read_grant,
  output logic [LANES-1:0]            read_valid,
  output logic [LANES-1:0][63:0]      read_data
);

  // ARBITRATION
  // The writer has no back-pressure, so it always wins its bank and a lane
  // keeps its request for a later cycle.
  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [1:0][8:0]  bank_read_addr;
  logic [1:0]       bank_taken;

  always_comb begin
    bank_write = '0;
    bank_write[write_bank] = write_valid;
    bank_taken = bank_write;
    bank_read = '0;
    bank_read_addr = '0;
    read_grant = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_request[lane] && !bank_taken[read_bank[lane]]) begin
        read_grant[lane] = 1'b1;
        bank_taken[read_bank[lane]] = 1'b1;
        bank_read[read_bank[lane]] = 1'b1;
        bank_read_addr[read_bank[lane]] = read_addr[lane];
      end
    end
  end

  // BANKS
  logic [1:0][8:0]  bank_addr;
  logic [1:0][63:0] bank_rdata;
  logic [1:0][63:0] bank_data_q;

  assign bank_addr[0] = bank_write[0] ? write_addr : bank_read_addr[0];
  assign bank_addr[1] = bank_write[1] ? write_addr : bank_read_addr[1];

  cdm_sram_512x64 u_bank0 (
    .clk   (clk),
    .en    (bank_write[0] || bank_read[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  cdm_sram_512x64 u_bank1 (
    .clk   (clk),
    .en    (bank_write[1] || bank_read[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  // The read leaves almost no slack, so every data bit goes straight into
  // its capture flop with no enable. The macro holds its output between reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_data_q <= '0;
    end else begin
      bank_data_q <= bank_rdata;
    end
  end

  // RETURN PATH
  logic [LANES-1:0] grant_q;
  logic [LANES-1:0] bank_q;
  logic [LANES-1:0] bank_qq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q <= '0;
      read_valid <= '0;
      bank_q <= '0;
      bank_qq <= '0;
    end else begin
      grant_q <= read_grant;
      read_valid <= grant_q;
      bank_q <= read_bank;
      bank_qq <= bank_q;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    assign read_data[lane] = bank_qq[lane] ? bank_data_q[1] : bank_data_q[0];
  end

endmodule
