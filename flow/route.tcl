# Detailed routing

source flow/setup.tcl

# last repair on global routes
global_route -start_incremental
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
# Cells on paths with slack to spare are made smaller, which lowers their own power and the load
# on their drivers, before hold is padded on the sizes that stay.
repair_timing -recover_power 100 -setup_margin 0.1
# Hold is padded to 0.05 ns on global routes; the repair on the extracted layout takes the rest.
# Only the ends under that margin are padded.
repair_timing -hold -hold_margin 0.05 -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt

# Diodes go in while the routes are still global, so that the detailed router finds them placed.
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
global_connect

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# Extraction drops the router's patches, so the layout is written first.
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v

# timing on extracted wires
# The port nets have no wires: each port, its pad pin and its bond pad pin meet edge to edge, which
# the extractor reports as open. Sign-off traces those nets on its own.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $stage_dir/$top.spef
read_spef $stage_dir/$top.spef
report_timing_by_scene $stage_dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area
