// AHB-Lite slave that forwards every register access to the core clock.
module top_ahb
  import cdm_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_fabric_n,

  // BUS
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // HANDSHAKE
  output logic        start,
  output logic        start_write,
  output logic [11:2] start_addr,
  output logic [31:0] start_wdata,
  input  logic        idle_h,
  input  logic        done_h,
  input  logic [31:0] read_data_h,
  input  logic        core_in_reset_h,
  input  logic [6:1]  status_h
);

  localparam logic [11:2] STATUS_ADDR = 10'h002;
  localparam logic [11:2] IRQ_EN_ADDR = 10'h003;

  // ADDRESS MAP
  function automatic logic mapped(input logic [15:2] address);
    logic [11:0] entry;
    entry = address[15:4] - 12'h010;
    if (address[15:8] == 8'h00) begin
      case (address[7:2])
        6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05,
        6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0D,
        6'h10, 6'h11, 6'h12, 6'h13,
        6'h14, 6'h15, 6'h16, 6'h17, 6'h18, 6'h19, 6'h1A, 6'h1B: mapped = 1'b1;
        default: mapped = 1'b0;
      endcase
    end else begin
      mapped = address[15:4] >= 12'h010 && entry < 12'(TARGETS) && address[3:2] != 2'd3;
    end
  endfunction

  // ADDRESS PHASE
  logic accept;
  logic bad_access;

  // Only NONSEQ and SEQ carry a transfer, so htrans[0] is not decoded.
  logic unused_trans;

  assign unused_trans = htrans[0];
  assign accept = hsel && htrans[1] && hready && hreadyout;
  assign bad_access = hsize != 3'd2 || haddr[1:0] != 2'd0 || !mapped(haddr[15:2]) || core_in_reset_h;

  // DATA PHASE
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_BUSY,
    PHASE_ERROR1,
    PHASE_ERROR2
  } phase_t;

  phase_t      phase;
  logic        write_q;
  logic [11:2] addr_q;
  logic        clear_reset_q;            // this transfer writes 1 to STATUS.core_reset
  logic        core_reset_h;             // sticky STATUS.core_reset
  logic [6:0]  irq_enable;

  assign start = phase == PHASE_WAIT && idle_h && !core_in_reset_h;
  assign start_write = write_q;
  assign start_addr = addr_q;
  assign start_wdata = hwdata;

  always_ff @(posedge hclk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      phase <= PHASE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      clear_reset_q <= 1'b0;
      hrdata <= '0;
    end else begin
      case (phase)
        PHASE_WAIT: begin
          if (core_in_reset_h) begin
            phase <= PHASE_ERROR1;
            hresp <= 1'b1;
          end else if (idle_h) begin
            phase <= PHASE_BUSY;
            clear_reset_q <= write_q && addr_q == STATUS_ADDR && hwdata[0];
          end
        end
        PHASE_BUSY: begin
          if (core_in_reset_h) begin
            phase <= PHASE_ERROR1;
            hresp <= 1'b1;
          end else if (done_h) begin
            phase <= PHASE_IDLE;
            hreadyout <= 1'b1;
            hrdata <= read_data_h;
            if (addr_q == STATUS_ADDR) begin
              hrdata[0] <= core_reset_h;
            end
            if (addr_q == IRQ_EN_ADDR) begin
              hrdata <= {25'd0, irq_enable};
            end
          end
        end
        PHASE_ERROR1: begin
          phase <= PHASE_ERROR2;
          hreadyout <= 1'b1;
        end
        default: begin
          if (accept) begin
            write_q <= hwrite;
            addr_q <= haddr[11:2];
            hreadyout <= 1'b0;
            hresp <= bad_access;
            phase <= bad_access ? PHASE_ERROR1 : PHASE_WAIT;
          end else begin
            phase <= PHASE_IDLE;
            hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // STICKY CORE RESET FLAG
  // Resets to 1 because after a fabric reset the fabric side cannot know
  // whether the core was reset meanwhile.
  always_ff @(posedge hclk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      core_reset_h <= 1'b1;
    end else if (core_in_reset_h) begin
      core_reset_h <= 1'b1;
    end else if (phase == PHASE_BUSY && done_h && clear_reset_q) begin
      core_reset_h <= 1'b0;
    end
  end

  // INTERRUPT ENABLE AND INTERRUPT
  // IRQ_EN is the host's setting, so it lives here and only the fabric reset clears
  // it. Its access still crosses to the core, which keeps every access's timing.
  always_ff @(posedge hclk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      irq_enable <= '0;
    end else if (phase == PHASE_BUSY && !core_in_reset_h && done_h && write_q && addr_q == IRQ_EN_ADDR) begin
      irq_enable <= hwdata[6:0];
    end
  end

  always_ff @(posedge hclk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_h & irq_enable[6:1]) || ((core_reset_h || core_in_reset_h) && irq_enable[0]);
    end
  end

endmodule
