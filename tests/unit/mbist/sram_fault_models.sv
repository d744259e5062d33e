// Behavioural models of the three SRAM macros with fault injection, in place of the kit's models
`timescale 1ps / 1ps

// Two-port macro. Each port takes the BIST address, data, mask, enables and clock while its
// BIST_EN is 1, and registers its read data. Port selection is modelled glitch-free: an edge of the
// clock that is not selected does nothing. The words stand in sram_monitor_pkg::contents.
module sram_2p_fault_model #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [WIDTH-1:0]        A_DIN,
  input  logic                    A_DLY,
  output logic [WIDTH-1:0]        A_DOUT,
  input  logic [WIDTH-1:0]        A_BM,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0]        A_BIST_DIN,
  input  logic [WIDTH-1:0]        A_BIST_BM,
  input  logic                    B_CLK,
  input  logic                    B_MEN,
  input  logic                    B_WEN,
  input  logic                    B_REN,
  input  logic [ADDRESS_BITS-1:0] B_ADDR,
  input  logic [WIDTH-1:0]        B_DIN,
  input  logic                    B_DLY,
  output logic [WIDTH-1:0]        B_DOUT,
  input  logic [WIDTH-1:0]        B_BM,
  input  logic                    B_BIST_CLK,
  input  logic                    B_BIST_EN,
  input  logic                    B_BIST_MEN,
  input  logic                    B_BIST_WEN,
  input  logic                    B_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] B_BIST_ADDR,
  input  logic [WIDTH-1:0]        B_BIST_DIN,
  input  logic [WIDTH-1:0]        B_BIST_BM
);

  import mbist_model_pkg::*;
  import sram_monitor_pkg::*;

  localparam int WORDS = 1 << ADDRESS_BITS;

  int     macro;
  fault_t fault;
  string  path;
  string  text;
  string  refusal;

  // the last access of each port, to find a read and a write of one address at one edge
  longint access_time [2];
  int     access_address [2];
  bit     access_write [2];

  // the plusarg names the macro instance, one level up
  initial begin
    path = $sformatf("%m");
    path = chip_path(path.substr(0, path.len() - 7));
    macro = macro_index(path);
    if (macro < 0 || macro_width(macro) != WIDTH || macro_words(macro) != WORDS) begin
      $fatal(1, "macro model at %s is not one of the nine macros of the self-test", path);
    end
    fault = '{kind: FAULT_NONE, macro: macro, default: 0};
    if ($value$plusargs({"sram_fault:", path, "=%s"}, text)) begin
      refusal = parse_fault(text, macro, fault);
      if (refusal.len() > 0) begin
        $fatal(1, "%s: %s", path, refusal);
      end
      $display("- injected at %s: %s", path, fault_text(fault));
    end

    // power-up contents are random, so the clearing pass has something to clear
    for (int address = 0; address < WORDS; address++) begin
      contents[macro][address] = 32'(WIDTH'({$urandom(), $urandom()}));
    end
    if (fault.kind == FAULT_STUCK) begin
      contents[macro][fault.address][fault.bit_index] = 1'(fault.value);
    end
    access_time = '{-1, -1};
  end

  function automatic void store(int address, logic [WIDTH-1:0] data, logic [WIDTH-1:0] mask);
    int word;
    word = (fault.kind == FAULT_ALIAS && address == fault.address) ? fault.alias_address : address;
    contents[macro][word] = 32'((WIDTH'(contents[macro][word]) & ~mask) | (data & mask));
    if (fault.kind == FAULT_WRITE_ALIAS && address == fault.address) begin
      contents[macro][fault.alias_address] = 32'((WIDTH'(contents[macro][fault.alias_address]) & ~mask) | (data & mask));
    end
    if (fault.kind == FAULT_STUCK) begin
      contents[macro][fault.address][fault.bit_index] = 1'(fault.value);
    end
  endfunction

  function automatic logic [WIDTH-1:0] fetch(int address);
    logic [WIDTH-1:0] word;
    logic             shorted;
    int               selected;
    selected = ((fault.kind == FAULT_ALIAS || fault.kind == FAULT_READ_ALIAS) && address == fault.address)
               ? fault.alias_address : address;
    word = WIDTH'(contents[macro][selected]);
    if (fault.kind == FAULT_BRIDGE && address == fault.address) begin
      shorted = (fault.value != 0) ? (word[fault.bit_index] | word[fault.bit_index + 1])
                                   : (word[fault.bit_index] & word[fault.bit_index + 1]);
      word[fault.bit_index] = shorted;
      word[fault.bit_index + 1] = shorted;
    end
    return word;
  endfunction

  // One access of one port: write, then read data as the macro registers it (write-through when
  // both enables are set). A read of an address that the other port writes at the same edge is
  // undefined in the macro, so it is reported.
  function automatic logic [WIDTH-1:0] operate(int port, bit bist, bit write, bit read, int address,
                                               logic [WIDTH-1:0] data, logic [WIDTH-1:0] mask,
                                               logic [WIDTH-1:0] held);
    logic [WIDTH-1:0] result;
    result = held;
    if (write) begin
      store(address, data, mask);
    end
    if (read) begin
      result = fetch(address);
    end
    record(macro, longint'($time), port == 1, bist, write, read, address, 32'(data), 32'(mask));
    access_time[port] = longint'($time);
    access_address[port] = address;
    access_write[port] = write;
    if (access_time[1 - port] == longint'($time) && access_address[1 - port] == address
        && (write || access_write[1 - port])) begin
      problem(macro, $sformatf("read and write of address %0d at one edge", address), longint'($time));
    end
    return result;
  endfunction

  // Each clock has its own read register, and the output follows the one loaded last, so that
  // no signal is driven from two clocks.
  logic [WIDTH-1:0] a_word;
  logic [WIDTH-1:0] a_bist_word;
  logic [WIDTH-1:0] b_word;
  logic [WIDTH-1:0] b_bist_word;
  longint           a_time = -1;
  longint           a_bist_time = -1;
  longint           b_time = -1;
  longint           b_bist_time = -1;

  assign A_DOUT = (a_bist_time > a_time) ? a_bist_word : a_word;
  assign B_DOUT = (b_bist_time > b_time) ? b_bist_word : b_word;

  // port A
  always @(posedge A_CLK) begin
    if (!A_BIST_EN && A_MEN && (A_WEN || A_REN)) begin
      a_word <= operate(0, 1'b0, A_WEN, A_REN, int'(A_ADDR), A_DIN, A_BM, A_DOUT);
      a_time <= A_REN ? longint'($time) : a_time;
    end
  end

  always @(posedge A_BIST_CLK) begin
    port_edge(macro, 0, longint'($time), A_BIST_EN, A_MEN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
    if (A_BIST_EN && A_BIST_MEN && (A_BIST_WEN || A_BIST_REN)) begin
      a_bist_word <= operate(0, 1'b1, A_BIST_WEN, A_BIST_REN, int'(A_BIST_ADDR), A_BIST_DIN, A_BIST_BM, A_DOUT);
      a_bist_time <= A_BIST_REN ? longint'($time) : a_bist_time;
    end
  end

  // port B
  always @(posedge B_CLK) begin
    if (!B_BIST_EN && B_MEN && (B_WEN || B_REN)) begin
      b_word <= operate(1, 1'b0, B_WEN, B_REN, int'(B_ADDR), B_DIN, B_BM, B_DOUT);
      b_time <= B_REN ? longint'($time) : b_time;
    end
  end

  always @(posedge B_BIST_CLK) begin
    port_edge(macro, 1, longint'($time), B_BIST_EN, B_MEN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN);
    if (B_BIST_EN && B_BIST_MEN && (B_BIST_WEN || B_BIST_REN)) begin
      b_bist_word <= operate(1, 1'b1, B_BIST_WEN, B_BIST_REN, int'(B_BIST_ADDR), B_BIST_DIN, B_BIST_BM, B_DOUT);
      b_bist_time <= B_BIST_REN ? longint'($time) : b_bist_time;
    end
  end

  // BIST selection
  always @(A_BIST_EN) begin
    enable_changed(macro, 0, longint'($time), A_BIST_EN);
  end

  always @(B_BIST_EN) begin
    enable_changed(macro, 1, longint'($time), B_BIST_EN);
  end

endmodule

// Single-port macro, same pin behaviour on its one port
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  import mbist_model_pkg::*;
  import sram_monitor_pkg::*;

  int     macro;
  fault_t fault;
  string  path;
  string  text;
  string  refusal;

  initial begin
    path = chip_path($sformatf("%m"));
    macro = macro_index(path);
    if (macro != 8) begin
      $fatal(1, "single-port macro model at %s is not history_ram", path);
    end
    fault = '{kind: FAULT_NONE, macro: macro, default: 0};
    if ($value$plusargs({"sram_fault:", path, "=%s"}, text)) begin
      refusal = parse_fault(text, macro, fault);
      if (refusal.len() > 0) begin
        $fatal(1, "%s: %s", path, refusal);
      end
      $display("- injected at %s: %s", path, fault_text(fault));
    end
    for (int address = 0; address < 512; address++) begin
      contents[macro][address] = $urandom();
    end
    if (fault.kind == FAULT_STUCK) begin
      contents[macro][fault.address][fault.bit_index] = 1'(fault.value);
    end
  end

  // one decoder, so an alias selects the other word for reads and writes alike
  function automatic int selected(int address);
    return (fault.kind == FAULT_ALIAS && address == fault.address) ? fault.alias_address : address;
  endfunction

  function automatic void store(int address, logic [31:0] data, logic [31:0] mask);
    int word;
    word = selected(address);
    contents[macro][word] = (contents[macro][word] & ~mask) | (data & mask);
    if (fault.kind == FAULT_STUCK) begin
      contents[macro][fault.address][fault.bit_index] = 1'(fault.value);
    end
  endfunction

  function automatic logic [31:0] fetch(int address);
    logic [31:0] word;
    logic        shorted;
    word = contents[macro][selected(address)];
    if (fault.kind == FAULT_BRIDGE && address == fault.address) begin
      shorted = (fault.value != 0) ? (word[fault.bit_index] | word[fault.bit_index + 1])
                                   : (word[fault.bit_index] & word[fault.bit_index + 1]);
      word[fault.bit_index] = shorted;
      word[fault.bit_index + 1] = shorted;
    end
    return word;
  endfunction

  function automatic logic [31:0] operate(bit bist, bit write, bit read, int address, logic [31:0] data,
                                          logic [31:0] mask, logic [31:0] held);
    logic [31:0] result;
    result = held;
    if (write) begin
      store(address, data, mask);
    end
    if (read) begin
      result = fetch(address);
    end
    record(macro, longint'($time), 1'b0, bist, write, read, address, data, mask);
    return result;
  endfunction

  logic [31:0] a_word;
  logic [31:0] a_bist_word;
  longint      a_time = -1;
  longint      a_bist_time = -1;

  assign A_DOUT = (a_bist_time > a_time) ? a_bist_word : a_word;

  always @(posedge A_CLK) begin
    if (!A_BIST_EN && A_MEN && (A_WEN || A_REN)) begin
      a_word <= operate(1'b0, A_WEN, A_REN, int'(A_ADDR), A_DIN, A_BM, A_DOUT);
      a_time <= A_REN ? longint'($time) : a_time;
    end
  end

  always @(posedge A_BIST_CLK) begin
    port_edge(macro, 0, longint'($time), A_BIST_EN, A_MEN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
    if (A_BIST_EN && A_BIST_MEN && (A_BIST_WEN || A_BIST_REN)) begin
      a_bist_word <= operate(1'b1, A_BIST_WEN, A_BIST_REN, int'(A_BIST_ADDR), A_BIST_DIN, A_BIST_BM, A_DOUT);
      a_bist_time <= A_BIST_REN ? longint'($time) : a_bist_time;
    end
  end

  always @(A_BIST_EN) begin
    enable_changed(macro, 0, longint'($time), A_BIST_EN);
  end

endmodule

// the kit's two-port macros, with their own port lists
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  sram_2p_fault_model #(.WIDTH(32), .ADDRESS_BITS(8)) model (.*);

endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  sram_2p_fault_model #(.WIDTH(16), .ADDRESS_BITS(8)) model (.*);

endmodule
