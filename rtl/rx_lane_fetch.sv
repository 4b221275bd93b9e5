// Window fetch from the cube into a short word queue.
module rx_lane_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [2:0]  chirp,
  input  logic [7:0]  range_bin,
  output logic        read_request,
  output logic        read_bank,
  output logic [8:0]  read_addr,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  input  logic        sample_pop,
  output logic [31:0] sample,
  output logic        sample_ready
);

  localparam int DEPTH = 4;            // words, two samples each

  // WINDOW START
  logic [7:0] first_bin;

  assign first_bin = range_bin - 8'd16;

  // REQUESTS
  // Requests stop while the words granted and not yet consumed fill the
  // queue, so a granted word always finds room when it returns.
  logic [4:0] words_left;              // words not yet granted
  logic [2:0] outstanding;             // granted and not yet popped
  logic [6:0] word;
  logic [1:0] chirp_row;
  logic       word_pop;
  logic       granted;
  logic [4:0] words_left_next;
  logic [2:0] outstanding_next;

  assign granted = read_request && read_grant;
  assign words_left_next = words_left - {4'd0, granted};
  assign outstanding_next = outstanding + {2'd0, granted} - {2'd0, word_pop};
  assign read_addr = {chirp_row, word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_bank <= 1'b0;
      chirp_row <= '0;
      word <= '0;
      words_left <= '0;
      outstanding <= '0;
    end else if (start) begin
      read_request <= 1'b1;
      read_bank <= chirp[0];
      chirp_row <= chirp[2:1];
      word <= first_bin[7:1];
      words_left <= first_bin[0] ? 5'd17 : 5'd16;
      outstanding <= '0;
    end else begin
      read_request <= (words_left_next != '0) && (outstanding_next < 3'(DEPTH));
      words_left <= words_left_next;
      outstanding <= outstanding_next;
      if (granted) begin
        word <= word + 1'b1;
      end
    end
  end

  // WORD QUEUE
  logic        empty;
  logic        full;
  logic [63:0] head;
  logic        high_half;

  assign word_pop = sample_pop && high_half && !empty;
  assign sample = high_half ? head[63:32] : head[31:0];
  assign sample_ready = !empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= 1'b0;
    end else if (start) begin
      high_half <= first_bin[0];
    end else if (sample_pop && !empty) begin
      high_half <= !high_half;
    end
  end

  rx_queue #(
    .WIDTH (64),
    .DEPTH (DEPTH),
    .GATED (1'b1)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (start),
    .push      (read_valid),
    .push_data (read_data),
    .pop       (word_pop),
    .head      (head),
    .empty     (empty),
    .full      (full)
  );

  assert property (@(posedge clk) (rst_n && read_valid && full) !== 1'b1)
    else $error("window fetch queue overflow");

endmodule
