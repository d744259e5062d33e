# Status ECO, last stage: the fillers of release 1.0 and the layout for sign-off

source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Rows that the new cells take, as intervals in each row
set released [dict create]
set file [open $::env(ECO_RELEASED)]
foreach name [split [string trim [read $file]] \n] {
  dict set released $name 1
}
close $file
set taken [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Every filler of release 1.0 that no new cell covers goes back under its own name, and the
# gaps left are filled anew.
set file [open $::env(ECO_FILLERS)]
set restored 0
set dropped 0
foreach line [split [string trim [read $file]] \n] {
  lassign $line name master x y orient
  set cell [$db findMaster $master]
  set right [expr {$x + [$cell getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach interval [dict get $taken $y] {
      lassign $interval left end
      if {$left < $right && $end > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
close $file
puts "eco: $restored fillers of release 1.0 restored, $dropped under new cells"
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $stage_dir/drc.rpt
check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v
write_sdc $stage_dir/$top.sdc

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $stage_dir/$top.spef
