// One despreading lane: window fetch, transform engine and both passes.
module rx_lane
  import cdm_pkg::*;
#(
  parameter int LANE = 0,
  parameter int FFT_LATENCY = 43,
  parameter int ROTATOR_LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        descriptor_write,
  input  logic        slope_write,
  input  logic [5:0]  command_addr,
  input  logic [31:0] command_data,
  input  logic [1:0][TX-1:0][31:0] codes,
  input  logic [CHIRP_SLOTS-1:0] complete,
  output logic        read_request,
  output logic        read_bank,
  output logic [8:0]  read_addr,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  output logic        present_valid,
  output logic        present_kind,
  output logic [9:0]  present_tag,
  output logic [31:0] present_data,
  output logic        incomplete,
  output logic        slope_ignored
);

  // The inverse transform enters the rotator at slot cycle 128 and must be
  // out of the engine before the reorder buffer is read for slot cycle 0, so
  // one buffer serves while the pipeline is at most 127 cycles long.
  localparam int PIPELINE = ROTATOR_LATENCY + 1 + FFT_LATENCY;

  if (128 + PIPELINE + WINDOW - 1 >= SLOT_CYCLES - 1) begin : g_reorder_check
    $error("engine latency too long for one reorder buffer");
  end

  if (ROTATOR_LATENCY + 1 >= WINDOW) begin : g_rotator_check
    $error("rotator latency must be shorter than one transform");
  end

  // At most PIPELINE / 32 tags wait when the next one enters, so four entries
  // cover every pipeline that the first check allows.
  localparam int TAG_DEPTH = 4;

  // SCHEDULE
  logic [8:0]  slot;
  logic        fetch_start;
  logic [2:0]  fetch_chirp;
  logic [7:0]  fetch_bin;
  logic        fetch_valid;
  logic [2:0]  fetch_index;
  logic        fetch_flag;
  logic        first_valid;
  logic [2:0]  first_index;
  logic [15:0] first_slope;
  logic        first_set;
  logic        first_flag;
  logic        second_valid;
  logic [2:0]  second_index;
  logic        second_set;
  logic        second_flag;
  logic [15:0] second_slope;

  rx_lane_schedule #(
    .LANE (LANE)
  ) u_schedule (
    .clk              (clk),
    .rst_n            (rst_n),
    .descriptor_write (descriptor_write),
    .slope_write      (slope_write),
    .command_addr     (command_addr),
    .command_data     (command_data),
    .complete         (complete),
    .slot             (slot),
    .fetch_start      (fetch_start),
    .fetch_chirp      (fetch_chirp),
    .fetch_bin        (fetch_bin),
    .fetch_valid      (fetch_valid),
    .fetch_index      (fetch_index),
    .fetch_flag       (fetch_flag),
    .first_valid      (first_valid),
    .first_index      (first_index),
    .first_slope      (first_slope),
    .first_set        (first_set),
    .first_flag       (first_flag),
    .second_valid     (second_valid),
    .second_index     (second_index),
    .second_set       (second_set),
    .second_flag      (second_flag),
    .second_slope     (second_slope),
    .incomplete       (incomplete),
    .slope_ignored    (slope_ignored)
  );

  // SLOT PHASES
  // The source register holds sample c of the slot in slot cycle c, so its
  // inputs are chosen one cycle ahead from the next slot cycle.
  logic [8:0] next_slot;
  logic       next_first_pass;
  logic       next_inverse;
  logic       first_pass;
  logic       inverse;
  logic       transform_start;
  logic [1:0] first_tx;
  logic [1:0] second_tx;

  assign next_slot = (slot == 9'(SLOT_CYCLES - 1)) ? '0 : slot + 1'b1;
  assign next_first_pass = (next_slot < 9'd128);
  assign next_inverse = (next_slot >= 9'd128) && (next_slot < 9'd160);
  assign first_pass = (slot < 9'd128);
  assign inverse = (slot >= 9'd128) && (slot < 9'd160);
  assign transform_start = (slot[4:0] == 5'd0);
  assign first_tx = slot[6:5];
  assign second_tx = 2'(slot[8:5] - 4'd5);

  // WINDOW FETCH
  logic [31:0] fetch_sample;
  logic        fetch_ready;

  rx_lane_fetch u_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (fetch_start),
    .chirp        (fetch_chirp),
    .range_bin    (fetch_bin),
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .sample_pop   (next_inverse && fetch_valid),
    .sample       (fetch_sample),
    .sample_ready (fetch_ready)
  );

  // The checks compare with !== so that unknown values before reset never fire them,
  // and they hold only while reset is released, since a random start state may hold anything.
  assert property (@(posedge clk) (rst_n && next_inverse && fetch_valid && !fetch_ready) !== 1'b1)
    else $error("window sample not fetched in time");

  // REORDER BUFFER
  logic        reorder_write;
  logic [4:0]  engine_index;
  logic [31:0] engine_data;
  logic [31:0] reorder_sample;

  rx_lane_reorder u_reorder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write          (reorder_write),
    .write_position (engine_index),
    .write_data     (engine_data),
    .read_index     (next_slot[4:0]),
    .read_data      (reorder_sample)
  );

  // WINDOW SRAM
  // Target n+1 writes its time samples during transmitter 0 of its first pass
  // (slot cycles 0 to 31) and target n reads its own back two cycles ahead of
  // its second pass (158 to 285), so the port never sees both in one cycle.
  logic        window_en;
  logic        window_we;
  logic [7:0]  window_addr;
  logic [31:0] window_rdata;
  logic [31:0] source;
  logic [8:0]  read_ahead;

  assign read_ahead = (next_slot >= 9'(SLOT_CYCLES - 2)) ? next_slot - 9'(SLOT_CYCLES - 2) : next_slot + 9'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_en <= 1'b0;
      window_we <= 1'b0;
      window_addr <= '0;
    end else if (next_slot < 9'd32) begin
      window_en <= first_valid;
      window_we <= 1'b1;
      window_addr <= {first_index, next_slot[4:0]};
    end else if (read_ahead >= 9'd160) begin
      window_en <= second_valid;
      window_we <= 1'b0;
      window_addr <= {second_index, read_ahead[4:0]};
    end else begin
      window_en <= 1'b0;
      window_we <= 1'b0;
    end
  end

  cdm_sram_256x32 u_window (
    .clk   (clk),
    .en    (window_en),
    .we    (window_we),
    .addr  (window_addr),
    .wdata (source),
    .rdata (window_rdata)
  );

  // SOURCE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source <= '0;
    end else if (next_first_pass) begin
      source <= reorder_sample;
    end else if (next_inverse) begin
      source <= fetch_sample;
    end else begin
      source <= window_rdata;
    end
  end

  // TRANSFORM SETUP
  // The inverse transform runs through the rotator at slope 0 and the code
  // stripper with code 0, both of which leave the samples unchanged.
  logic        running;
  logic        engine_valid;
  logic [15:0] slope;
  logic [31:0] code;
  logic        code_inverse;

  assign engine_valid = running || transform_start;
  assign slope = first_pass ? first_slope : inverse ? 16'd0 : second_slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      code <= '0;
      code_inverse <= 1'b0;
    end else begin
      running <= engine_valid;
      if (transform_start) begin
        code <= first_pass ? codes[first_set][first_tx] : inverse ? '0 : codes[second_set][second_tx];
        code_inverse <= inverse;
      end
    end
  end

  // TRANSFORM TAGS
  // A tag enters with the first sample of each transform and leaves with the
  // engine's first output, which makes the lane follow any engine latency.
  typedef struct packed {
    logic       keep;
    logic       reorder;
    logic       result;
    logic [2:0] index;
    logic       flag;
    logic [1:0] tx;
  } tag_t;

  tag_t tag_in;
  tag_t tag_head;
  tag_t tag_hold;
  tag_t tag_now;
  logic tag_empty;
  logic tag_full;
  logic engine_start;

  always_comb begin
    tag_in = '0;
    if (first_pass) begin
      tag_in.keep = first_valid;
      tag_in.index = first_index;
      tag_in.flag = first_flag;
      tag_in.tx = first_tx;
    end else if (inverse) begin
      tag_in.reorder = fetch_valid;
      tag_in.index = fetch_index;
      tag_in.flag = fetch_flag;
    end else begin
      tag_in.keep = second_valid;
      tag_in.result = 1'b1;
      tag_in.index = second_index;
      tag_in.flag = second_flag;
      tag_in.tx = second_tx;
    end
  end

  rx_queue #(
    .WIDTH ($bits(tag_t)),
    .DEPTH (TAG_DEPTH),
    .GATED (1'b0)
  ) u_tags (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (1'b0),
    .push      (transform_start),
    .push_data (tag_in),
    .pop       (engine_start),
    .head      (tag_head),
    .empty     (tag_empty),
    .full      (tag_full)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_hold <= '0;
    end else if (engine_start) begin
      tag_hold <= tag_head;
    end
  end

  assign tag_now = engine_start ? tag_head : tag_hold;

  assert property (@(posedge clk) (rst_n && transform_start && tag_full) !== 1'b1)
    else $error("transform tag queue overflow");

  assert property (@(posedge clk) (rst_n && engine_start && tag_empty) !== 1'b1)
    else $error("engine output without a tag");

  // ENGINE
  logic        rotated_valid;
  logic        rotated_start;
  logic [31:0] rotated_data;
  logic        stripped_valid;
  logic        stripped_start;
  logic [31:0] stripped_data;
  logic        engine_valid_out;
  logic        engine_inverse;

  rx_rotator u_rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (engine_valid),
    .in_start  (transform_start),
    .slope     (slope),
    .in_data   (source),
    .out_valid (rotated_valid),
    .out_start (rotated_start),
    .out_data  (rotated_data)
  );

  rx_despread u_despread (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rotated_valid),
    .in_start  (rotated_start),
    .code      (code),
    .in_data   (rotated_data),
    .out_valid (stripped_valid),
    .out_start (stripped_start),
    .out_data  (stripped_data)
  );

  rx_fft u_fft (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (stripped_valid),
    .in_start    (stripped_start),
    .in_inverse  (code_inverse),
    .in_data     (stripped_data),
    .out_valid   (engine_valid_out),
    .out_start   (engine_start),
    .out_index   (engine_index),
    .out_inverse (engine_inverse),
    .out_data    (engine_data)
  );

  assign reorder_write = engine_valid_out && tag_now.reorder;

  assert property (@(posedge clk) (rst_n && engine_start && tag_head.reorder && !engine_inverse) !== 1'b1)
    else $error("engine direction does not match its tag");

  // BIN SELECTOR
  rx_lane_select #(
    .LANE (LANE)
  ) u_select (
    .clk           (clk),
    .rst_n         (rst_n),
    .out_valid     (engine_valid_out),
    .out_index     (engine_index),
    .out_data      (engine_data),
    .tag_keep      (tag_now.keep),
    .tag_result    (tag_now.result),
    .tag_index     (tag_now.index),
    .tag_flag      (tag_now.flag),
    .tag_tx        (tag_now.tx),
    .present_valid (present_valid),
    .present_kind  (present_kind),
    .present_tag   (present_tag),
    .present_data  (present_data)
  );

endmodule
