// Contents and pin records that the macro models keep for the self-test bench
`timescale 1ps / 1ps
package sram_monitor_pkg;

  import mbist_model_pkg::*;

  // core_clk of the bench: rising edge n at CLOCK_ORIGIN + n * CLOCK_PERIOD starts cycle n
  localparam longint CLOCK_PERIOD = 8695;
  localparam longint CLOCK_ORIGIN = 4348;

  // one access at the macro pins, at the rising edge that takes it
  typedef struct {
    int          macro;
    longint      edge_index;
    bit          port_b;
    bit          write;
    bit          read;
    int          address;
    logic [31:0] data;
    logic [31:0] mask;
  } pin_access_t;

  // one change of a port's BIST_EN, at the edge after which it changed
  typedef struct {
    int     macro;
    int     port;
    longint edge_index;
    bit     value;
    bit     on_edge;
  } enable_change_t;

  // the macros' words, bits above the width unused
  logic [31:0]    contents[MACRO_COUNT][MAX_WORDS];

  pin_access_t    bist_log[$];
  enable_change_t enable_log[$];

  // edges at which a functional memory enable was 1, while watch_functional is set
  bit             watch_functional;
  longint         functional_edges[$];
  int             functional_macros[$];

  // first write to each word after start_clearing_watch
  bit             watch_clearing;
  bit             written[MACRO_COUNT][MAX_WORDS];
  logic [31:0]    first_data[MACRO_COUNT][MAX_WORDS];
  logic [31:0]    first_mask[MACRO_COUNT][MAX_WORDS];
  longint         first_edge[MACRO_COUNT][MAX_WORDS];

  // pin use that the kit's datasheet or the specification forbids
  string          problems[$];

  function automatic string macro_path(int macro);
    case (macro)
      0: return "u_core.u_framer.rx_block_ram.macro";
      1: return "u_core.u_engine.delay128_ram.macro";
      2: return "u_core.u_engine.delay64_ram.macro";
      3: return "u_core.u_canceller.spectrum_ram.macro";
      4: return "u_core.u_canceller.reorder_ram.macro";
      5: return "u_core.u_framer.out_half_ram.macro";
      6: return "u_core.u_canceller.coef_ram.macro";
      7: return "u_core.u_canceller.power_ram.macro";
      8: return "u_core.u_framer.history_ram.macro";
      default: return "";
    endcase
  endfunction

  // path of an instance below the chip instance "dut" of the bench, from its %m
  function automatic string chip_path(string full);
    for (int i = 0; i + 5 <= full.len(); i++) begin
      if (full.substr(i, i + 3) == "dut.") begin
        if (i == 0 || full[i - 1] == ".") begin
          return full.substr(i + 4, full.len() - 1);
        end
      end
    end
    return full;
  endfunction

  function automatic int macro_index(string path);
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      if (macro_path(macro) == path) begin
        return macro;
      end
    end
    return -1;
  endfunction

  function automatic longint cycle_of(longint time_ps);
    return (time_ps - CLOCK_ORIGIN + CLOCK_PERIOD / 2) / CLOCK_PERIOD;
  endfunction

  function automatic longint edge_time(longint edge_index);
    return CLOCK_ORIGIN + edge_index * CLOCK_PERIOD;
  endfunction

  // a change within 1 ns of a rising edge counts as launched by that edge
  function automatic bit near_edge(longint time_ps);
    longint offset;
    offset = time_ps - edge_time(cycle_of(time_ps));
    return offset >= 0 && offset < 1000;
  endfunction

  function automatic void problem(int macro, string text, longint time_ps);
    problems.push_back($sformatf("%s: %s, edge %0d", macro_name(macro), text, cycle_of(time_ps)));
  endfunction

  function automatic void record(int macro, longint time_ps, bit port_b, bit bist, bit write, bit read, int address,
                                 logic [31:0] data, logic [31:0] mask);
    pin_access_t entry;
    entry = '{macro: macro, edge_index: cycle_of(time_ps), port_b: port_b, write: write, read: read,
              address: address, data: data, mask: mask};
    if (bist) begin
      bist_log.push_back(entry);
    end
    if (write && watch_clearing && !bist && !written[macro][address]) begin
      written[macro][address] = 1'b1;
      first_data[macro][address] = data;
      first_mask[macro][address] = mask;
      first_edge[macro][address] = entry.edge_index;
    end
  endfunction

  function automatic void start_clearing_watch();
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      for (int address = 0; address < MAX_WORDS; address++) begin
        written[macro][address] = 1'b0;
      end
    end
    watch_clearing = 1'b1;
  endfunction

  // Pin rules checked at every rising clock edge of one port. The idle edge that the datasheet
  // asks for before and after a change of BIST_EN is checked here and in enable_changed.
  longint last_active[MACRO_COUNT][2];
  longint last_change[MACRO_COUNT][2];
  bit     any_change[MACRO_COUNT][2];

  function automatic void port_edge(int macro, int port, longint time_ps, logic bist_enable, logic memory_enable,
                                    logic bist_memory_enable, logic bist_write, logic bist_read);
    longint edge_index;
    edge_index = cycle_of(time_ps);
    if (single_port(macro)) begin
      if (bist_memory_enable !== (bist_write | bist_read) || (bist_write && bist_read)) begin
        problem(macro, $sformatf("BIST_MEN %b with BIST_WEN %b and BIST_REN %b", bist_memory_enable, bist_write,
                                 bist_read), time_ps);
      end
    end else if (port == 0 && (bist_read !== 1'b0 || bist_memory_enable !== bist_write)) begin
      problem(macro, $sformatf("port A BIST_MEN %b BIST_WEN %b BIST_REN %b", bist_memory_enable, bist_write, bist_read),
              time_ps);
    end else if (port == 1 && (bist_write !== 1'b0 || bist_memory_enable !== bist_read)) begin
      problem(macro, $sformatf("port B BIST_MEN %b BIST_WEN %b BIST_REN %b", bist_memory_enable, bist_write, bist_read),
              time_ps);
    end
    if ((bist_memory_enable || bist_write || bist_read) && bist_enable !== 1'b1) begin
      problem(macro, $sformatf("port %s BIST enables set while BIST_EN is %b", port ? "B" : "A", bist_enable), time_ps);
    end
    if (memory_enable === 1'b1 && watch_functional) begin
      functional_edges.push_back(edge_index);
      functional_macros.push_back(macro);
    end
    if (memory_enable !== 1'b0 || bist_memory_enable !== 1'b0) begin
      last_active[macro][port] = edge_index;
      if (any_change[macro][port] && last_change[macro][port] == edge_index - 1) begin
        problem(macro, $sformatf("port %s memory enable at the edge after BIST_EN changed", port ? "B" : "A"), time_ps);
      end
    end
  endfunction

  function automatic void enable_changed(int macro, int port, longint time_ps, logic value);
    enable_change_t entry;
    entry = '{macro: macro, port: port, edge_index: cycle_of(time_ps), value: value === 1'b1, on_edge: near_edge(time_ps)};
    enable_log.push_back(entry);
    if (!entry.on_edge) begin
      return;
    end
    last_change[macro][port] = entry.edge_index;
    any_change[macro][port] = 1'b1;
    if (last_active[macro][port] == entry.edge_index) begin
      problem(macro, $sformatf("port %s memory enable at the edge before BIST_EN changed", port ? "B" : "A"), time_ps);
    end
  endfunction

endpackage
