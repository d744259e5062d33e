// Activity probe for the power plan, bound into the chip for the testbench's workload run

package activity_pkg;

  typedef enum int {
    ENGINE_DELAY_LINES,
    ENGINE_OTHER,
    SRAM_READ_DATA,
    DELAY_WRITE_DATA,
    CANCELLER,
    FRAMER,
    SEQUENCER,
    RX_PORT,
    RX_PORT_CORE_SIDE,
    SPI_REGS,
    SPI_FRAME,
    CORE_OTHER,
    GROUP_COUNT,
    // placed by instance path
    TWIDDLE_HOST,
    FIFO_WRITE_SIDE,
    FIFO_READ_SIDE,
    SYNCHRONIZER
  } group_t;

  // Set at the edge that starts the first counted block with a nonblocking assignment, so an
  // edge that reads it as 1 ends a counted core cycle.
  bit window = 1'b0;
  int from_block = 0;
  int to_block = -1;
  longint blocks = 0;
  longint core_cycles = 0;
  longint rx_cycles = 0;

  int probes = 0;
  int finished = 0;
  string window_line = "";
  string engine_lines [$];
  string memory_lines [$];
  string clock_lines [$];
  string register_lines [$];
  longint group_bits [GROUP_COUNT];
  longint group_events [GROUP_COUNT];
  longint group_unchanged [GROUP_COUNT];

  // register arrays with a gated clock per word, by path
  typedef struct {
    group_t group;
    string signals;
    int words;
    int bits;
    longint edges;
    longint events;
    longint unchanged;
  } word_line_t;
  word_line_t word_lines [string];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string parent_scope(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

  // Path of the module that a probe is bound into, also for a probe placed inside another one
  function automatic string target_scope(string path);
    string mark = ".u_activity_";
    for (int i = 0; i + mark.len() <= path.len(); i++) begin
      if (path.substr(i, i + mark.len() - 1) == mark) begin
        return path.substr(0, i - 1);
      end
    end
    return parent_scope(path);
  endfunction

  // signal list as written in the bind, braces and spaces dropped, commas as plus signs
  function automatic string signal_list(string text);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        result = {result, "+"};
      end else if (text[i] != " " && text[i] != "{" && text[i] != "}") begin
        result = {result, string'(text[i])};
      end
    end
    return result;
  endfunction

  // The twiddle table and multiplier serve the engine and the canceller's phase ramp. A
  // synchronizer goes with the clock it runs on: the read-pointer copy of the ADC FIFO and the
  // write-pointer copy of the DAC FIFO run on rx_clk.
  function automatic group_t place(group_t requested, string path);
    case (requested)
      TWIDDLE_HOST: return contains(path, ".u_canceller.") ? CANCELLER : ENGINE_OTHER;
      FIFO_WRITE_SIDE: return contains(path, ".u_adc_fifo.") ? RX_PORT : RX_PORT_CORE_SIDE;
      FIFO_READ_SIDE: return contains(path, ".u_adc_fifo.") ? RX_PORT_CORE_SIDE : RX_PORT;
      SYNCHRONIZER: begin
        if (contains(path, ".u_spi_regs.")) begin
          return SPI_REGS;
        end
        if (contains(path, ".u_enable_sync.") || contains(path, ".u_launch_sync.") ||
            contains(path, ".u_adc_fifo.u_read_gray_sync.") || contains(path, ".u_dac_fifo.u_write_gray_sync.")) begin
          return RX_PORT;
        end
        return RX_PORT_CORE_SIDE;
      end
      default: return requested;
    endcase
  endfunction

  function automatic string per_block(longint count);
    return $sformatf("%.2f", (blocks == 0) ? 0.0 : real'(count) / real'(blocks));
  endfunction

  // a count and its mean per block, as name=value pairs
  function automatic string counts(string name, longint count);
    return $sformatf(" %s=%0d %s_per_block=%s", name, count, name, per_block(count));
  endfunction

  function automatic string percent(longint part, longint whole);
    return $sformatf("%.1f", (whole == 0) ? 0.0 : 100.0 * real'(part) / real'(whole));
  endfunction

  function automatic void add_register(group_t group, string path, string signals, int bits, longint edges,
                                       longint unchanged);
    longint events;
    string name;
    events = longint'(bits) * edges;
    name = group.name();
    group_bits[group] += bits;
    group_events[group] += events;
    group_unchanged[group] += unchanged;
    register_lines.push_back($sformatf("ACTIVITY register group=%s path=%s signals=%s bits=%0d clock_edges=%0d events=%0d unchanged=%0d unchanged_percent=%s",
                                       name.tolower(), target_scope(path), signals, bits, edges, events,
                                       unchanged, percent(unchanged, events)));
  endfunction

  function automatic void add_word(group_t group, string path, string signals, int bits, longint edges,
                                   longint unchanged);
    word_line_t line;
    if (word_lines.exists(path)) begin
      line = word_lines[path];
    end else begin
      line.group = group;
      line.signals = signals;
      line.words = 0;
      line.bits = 0;
      line.edges = 0;
      line.events = 0;
      line.unchanged = 0;
    end
    line.words++;
    line.bits += bits;
    line.edges += edges;
    line.events += longint'(bits) * edges;
    line.unchanged += unchanged;
    word_lines[path] = line;
    group_bits[group] += bits;
    group_events[group] += longint'(bits) * edges;
    group_unchanged[group] += unchanged;
  endfunction

  function automatic void print_report();
    string failures = "";

    // Each word of these arrays has its own clock, so clock_edges sums the word clocks' edges.
    foreach (word_lines[path]) begin
      word_line_t line;
      group_t group;
      string name;
      line = word_lines[path];
      group = line.group;
      name = group.name();
      register_lines.push_back($sformatf("ACTIVITY register group=%s path=%s signals=%s[%0d] bits=%0d word_clocks=%0d clock_edges=%0d events=%0d unchanged=%0d unchanged_percent=%s",
                                         name.tolower(), path, line.signals, line.words, line.bits, line.words,
                                         line.edges, line.events, line.unchanged, percent(line.unchanged, line.events)));
    end

    $display("%s", window_line);
    foreach (engine_lines[i]) begin
      $display("%s", engine_lines[i]);
    end
    foreach (memory_lines[i]) begin
      $display("%s", memory_lines[i]);
    end
    clock_lines.sort();
    foreach (clock_lines[i]) begin
      $display("%s", clock_lines[i]);
    end
    register_lines.sort();
    foreach (register_lines[i]) begin
      $display("%s", register_lines[i]);
    end

    for (int g = 0; g < GROUP_COUNT; g++) begin
      group_t group;
      string name;
      group = group_t'(g);
      name = group.name();
      name = name.tolower();
      $display("ACTIVITY group name=%s bits=%0d events=%0d events_per_block=%s unchanged=%0d unchanged_per_block=%s unchanged_percent=%s",
               name, group_bits[g], group_events[g], per_block(group_events[g]), group_unchanged[g],
               per_block(group_unchanged[g]), percent(group_unchanged[g], group_events[g]));
      if (group_events[g] == 0) begin
        failures = {failures, " group ", name, " has no clock events;"};
      end
    end

    if (blocks == 0) begin
      failures = {$sformatf(" window empty: no block start from block %0d on;", from_block), failures};
    end
    if (failures == "") begin
      $display("ACTIVITY PASS blocks=%0d core_cycles=%0d rx_cycles=%0d", blocks, core_cycles, rx_cycles);
    end else begin
      $display("ACTIVITY FAIL%s", failures);
    end
  endfunction

  function automatic void finish_probe();
    finished++;
    if (finished == probes) begin
      print_report();
    end
  endfunction

endpackage

// Bits of one register vector, or of several on one clock, clocked while holding their value.
// A value read at a clock edge is still the one that the previous edge loaded, so each edge is
// judged at the next one, and the last at the end of the run.
module activity_register
  import activity_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter group_t GROUP = ENGINE_OTHER,
  parameter string SIGNALS = ""
) (
  input logic             clk,
  input logic [WIDTH-1:0] q
);

  group_t group;
  longint edges = 0;
  longint unchanged = 0;
  logic [WIDTH-1:0] previous;
  bit judged = 1'b0;

  initial begin
    group = place(GROUP, $sformatf("%m"));
    probes++;
  end

  always @(posedge clk) begin
    if (judged) begin
      unchanged += WIDTH - $countones(q ^ previous);
    end
    previous = q;
    judged = window;
    if (window) begin
      edges++;
    end
  end

  final begin
    if (judged) begin
      unchanged += WIDTH - $countones(q ^ previous);
    end
    add_register(group, $sformatf("%m"), signal_list(SIGNALS), WIDTH, edges, unchanged);
    finish_probe();
  end

endmodule

// the same for an unpacked array of registers
module activity_register_array
  import activity_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter group_t GROUP = ENGINE_OTHER,
  parameter string SIGNALS = ""
) (
  input logic             clk,
  input logic [WIDTH-1:0] q [DEPTH]
);

  group_t group;
  longint edges = 0;
  longint unchanged = 0;
  logic [WIDTH-1:0] previous [DEPTH];
  bit judged = 1'b0;

  initial begin
    group = place(GROUP, $sformatf("%m"));
    probes++;
  end

  function automatic int same_bits();
    int count = 0;
    for (int i = 0; i < DEPTH; i++) begin
      count += WIDTH - $countones(q[i] ^ previous[i]);
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (judged) begin
      unchanged += same_bits();
    end
    previous = q;
    judged = window;
    if (window) begin
      edges++;
    end
  end

  final begin
    if (judged) begin
      unchanged += same_bits();
    end
    add_register(group, $sformatf("%m"), $sformatf("%s[%0d]", signal_list(SIGNALS), DEPTH), WIDTH * DEPTH, edges,
                 unchanged);
    finish_probe();
  end

