// Address and data control for a delay line of DEPTH complex words in a two-port SRAM
//
// The input word is registered and written at a free-running address. The read address
// runs DEPTH - 3 words behind it, which covers the write register and the two-cycle read,
// so the word comes back exactly DEPTH cycles after it entered. Read and write addresses
// are never equal because DEPTH - 3 is not a multiple of 256.
module fft_delay_sram #(
  parameter int W = 14,
  parameter int DEPTH = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_first,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im,
  output logic         write_enable,
  output logic [7:0]   write_address,
  output logic [31:0]  write_data,
  output logic         read_enable,
  output logic [7:0]   read_address,
  input  logic [31:0]  read_data
);

  localparam logic [7:0] READ_LAG = 8'(DEPTH - 3);
  localparam logic [7:0] READ_START = 8'(DEPTH - 2);

  // A transform is 256 consecutive words from the first marker, and only those are written.
  // Its words are read from DEPTH - 2 cycles after the first marker on, for 256 cycles, so
  // that each read word leaves the line in the cycle that the stage uses it. The next first
  // marker comes at least 256 cycles later, so one wait and one read window are enough.

  // write side
  logic [7:0] write_remaining;
  logic write_valid;

  assign write_valid = in_first || write_remaining != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_remaining <= '0;
      write_enable <= 1'b0;
    end else begin
      write_address <= write_address + 8'd1;
      if (in_first) begin
        write_remaining <= 8'd255;
      end else if (write_remaining != 8'd0) begin
        write_remaining <= write_remaining - 8'd1;
      end
      write_enable <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= 32'({in_re, in_im});
  end

  // read side
  logic [7:0] read_wait;
  logic [7:0] read_remaining;
  logic read_start;

  assign read_start = read_wait == 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= '0;
      read_remaining <= '0;
    end else begin
      if (in_first) begin
        read_wait <= READ_START;
      end else if (read_wait != 8'd0) begin
        read_wait <= read_wait - 8'd1;
      end
      if (read_start) begin
        read_remaining <= 8'd255;
      end else if (read_remaining != 8'd0) begin
        read_remaining <= read_remaining - 8'd1;
      end
    end
  end

  assign read_enable = read_start || read_remaining != 8'd0;
  assign read_address = write_address - READ_LAG;
  assign out_re = read_data[2*W-1:W];
  assign out_im = read_data[W-1:0];

  if (DEPTH <= 3 || DEPTH >= 256 || 2 * W > 32) begin : g_bad_size
    $error("fft_delay_sram needs 3 < DEPTH < 256 and 2*W <= 32");
  end

`ifndef SYNTHESIS
  read_write_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_enable && read_enable && write_address == read_address))
  else $error("delay line reads and writes address %0d in one cycle", write_address);
`endif

endmodule
