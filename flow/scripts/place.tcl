# Placement: timing-driven global placement, chain stitching, design repair
# and legalization

source flow/scripts/load.tcl
source flow/scripts/stitch.tcl
load_stage $flow_dir/4_scan.odb

set reports $flow_dir/reports/place
file mkdir $reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

global_placement -timing_driven -routability_driven -density $place_density

# Chains are stitched before repair, so that the long hops get buffered too
stitch_chains $scan_chains $reports/scan_chains.csv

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