endmodule

// One word of a register array, on its own gated clock. The words of an array are reported
// together, as one line of the path that the probe is bound into.
module activity_word
  import activity_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter group_t GROUP = ENGINE_DELAY_LINES,
  parameter string SIGNALS = ""
) (
  input logic             clk,
  input logic [WIDTH-1:0] q
);

  group_t group;
  longint edges = 0;
  longint unchanged = 0;
  logic [WIDTH-1:0] previous;
  bit judged = 1'b0;

  initial begin
    group = place(GROUP, $sformatf("%m"));
    probes++;
  end

  always @(posedge clk) begin
    if (judged) begin
      unchanged += WIDTH - $countones(q ^ previous);
    end
    previous = q;
    judged = window;
    if (window) begin
      edges++;
    end
  end

  final begin
    if (judged) begin
      unchanged += WIDTH - $countones(q ^ previous);
    end
    add_word(group, target_scope($sformatf("%m")), SIGNALS, WIDTH, edges, unchanged);
    finish_probe();
  end

endmodule

// Register delay line of the engine, bound into fft_delay_reg. From DEPTH 2 on, the line is a
// circular buffer: each word is loaded on its own gated clock and the write pointer runs on clk.
// The words and the pointer sit in the line's generate blocks, so they are reached by
// hierarchical name through the line's module.
module activity_delay_line
  import activity_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input logic clk
);

  if (DEPTH == 1) begin : g_probe_register
    activity_register #(
      .WIDTH(WIDTH),
      .GROUP(ENGINE_DELAY_LINES),
      .SIGNALS("g_register.word")
    ) u_word (
      .clk(clk),
      .q(fft_delay_reg.g_register.word)
    );
  end else begin : g_probe_buffer
    for (genvar i = 0; i < DEPTH; i++) begin : g_probe_word
      activity_word #(
        .WIDTH(WIDTH),
        .GROUP(ENGINE_DELAY_LINES),
        .SIGNALS("g_buffer.g_word.word")
      ) u_word (
        .clk(fft_delay_reg.g_buffer.g_word[i].word_clk),
        .q(fft_delay_reg.g_buffer.g_word[i].word)
      );
    end

    activity_register #(
      .WIDTH($clog2(DEPTH)),
      .GROUP(ENGINE_DELAY_LINES),
      .SIGNALS("g_buffer.pointer")
    ) u_pointer (
      .clk(clk),
      .q(fft_delay_reg.g_buffer.pointer)
    );
  end

