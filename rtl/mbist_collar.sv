// Memory self-test collar of one SRAM macro
//
// The collar registers the controller's broadcast command next to its macro, so every BIST
// input of the macro is driven from a register beside it. A read's expected data follows the
// access down a two-stage pipeline and meets the read data in the wrapper's read register, which
// the comparator sees only through AND gates that the test opens. The result register holds the
// mismatch and the lowest failing bit in the cycle after the compare, and 0 in every other cycle.
module mbist_collar
  import ocr_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int WIDTH = 32,
  parameter int ADDRESS_WIDTH = 8,
  parameter bit SINGLE_PORT = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  mbist_command_t           command,
  input  logic [WIDTH-1:0]         read_data,
  output logic                     bist_enable,
  output logic                     bist_memory_enable,
  output logic                     bist_write,
  output logic                     bist_read,
  output logic [ADDRESS_WIDTH-1:0] bist_address,
  output logic [WIDTH-1:0]         bist_data,
  output mbist_result_t            result,
  output logic                     gated_clk
);

  // The gate stays open one cycle past the test while a mismatch is held, so that the result
  // register returns to 0 and the shared result bus is quiet between tests.
  logic collar_clk;
  logic enable_register;
  logic mismatch_register;

  clock_gate u_collar_gate (
    .clk(clk),
    .enable(command.bist_enable | enable_register | mismatch_register | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(collar_clk)
  );

  assign gated_clk = collar_clk;

  // command registers at the macro
  logic                     selected;
  logic                     write_register;
  logic                     read_register;
  logic [ADDRESS_WIDTH-1:0] address_register;
  logic                     data_even;
  logic                     data_odd;

  assign selected = command.macro == 4'(INDEX);

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_register <= 1'b0;
      write_register <= 1'b0;
      read_register <= 1'b0;
      address_register <= '0;
      data_even <= 1'b0;
      data_odd <= 1'b0;
    end else begin
      enable_register <= command.bist_enable;
      write_register <= selected & command.write;
      read_register <= selected & command.read;
      address_register <= command.address[ADDRESS_WIDTH-1:0];
      data_even <= command.polarity ^ (command.checkerboard & command.address[0]);
      data_odd <= command.polarity ^ (command.checkerboard & ~command.address[0]);
    end
  end

  // history_ram's one port needs its memory enable from a register of its own
  logic memory_register;

  if (SINGLE_PORT) begin : g_memory_enable
    always_ff @(posedge collar_clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_register <= 1'b0;
      end else begin
        memory_register <= selected & (command.write | command.read);
      end
    end
  end else begin : g_no_memory_enable
    assign memory_register = 1'b0;
  end

  // scan_en hands the macro back to its functional inputs
  assign bist_enable = enable_register & ~test_enable;
  assign bist_memory_enable = memory_register & ~test_enable;
  assign bist_write = write_register & ~test_enable;
  assign bist_read = read_register & ~test_enable;
  assign bist_address = address_register;

  for (genvar j = 0; j < WIDTH; j++) begin : g_data
    assign bist_data[j] = (j % 2 == 0) ? data_even : data_odd;
  end

  // expected data, two cycles behind the read at the macro
  logic read_pending;
  logic expected_even_pending;
  logic expected_odd_pending;
  logic compare_enable;
  logic expected_even;
  logic expected_odd;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      expected_even_pending <= 1'b0;
      expected_odd_pending <= 1'b0;
      compare_enable <= 1'b0;
      expected_even <= 1'b0;
      expected_odd <= 1'b0;
    end else begin
      read_pending <= read_register;
      expected_even_pending <= data_even;
      expected_odd_pending <= data_odd;
      compare_enable <= read_pending;
      expected_even <= expected_even_pending & read_pending;
      expected_odd <= expected_odd_pending & read_pending;
    end
  end

  // compare
  // The expected bits are 0 outside a compare cycle, so the difference is 0 there as well and
  // functional reads move nothing behind the AND gates.
  localparam int BIT_WIDTH = $clog2(WIDTH);

  logic [WIDTH-1:0]     observed;
  logic [WIDTH-1:0]     expected;
  logic [WIDTH-1:0]     difference;
  logic [BIT_WIDTH-1:0] failing_bit;
  logic [BIT_WIDTH-1:0] bit_register;

  for (genvar j = 0; j < WIDTH; j++) begin : g_compare
    assign observed[j] = read_data[j] & compare_enable;
    assign expected[j] = (j % 2 == 0) ? expected_even : expected_odd;
  end

  assign difference = observed ^ expected;

  always_comb begin
    failing_bit = '0;
    for (int j = WIDTH - 1; j >= 0; j--) begin
      if (difference[j]) begin
        failing_bit = BIT_WIDTH'(j);
      end
    end
  end

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_register <= 1'b0;
      bit_register <= '0;
    end else begin
      mismatch_register <= |difference;
      bit_register <= failing_bit;
    end
  end

  assign result.mismatch = mismatch_register;
  assign result.bit_index = 5'(bit_register);

endmodule
