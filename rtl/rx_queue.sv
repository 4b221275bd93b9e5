// First-in first-out queue built from registers.
module rx_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0              // one clock gate per entry
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);
  localparam logic [POINTER_BITS:0] CAPACITY = (POINTER_BITS + 1)'(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic                    write_enable;
  logic                    read_enable;

  assign empty = (count == '0);
  assign full = (count == CAPACITY);
  assign write_enable = push && !full;
  assign read_enable = pop && !empty;
  assign head = entries[read_pointer];

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (read_enable) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (write_enable && !read_enable) begin
        count <= count + 1'b1;
      end else if (read_enable && !write_enable) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] value;

    assign load = write_enable && !flush && (write_pointer == POINTER_BITS'(entry));
    assign entries[entry] = value;

    if (GATED) begin : g_gated
      logic entry_clk;

      cdm_clkgate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= push_data;
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (load) begin
          value <= push_data;
        end
      end
    end
  end

  if (!GATED) begin : g_ungated
    logic unused_scan_en;

    assign unused_scan_en = scan_en;
  end

endmodule