endmodule

// Storage words of an asynchronous FIFO, bound into async_fifo. Each word is loaded on its own
// gated clock, only by a write into it.
module activity_fifo_words
  import activity_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
);

  for (genvar i = 0; i < DEPTH; i++) begin : g_probe_word
    activity_word #(
      .WIDTH(WIDTH),
      .GROUP(FIFO_WRITE_SIDE),
      .SIGNALS("g_word.word")
    ) u_word (
      .clk(async_fifo.g_word[i].word_clk),
      .q(async_fifo.g_word[i].word)
    );
  end

endmodule

// rising edges of one clock net inside the window
module activity_clock
  import activity_pkg::*;
#(
  parameter string NAME = "",
  parameter bit GATED = 1'b0,
  parameter bit RX_REFERENCE = 1'b0
) (
  input logic clk
);

  longint edges = 0;

  initial begin
    probes++;
  end

  always @(posedge clk) begin
    if (window) begin
      edges++;
      if (RX_REFERENCE) begin
        rx_cycles++;
      end
    end
  end

  final begin
    clock_lines.push_back($sformatf("ACTIVITY clock name=%s path=%s rising_edges=%0d per_block=%s%s", NAME,
                                    parent_scope($sformatf("%m")), edges, per_block(edges),
                                    GATED ? {" core_cycle_percent=", percent(edges, core_cycles)} : ""));
    finish_probe();
  end

endmodule

// Block window, engine occupancy and the port use of the nine SRAMs, bound into ocr_core
//
// The window opens at the edge that starts block from_block after the clearing pass and stays
// open to the end of the run, or up to the start of block to_block where one is given. Every figure counts core cycles: an engine input cycle is sorted by
// the kind of its transform, or as flushing while the last input is at most ENGINE_LATENCY cycles
// back, or as idle. An SRAM port counts its enabled cycles against the accesses that the schedule
// needs, each taken in the cycle where the word is produced or consumed.
module activity_core
  import ocr_pkg::*;
  import activity_pkg::*;
