// Self-check of the self-test reference model against results worked out by hand
module mbist_model_check;

  import mbist_model_pkg::*;

  int failures = 0;
  int checks = 0;

  function automatic void expect_value(string what, longint got, longint want);
    checks++;
    if (got != want) begin
      $display("MODEL FAIL: %s is 0x%0h, expected 0x%0h", what, got, want);
      failures++;
    end
  endfunction

  // one fault or two, and the four registers at DONE
  function automatic void expect_outcome(string name, int macro, string text, int second_macro, string second_text,
                                         logic [15:0] status, logic [15:0] result, logic [15:0] first_address,
                                         logic [15:0] first_bit);
    fault_t   faults[$];
    fault_t   fault;
    outcome_t outcome;
    string    refusal;
    refusal = parse_fault(text, macro, fault);
    expect_value({name, " refused"}, refusal.len(), 0);
    faults.push_back(fault);
    if (second_macro >= 0) begin
      refusal = parse_fault(second_text, second_macro, fault);
      expect_value({name, " second fault refused"}, refusal.len(), 0);
      faults.push_back(fault);
    end
    outcome = run_test(faults);
    expect_value({name, " MBIST_STATUS"}, outcome.status, status);
    expect_value({name, " MBIST_RESULT"}, outcome.result, result);
    expect_value({name, " MBIST_FIRST_ADDRESS"}, outcome.first_address, first_address);
    expect_value({name, " MBIST_FIRST_BIT"}, outcome.first_bit, first_bit);
    expect_value({name, " reads a word that the test did not write"}, outcome.reads_unwritten, 0);
    $display("- %s: %s", name, outcome_text(outcome));
  endfunction

  initial begin
    access_t  list[$];
    fault_t   fault;
    fault_t   faults[$];
    outcome_t outcome;
    logic [15:0] wrong;

    // a deliberately wrong expectation must be reported
    wrong = $test$plusargs("bad_input") ? 16'h0040 : 16'h0020;

    // command schedule from the specification's tables
    expect_value("accesses", access_count(), 51200);
    expect_value("cycles of rx_block_ram", macro_cycles(0), 5120);
    expect_value("cycles of power_ram", macro_cycles(7), 5120);
    expect_value("cycles of history_ram", macro_cycles(8), 10240);
    expect_value("last access", LAST_ACCESS_CYCLE, FIRST_ACCESS_CYCLE + access_count() - 1);
    expect_value("BIST_EN off after the last access", ENABLE_OFF_CYCLE - LAST_ACCESS_CYCLE, 3);
    expect_value("last result recorded", LAST_ACCESS_CYCLE + RECORD_DELAY, DONE_CYCLE);
    expect_value("hold cycles", HOLD_CYCLES, DONE_CYCLE + 2);

    // access list: order, data and cycles
    accesses(list);
    expect_value("access list length", list.size(), 51200);
    expect_value("first access cycle", list[0].cycle, 2);
    expect_value("first access is a write", list[0].write, 1);
    expect_value("first access data", list[0].data, 0);
    expect_value("last access cycle", list[51199].cycle, 51201);
    expect_value("last access address", list[51199].address, 511);
    expect_value("last access element", list[51199].element, 5);
    expect_value("last access background", list[51199].background, 1);
    expect_value("rx_block_ram first read cycle", list[256].cycle, 258);
    expect_value("rx_block_ram first read address", list[256].address, 0);
    expect_value("rx_block_ram second write of element 1", list[259].cycle, 261);
    expect_value("rx_block_ram element 3 starts at the top", list[256 * 5].address, 255);
    expect_value("rx_block_ram checkerboard at address 0", list[2560].data, 32'hAAAA_AAAA);
    expect_value("rx_block_ram checkerboard at address 1", list[2561].data, 32'h5555_5555);
    expect_value("delay128_ram first access cycle", list[5120].cycle, 5122);
    expect_value("power_ram checkerboard at address 1", list[7 * 5120 + 2561].data, 16'h5555);
    expect_value("history_ram first access cycle", list[8 * 5120].cycle, 40962);
    foreach (list[i]) begin
      if (i > 0 && list[i].cycle != list[i - 1].cycle + 1) begin
        expect_value($sformatf("gap before access %0d", i), list[i].cycle, list[i - 1].cycle + 1);
      end
    end

    // registers for single faults
    expect_outcome("no fault", 0, "none", -1, "", 16'h0002, 16'h0000, 16'h0000, 16'h0000);
    expect_outcome("rx_block_ram stuck-at-1 at 0 bit 0", 0, "stuck,0,0,1", -1, "",
                   16'h0006, 16'h0001, 16'h0000, wrong);
    expect_outcome("rx_block_ram stuck-at-0 at 0 bit 0", 0, "stuck,0,0,0", -1, "",
                   16'h0006, 16'h0001, 16'h0000, 16'h0240);
    expect_outcome("history_ram stuck-at-0 at 511 bit 31", 8, "stuck,511,31,0", -1, "",
                   16'h0006, 16'h0100, 16'h81FF, 16'h025F);
    expect_outcome("spectrum_ram AND bridge at 10 bits 4 and 5", 3, "bridge,10,4,0", -1, "",
                   16'h0006, 16'h0008, 16'h300A, 16'h0325);
    expect_outcome("spectrum_ram OR bridge at 11 bits 4 and 5", 3, "bridge,11,4,1", -1, "",
                   16'h0006, 16'h0008, 16'h300B, 16'h0125);
    expect_outcome("spectrum_ram AND bridge at 11 bits 4 and 5", 3, "bridge,11,4,0", -1, "",
                   16'h0006, 16'h0008, 16'h300B, 16'h0324);
    expect_outcome("power_ram AND bridge at 6 bits 14 and 15", 7, "bridge,6,14,0", -1, "",
                   16'h0006, 16'h0080, 16'h7006, 16'h032F);

    // shared decoder: the second address that element 1 reads, bit 0, in either order
    expect_outcome("power_ram alias 3 to 200", 7, "alias,3,200", -1, "",
                   16'h0006, 16'h0080, 16'h70C8, 16'h0020);
    expect_outcome("power_ram alias 200 to 3", 7, "alias,200,3", -1, "",
                   16'h0006, 16'h0080, 16'h70C8, 16'h0020);
    expect_outcome("history_ram alias 256 to 511", 8, "alias,256,511", -1, "",
                   16'h0006, 16'h0100, 16'h81FF, 16'h0020);
    expect_outcome("history_ram alias 511 to 256", 8, "alias,511,256", -1, "",
                   16'h0006, 16'h0100, 16'h81FF, 16'h0020);

    // one port's decoder: detected, at an address and element that depend on the fault
    expect_outcome("power_ram write alias 3 to 200", 7, "write_alias,3,200", -1, "",
                   16'h0006, 16'h0080, 16'h70C8, 16'h0020);
    expect_outcome("power_ram write alias 200 to 3", 7, "write_alias,200,3", -1, "",
                   16'h0006, 16'h0080, 16'h7003, 16'h0060);
    expect_outcome("power_ram read alias 200 to 3", 7, "read_alias,200,3", -1, "",
                   16'h0006, 16'h0080, 16'h70C8, 16'h0020);
    expect_outcome("power_ram read alias 3 to 200", 7, "read_alias,3,200", -1, "",
                   16'h0006, 16'h0080, 16'h7003, 16'h0060);

    // two failing macros, the first-fail registers give the earlier one
    expect_outcome("delay64_ram and out_half_ram", 2, "stuck,100,7,1", 5, "alias,9,8",
                   16'h0006, 16'h0024, 16'h2064, 16'h0027);

    // cycle of the first failing read, per macro
    void'(parse_fault("stuck,0,0,1", 0, fault));
    faults = {fault};
    outcome = run_test(faults);
    expect_value("first failing read cycle, rx_block_ram", outcome.cycle, 258);
    expect_value("first failing read cycle of rx_block_ram", outcome.macro_fail_cycle[0], 258);
    expect_value("no failing read in delay128_ram", outcome.macro_fail_cycle[1], -1);
    void'(parse_fault("stuck,511,31,0", 8, fault));
    faults = {fault};
    outcome = run_test(faults);
    expect_value("first failing read cycle, history_ram", outcome.cycle, 43520);
    void'(parse_fault("alias,3,200", 7, fault));
    faults = {fault};
    outcome = run_test(faults);
    expect_value("first failing read cycle, power_ram alias", outcome.cycle, 36498);
    void'(parse_fault("stuck,100,7,1", 2, fault));
    faults = {fault};
    void'(parse_fault("alias,9,8", 5, fault));
    faults.push_back(fault);
    outcome = run_test(faults);
    expect_value("first failing read cycle of delay64_ram", outcome.macro_fail_cycle[2], 10698);
    expect_value("first failing read cycle of out_half_ram", outcome.macro_fail_cycle[5], 25876);
    expect_value("no read of a word the test did not write", outcome.reads_unwritten, 0);

    // faults that must be refused
    expect_value("bit out of range refused", parse_fault("stuck,0,16,1", 7, fault).len() > 0, 1);
    expect_value("bridge past the top bit refused", parse_fault("bridge,0,31,0", 0, fault).len() > 0, 1);
    expect_value("address out of range refused", parse_fault("alias,0,256", 3, fault).len() > 0, 1);
    expect_value("history address accepted", parse_fault("alias,0,511", 8, fault).len(), 0);
    expect_value("write alias in history_ram refused", parse_fault("write_alias,0,511", 8, fault).len() > 0, 1);
    expect_value("read alias in power_ram accepted", parse_fault("read_alias,0,255", 7, fault).len(), 0);
    expect_value("bad number refused", parse_fault("stuck,1x,0,1", 0, fault).len() > 0, 1);
    expect_value("unknown kind refused", parse_fault("open,1,0,1", 0, fault).len() > 0, 1);

    if (failures == 0) begin
      $display("MODEL PASS: %0d checks", checks);
    end else begin
      $display("MODEL FAIL: %0d of %0d checks", failures, checks);
    end
    $finish;
  end

endmodule
