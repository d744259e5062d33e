# Setup common to every stage

set top $::env(TOP)
set_thread_count $::env(THREADS)

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach lib [concat $::env(LIB_SLOW_CELLS) $::env(LIB_SLOW_PADS) $::env(LIB_SLOW_SRAMS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST_CELLS) $::env(LIB_FAST_PADS) $::env(LIB_FAST_SRAMS)] {
  read_liberty -corner fast $lib
}

# netlist for the floorplan, the database of the stage before for the others
if {[file extension $::env(FLOW_INPUT)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(PAD_LEF)
  read_lef $::env(BONDPAD_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(FLOW_INPUT)
  link_design $top
} else {
  read_db $::env(FLOW_INPUT)
}

# Stages after the clock tree time propagated clocks, by this flag of the SDC.
set stages {floorplan pdn place clock global_route route eco final}
set ::clock_tree_built [expr {[lsearch $stages $::env(FLOW_STAGE)] > [lsearch $stages clock]}]

# Functional mode at both corners. The messages are kept for the checks at the end of placement.
tee -variable sdc_messages [list read_sdc -mode func $::env(FLOW_SDC)]

# Shift mode at both corners, once the clock tree is built. In shift the rx_clk and spi_clk
# registers run on core_clk through the test muxes, so their paths into core registers are
# repaired in this mode only.
proc read_shift_mode {} {
  read_sdc -mode shift constraints/shift.sdc
  define_scene shift_slow -mode shift -liberty [concat $::env(LIB_SLOW_CELLS) $::env(LIB_SLOW_PADS) $::env(LIB_SLOW_SRAMS)]
  define_scene shift_fast -mode shift -liberty [concat $::env(LIB_FAST_CELLS) $::env(LIB_FAST_PADS) $::env(LIB_FAST_SRAMS)]
  set_mode func
}
if {$::clock_tree_built} {
  read_shift_mode
}

# Setup and hold of every mode and corner: worst paths to files, one line per group to the log
proc report_timing_by_scene {stage_dir} {
  set scenes {slow fast}
  if {$::clock_tree_built} {
    lappend scenes shift_slow shift_fast
  }
  foreach scene $scenes {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded > $stage_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded > $stage_dir/hold_$scene.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
  }
}

# wire values fitted to the kit's extraction
source $::env(PLATFORM_DIR)/setRC.tcl

# Signals route on Metal2 to Metal5. The floorplan sets the layers again once it has tracks.
set signal_layers Metal2-Metal5
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

# Routing capacity as global routing sees it. Metal2 holds most pin access, so it is cut the
# most, and the placer makes room for wires where it is crowded.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# instances of kit cells in the RTL, by their names in the wrappers
set hand_placed {\.(delay_cell|combine_cell|driver_cell|inverter_cell|mux_cell|gate_cell)$}

# pads and cells kept out of repair
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}

set stage_dir $::env(FLOW_OUTPUT)
file mkdir $stage_dir
