# Detailed routing on the global route's guides

source flow/scripts/load.tcl
source flow/settings_route.tcl
read_db $flow_dir/7_1_grt.odb
read_guides $flow_dir/7_1_grt.guide
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set reports $flow_dir/reports/route
file mkdir $reports

detailed_route -output_drc $reports/drc.rpt -drc_report_iter_step 5 -droute_end_iter $route_end_iteration \
  -save_guide_updates -verbose 1
check_antennas -report_file $reports/antennas.txt

save_stage $flow_dir/7_route.odb
