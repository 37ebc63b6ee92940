# Design repair and legalization after global placement

source flow/scripts/load.tcl
load_stage $flow_dir/5_1_global_place.odb

# scan_en is a constant in both modes, so repair would skip its net. The
# case analysis is lifted while the net is buffered.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose

save_stage $flow_dir/5_place.odb
