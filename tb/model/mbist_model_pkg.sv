// Reference model of the memory self-test: March C- over the nine macros, with injected faults
`ifndef MBIST_MODEL_PKG_SV
`define MBIST_MODEL_PKG_SV

package mbist_model_pkg;

  localparam int MACRO_COUNT = 9;
  localparam int MAX_WORDS = 512;

  // Command schedule, in cycles of the controller's command register from the first cycle of
  // the test (the first hold cycle, or the cycle after a START write that finds the hold)
  localparam int ENABLE_ON_CYCLE = 0;
  localparam int FIRST_ACCESS_CYCLE = 2;
  localparam int LAST_ACCESS_CYCLE = 51201;
  localparam int ENABLE_OFF_CYCLE = 51204;
  localparam int DONE_CYCLE = 51206;
  localparam int HOLD_CYCLES = 51208;

  // result pipeline of one access commanded in cycle c
  localparam int COLLAR_DELAY = 1;
  localparam int RECORD_DELAY = 5;

  // Fault kinds. A stuck bit reads its stuck value whatever is written. A bridge shorts bits b
  // and b + 1 of one word, so a read returns both as their AND (value 0) or OR (value 1). An alias
  // is a fault of the decoder that both ports share: the address selects the word of the alias
  // address instead of its own, for writes and reads alike. A write alias is a fault of port A's
  // decoder alone, so a write to the address also writes the word at the alias address. A read
  // alias is a fault of port B's decoder alone, so a read of the address returns the word at the
  // alias address. history_ram has one decoder, so only the shared alias applies to it.
  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_BRIDGE,
    FAULT_ALIAS,
    FAULT_WRITE_ALIAS,
    FAULT_READ_ALIAS
  } fault_kind_t;

  typedef struct {
    fault_kind_t kind;
    int          macro;
    int          address;
    int          bit_index;
    int          value;
    int          alias_address;
  } fault_t;

  // one access of the test, cycle as in the command schedule
  typedef struct {
    int          macro;
    int          background;
    int          element;
    int          address;
    bit          write;
    logic [31:0] data;
    int          cycle;
  } access_t;

  typedef struct {
    bit          failed;
    logic [8:0]  failing_macros;
    int          macro_fail_cycle[MACRO_COUNT];
    int          macro;
    int          address;
    int          bit_index;
    int          element;
    int          background;
    int          expected;
    int          cycle;
    bit          reads_unwritten;
    logic [15:0] status;
    logic [15:0] result;
    logic [15:0] first_address;
    logic [15:0] first_bit;
  } outcome_t;

  // macros in test order
  function automatic string macro_name(int macro);
    case (macro)
      0: return "rx_block_ram";
      1: return "delay128_ram";
      2: return "delay64_ram";
      3: return "spectrum_ram";
      4: return "reorder_ram";
      5: return "out_half_ram";
      6: return "coef_ram";
      7: return "power_ram";
      8: return "history_ram";
      default: return "none";
    endcase
  endfunction

  function automatic int macro_words(int macro);
    return (macro == 8) ? 512 : 256;
  endfunction

  function automatic int macro_width(int macro);
    return (macro == 7) ? 16 : 32;
  endfunction

  function automatic bit single_port(int macro);
    return macro == 8;
  endfunction

  function automatic logic [31:0] width_mask(int macro);
    return (macro_width(macro) == 32) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
  endfunction

  // two backgrounds of ten operations per word, and no gap between macros
  function automatic int macro_cycles(int macro);
    return 20 * macro_words(macro);
  endfunction

  function automatic int macro_start(int macro);
    int start;
    start = FIRST_ACCESS_CYCLE;
    for (int earlier = 0; earlier < macro; earlier++) begin
      start += macro_cycles(earlier);
    end
    return start;
  endfunction

  function automatic int access_count();
    int count;
    count = 0;
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      count += macro_cycles(macro);
    end
    return count;
  endfunction

  // March C- elements: direction, value read (-1 for none) and value written (-1 for none)
  function automatic bit element_up(int element);
    return !(element == 3 || element == 4);
  endfunction

  function automatic int element_read(int element);
    case (element)
      1, 3, 5: return 0;
      2, 4: return 1;
      default: return -1;
    endcase
  endfunction

  function automatic int element_write(int element);
    case (element)
      0, 2, 4: return 0;
      1, 3: return 1;
      default: return -1;
    endcase
  endfunction

  // first cycle of an element inside one background, in units of N words
  function automatic int element_offset(int element);
    case (element)
      0: return 0;
      1: return 1;
      2: return 3;
      3: return 5;
      4: return 7;
      default: return 9;
    endcase
  endfunction

  // solid, or checkerboard with bit j of "0" at address a equal to (j + a) mod 2
  function automatic logic [31:0] pattern(int macro, int background, int address, int value);
    logic [31:0] word;
    word = '0;
    for (int j = 0; j < macro_width(macro); j++) begin
      word[j] = (background == 0) ? 1'b0 : 1'((j + address) % 2);
      word[j] = word[j] ^ 1'(value);
    end
    return word;
  endfunction

  // the whole test as a list of accesses
  function automatic void accesses(ref access_t list[$]);
    access_t entry;
    int words;
    int position;
    list.delete();
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      words = macro_words(macro);
      for (int background = 0; background < 2; background++) begin
        for (int element = 0; element < 6; element++) begin
          for (int step = 0; step < words; step++) begin
            entry.macro = macro;
            entry.background = background;
            entry.element = element;
            entry.address = element_up(element) ? step : words - 1 - step;
            position = macro_start(macro) + background * 10 * words + element_offset(element) * words;
            position += (element == 0 || element == 5) ? step : 2 * step;
            if (element_read(element) >= 0) begin
              entry.write = 1'b0;
              entry.data = pattern(macro, background, entry.address, element_read(element));
              entry.cycle = position;
              list.push_back(entry);
              position++;
            end
            if (element_write(element) >= 0) begin
              entry.write = 1'b1;
              entry.data = pattern(macro, background, entry.address, element_write(element));
              entry.cycle = position;
              list.push_back(entry);
            end
          end
        end
      end
    end
  endfunction

  // Faulty memory as the reference sees it. Words that the test has not written are tracked
  // bit by bit, so that a result that would depend on the contents before the test is flagged.
  typedef logic [31:0] memory_t[MACRO_COUNT][MAX_WORDS];

  function automatic int decoded(fault_t fault, int address);
    return (fault.kind == FAULT_ALIAS && address == fault.address) ? fault.alias_address : address;
  endfunction

  function automatic void fault_write(fault_t fault, ref memory_t memory, ref memory_t written, input int macro,
                                      input int address, input logic [31:0] data);
    int word;
    word = decoded(fault, address);
    memory[macro][word] = data;
    written[macro][word] = '1;
    if (fault.kind == FAULT_WRITE_ALIAS && address == fault.address) begin
      memory[macro][fault.alias_address] = data;
      written[macro][fault.alias_address] = '1;
    end
    if (fault.kind == FAULT_STUCK) begin
      memory[macro][fault.address][fault.bit_index] = 1'(fault.value);
      written[macro][fault.address][fault.bit_index] = 1'b1;
    end
  endfunction

  function automatic logic [31:0] fault_read(fault_t fault, ref memory_t memory, input int macro, input int address);
    logic [31:0] word;
    logic        shorted;
    word = memory[macro][fault_read_address(fault, address)];
    if (fault.kind == FAULT_BRIDGE && address == fault.address) begin
      shorted = (fault.value != 0) ? (word[fault.bit_index] | word[fault.bit_index + 1])
                                   : (word[fault.bit_index] & word[fault.bit_index + 1]);
      word[fault.bit_index] = shorted;
      word[fault.bit_index + 1] = shorted;
    end
    return word;
  endfunction

  function automatic int fault_read_address(fault_t fault, int address);
    if (fault.kind == FAULT_READ_ALIAS && address == fault.address) begin
      return fault.alias_address;
    end
    return decoded(fault, address);
  endfunction

  // Runs the test with at most one fault per macro and gives the four registers at DONE
  function automatic outcome_t run_test(fault_t faults[$]);
    outcome_t    outcome;
    access_t     list[$];
    fault_t      fault[MACRO_COUNT];
    memory_t     memory;
    memory_t     written;
    logic [31:0] word;
    logic [31:0] mismatch;
    logic [31:0] mask;
    int          lowest;

    outcome = '{default: 0};
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      fault[macro] = '{kind: FAULT_NONE, macro: macro, default: 0};
      outcome.macro_fail_cycle[macro] = -1;
      for (int address = 0; address < MAX_WORDS; address++) begin
        memory[macro][address] = '0;
        written[macro][address] = '0;
      end
    end
    foreach (faults[i]) begin
      if (faults[i].kind != FAULT_NONE) begin
        fault[faults[i].macro] = faults[i];
      end
    end

    accesses(list);
    foreach (list[i]) begin
      if (list[i].write) begin
        fault_write(fault[list[i].macro], memory, written, list[i].macro, list[i].address, list[i].data);
        continue;
      end
      mask = width_mask(list[i].macro);
      if ((written[list[i].macro][fault_read_address(fault[list[i].macro], list[i].address)] & mask) != mask) begin
        outcome.reads_unwritten = 1'b1;
      end
      word = fault_read(fault[list[i].macro], memory, list[i].macro, list[i].address);
      mismatch = (word ^ list[i].data) & mask;
      if (mismatch == '0) begin
        continue;
      end
      if (!outcome.failing_macros[list[i].macro]) begin
        outcome.macro_fail_cycle[list[i].macro] = list[i].cycle;
      end
      outcome.failing_macros[list[i].macro] = 1'b1;
      if (outcome.failed) begin
        continue;
      end
      lowest = 0;
      while (!mismatch[lowest]) begin
        lowest++;
      end
      outcome.failed = 1'b1;
      outcome.macro = list[i].macro;
      outcome.address = list[i].address;
      outcome.bit_index = lowest;
      outcome.element = list[i].element;
      outcome.background = list[i].background;
      outcome.expected = int'(list[i].data[lowest]);
      outcome.cycle = list[i].cycle;
    end

    // registers
    outcome.status = {13'd0, outcome.failed, 1'b1, 1'b0};
    outcome.result = {7'd0, outcome.failing_macros};
    if (outcome.failed) begin
      outcome.first_address = 16'((outcome.macro << 12) | outcome.address);
      outcome.first_bit = 16'(outcome.bit_index | (outcome.element << 5) | (outcome.background << 8)
                              | (outcome.expected << 9));
    end
    return outcome;
  endfunction

  // Fault text: "none", "stuck,ADDRESS,BIT,VALUE", "bridge,ADDRESS,BIT,VALUE", or
  // "alias,ADDRESS,ALIAS_ADDRESS" and its "write_alias" and "read_alias" forms. Returns an empty
  // string or the reason for refusing it.
  function automatic string parse_fault(string text, int macro, output fault_t fault);
    string fields[$];
    int    numbers[4];
    int    start;
    fault = '{kind: FAULT_NONE, macro: macro, default: 0};
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        fields.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (fields[0] == "none" && fields.size() == 1) begin
      return "";
    end
    for (int i = 1; i < fields.size() && i < 4; i++) begin
      numbers[i] = fields[i].atoi();
      if (fields[i].len() == 0 || $sformatf("%0d", numbers[i]) != fields[i]) begin
        return $sformatf("field %0d of '%s' is not a number", i, text);
      end
    end
    case (fields[0])
      "stuck", "bridge": begin
        if (fields.size() != 4) begin
          return $sformatf("'%s' needs an address, a bit and a value", text);
        end
        fault.kind = (fields[0] == "stuck") ? FAULT_STUCK : FAULT_BRIDGE;
        fault.address = numbers[1];
        fault.bit_index = numbers[2];
        fault.value = numbers[3];
        if (numbers[3] > 1 || numbers[2] >= macro_width(macro) - int'(fault.kind == FAULT_BRIDGE)) begin
          return $sformatf("'%s' has a bit or a value out of range for %s", text, macro_name(macro));
        end
      end
      "alias", "write_alias", "read_alias": begin
        if (fields.size() != 3) begin
          return $sformatf("'%s' needs two addresses", text);
        end
        fault.kind = (fields[0] == "alias") ? FAULT_ALIAS : (fields[0] == "write_alias") ? FAULT_WRITE_ALIAS
                                                                                       : FAULT_READ_ALIAS;
        fault.address = numbers[1];
        fault.alias_address = numbers[2];
        if (numbers[2] >= macro_words(macro) || numbers[1] == numbers[2]) begin
          return $sformatf("'%s' has an alias address out of range for %s", text, macro_name(macro));
        end
        if (single_port(macro) && fault.kind != FAULT_ALIAS) begin
          return $sformatf("'%s': %s has one decoder for reads and writes", text, macro_name(macro));
        end
      end
      default: return $sformatf("unknown fault '%s'", text);
    endcase
    if (fault.address >= macro_words(macro)) begin
      return $sformatf("'%s' has an address out of range for %s", text, macro_name(macro));
    end
    return "";
  endfunction

  function automatic string fault_text(fault_t fault);
    case (fault.kind)
      FAULT_STUCK: return $sformatf("%s stuck-at-%0d at address %0d bit %0d", macro_name(fault.macro), fault.value,
                                    fault.address, fault.bit_index);
      FAULT_BRIDGE: return $sformatf("%s bits %0d and %0d of address %0d wired-%s", macro_name(fault.macro),
                                     fault.bit_index, fault.bit_index + 1, fault.address, (fault.value != 0) ? "OR" : "AND");
      FAULT_ALIAS: return $sformatf("%s address %0d selects the word of address %0d", macro_name(fault.macro),
                                    fault.address, fault.alias_address);
      FAULT_WRITE_ALIAS: return $sformatf("%s port A write to address %0d also writes address %0d",
                                          macro_name(fault.macro), fault.address, fault.alias_address);
      FAULT_READ_ALIAS: return $sformatf("%s port B read of address %0d returns address %0d", macro_name(fault.macro),
                                         fault.address, fault.alias_address);
      default: return "no fault";
    endcase
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    if (!outcome.failed) begin
      return "pass";
    end
    return $sformatf("macros %09b, first %s address %0d bit %0d element %0d background %0d expected %0d in cycle %0d",
                     outcome.failing_macros, macro_name(outcome.macro), outcome.address, outcome.bit_index,
                     outcome.element, outcome.background, outcome.expected, outcome.cycle);
  endfunction

  // self-test registers as the host reads them, by offset from MBIST_CONTROL
  typedef enum int {
    TEST_IDLE,
    TEST_BUSY,
    TEST_DONE
  } test_state_t;

  function automatic logic [15:0] register_at_done(outcome_t outcome, int offset);
    case (offset)
      1: return outcome.status;
      2: return outcome.result;
      3: return outcome.first_address;
      4: return outcome.first_bit;
      default: return 16'h0000;
    endcase
  endfunction

  // Every register reads 0 before the first START and after rst_n. While BUSY is 1, MBIST_RESULT
  // holds some of the failing macros and each first-fail register 0 or its final value.
  function automatic bit register_allowed(outcome_t outcome, test_state_t state, int offset, logic [15:0] value);
    logic [15:0] final_value;
    final_value = register_at_done(outcome, offset);
    case (state)
      TEST_IDLE: return value == 16'h0000;
      TEST_DONE: return value == final_value;
      default: begin
        case (offset)
          1: return value == 16'h0001 || (outcome.failed && value == 16'h0005);
          2: return (value & ~final_value) == 16'h0000;
          3, 4: return value == 16'h0000 || value == final_value;
          default: return value == 16'h0000;
        endcase
      end
    endcase
  endfunction

endpackage

`endif
