// Reads the output FIFO in order and drives the host stream through a skid stage.
module top_packer_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        words_ready,        // the FIFO holds a written word not yet read
  input  logic        cut,                // the block being written ends here, cut short
  input  logic [10:0] cut_pointer,        // FIFO word position of the next block's header
  output logic        cut_waiting,
  input  logic [1:0]  bank_writing,       // banks taken by the writer in this cycle
  output logic        read_issue,
  input  logic        read_bank,          // bank of the next word to read
  input  logic [63:0] bank_rdata [2],
  output logic        os_valid,
  output logic        os_first,
  output logic        os_last,
  output logic [63:0] os_data,
  input  logic        os_ready
);

  // CAPTURE REGISTERS
  // Each SRAM output bit goes straight into one flip-flop, with no enable, because the
  // 512x64 read leaves no time for logic. The macro holds its output between reads.
  logic [63:0] captured [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured[0] <= '0;
      captured[1] <= '0;
    end else begin
      captured[0] <= bank_rdata[0];
      captured[1] <= bank_rdata[1];
    end
  end

  // READ SLOTS
  // A bank holds at most one word between its read and its delivery. The read is
  // issued, the word is in the capture register two cycles later, and it stays there
  // until the skid stage takes it.
  logic [1:0] read_pending;
  logic [1:0] word_held;
  logic       deliver_bank;
  logic       skid_valid;
  logic       deliver;

  assign deliver = word_held[deliver_bank] && !skid_valid;

  always_comb begin
    logic slot_free;
    slot_free = !read_pending[read_bank]
              && (!word_held[read_bank] || (deliver && deliver_bank == read_bank));
    read_issue = words_ready && !bank_writing[read_bank] && slot_free;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      word_held <= '0;
      deliver_bank <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        read_pending[b] <= read_issue && read_bank == 1'(b);
        if (read_pending[b])
          word_held[b] <= 1'b1;
        else if (deliver && deliver_bank == 1'(b))
          word_held[b] <= 1'b0;
      end
      if (deliver)
        deliver_bank <= !deliver_bank;
    end
  end

  // BLOCK FRAMING
  // A word that follows a finished block is a header and its target count gives the
  // block length. A cut block ends at the cut's position instead, with no last word.
  logic [63:0] deliver_data;
  logic [12:0] words_left;
  logic        deliver_first;
  logic        deliver_last;
  logic [10:0] deliver_pointer;          // FIFO position of the next word delivered
  logic [10:0] cut_position;
  logic        restart;

  assign deliver_data = captured[deliver_bank];
  assign restart = cut_waiting && deliver_pointer == cut_position;
  assign deliver_first = (words_left == 13'd0) || restart;
  assign deliver_last = !deliver_first && words_left == 13'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      deliver_pointer <= '0;
      cut_waiting <= 1'b0;
      cut_position <= '0;
    end else begin
      if (deliver) begin
        words_left <= deliver_first ? {deliver_data[47:40], 5'd0} : words_left - 13'd1;
        deliver_pointer <= deliver_pointer + 11'd1;
      end else if (restart) begin
        words_left <= '0;
      end
      if (cut) begin
        cut_waiting <= 1'b1;
        cut_position <= cut_pointer;
      end else if (restart) begin
        cut_waiting <= 1'b0;
      end
    end
  end

  // OUTPUT AND SKID STAGES
  logic        output_load;
  logic        skid_load;
  logic        skid_clock;
  logic [63:0] skid_data;
  logic        skid_first;
  logic        skid_last;

  assign output_load = !os_valid || os_ready;
  assign skid_load = !output_load && deliver;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      os_valid <= 1'b0;
      os_first <= 1'b0;
      os_last <= 1'b0;
      os_data <= '0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      os_valid <= skid_valid || deliver;
      if (skid_valid) begin
        os_data <= skid_data;
        os_first <= skid_first;
        os_last <= skid_last;
      end else if (deliver) begin
        os_data <= deliver_data;
        os_first <= deliver_first;
        os_last <= deliver_last;
      end
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid register loads only when os_ready falls under a word, so its clock is gated.
  cdm_clkgate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_first <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= deliver_data;
      skid_first <= deliver_first;
      skid_last <= deliver_last;
    end
  end

endmodule
