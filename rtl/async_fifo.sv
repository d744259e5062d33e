// Asynchronous FIFO with Gray-coded pointers
//
// The write side and the read side each keep a binary pointer and its Gray
// copy, and see the other side's Gray pointer through a two-register
// synchronizer. Each word of the register array has its own clock gate,
// enabled by write_accept at the write pointer, the term that also advances
// write_pointer and write_gray, so a word and the Gray pointer change at the
// same write_clk edge. The read side sees the pointer only through the
// synchronizer, and the constraints bound the word paths by the crossings'
// maximum delay of 8.695 ns, so a word has settled before it can be selected.
// Each side has a synchronous pointer clear; both sides must be fenced while it
// is used, because a clear changes more than one Gray bit at once.
module async_fifo #(
  parameter int WIDTH = 24,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  test_enable,

  // write side
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_clear,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_full,

  // read side
  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read_clear,
  input  logic                  read_enable,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_empty,
  output logic [DEPTH_LOG2:0]   read_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] write_pointer_next;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_gray_synced;

  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] read_pointer_next;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] write_gray_synced;
  logic [DEPTH_LOG2:0] write_pointer_synced;

  logic write_accept;
  logic read_accept;

  // write side
  assign write_full = (write_gray == {~read_gray_synced[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_synced[DEPTH_LOG2-2:0]});
  assign write_accept = write_enable & ~write_full & ~write_clear;
  assign write_pointer_next = write_pointer + 1'b1;

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic selected;
    logic word_clk;
    logic [WIDTH-1:0] word;

    assign selected = write_accept && (write_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i));

    clock_gate u_gate (
      .clk(write_clk),
      .enable(selected),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign storage[i] = word;
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_read_gray_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // read side
  assign read_empty = (read_gray == write_gray_synced);
  assign read_accept = read_enable & ~read_empty & ~read_clear;
  assign read_pointer_next = read_pointer + 1'b1;
  assign read_data = storage[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_write_gray_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  // Gray to binary for the fill level
  always_comb begin
    write_pointer_synced[DEPTH_LOG2] = write_gray_synced[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      write_pointer_synced[i] = write_pointer_synced[i+1] ^ write_gray_synced[i];
    end
  end

  assign read_level = write_pointer_synced - read_pointer;

endmodule
