// Packs the four partitions' results into blocks in a 1,024-word FIFO and streams them to the host.
module top_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  result_valid,
  input  logic [9:0]  result_tag [4],
  input  logic [31:0] result_data [4],
  input  logic        round_start,
  input  logic [31:0] round_chirp,
  input  logic [7:0]  round_targets,
  output logic        count_dropped,
  output logic        count_misaligned,
  output logic [10:0] fifo_level,
  output logic        os_valid,
  output logic        os_first,
  output logic        os_last,
  output logic [63:0] os_data,
  input  logic        os_ready
);

  localparam int FIFO_WORDS = 1024;
  localparam logic [7:0] HEADER_MARK = 8'hA5;

  // INPUT CYCLE
  logic result_any;
  logic result_aligned;

  always_comb begin
    logic same_tags;
    same_tags = (result_tag[1][8:0] == result_tag[0][8:0]) && (result_tag[2][8:0] == result_tag[0][8:0])
              && (result_tag[3][8:0] == result_tag[0][8:0]);
    result_any = |result_valid;
    result_aligned = (&result_valid) && same_tags;
  end

  // ROUND QUEUE
  // Entry 0 is the round whose block is being filled. A request that finds both
  // entries taken replaces entry 1.
  logic [31:0] queue_chirp [2];
  logic [7:0]  queue_targets [2];
  logic [1:0]  queue_used;
  logic        round_open;                // entry 0 has had its first result
  logic        round_admitted;
  logic [11:0] results_left;

  logic        head_present;
  logic        first_result;
  logic        admit;
  logic        cut;
  logic        cut_waiting;
  logic        take_result;
  logic        round_done;
  logic [3:0]  incomplete_mask;
  logic [3:0]  header_mask;

  // A result whose flags the header's mask does not cover cuts its block, because the
  // header has already gone. Only a target that read a chirp slot overwritten during
  // its round does so. The result and the rest of the round are not written, and a new
  // block is refused until the stream has passed the cut.
  assign head_present = queue_used != 2'd0;
  assign first_result = result_any && head_present && !round_open;
  assign admit = 14'(fifo_level) + {1'b0, queue_targets[0], 5'd0} + 14'd1 <= 14'(FIFO_WORDS)
              && !cut_waiting;
  assign cut = result_any && head_present && round_open && round_admitted
            && (incomplete_mask & ~header_mask) != 4'd0;
  assign take_result = result_any && head_present
                     && (round_open ? round_admitted && !cut : admit);
  assign round_done = result_any && head_present && round_open && results_left == 12'd1;

  // Queue occupancy after this cycle's pop and push.
  logic [1:0] used_after_pop;
  logic [1:0] used_next;
  logic       replace_newest;

  always_comb begin
    used_after_pop = queue_used - 2'(round_done);
    replace_newest = used_after_pop == 2'd2;
    used_next = used_after_pop + 2'(round_start && round_targets != 8'd0 && !replace_newest);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_used <= '0;
      round_open <= 1'b0;
      round_admitted <= 1'b0;
      header_mask <= '0;
      results_left <= '0;
      for (int n = 0; n < 2; n++) begin
        queue_chirp[n] <= '0;
        queue_targets[n] <= '0;
      end
    end else begin
      queue_used <= used_next;

      if (result_any && head_present) begin
        if (!round_open) begin
          round_open <= 1'b1;
          round_admitted <= admit;
          header_mask <= incomplete_mask;
          results_left <= {queue_targets[0], 4'd0} - 12'd1;
        end else begin
          results_left <= results_left - 12'd1;
          if (cut) begin
            round_admitted <= 1'b0;
          end
        end
      end

      if (round_done) begin
        round_open <= 1'b0;
        queue_chirp[0] <= queue_chirp[1];
        queue_targets[0] <= queue_targets[1];
      end

      if (round_start && round_targets != 8'd0) begin
        queue_chirp[replace_newest ? 1'b1 : used_after_pop[0]] <= round_chirp;
        queue_targets[replace_newest ? 1'b1 : used_after_pop[0]] <= round_targets;
      end
    end
  end

  // BLOCK WORDS
  // A result makes W0 = {rx1, rx0} and W1 = {rx3, rx2}; a missing partition reads as 0.
  logic [63:0] header_word;
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [31:0] present_data [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      incomplete_mask[r] = result_valid[r] && result_tag[r][9];
      present_data[r] = result_valid[r] ? result_data[r] : 32'd0;
    end
    header_word = {HEADER_MARK, incomplete_mask, 4'd0, queue_targets[0], 8'd0, queue_chirp[0]};
    first_word = {present_data[1], present_data[0]};
    second_word = {present_data[3], present_data[2]};
  end

  // STAGING RING
  // Up to three words enter per cycle (header, W0, W1) and up to two leave, one to each
  // bank. Four words are enough because only the first result of a block adds a third
  // word and the response buses are idle most of the time.
  logic [63:0] ring [4];
  logic [1:0]  ring_write;
  logic [1:0]  ring_read;
  logic [2:0]  ring_count;
  logic [2:0]  push_count;
  logic [1:0]  pop_count;
  logic        ring_clock;

  assign push_count = take_result ? (first_result ? 3'd3 : 3'd2) : 3'd0;
  assign pop_count = (ring_count >= 3'd2) ? 2'd2 : ring_count[1:0];

  cdm_clkgate u_ring_gate (
    .clk         (clk),
    .enable      (take_result),
    .test_enable (scan_en),
    .gclk        (ring_clock)
  );

  always_ff @(posedge ring_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++)
        ring[n] <= '0;
    end else begin
      if (first_result) begin
        ring[ring_write] <= header_word;
        ring[ring_write + 2'd1] <= first_word;
        ring[ring_write + 2'd2] <= second_word;
      end else begin
        ring[ring_write] <= first_word;
        ring[ring_write + 2'd1] <= second_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= '0;
      ring_read <= '0;
      ring_count <= '0;
    end else begin
      ring_write <= ring_write + push_count[1:0];
      ring_read <= ring_read + pop_count;
      ring_count <= ring_count + push_count - 3'(pop_count);
    end
  end

  // BANK PORTS
  // The writer has priority on both banks; the reader takes a bank the writer leaves free.
  // Word address a is in bank a[0] at row a[9:1].
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic        bank_enable [2];
  logic        bank_write_enable [2];
  logic [8:0]  bank_address [2];
  logic [63:0] bank_wdata [2];
  logic [63:0] bank_rdata [2];
  logic [1:0]  bank_writing;
  logic        read_issue;

  logic [8:0]  write_row [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic slot;                               // 0 for the word at write_pointer, 1 for the next
      slot = 1'(b) ^ write_pointer[0];
      write_row[b] = 9'((write_pointer[9:0] + 10'(slot)) >> 1);
      bank_writing[b] = 2'(slot) < pop_count;
      bank_wdata[b] = ring[ring_read + 2'(slot)];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write_enable[b] = bank_writing[b];
      bank_enable[b] = bank_writing[b] || (read_issue && read_pointer[0] == 1'(b));
      bank_address[b] = bank_writing[b] ? write_row[b] : read_pointer[9:1];
    end
  end

  cdm_sram_512x64 u_bank0 (
    .clk   (clk),
    .en    (bank_enable[0]),
    .we    (bank_write_enable[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  cdm_sram_512x64 u_bank1 (
    .clk   (clk),
    .en    (bank_enable[1]),
    .we    (bank_write_enable[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // FIFO POINTERS
  // The level counts words from their entry into the staging ring to their read, so a
  // block admitted against it always finds room in the banks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_level <= '0;
    end else begin
      write_pointer <= write_pointer + 11'(pop_count);
      if (read_issue)
        read_pointer <= read_pointer + 11'd1;
      fifo_level <= fifo_level + 11'(push_count) - 11'(read_issue);
    end
  end

  top_packer_stream u_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .words_ready  (write_pointer != read_pointer),
    .cut          (cut),
    .cut_pointer  (write_pointer + 11'(ring_count)),
    .cut_waiting  (cut_waiting),
    .bank_writing (bank_writing),
    .read_issue   (read_issue),
    .read_bank    (read_pointer[0]),
    .bank_rdata   (bank_rdata),
    .os_valid     (os_valid),
    .os_first     (os_first),
    .os_last      (os_last),
    .os_data      (os_data),
    .os_ready     (os_ready)
  );

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_dropped <= 1'b0;
      count_misaligned <= 1'b0;
    end else begin
      count_dropped <= (first_result && !admit) || cut;
      count_misaligned <= result_any && !result_aligned;
    end
  end

endmodule
