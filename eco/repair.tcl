# Status ECO, second stage: timing repair of the new paths, and the route of what it changed

source flow/setup.tcl
set block [ord::get_db_block]
read_spef [file rootname $::env(FLOW_INPUT)].spef

# Cells of release 1.0 keep their master and place: they are dont_touch and locked, so repair
# buffers the new nets and the released nets that gained loads, and sizes only new cells.
set released [dict create]
set file [open $::env(ECO_RELEASED)]
foreach name [split [string trim [read $file]] \n] {
  dict set released $name 1
}
close $file
set states [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set states $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[dict exists $released $name]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1 -hold_missed_only
detailed_placement
check_placement -verbose

# Wires of every net whose pins were added, removed, resized or moved are taken off.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $states $name] && [lrange [dict get $states $name] 0 end-1] eq $state} {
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
  if {![$net isSpecial] && (![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again after repair"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    $inst setPlacementStatus [lindex [dict get $states $name] end]
  }
}
global_connect

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $stage_dir/$top.spef
read_spef $stage_dir/$top.spef
report_timing_by_scene $stage_dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area
