// Schedule probe: SRAM port enables and clock gate openings of every block, against the specification

package schedule_pkg;

  // accesses and openings per block at the line rate (Maewo-OCR specification, sections Accesses
  // per block and Scan and clock gates)
  localparam int SAMPLES = 128;
  localparam int TRANSFORM = 256;
  localparam int ENGINE_WORDS = 3 * TRANSFORM;
  localparam int CLEAR_WORDS = 512;
  localparam int CANCEL_LATENCY = 11;

  // A block's accesses run on past the next block start, up to cycle 1,055 at the line rate. Each
  // count is therefore taken in windows that begin a fixed number of cycles after each block
  // start, in a cycle where its port or gate is idle, so that a window holds the accesses of
  // exactly one block. Accesses tied to the ADC samples keep the windows that begin at the start.
  localparam int OFFSETS = 3;
  int offsets[OFFSETS] = '{0, 100, 200};

  // First block judged: playback and the history copy run from block 2 on.
  int first_block = 3;

  // counters by name, all registered before the first snapshot
  string names[$];
  longint totals[$];

  // snapshots of every counter, one row of names.size() values each, taken at a datapath release
  // and at each offset after every block start
  typedef enum int {
    RELEASE,
    BLOCK
  } snapshot_t;

  snapshot_t snapshot_kinds[$];
  int snapshot_offsets[$];
  longint snapshot_cycles[$];
  int snapshot_blocks[$];
  int snapshot_updates[$];
  bit snapshot_bypass[$];
  longint snapshot_values[$];
  int counter_count = -1;

  // set in the middle of each core cycle, read by the port counters at the edge that ends it
  bit datapath_reset = 1'b1;
  longint reset_accesses = 0;
  string reset_access_names[$];

  function automatic int add_counter(string name);
    names.push_back(name);
    totals.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic int find(string name);
    foreach (names[i]) begin
      if (names[i] == name) begin
        return i;
      end
    end
    return -1;
  endfunction

  // block is the block whose start precedes the snapshot, updates and bypass its parameter set
  function automatic void take_snapshot(snapshot_t kind, int offset, longint cycle, int block, int updates, bit bypass);
    if (counter_count < 0) begin
      counter_count = names.size();
    end
    snapshot_kinds.push_back(kind);
    snapshot_offsets.push_back(offset);
    snapshot_cycles.push_back(cycle);
    snapshot_blocks.push_back(block);
    snapshot_updates.push_back(updates);
    snapshot_bypass.push_back(bypass);
    for (int i = 0; i < counter_count; i++) begin
      snapshot_values.push_back(totals[i]);
    end
  endfunction

  function automatic longint between(int index, int first, int last);
    return snapshot_values[last * counter_count + index] - snapshot_values[first * counter_count + index];
  endfunction

  function automatic bit ends_with(string text, string part);
    return text.len() >= part.len() && text.substr(text.len() - part.len(), text.len() - 1) == part;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // path below the chip top, without the testbench and the bound instance
  function automatic string local_path(string path);
    string mark = ".dut.";
    string result;
    result = path;
    for (int i = 0; i + mark.len() <= path.len(); i++) begin
      if (path.substr(i, i + mark.len() - 1) == mark) begin
        result = path.substr(i + mark.len(), path.len() - 1);
        break;
      end
    end
    for (int i = result.len() - 1; i > 0; i--) begin
      if (result[i] == ".") begin
        return result.substr(0, i - 1);
      end
    end
    return result;
  endfunction

  // text before the last occurrence of a part
  function automatic string before_last(string text, string part);
    for (int i = text.len() - part.len(); i >= 0; i--) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return text.substr(0, i - 1);
      end
    end
    return text;
  endfunction

  // window offset of each counter, from the cycles in which its port or gate is busy
  function automatic int offset_of(string name);
    case (name)
      "u_core.u_engine.delay64_ram write", "u_core.u_engine.delay64_ram read": return 100;
      "u_core.u_canceller.spectrum_ram write", "u_core.u_canceller.spectrum_ram read",
      "u_core.u_canceller.coef_ram write", "u_core.u_canceller.coef_ram read",
      "u_core.u_canceller.power_ram write", "u_core.u_canceller.power_ram read",
      "u_core.u_canceller.reorder_ram write", "u_core.u_canceller.reorder_ram read",
      "u_core.u_framer.out_half_ram copy read", "u_core.u_framer.history_ram write",
      "u_core.u_framer.history_ram read", "u_core.u_canceller.u_clock_gate", "u_core.u_canceller.u_spectrum_gate",
      "u_core.u_framer.u_history_data_gate": return 200;
      default: return 0;
    endcase
  endfunction

  int checks = 0;
  int failures = 0;
  string failure_lines[$];
  int rule_failures[string];

  // smallest and largest count of a rule over its windows, for the summary
  string rules[$];
  longint seen_low[string];
  longint seen_high[string];
  longint seen_expected[string];
  bit seen_varies[string];
  int seen_windows[string];

  function automatic string window_name(int window);
    if (snapshot_kinds[window] == RELEASE) begin
      return "the clearing pass";
    end
    return $sformatf("block %0d", snapshot_blocks[window]);
  endfunction

  function automatic void judge(string rule, int window, longint count, longint wanted);
    checks++;
    if (!seen_windows.exists(rule)) begin
      rules.push_back(rule);
      seen_low[rule] = count;
      seen_high[rule] = count;
      seen_expected[rule] = wanted;
      seen_varies[rule] = 1'b0;
      seen_windows[rule] = 0;
    end
    if (count < seen_low[rule]) seen_low[rule] = count;
    if (count > seen_high[rule]) seen_high[rule] = count;
    if (wanted != seen_expected[rule]) seen_varies[rule] = 1'b1;
    seen_windows[rule]++;
    if (count != wanted) begin
      failures++;
      if (!rule_failures.exists(rule)) begin
        rule_failures[rule] = 0;
        failure_lines.push_back($sformatf("SCHEDULE deviation %s in %s: %0d, expected %0d", rule, window_name(window),
                                          count, wanted));
      end
      rule_failures[rule]++;
    end
  endfunction

  // events counted by the probe in the same window
  function automatic longint events(string name, int first, int last);
    int index;
    index = find(name);
    if (index < 0) begin
      return -3;
    end
    return between(index, first, last);
  endfunction

  // Expected count of a counter in the window from snapshot first to last, for block n, or for the
  // clearing pass. Returns -1 for a counter judged with its line or not at all, -2 for one that no
  // rule covers, and -3 where the events that it follows were not counted.
  function automatic longint expected(string name, int first, int last, bit clearing);
    int block;
    int updates;
    block = snapshot_blocks[first];
    updates = snapshot_updates[last];

    case (name)
      // SRAM ports
      "u_core.u_framer.rx_block_ram write": return clearing ? CLEAR_WORDS + events("samples", first, last) : SAMPLES;
      "u_core.u_framer.rx_block_ram read": return clearing ? 0 : TRANSFORM;
      "u_core.u_engine.delay128_ram write", "u_core.u_engine.delay128_ram read",
      "u_core.u_engine.delay64_ram write", "u_core.u_engine.delay64_ram read": return clearing ? 0 : ENGINE_WORDS;
      "u_core.u_canceller.spectrum_ram write": return clearing ? CLEAR_WORDS : TRANSFORM;
      "u_core.u_canceller.spectrum_ram read": return clearing ? 0 : (snapshot_bypass[last] ? TRANSFORM : updates);
      "u_core.u_canceller.coef_ram write", "u_core.u_canceller.power_ram write": return clearing ? CLEAR_WORDS : updates;
      "u_core.u_canceller.coef_ram read", "u_core.u_canceller.power_ram read": return clearing ? 0 : updates;
      "u_core.u_canceller.reorder_ram write": return clearing ? CLEAR_WORDS : TRANSFORM;
      "u_core.u_canceller.reorder_ram read": return clearing ? 0 : TRANSFORM;
      "u_core.u_framer.out_half_ram write": return clearing ? CLEAR_WORDS : SAMPLES;
      "u_core.u_framer.out_half_ram playback read", "u_core.u_framer.out_half_ram copy read": return clearing ? 0 : SAMPLES;
      "u_core.u_framer.history_ram write": return clearing ? CLEAR_WORDS : SAMPLES;
      "u_core.u_framer.history_ram read": return clearing ? 0 : TRANSFORM;

      // clock gates on the block schedule
      "u_core.u_canceller.u_clock_gate": return clearing ? CLEAR_WORDS + 1 : TRANSFORM + CANCEL_LATENCY;
      "u_core.u_canceller.u_spectrum_gate": return clearing ? CLEAR_WORDS + 1 : TRANSFORM + 1;
      "u_core.u_framer.rx_write_gate": return (clearing ? CLEAR_WORDS : 0) + events("samples", first, last);
      "u_core.u_framer.out_write_gate": return clearing ? CLEAR_WORDS : SAMPLES;
      "u_core.u_framer.u_base_gate": return clearing ? 0 : 1;
      "u_core.u_framer.u_history_data_gate": return clearing ? CLEAR_WORDS : SAMPLES;
      "u_core.u_sequencer.slot0_gate": return (clearing || block % 2 != 0) ? 0 : 1;
      "u_core.u_sequencer.slot1_gate": return (clearing || block % 2 != 1) ? 0 : 1;
      "u_core.u_sequencer.u_number_gate": return (clearing || block == 0) ? 0 : 1;
      "u_core.u_sequencer.u_max_gate": return events("maximum loads", first, last);

      // clock gates of the register file, opened by host requests and block starts
      "u_spi_regs.u_shadow_gate": return events("shadow writes", first, last);
      "u_spi_regs.u_pending_gate": return events("commits", first, last);
      "u_spi_regs.u_active_gate": return events("takes", first, last);
      "u_spi_regs.u_scratch_gate": return events("scratch writes", first, last);
      "u_spi_regs.u_read_gate": return events("read requests", first, last);
      "u_spi_regs.u_block_count_gate": return events("block count loads", first, last);

      // events, and the sum of the playback and copy reads
      "samples", "shadow writes", "commits", "takes", "scratch writes", "read requests", "block count loads",
      "maximum loads", "u_core.u_framer.out_half_ram read": return -1;
      default: ;
    endcase
    if (contains(name, ".g_word[")) begin
      return -1;
    end

    // the self-test's gates stay shut outside a test
    if (ends_with(name, ".u_collar.u_collar_gate") || name == "u_mbist_controller.u_controller_gate") begin
      return 0;
    end
    return -2;
  endfunction

  // Words of a register delay line: one word opens in every cycle, in turn, so that over c cycles
  // each of the D words opens c / D times, rounded up or down. Words of a FIFO: each opens once for
  // every write into it.
  function automatic void judge_words(int first, int last, string prefix);
    longint cycles;
    string line;
    string lines[$];
    longint line_sum[string];
    longint line_low[string];
    longint line_high[string];
    int line_words[string];
    longint count;
    int writes_index;
    cycles = snapshot_cycles[last] - snapshot_cycles[first];
    foreach (names[i]) begin
      if (!contains(names[i], ".g_word[") || ends_with(names[i], " writes")) begin
        continue;
      end
      count = between(i, first, last);
      if (contains(names[i], "u_engine.g_delay[")) begin
        line = before_last(names[i], ".g_buffer");
        if (!line_sum.exists(line)) begin
          lines.push_back(line);
          line_sum[line] = 0;
          line_low[line] = count;
          line_high[line] = count;
          line_words[line] = 0;
        end
        line_sum[line] += count;
        line_words[line]++;
        if (count < line_low[line]) line_low[line] = count;
        if (count > line_high[line]) line_high[line] = count;
      end else begin
        writes_index = find({before_last(names[i], ".u_gate"), " writes"});
        judge({prefix, names[i], " against its writes"}, first, count,
              (writes_index < 0) ? -1 : between(writes_index, first, last));
      end
    end
    foreach (lines[k]) begin
      judge({prefix, lines[k], " word gates, sum over the words"}, first, line_sum[lines[k]], cycles);
      judge({prefix, lines[k], " word gates, largest less smallest"}, first, line_high[lines[k]] - line_low[lines[k]],
            (cycles % line_words[lines[k]] == 0) ? 0 : 1);
    end
  endfunction

  function automatic void report();
    int release_index;
    int block_zero;
    int judged;
    int window_first[$];
    int window_last[$];
    longint wanted;
    string unknown[$];
    string text;

    // the last datapath release that block 0 follows
    release_index = -1;
    block_zero = -1;
    for (int w = 0; w < snapshot_kinds.size(); w++) begin
      if (snapshot_kinds[w] == RELEASE) begin
        for (int v = w + 1; v < snapshot_kinds.size() && snapshot_kinds[v] == BLOCK; v++) begin
          if (snapshot_blocks[v] == 0 && snapshot_offsets[v] == 0) begin
            release_index = w;
            block_zero = v;
          end
        end
      end
    end
    if (release_index < 0) begin
      failures++;
      failure_lines.push_back("SCHEDULE FAIL window empty: no clearing pass followed by block 0");
    end else begin
      // clearing pass: from the release to block 0, every counter in one window
      foreach (names[i]) begin
        wanted = expected(names[i], release_index, block_zero, 1'b1);
        if (wanted == -2) begin
          unknown.push_back(names[i]);
        end else if (wanted >= 0) begin
          judge({"clearing pass, ", names[i]}, release_index, between(i, release_index, block_zero), wanted);
        end
      end
      judge_words(release_index, block_zero, "clearing pass, ");
    end

    // blocks, each counter in the windows of its offset
    judged = 0;
    for (int k = 0; k < OFFSETS && release_index >= 0; k++) begin
      window_first.delete();
      window_last.delete();
      for (int w = block_zero; w < snapshot_kinds.size() && snapshot_kinds[w] == BLOCK; w++) begin
        if (snapshot_offsets[w] != offsets[k] || snapshot_blocks[w] < first_block) begin
          continue;
        end
        for (int v = w + 1; v < snapshot_kinds.size() && snapshot_kinds[v] == BLOCK; v++) begin
          if (snapshot_offsets[v] == offsets[k]) begin
            window_first.push_back(w);
            window_last.push_back(v);
            break;
          end
        end
      end
      if (k == 0) begin
        judged = window_first.size();
      end
      foreach (window_first[j]) begin
        foreach (names[i]) begin
          if (offset_of(names[i]) != offsets[k]) begin
            continue;
          end
          wanted = expected(names[i], window_first[j], window_last[j], 1'b0);
          if (wanted >= 0 || wanted == -3) begin
            judge({"per block, ", names[i]}, window_first[j], between(i, window_first[j], window_last[j]), wanted);
          end
        end
        if (k == 0) begin
          judge_words(window_first[j], window_last[j], "per block, ");
        end
      end
    end

    foreach (unknown[i]) begin
      failures++;
      failure_lines.push_back($sformatf("SCHEDULE FAIL %s is in no table of the specification", unknown[i]));
    end
    if (reset_accesses != 0) begin
      failures++;
      failure_lines.push_back($sformatf("SCHEDULE deviation SRAM ports enabled while the datapath reset was held: %0d cycles, first %s",
                                        reset_accesses, reset_access_names[0]));
    end
    if (judged == 0) begin
      failures++;
      failure_lines.push_back("SCHEDULE FAIL window empty: no block judged");
    end

    foreach (rules[i]) begin
      text = (seen_low[rules[i]] == seen_high[rules[i]]) ? $sformatf("%0d", seen_low[rules[i]]) :
             $sformatf("%0d to %0d", seen_low[rules[i]], seen_high[rules[i]]);
      $display("SCHEDULE count %s: %s in %0d windows, expected %s", rules[i], text, seen_windows[rules[i]],
               seen_varies[rules[i]] ? "as counted" : $sformatf("%0d", seen_expected[rules[i]]));
    end
    foreach (failure_lines[i]) begin
      $display("%s", failure_lines[i]);
    end
    foreach (rule_failures[rule]) begin
      $display("SCHEDULE deviating windows %s: %0d of %0d", rule, rule_failures[rule], seen_windows[rule]);
    end
    if (failures == 0) begin
      $display("SCHEDULE PASS the clearing pass and %0d blocks from block %0d, %0d counts of %0d counters", judged,
               first_block, checks, names.size());
    end else begin
      $display("SCHEDULE FAIL %0d of %0d counts deviate", failures, checks);
    end
  endfunction

endpackage

// Port enables of a two-port SRAM wrapper, sampled at the edge that ends each cycle
module schedule_ram_ports
  import schedule_pkg::*;
(
  input logic clk,
  input logic write_enable,
  input logic read_enable
);

  int write_index;
  int read_index;
  string path;

  initial begin
    path = local_path($sformatf("%m"));
    write_index = add_counter({path, " write"});
    read_index = add_counter({path, " read"});
  end

  always @(posedge clk) begin
    if (write_enable) begin
      totals[write_index]++;
    end
    if (read_enable) begin
      totals[read_index]++;
    end
    if ((write_enable || read_enable) && datapath_reset) begin
      reset_accesses++;
      if (reset_access_names.size() == 0) begin
        reset_access_names.push_back($sformatf("%s at %.1f ns", path, $realtime));
      end
    end
  end

endmodule

// The single port of history_ram: a write, or a read
module schedule_ram_port
  import schedule_pkg::*;
(
  input logic clk,
  input logic enable,
  input logic write_enable
);

  int write_index;
  int read_index;
  string path;

  initial begin
    path = local_path($sformatf("%m"));
    write_index = add_counter({path, " write"});
    read_index = add_counter({path, " read"});
  end

  always @(posedge clk) begin
    if (enable && write_enable) begin
      totals[write_index]++;
    end
    if (enable && !write_enable) begin
      totals[read_index]++;
    end
    if (enable && datapath_reset) begin
      reset_accesses++;
      if (reset_access_names.size() == 0) begin
        reset_access_names.push_back($sformatf("%s at %.1f ns", path, $realtime));
      end
    end
  end

endmodule

// reads of out_half_ram by playback (the cycle after a playback pop) and by the history copy
module schedule_out_reads
  import schedule_pkg::*;
(
  input logic clk,
  input logic read_enable,
  input logic playback
);

  int playback_index;
  int copy_index;

  initial begin
    playback_index = add_counter("u_core.u_framer.out_half_ram playback read");
    copy_index = add_counter("u_core.u_framer.out_half_ram copy read");
  end

  always @(posedge clk) begin
    if (read_enable && playback) begin
      totals[playback_index]++;
    end
    if (read_enable && !playback) begin
      totals[copy_index]++;
    end
  end

endmodule

// rising edges of one gated clock, one for each cycle in which the gate was open
module schedule_gate
  import schedule_pkg::*;
(
  input logic gated_clk
);

  int index;

  initial begin
    index = add_counter(local_path($sformatf("%m")));
  end

  always @(posedge gated_clk) begin
    totals[index]++;
  end

endmodule

// writes into each word of an asynchronous FIFO, at its write clock
module schedule_fifo_writes
  import schedule_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input logic       write_clk,
  input logic       write_accept,
  input logic [7:0] write_word
);

  int indices[DEPTH];
  string path;

  initial begin
    path = local_path($sformatf("%m"));
    for (int i = 0; i < DEPTH; i++) begin
      indices[i] = add_counter($sformatf("%s.g_word[%0d] writes", path, i));
    end
  end

  always @(posedge write_clk) begin
    if (write_accept) begin
      totals[indices[write_word]]++;
    end
  end

endmodule

// host requests that open the register file's gates
module schedule_host_events
  import schedule_pkg::*;
(
  input logic       clk,
  input logic       write_strobe,
  input logic       read_strobe,
  input logic [6:0] write_address,
  input logic       take,
  input logic       block_start,
  input logic       dp_rst_n
);

  int shadow_writes;
  int commits;
  int takes;
  int scratch_writes;
  int read_requests;
  int block_count_loads;

  initial begin
    shadow_writes = add_counter("shadow writes");
    commits = add_counter("commits");
    takes = add_counter("takes");
    scratch_writes = add_counter("scratch writes");
    read_requests = add_counter("read requests");
    block_count_loads = add_counter("block count loads");
  end

  // shadow registers at 0x10, 0x11, 0x20 to 0x24 and 0x28 to 0x2C
  function automatic bit shadow_address(logic [6:0] address);
    return address == 7'h10 || address == 7'h11 || (address >= 7'h20 && address <= 7'h24) ||
           (address >= 7'h28 && address <= 7'h2C);
  endfunction

  always @(posedge clk) begin
    if (write_strobe && shadow_address(write_address)) totals[shadow_writes]++;
    if (write_strobe && write_address == 7'h03) totals[commits]++;
    if (take) totals[takes]++;
    if (write_strobe && write_address == 7'h08) totals[scratch_writes]++;
    if (read_strobe) totals[read_requests]++;
    if (block_start || !dp_rst_n) totals[block_count_loads]++;
  end

endmodule

// loads of BLOCK_CYCLES_MAX: a new maximum one cycle after a block start, or a host clear
module schedule_maximum_events
  import schedule_pkg::*;
(
  input logic        clk,
  input logic        new_cycles,
  input logic [15:0] block_cycles,
  input logic [15:0] block_cycles_max,
  input logic        block_cycles_max_clear
);

  int index;

  initial begin
    index = add_counter("maximum loads");
  end

  always @(posedge clk) begin
    if (block_cycles_max_clear || (new_cycles && block_cycles > block_cycles_max)) begin
      totals[index]++;
    end
  end

endmodule

// Block windows and the datapath reset, bound into ocr_core. Snapshots are taken in the middle of a
// cycle, so a window from the cycle that carries block_start holds the accesses of that cycle and
// the ones after it, each counted at the edge that ends its cycle.
module schedule_core
  import ocr_pkg::*;
  import schedule_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       block_start,
  input logic       adc_pop,
  input logic [15:0] block_number,
  input param_set_t param_slot0,
  input param_set_t param_slot1
);

  longint cycle = 0;
  bit in_reset = 1'b1;
  int since_start = -1;
  int samples;

  initial begin
    void'($value$plusargs("schedule_from_block=%d", first_block));
    samples = add_counter("samples");
  end

  function automatic int update_bins(param_set_t set);
    int count;
    count = 0;
    for (int k = 0; k < 256; k++) begin
      if ((k >= set.first_bin0 && k <= set.last_bin0) || (k >= set.first_bin1 && k <= set.last_bin1)) begin
        count++;
      end
    end
    return set.bypass ? 0 : count;
  endfunction

  always @(posedge clk) begin
    if (adc_pop && rst_n) begin
      totals[samples]++;
    end
  end

  // The block before the current one uses the slot of its own parity, which it keeps until the
  // start after next.
  always @(negedge clk) begin
    param_set_t set;
    cycle++;
    datapath_reset = !rst_n;
    set = block_number[0] ? param_slot0 : param_slot1;
    if (!rst_n) begin
      in_reset = 1'b1;
      since_start = -1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      take_snapshot(RELEASE, 0, cycle, -1, 0, 1'b0);
    end else begin
      if (block_start) begin
        since_start = 0;
      end
      for (int k = 0; k < OFFSETS; k++) begin
        if (since_start == offsets[k]) begin
          take_snapshot(BLOCK, offsets[k], cycle, int'(block_number), update_bins(set), set.bypass);
        end
      end
      if (since_start >= 0) begin
        since_start++;
      end
    end
  end

  final begin
    report();
  end

endmodule

bind sram_2p_256x32 schedule_ram_ports u_schedule_ports (.clk(clk), .write_enable(write_enable), .read_enable(read_enable));
bind sram_2p_256x16 schedule_ram_ports u_schedule_ports (.clk(clk), .write_enable(write_enable), .read_enable(read_enable));
bind framer schedule_out_reads u_schedule_out_reads (
  .clk(clk),
  .read_enable(out_read_enable),
  .playback(play_pipe[0])
);
bind sram_1p_512x32 schedule_ram_port u_schedule_port (.clk(clk), .enable(enable), .write_enable(write_enable));
bind clock_gate schedule_gate u_schedule_gate (.gated_clk(gated_clk));
bind async_fifo schedule_fifo_writes #(.DEPTH(1 << DEPTH_LOG2)) u_schedule_writes (
  .write_clk(write_clk),
  .write_accept(write_accept),
  .write_word(8'(write_pointer[DEPTH_LOG2-1:0]))
);
bind spi_regs schedule_host_events u_schedule_events (
  .clk(clk),
  .write_strobe(write_strobe),
  .read_strobe(read_strobe),
  .write_address(write_address),
  .take(take),
  .block_start(block_start),
  .dp_rst_n(dp_rst_n)
);
bind sequencer schedule_maximum_events u_schedule_maximum (
  .clk(clk),
  .new_cycles(new_cycles),
  .block_cycles(block_cycles),
  .block_cycles_max(block_cycles_max),
  .block_cycles_max_clear(block_cycles_max_clear)
);
bind ocr_core schedule_core u_schedule_core (
  .clk(clk),
  .rst_n(rst_n),
  .block_start(block_start),
  .adc_pop(adc_pop),
  .block_number(block_number),
  .param_slot0(param_slot0),
  .param_slot1(param_slot1)
);
