# Clock trees and timing repair

source flow/setup.tcl

# The test clock muxes pass core_clk to the rx_clk and spi_clk registers in shift mode only. Their
# test inputs are taken off core_clk while the trees are built, or the builder follows core_clk
# through them and hangs those registers on the core_clk tree. They go back on the root of the
# core_clk tree afterwards, since shift runs at 25 MHz.
set block [ord::get_db_block]
set test_inputs {}
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)(rx|spi)_clock_mux\.mux_cell$} [$inst getName]]} {
    set pin [$inst findITerm A1]
    lappend test_inputs $pin [$pin getNet]
    $inst setDoNotTouch 0
    $pin disconnect
  }
}

# The cells' fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3

foreach {pin net} $test_inputs {
  $pin connect $net
  [$pin getInst] setDoNotTouch 1
}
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

global_connect
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
