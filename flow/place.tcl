# Placement

source flow/setup.tcl

# global placement
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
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
