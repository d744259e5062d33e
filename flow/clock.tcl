# Clock trees and timing repair

source flow/setup.tcl

# The test clock muxes pass core_clk to the rx_clk and spi_clk registers in shift mode only. Their
# test inputs are taken off core_clk while the trees are built, or the builder follows core_clk
# through them and hangs those registers on the core_clk tree. They go back on the root of the
# core_clk tree afterwards, since shift runs at 25 MHz.
set block [ord::get_db_block]
set core_clock_net NULL
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPadIn [[[$iterm getInst] getMaster] getName]]} {
    set core_clock_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$core_clock_net eq "NULL"} {
  error "clock: the core_clk pad drives no net"
}
set test_muxes {}
foreach iterm [$core_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
    lappend test_muxes $inst
  }
}
if {[llength $test_muxes] == 0} {
  error "clock: no test clock mux on core_clk"
}
foreach inst $test_muxes {
  $inst setDoNotTouch 0
  [$inst findITerm A1] disconnect
}

# The cells' fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3

# The builder copies a mux that drives many sinks, and a copy has no test input either. A copy
# shares the functional clock input of its original.
set restored 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]] || [[$inst findITerm A1] getNet] ne "NULL"} {
    continue
  }
  set clock_input [[$inst findITerm A0] getNet]
  foreach original $test_muxes {
    if {[[$original findITerm A0] getNet] eq $clock_input} {
      [$inst findITerm A1] connect $core_clock_net
      $inst setDoNotTouch 1
      incr restored
      break
    }
  }
}
puts "clock: test input restored on $restored muxes, [llength $test_muxes] of them before the tree"
set_propagated_clock [all_clocks]

report_clock_skew -setup > $stage_dir/skew.rpt
report_clock_latency > $stage_dir/latency.rpt

# Hold into the SRAM inputs needs about 0.1 ns in hand to survive extraction.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stage_dir/hold.rpt
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area

# every mux input connected, test clock muxes and their copies included
set open_inputs {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    foreach pin {A0 A1 S} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend open_inputs [$inst getName]/$pin
      }
    }
  }
}
if {[llength $open_inputs] > 0} {
  error "clock: [llength $open_inputs] mux inputs unconnected: [lrange $open_inputs 0 9]"
}

global_connect
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