(
  input logic       clk,
  input logic       clearing,
  input logic       start_now,
  input logic       block_start,

  // engine input and output
  input logic       engine_valid,
  input logic       engine_first,
  input logic [1:0] engine_kind,
  input logic       engine_output_valid,
  input logic       engine_output_first,

  // inputs of the stages with SRAM delay lines
  input logic       delay128_first,
  input logic [7:0] delay128_position,
  input logic       delay64_first,
  input logic [7:0] delay64_position,
  input logic       delay128_write_enable,
  input logic       delay128_read_enable,
  input logic       delay64_write_enable,
  input logic       delay64_read_enable,

  // framer memories
  input logic       adc_pop,
  input logic       rx_write_enable,
  input logic       rx_read_enable,
  input logic       kept,
  input logic       out_write_enable,
  input logic       out_read_enable,
  input logic       dac_push,
  input logic       copy_word_ready,
  input logic       history_enable,
  input logic       history_write_enable,

  // canceller memories
  input logic       t1_request,
  input logic       bin_request,
  input logic       spectrum_read_enable,
  input logic       coef_read_enable,
  input logic       power_read_enable,
  input logic       bin_data_valid,
  input logic       bin_data_update,
  input logic       bin_data_bypass,
  input logic       spectrum_write_enable,
  input logic       coef_write_enable,
  input logic       power_write_enable,
  input logic       write_back_valid,
  input logic       write_back_update,
  input logic       reorder_write_enable,
  input logic       reorder_ready,
  input logic       reorder_read_enable
);

  typedef enum int {
    DELAY128,
    DELAY64,
    RX_BLOCK,
    OUT_HALF,
    HISTORY,
    SPECTRUM,
    COEF,
    POWER,
    REORDER,
    MEMORY_COUNT
  } memory_t;

  function automatic string memory_path(memory_t memory);
    case (memory)
      DELAY128: return "u_engine.delay128_ram";
      DELAY64: return "u_engine.delay64_ram";
      RX_BLOCK: return "u_framer.rx_block_ram";
      OUT_HALF: return "u_framer.out_half_ram";
      HISTORY: return "u_framer.history_ram";
      SPECTRUM: return "u_canceller.spectrum_ram";
      COEF: return "u_canceller.coef_ram";
      POWER: return "u_canceller.power_ram";
      default: return "u_canceller.reorder_ram";
    endcase
  endfunction

  longint cycle = 0;
  longint window_start = 0;
  longint last_block_cycle = -1;
  longint cycles_before_last_start = 0;
  longint clearing_cycles = 0;
  int starts = 0;

  longint input_cycles [4];
  longint flush_cycles = 0;
  longint idle_cycles = 0;
  longint output_cycles = 0;
  int since_input = ENGINE_LATENCY + 1;
  longint first_input_cycle = -1;
  longint latency = -1;

  longint write_enabled [MEMORY_COUNT];
  longint write_valid [MEMORY_COUNT];
  longint read_enabled [MEMORY_COUNT];
  longint read_valid [MEMORY_COUNT];
  longint read_used [MEMORY_COUNT];

  // delay line stages: input valid for 256 cycles from each first marker
  int remaining [2];
  bit stored_difference [2][256];

  // read enables of the engine's source memories, three cycles back
  logic [2:0] rx_reads = '0;
  logic [2:0] history_reads = '0;
  logic [2:0] reorder_reads = '0;
  logic [1:0] out_reads = '0;

  string core_path;

  initial begin
    void'($value$plusargs("activity_from_block=%d", from_block));
    void'($value$plusargs("activity_to_block=%d", to_block));
    core_path = parent_scope($sformatf("%m"));
    probes++;
  end

  always @(posedge clk) begin
    logic [MEMORY_COUNT-1:0] write_enable_now;
    logic [MEMORY_COUNT-1:0] write_valid_now;
    logic [MEMORY_COUNT-1:0] read_enable_now;
    logic [MEMORY_COUNT-1:0] read_valid_now;
    logic [MEMORY_COUNT-1:0] read_used_now;
    logic stage_first [2];
    logic butterfly [2];
    logic stage_valid;
    logic history_read;

    // window
    if (clearing) begin
      starts = 0;
    end
    if (start_now) begin
      if (starts == from_block && !window) begin
        window <= 1'b1;
        window_start = cycle + 1;
      end
      if (starts == to_block && window) begin
        window <= 1'b0;
      end
      starts++;
    end

    // delay line needs
    stage_first[0] = delay128_first;
    stage_first[1] = delay64_first;
    butterfly[0] = delay128_position[7];
    butterfly[1] = delay64_position[6];
    write_enable_now = '0;
    write_valid_now = '0;
    read_enable_now = '0;
    read_valid_now = '0;
    read_used_now = '0;
    for (int s = 0; s < 2; s++) begin
      stage_valid = stage_first[s] || remaining[s] != 0;
      remaining[s] = stage_first[s] ? 255 : ((remaining[s] != 0) ? remaining[s] - 1 : 0);
      write_valid_now[DELAY128 + s] = stage_valid;
      read_valid_now[DELAY128 + s] = butterfly[s] ? stage_valid : stored_difference[s][int'((cycle - (128 >> s)) & 255)];
      stored_difference[s][int'(cycle & 255)] = stage_valid && butterfly[s];
    end
    write_enable_now[DELAY128] = delay128_write_enable;
    read_enable_now[DELAY128] = delay128_read_enable;
    write_enable_now[DELAY64] = delay64_write_enable;
    read_enable_now[DELAY64] = delay64_read_enable;

    // framer memories
    history_read = history_enable && !history_write_enable;
    write_enable_now[RX_BLOCK] = rx_write_enable;
    write_valid_now[RX_BLOCK] = adc_pop;
    read_enable_now[RX_BLOCK] = rx_read_enable;
    read_valid_now[RX_BLOCK] = rx_reads[2] && engine_valid && engine_kind == KIND_T1;
    write_enable_now[OUT_HALF] = out_write_enable;
    write_valid_now[OUT_HALF] = kept;
    read_enable_now[OUT_HALF] = out_read_enable;
    read_valid_now[OUT_HALF] = out_reads[1] && (dac_push || copy_word_ready);
    write_enable_now[HISTORY] = history_enable && history_write_enable;
    write_valid_now[HISTORY] = copy_word_ready;
    read_enable_now[HISTORY] = history_read;
    read_valid_now[HISTORY] = history_reads[2] && engine_valid && engine_kind == KIND_T2;

    // canceller memories
    write_enable_now[SPECTRUM] = spectrum_write_enable;
    write_valid_now[SPECTRUM] = t1_request;
    write_enable_now[COEF] = coef_write_enable;
    write_valid_now[COEF] = write_back_valid && write_back_update;
    write_enable_now[POWER] = power_write_enable;
    write_valid_now[POWER] = write_back_valid && write_back_update;
    read_enable_now[SPECTRUM] = spectrum_read_enable;
    read_enable_now[COEF] = coef_read_enable;
    read_enable_now[POWER] = power_read_enable;
    for (int m = SPECTRUM; m <= POWER; m++) begin
      read_valid_now[m] = bin_request;
    end
    read_used_now[SPECTRUM] = bin_data_valid && (bin_data_update || bin_data_bypass);
    read_used_now[COEF] = bin_data_valid && bin_data_update;
    read_used_now[POWER] = bin_data_valid && bin_data_update;
    write_enable_now[REORDER] = reorder_write_enable;
    write_valid_now[REORDER] = reorder_ready;
    read_enable_now[REORDER] = reorder_read_enable;
    read_valid_now[REORDER] = reorder_reads[2] && engine_valid && engine_kind == KIND_T3;

    // read enables move on only after every check of this cycle
    rx_reads = {rx_reads[1:0], rx_read_enable};
    history_reads = {history_reads[1:0], history_read};
    reorder_reads = {reorder_reads[1:0], reorder_read_enable};
    out_reads = {out_reads[0], out_read_enable};

    // engine latency from the first transform of the run
    if (engine_valid && engine_first && first_input_cycle < 0) begin
      first_input_cycle = cycle;
    end
    if (engine_output_valid && engine_output_first && first_input_cycle >= 0 && latency < 0) begin
      latency = cycle - first_input_cycle;
    end

    // counting
    if (window) begin
      core_cycles++;
      if (block_start) begin
        blocks++;
        last_block_cycle = cycle;
        cycles_before_last_start = core_cycles - 1;
      end
      if (clearing) begin
        clearing_cycles++;
      end

      if (engine_valid) begin
        input_cycles[engine_kind]++;
      end else if (since_input < ENGINE_LATENCY) begin
        flush_cycles++;
      end else begin
        idle_cycles++;
      end
      if (engine_output_valid) begin
        output_cycles++;
      end

      for (int m = 0; m < MEMORY_COUNT; m++) begin
        write_enabled[m] += write_enable_now[m];
        write_valid[m] += write_valid_now[m];
        read_enabled[m] += read_enable_now[m];
        read_valid[m] += read_valid_now[m];
        read_used[m] += read_used_now[m];
      end
    end
    since_input = engine_valid ? 0 : ((since_input < ENGINE_LATENCY + 1) ? since_input + 1 : since_input);
    cycle++;
  end

  final begin
    string line;
    string last;

    if (to_block < 0) begin
      last = "end";
    end else begin
      last = $sformatf("%0d", to_block);
    end
    window_line = {$sformatf("ACTIVITY window from_block=%0d to_block=", from_block), last,
                   $sformatf(" blocks=%0d core_cycles=%0d rx_cycles=%0d", blocks, core_cycles, rx_cycles),
                   $sformatf(" start_cycle=%0d last_block_start_cycle=%0d", window_start, last_block_cycle),
                   $sformatf(" last_block_cycles=%0d", core_cycles - cycles_before_last_start),
                   $sformatf(" cycles_per_block=%s clearing_cycles=%0d", per_block(core_cycles), clearing_cycles)};

    engine_lines.push_back({"ACTIVITY engine_input kind=T1", counts("cycles", input_cycles[KIND_T1])});
    engine_lines.push_back({"ACTIVITY engine_input kind=T3", counts("cycles", input_cycles[KIND_T3])});
    engine_lines.push_back({"ACTIVITY engine_input kind=T2", counts("cycles", input_cycles[KIND_T2])});
    if (input_cycles[0] != 0) begin
      engine_lines.push_back({"ACTIVITY engine_input kind=untagged", counts("cycles", input_cycles[0])});
    end
    engine_lines.push_back({"ACTIVITY engine_input kind=flush", counts("cycles", flush_cycles)});
    engine_lines.push_back({"ACTIVITY engine_input kind=idle", counts("cycles", idle_cycles)});
    engine_lines.push_back({"ACTIVITY engine_output", counts("valid_cycles", output_cycles),
                            $sformatf(" latency_cycles=%0d", latency)});

    for (int m = 0; m < MEMORY_COUNT; m++) begin
      string access;
      access = (m <= DELAY64) ? "needed" : "valid";
      line = {"ACTIVITY sram path=", core_path, ".", memory_path(memory_t'(m)),
              counts("write_enabled", write_enabled[m]), counts({"write_", access}, write_valid[m]),
              counts("read_enabled", read_enabled[m]), counts({"read_", access}, read_valid[m])};
      if (m >= SPECTRUM && m <= POWER) begin
        line = {line, counts("read_used", read_used[m])};
      end
      memory_lines.push_back(line);
    end
    finish_probe();
  end

endmodule

`define ACTIVITY_REGISTERS(target, label, group, clock, signals) \
  bind target activity_register #(.WIDTH($bits({signals})), .GROUP(activity_pkg::group), .SIGNALS(`"signals`")) \
    u_activity_``label (.clk(clock), .q({signals}));

// For vectors inside generate blocks or instances below the target, which a parameter can't
// measure, the width is given.
`define ACTIVITY_REGISTERS_SIZED(target, label, group, clock, width, signals) \
  bind target activity_register #(.WIDTH(width), .GROUP(activity_pkg::group), .SIGNALS(`"signals`")) \
    u_activity_``label (.clk(clock), .q({signals}));

