# Timing repair on the routed layout

source flow/setup.tcl

# Both modes, each at both corners. Shift puts the rx_clk and spi_clk registers on core_clk
# through the test muxes, so their paths into core registers need hold repair there too.
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift constraints/shift.sdc
define_scene shift_slow -mode shift -liberty [concat $::env(LIB_SLOW_CELLS) $::env(LIB_SLOW_PADS) $::env(LIB_SLOW_SRAMS)]
define_scene shift_fast -mode shift -liberty [concat $::env(LIB_FAST_CELLS) $::env(LIB_FAST_PADS) $::env(LIB_FAST_SRAMS)]
read_spef [file rootname $::env(FLOW_INPUT)].spef

# Each instance's master and place, and each net's pin count, to find what the repair touches
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental

# The core_clk pad drives the root of the tree and the test inputs of the clock muxes, copies
# included. Over the fanout limit of 8, the test inputs move behind a buffer of their own, which
# only shift mode uses. Timing repair of both modes follows, so shift hold sees the buffer.
set pad_net [[[$block findInst pad_core_clk] findITerm p2c] getNet]
set test_inputs {}
set loads 0
foreach iterm [$pad_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  incr loads
  set inst [$iterm getInst]
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
    lappend test_inputs "[$inst getName]/A1"
  }
}
if {$loads > 8} {
  set muxes [lmap pin $test_inputs {$block findInst [file dirname $pin]}]
  foreach inst $muxes {
    $inst setDoNotTouch 0
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $test_inputs] \
    -buffer_name test_clock_buffer -net_name test_clock]
  foreach inst $muxes {
    $inst setDoNotTouch 1
  }
  puts "eco: [llength $test_inputs] clock mux test inputs moved off the core_clk pad behind [get_full_name $buffer]"
}

# The dac_clk launch flops sit on an earlier branch of the rx_clk tree than the DAC lane flops,
# 0.17 ns on the rising edge and 0.25 ns on the falling edge at the slow corner, which pushes the
# lanes late in their pin window. A delay cell in front of each clock pin of the dac_clk pair
# brings it back to the lanes' arrival. It scales with the corner as the tree does.
foreach pin {u_rx_port.u_dac_clock.rise_q$_DFF_P_/CLK u_rx_port.u_dac_clock.u_clock_inverter.inverter_cell/A} {
  set inst [$block findInst [file dirname $pin]]
  $inst setDoNotTouch 0
  set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] \
    -buffer_name dac_clock_delay -net_name dac_clock_delayed]
  $inst setDoNotTouch [regexp {_cell$} [$inst getName]]
  [$block findInst [get_full_name $delay]] setDoNotTouch 1
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# Wires of every net whose pins were added, removed, resized or moved are taken off, so that
# the incremental global route and the detailed router route them anew.
set touched [dict create]
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
global_connect

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# Extraction drops the router's patches, so the layout is written first.
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v

# timing on extracted wires, port nets as in the routing stage
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $stage_dir/$top.spef
read_spef $stage_dir/$top.spef
foreach mode {func shift} {
  set_mode $mode
  puts "mode $mode"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/setup_$mode.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stage_dir/hold_$mode.rpt
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area
