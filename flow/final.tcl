# Filler cells and the layout for sign-off

source flow/setup.tcl
set block [ord::get_db_block]

# One pin for each signal port, on Metal5 over its bond pad. The pad ring gives each port two
# TopMetal2 pins, on the pad and on the bond pad, but signals stay on Metal1 to Metal5, and the
# router's rule checker takes a single pin per port. The bond pad stacks every metal from Metal2
# to TopMetal2, so the Metal5 pin is joined to the whole pad.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bond_pad NULL
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
      set bond_pad [$iterm getInst]
    }
  }
  if {$bond_pad eq "NULL"} {
    error "final: port [$bterm getName] has no bond pad"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set box [$bond_pad getBBox]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "final: $moved signal ports pinned on Metal5 over their bond pads"

# Plain fill cells only. The decap cells break the kit's Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# router rule check and antennas on the finished layout
detailed_route -check_only -output_drc $stage_dir/drc.rpt
check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v
write_sdc $stage_dir/$top.sdc

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $stage_dir/$top.spef
