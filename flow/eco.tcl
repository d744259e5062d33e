# Timing repair on the routed layout

source flow/setup.tcl

# Both modes at both corners, from the setup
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

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1
# Only the ends under the margin are padded. Without -hold_missed_only the repair keeps slack in
# hand at every narrow end, which cost about 800 buffers on scan links. The margin covers the
# sign-off's fast corner, which takes 12% less wire capacitance than this extraction (0.05 ns
# here left 0.033 ns there, and 0.1 ns left 0.073 ns in run 15).
repair_timing -hold -hold_margin 0.08 -hold_missed_only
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
report_timing_by_scene $stage_dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area
