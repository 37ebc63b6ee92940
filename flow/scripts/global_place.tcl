# Global placement, timing-driven, and chain stitching by location

source flow/scripts/load.tcl
source flow/scripts/stitch.tcl
load_stage $flow_dir/4_scan.odb

set reports $flow_dir/reports/place
file mkdir $reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

global_placement -timing_driven -routability_driven -density $place_density

# The timer's view of the netlist goes stale once the chains rewire the
# ports, and repair_design then crashes in it. The stitched database is
# saved here and repaired in a fresh session.
stitch_chains $scan_chains $reports/scan_chains.csv

save_stage $flow_dir/5_1_global_place.odb
