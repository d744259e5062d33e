# Synthesis of the chip top

set top $::env(TOP)
set out $::env(SYNTH_DIR)

# cells first, since the first library sets the units, SRAMs last
read_liberty $::env(LIB_SLOW_CELLS)
read_liberty $::env(LIB_SLOW_PADS)
foreach lib $::env(LIB_SLOW_SRAMS) {
  read_liberty $lib
}

# the technology LEF gives wire values in place of a wire load model
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

set_thread_count $::env(THREADS)

# Pads are kept out of mapping, or they would serve as buffers.
set_dont_use [concat $::env(DONT_USE) {sg13g2_IOPad*}]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers stay as written, so the netlist pairs with the RTL by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set defines {}
foreach define $::env(RTL_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
read_sdc $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
write_netlist -flat $out/$top.v