`define ACTIVITY_ARRAY(target, label, group, clock, array) \
  bind target activity_register_array #(.WIDTH($bits(array) / $size(array)), .DEPTH($size(array)), \
    .GROUP(activity_pkg::group), .SIGNALS(`"array`")) u_activity_``label (.clk(clock), .q(array));

// window, engine and SRAM ports
bind ocr_core activity_core u_activity_core (
  .clk(clk),
  .clearing(clearing),
  .start_now(u_sequencer.start_now),
  .block_start(block_start),
  .engine_valid(engine_valid),
  .engine_first(engine_first),
  .engine_kind(engine_tag[1:0]),
  .engine_output_valid(result_valid),
  .engine_output_first(u_engine.out_valid && u_engine.out_index == 8'd0),
  .delay128_first(u_engine.input_first),
  .delay128_position(u_engine.stage_position[0]),
  .delay64_first(u_engine.stage_first[0]),
  .delay64_position(u_engine.stage_position[1]),
  .delay128_write_enable(u_engine.delay128_write_enable),
  .delay128_read_enable(u_engine.delay128_read_enable),
  .delay64_write_enable(u_engine.delay64_write_enable),
  .delay64_read_enable(u_engine.delay64_read_enable),
  .adc_pop(adc_pop),
  .rx_write_enable(u_framer.rx_write_enable),
  .rx_read_enable(u_framer.rx_read_enable),
  .kept(u_framer.kept),
  .out_write_enable(u_framer.out_write_enable),
  .out_read_enable(u_framer.out_read_enable),
  .dac_push(dac_push),
  .copy_word_ready(u_framer.copy_pipe[2]),
  .history_enable(u_framer.history_enable),
  .history_write_enable(u_framer.history_write_enable),
  .t1_request(u_canceller.t1_request),
  .bin_request(u_canceller.bin_request),
  .spectrum_read_enable(u_canceller.spectrum_ram.read_enable),
  .coef_read_enable(u_canceller.coef_ram.read_enable),
  .power_read_enable(u_canceller.power_ram.read_enable),
  .bin_data_valid(u_canceller.valid[3]),
  .bin_data_update(u_canceller.update[3]),
  .bin_data_bypass(u_canceller.bypass[3]),
  .spectrum_write_enable(u_canceller.spectrum_write_enable),
  .coef_write_enable(u_canceller.coef_write_enable),
  .power_write_enable(u_canceller.power_write_enable),
  .write_back_valid(u_canceller.valid[8]),
  .write_back_update(u_canceller.update[8]),
  .reorder_write_enable(u_canceller.reorder_write_enable),
  .reorder_ready(u_canceller.valid[10]),
  .reorder_read_enable(u_canceller.t3_read_enable)
);

// clocks
bind ocr_core activity_clock #(.NAME("core_clk")) u_activity_core_clk (.clk(clk));
bind canceller activity_clock #(.NAME("canceller_gated_clk"), .GATED(1'b1)) u_activity_gated_clk (.clk(gated_clk));
bind canceller activity_clock #(.NAME("spectrum_clk"), .GATED(1'b1)) u_activity_spectrum_clk (.clk(spectrum_clk));
bind framer activity_clock #(.NAME("rx_write_clock"), .GATED(1'b1)) u_activity_rx_write_clock (.clk(rx_write_clock));
bind framer activity_clock #(.NAME("out_write_clock"), .GATED(1'b1)) u_activity_out_write_clock (.clk(out_write_clock));
bind framer activity_clock #(.NAME("base_clk"), .GATED(1'b1)) u_activity_base_clk (.clk(base_clk));
bind framer activity_clock #(.NAME("history_data_clk"), .GATED(1'b1)) u_activity_history_data_clk (.clk(history_data_clk));
bind sequencer activity_clock #(.NAME("slot0_clock"), .GATED(1'b1)) u_activity_slot0_clock (.clk(slot0_clock));
bind sequencer activity_clock #(.NAME("slot1_clock"), .GATED(1'b1)) u_activity_slot1_clock (.clk(slot1_clock));
bind sequencer activity_clock #(.NAME("number_clk"), .GATED(1'b1)) u_activity_number_clk (.clk(number_clk));
bind sequencer activity_clock #(.NAME("max_clk"), .GATED(1'b1)) u_activity_max_clk (.clk(max_clk));
bind spi_regs activity_clock #(.NAME("shadow_clk"), .GATED(1'b1)) u_activity_shadow_clk (.clk(shadow_clk));
bind spi_regs activity_clock #(.NAME("pending_clk"), .GATED(1'b1)) u_activity_pending_clk (.clk(pending_clk));
bind spi_regs activity_clock #(.NAME("active_clk"), .GATED(1'b1)) u_activity_active_clk (.clk(active_clk));
bind spi_regs activity_clock #(.NAME("scratch_clk"), .GATED(1'b1)) u_activity_scratch_clk (.clk(scratch_clk));
bind spi_regs activity_clock #(.NAME("block_count_clk"), .GATED(1'b1)) u_activity_block_count_clk (.clk(block_count_clk));
bind spi_regs activity_clock #(.NAME("read_clk"), .GATED(1'b1)) u_activity_read_clk (.clk(read_clk));
bind rx_port activity_clock #(.NAME("rx_clk"), .RX_REFERENCE(1'b1)) u_activity_rx_clk (.clk(rx_clk));
bind rx_port activity_clock #(.NAME("rx_clk_falling")) u_activity_rx_clk_falling (.clk(rx_clk_n));
bind spi_slave activity_clock #(.NAME("spi_clk")) u_activity_spi_clk (.clk(spi_clk));

// engine delay lines in registers
bind fft_delay_reg activity_delay_line #(.WIDTH(2 * W), .DEPTH(DEPTH)) u_activity_line (.clk(clk));

// engine stages, twiddles, input and output
`ACTIVITY_REGISTERS(fft_engine, input, ENGINE_OTHER, clk, {input_first, input_inverse, input_tag, input_re, input_im})
`ACTIVITY_REGISTERS(fft_engine, output, ENGINE_OTHER, clk, {out_valid, out_index, out_inverse, out_tag})
`ACTIVITY_REGISTERS(fft_stage_control, control, ENGINE_OTHER, clk, {count, armed, out_first, inverse, out_tag})
`ACTIVITY_REGISTERS(fft_bf2i, output, ENGINE_OTHER, clk, {out_re, out_im})
`ACTIVITY_REGISTERS(fft_bf2ii, output, ENGINE_OTHER, clk, {out_re, out_im})
`ACTIVITY_REGISTERS(fft_twiddle_stage, control, ENGINE_OTHER, clk, {position, out_inverse, out_tag, first_pipe})
`ACTIVITY_REGISTERS(fft_twiddle_rom, twiddle_table, TWIDDLE_HOST, clk, {cos_value, sin_value})
`ACTIVITY_REGISTERS(fft_twiddle_mult, products, TWIDDLE_HOST, clk,
                    {re_1, im_1, rail_sum_1, cos_1, second_1, third_1, common_2, second_2, third_2, out_re, out_im})
`ACTIVITY_REGISTERS(fft_delay_sram, address, ENGINE_OTHER, clk, {write_address})
`ACTIVITY_REGISTERS_SIZED(fft_clamp_monitor, flags, ENGINE_OTHER, clk, 22,
                          {g_butterfly[0].previous_valid, g_butterfly[1].previous_valid, g_butterfly[2].previous_valid,
                           g_butterfly[3].previous_valid, g_butterfly[4].previous_valid, g_butterfly[5].previous_valid,
                           g_butterfly[6].previous_valid, g_butterfly[7].previous_valid, g_butterfly[0].clamped,
                           g_butterfly[1].clamped, g_butterfly[2].clamped, g_butterfly[3].clamped, g_butterfly[4].clamped,
                           g_butterfly[5].clamped, g_butterfly[6].clamped, g_butterfly[7].clamped, g_twiddle[0].clamped,
                           g_twiddle[1].clamped, g_twiddle[2].clamped, clamp_kind})

// SRAM wrapper outputs and delay line write data
`ACTIVITY_REGISTERS(sram_2p_256x32, read_data, SRAM_READ_DATA, clk, {read_data})
`ACTIVITY_REGISTERS(sram_2p_256x16, read_data, SRAM_READ_DATA, clk, {read_data})
`ACTIVITY_REGISTERS(sram_1p_512x32, read_data, SRAM_READ_DATA, clk, {read_data})
`ACTIVITY_REGISTERS(fft_delay_sram, write_data, DELAY_WRITE_DATA, clk, {write_data})

// canceller pipeline and spectrum write, each on its own gated clock
`ACTIVITY_REGISTERS(canceller, pipeline, CANCELLER, gated_clk, {valid, bin})
`ACTIVITY_ARRAY(canceller, odd_block, CANCELLER, gated_clk, odd_block)
`ACTIVITY_ARRAY(canceller, update, CANCELLER, gated_clk, update)
`ACTIVITY_ARRAY(canceller, bypass, CANCELLER, gated_clk, bypass)
`ACTIVITY_ARRAY(canceller, use_channel1, CANCELLER, gated_clk, use_channel1)
`ACTIVITY_ARRAY(canceller, read_x, CANCELLER, gated_clk, read_x)
`ACTIVITY_ARRAY(canceller, ref_re, CANCELLER, gated_clk, ref_re)
`ACTIVITY_ARRAY(canceller, ref_im, CANCELLER, gated_clk, ref_im)
`ACTIVITY_REGISTERS(canceller, spectrum_write, CANCELLER, spectrum_clk,
                    {spectrum_write_enable, spectrum_write_address, spectrum_write_data})
`ACTIVITY_ARRAY(canceller, x_re, CANCELLER, gated_clk, x_re)
`ACTIVITY_ARRAY(canceller, x_im, CANCELLER, gated_clk, x_im)
`ACTIVITY_ARRAY(canceller, coef_re, CANCELLER, gated_clk, coef_re)
`ACTIVITY_ARRAY(canceller, coef_im, CANCELLER, gated_clk, coef_im)
`ACTIVITY_ARRAY(canceller, power, CANCELLER, gated_clk, power)
`ACTIVITY_REGISTERS(canceller, estimate, CANCELLER, gated_clk, {estimate_re, estimate_im})
`ACTIVITY_ARRAY(canceller, sample_power, CANCELLER, gated_clk, sample_power)
`ACTIVITY_REGISTERS(canceller, error, CANCELLER, gated_clk, {error_re, error_im})
`ACTIVITY_ARRAY(canceller, power_new, CANCELLER, gated_clk, power_new)
`ACTIVITY_REGISTERS(canceller, gain, CANCELLER, gated_clk, {exponent, gain, scaled_re, scaled_im})
`ACTIVITY_ARRAY(canceller, shift_excess, CANCELLER, gated_clk, shift_excess)
`ACTIVITY_REGISTERS(canceller, step, CANCELLER, gated_clk,
                    {gradient_re, gradient_im, step, step_product_re, step_product_im})
`ACTIVITY_REGISTERS(canceller, write_back, CANCELLER, gated_clk,
                    {coef_write_enable, power_write_enable, coef_write_address, coef_write_data, power_write_address,
                     power_write_data})
`ACTIVITY_REGISTERS(canceller, reorder_write, CANCELLER, gated_clk,
                    {reorder_write_enable, reorder_write_address, reorder_write_data})

// framer
`ACTIVITY_REGISTERS(framer, receive, FRAMER, clk, {rx_write_enable, sample_count, rx_read_enable, rx_read_address})
`ACTIVITY_REGISTERS(framer, receive_write, FRAMER, rx_write_clock, {rx_write_address, rx_write_data})
`ACTIVITY_REGISTERS(framer, output_write, FRAMER, out_write_clock, {out_write_address, out_write_data})
`ACTIVITY_REGISTERS(framer, playback, FRAMER, clk,
                    {out_write_enable, play_count, play_pipe, copy_active, copy_half, copy_read_index, copy_write_index,
                     copy_pipe, out_read_enable, out_read_address})
`ACTIVITY_REGISTERS(framer, history, FRAMER, clk, {history_enable, history_write_enable, history_address})
`ACTIVITY_REGISTERS(framer, history_base, FRAMER, base_clk, {t2_base})
`ACTIVITY_REGISTERS(framer, history_write, FRAMER, history_data_clk, {history_write_data})

// sequencer
`ACTIVITY_REGISTERS(sequencer, schedule, SEQUENCER, clk,
                    {clearing, clear_address, pending_samples, started, spacing_met, block_start, since_start})
`ACTIVITY_REGISTERS(sequencer, number, SEQUENCER, number_clk, {block_number})
`ACTIVITY_REGISTERS(sequencer, status, SEQUENCER, clk, {new_cycles, block_cycles, load_slot, play_armed, playing})
`ACTIVITY_REGISTERS(sequencer, maximum, SEQUENCER, max_clk, {block_cycles_max})
`ACTIVITY_REGISTERS(sequencer, slot0, SEQUENCER, slot0_clock, {param_slot0})
`ACTIVITY_REGISTERS(sequencer, slot1, SEQUENCER, slot1_clock, {param_slot1})

// rx port and the FIFOs, each FIFO word on its own gated clock
`ACTIVITY_REGISTERS(rx_port, capture, RX_PORT, rx_clk, {rail_high, frame_high, i_rail, i_valid, overflow_toggle})
`ACTIVITY_REGISTERS(rx_port, launch, RX_PORT, rx_clk,
                    {q_next, rx_active, dac_started, underflow_toggle, dac_word, fall_bits, frame_bit})
`ACTIVITY_REGISTERS(rx_port, lanes_off, RX_PORT, rx_clk_n, {lanes_off})
`ACTIVITY_REGISTERS(rx_port, events, RX_PORT_CORE_SIDE, core_clk, {event_previous})
`ACTIVITY_REGISTERS(ddr_in, rise, RX_PORT, rx_clk, {rise_q})
`ACTIVITY_REGISTERS(ddr_in, fall, RX_PORT, rx_clk_n, {fall_q})
`ACTIVITY_REGISTERS(ddr_out, rise, RX_PORT, rx_clk, {rise_q})
`ACTIVITY_REGISTERS(ddr_out, fall, RX_PORT, rx_clk_n, {fall_q})
bind async_fifo activity_fifo_words #(.WIDTH(WIDTH), .DEPTH(1 << DEPTH_LOG2)) u_activity_words ();
`ACTIVITY_REGISTERS(async_fifo, write_pointer, FIFO_WRITE_SIDE, write_clk, {write_pointer, write_gray})
`ACTIVITY_REGISTERS(async_fifo, read_pointer, FIFO_READ_SIDE, read_clk, {read_pointer, read_gray})
`ACTIVITY_REGISTERS(sync_2ff, stages, SYNCHRONIZER, clk, {stage1, q})

// register file on core_clk and its gated clocks, frame logic on spi_clk
`ACTIVITY_REGISTERS(spi_regs, registers, SPI_REGS, clk, {toggle_previous, control, commit_pending})
`ACTIVITY_REGISTERS(spi_regs, scratch, SPI_REGS, scratch_clk, {scratch})
`ACTIVITY_REGISTERS(spi_regs, active, SPI_REGS, active_clk, {active_params, applied_block})
`ACTIVITY_REGISTERS(spi_regs, reset_sequence, SPI_REGS, clk,
                    {reset_state, fence, rx_enable, core_fifo_clear, dp_rst_n, rx_reset_n, rx_in_reset})
`ACTIVITY_REGISTERS(spi_regs, status, SPI_REGS, clk,
                    {dac_underflow_sticky, adc_overflow_sticky, saturation_flags, rx_sat_sticky, ref_sat_sticky,
                     inv_sat_sticky, cancel_sat_sticky, out_sat_sticky})
`ACTIVITY_REGISTERS(spi_regs, block_count, SPI_REGS, block_count_clk, {block_count})
`ACTIVITY_REGISTERS(spi_regs, read_answer, SPI_REGS, read_clk, {read_data})
`ACTIVITY_REGISTERS(spi_regs, shadow, SPI_REGS, shadow_clk, {shadow})
`ACTIVITY_REGISTERS(spi_regs, pending, SPI_REGS, pending_clk, {pending})
`ACTIVITY_REGISTERS(spi_slave, frame, SPI_FRAME, spi_clk,
                    {bit_count, shift, command, read_shift, read_toggle, read_address, write_toggle, write_address,
                     write_data})
`ACTIVITY_REGISTERS(spi_slave, miso, SPI_FRAME, ~spi_clk, {miso_q})

// core schedule, engine input multiplexer and the canceller's clamp flag
`ACTIVITY_REGISTERS(ocr_core, schedule, CORE_OTHER, clk,
                    {t3_read_enable, t3_read_address, source_valid, source_first, engine_valid, engine_first,
                     engine_inverse, engine_tag, engine_re, engine_im})
`ACTIVITY_ARRAY(ocr_core, source_kind, CORE_OTHER, clk, source_kind)
`ACTIVITY_ARRAY(ocr_core, source_block, CORE_OTHER, clk, source_block)
`ACTIVITY_REGISTERS_SIZED(ocr_core, canceller_flag, CORE_OTHER, clk, 1, {u_canceller_monitor.clamped})
