# Functional mode at one corner, as sign-off times it; sourced with design, corner and spef set

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set pads [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# Libraries of the corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
}

# Design
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  if {[file extension $design] eq ".def"} {
    read_def $design
  } else {
    read_verilog $design
    link_design $::env(TOP)
  }
}

# Constraints with the tree built
set ::clock_tree_built 1
read_sdc [file dirname [file dirname [file normalize [info script]]]]/constraints/func.sdc

# Parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {[file extension $design] ne ".v"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none (netlist)"
}
