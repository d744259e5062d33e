# Global route, to judge the floorplan

source flow/setup.tcl

global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 1 -format end > $stage_dir/setup.rpt
report_worst_slack -max
report_tns -max
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
