# Touch-up ECO, the detailed route of the repaired database in a session
# without the timer, as in the ECO's route (flow/scripts/eco_route.tcl)

source flow/scripts/load.tcl
source flow/settings_route.tcl
source flow/scripts/eco_common.tcl
read_db $flow_dir/7_4_1_touch_repair.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set reports $flow_dir/reports/touch
file mkdir $reports
file delete -force $reports/drc.rpt
set list_file $reports/nets_to_route.txt
if {![file exists $list_file]} { error "no $list_file from the repair session" }
set names [regexp -all -inline {\S+} [read [set in [open $list_file]]]][close $in]

# Route mode, as in the ECO's route: incremental, with the full route
# (eco_full_route 1) as the fallback
set eco_full_route 0
if {![llength $names]} {
  puts "touch-up: the repair changed no net, the database is kept as routed"
} else {
  puts "touch-up: [llength $names] nets changed"
  route_repaired $block $reports touch-up $eco_full_route
  global_connect
}
save_stage $flow_dir/7_4_2_touch_route.odb
