# Placement

source flow/setup.tcl

# Port lane data paths
# The nets behind the DAC launch XOR and those of the lanes' delay and driver cells are kept as
# synthesis wrote them from the first repair on, as the clock stage keeps all nets of those cells
# once the clock leaves and the launch registers' load buffers are in. In run 20 timing-driven
# global placement put two inverter pairs (0.18 ns) into dac_data[0]'s path, the latest lane at
# the slow corner.
set lane_nets 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_rx_port\.u_(dac|adc)_(lane[0-9]|frame|clock)\.} $name] || ![regexp $hand_placed $name]
      || [string match *.inverter_cell $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[string match *.combine_cell $name] && ![$iterm isOutputSignal]} {
      continue
    }
    if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr lane_nets
    }
  }
}
puts "place: $lane_nets data nets of the port lanes kept out of repair"

# global placement
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# DAC launch cells at their pads
# The placer pulls a launch cell towards the logic that feeds its registers, up to 260 um along
# the edge from its pad, and the stub to the pad then adds to that lane alone. Each launch cell,
# with its registers and clock inverter, goes next to its pad at the core edge, in the same order
# from the edge inwards for every lane, so that every pin sees the same stub. The floorplan keeps
# the spine's east macros a launch row away from the edge; a macro that still reaches into the
# row at a pad's height would push that lane's cells past its halo, on the side nearer the pad.
# Detailed placement legalizes them where they are put.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {40 * $dbu}]
set launch_parts {driver_cell u_lane_delay combine_cell fall_q rise_q u_clock_inverter}
set launch_row 0
foreach inst [$block getInsts] {
  if {[regexp {^u_rx_port\.u_dac_frame\.(driver_cell|u_lane_delay|combine_cell|fall_q|rise_q|u_clock_inverter)} [$inst getName]]} {
    incr launch_row [[$inst getMaster] getWidth]
  }
}
set edge_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] > [$core_box xMax] - $launch_row - 5 * $dbu} {
    lappend edge_macros [$inst getBBox]
  }
}
foreach {cell port} {u_dac_lane0 dac_data0 u_dac_lane1 dac_data1 u_dac_lane2 dac_data2 u_dac_lane3 dac_data3
    u_dac_lane4 dac_data4 u_dac_lane5 dac_data5 u_dac_frame dac_frame u_dac_clock dac_clk} {
  set pad_box [[$block findInst pad_$port] getBBox]
  set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  foreach box $edge_macros {
    set below [expr {[$box yMin] - $halo}]
    set above [expr {[$box yMax] + $halo}]
    if {$y > $below && $y < $above} {
      set y [expr {$y - $below < $above - $y ? $below - 4 * $dbu : $above}]
    }
  }
  if {$y != ([$pad_box yMin] + [$pad_box yMax]) / 2} {
    puts [format "place: launch cells of %s %.1f um along the edge from their pad" $port \
      [expr {abs($y - ([$pad_box yMin] + [$pad_box yMax]) / 2) / double($dbu)}]]
  }
  set x [$core_box xMax]
  foreach part $launch_parts {
    foreach inst [$block getInsts] {
      if {[string match u_rx_port.$cell.$part* [$inst getName]]} {
        set x [expr {$x - [[$inst getMaster] getWidth]}]
        $inst setLocation $x $y
      }
    }
  }
}
set global_dir [file join [file dirname $stage_dir] global_place]
file mkdir $global_dir
write_db $global_dir/$top.odb
write_def $global_dir/$top.def

source flow/stitch.tcl

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold.rpt
report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

global_connect
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v

source flow/checks.tcl
