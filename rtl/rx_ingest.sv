// Spectrum ingest into the chirp cube with per-slot completion bits.
module rx_ingest
  import cdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sp_valid,
  input  logic        sp_sop,
  input  logic [31:0] sp_data,
  input  logic        seq_chirp,
  output logic        write_valid,
  output logic        write_bank,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data,
  output logic [CHIRP_SLOTS-1:0] complete,
  output logic        bin_dropped
);

  // PIN REGISTERS
  logic        valid_q;
  logic        sop_q;
  logic [31:0] data_q;
  logic        strobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sop_q <= 1'b0;
      data_q <= '0;
      strobe_q <= 1'b0;
    end else begin
      valid_q <= sp_valid;
      sop_q <= sp_sop;
      data_q <= sp_data;
      strobe_q <= seq_chirp;
    end
  end

  // CHIRP SLOT
  logic       started;                  // a strobe was seen since reset
  logic [2:0] write_slot;
  logic [2:0] next_slot;
  logic       in_chirp;                 // a sop was seen since the last strobe
  logic [8:0] bin;                      // next bin to write, 256 when full

  // A strobe is applied before a word in the same cycle, so that word already
  // belongs to the new chirp.
  logic       slot_started;
  logic [2:0] slot;
  logic       slot_in_chirp;
  logic [8:0] slot_bin;

  assign slot_started = started || strobe_q;
  assign slot = strobe_q ? next_slot : write_slot;
  assign slot_in_chirp = in_chirp && !strobe_q;
  assign slot_bin = strobe_q ? 9'd0 : bin;

  // WORD ACCEPTANCE
  logic       accept;
  logic [7:0] word_bin;

  assign accept = valid_q && slot_started && (sop_q || (slot_in_chirp && !slot_bin[8]));
  assign word_bin = sop_q ? 8'd0 : slot_bin[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      write_slot <= '0;
      next_slot <= '0;
      in_chirp <= 1'b0;
      bin <= '0;
      bin_dropped <= 1'b0;
    end else begin
      bin_dropped <= valid_q && !accept;
      if (strobe_q) begin
        started <= 1'b1;
        write_slot <= next_slot;
        next_slot <= next_slot + 1'b1;
        in_chirp <= 1'b0;
        bin <= '0;
      end
      if (accept) begin
        in_chirp <= 1'b1;
        bin <= {1'b0, word_bin} + 1'b1;
      end
    end
  end

  // PAIRING AND WRITE
  logic [31:0] even_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sample <= '0;
      write_valid <= 1'b0;
      write_bank <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_valid <= accept && word_bin[0];
      if (accept && !word_bin[0]) begin
        even_sample <= data_q;
      end
      if (accept && word_bin[0]) begin
        write_bank <= slot[0];
        write_addr <= {slot[2:1], word_bin[7:1]};
        write_data <= {data_q, even_sample};
      end
    end
  end

  // COMPLETION BITS
  for (genvar c = 0; c < CHIRP_SLOTS; c++) begin : g_complete
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        complete[c] <= 1'b0;
      end else if (accept && (word_bin == 8'd255) && (slot == 3'(c))) begin
        complete[c] <= 1'b1;
      end else if (strobe_q && (next_slot == 3'(c))) begin
        complete[c] <= 1'b0;
      end
    end
  end

endmodule
