# Timing ECO: the detailed route of the repaired database, in a session
# without the timer

source flow/scripts/load.tcl
source flow/settings_route.tcl
source flow/scripts/eco_common.tcl
read_db $flow_dir/7_3_1_eco_repair.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set reports $flow_dir/reports/eco
file mkdir $reports

# With no net to route again, the repair changed nothing and the routed
# database stands as it is: a detailed route of this block costs about as
# much as the first one however small the change (run eco-01)
# A report of an earlier route would be counted as this one's
file delete -force $reports/drc.rpt
set count_file $reports/nets_to_route.txt
if {![file exists $count_file]} { error "no $count_file from the repair session" }
set count [string trim [read [set in [open $count_file]]]][close $in]
if {![string is integer -strict $count]} { error "unreadable count '$count' in $count_file" }

# Route mode. The route is incremental. A full route (eco_full_route 1)
# destroys every wire and routes the block again from its guides, in
# 1 h 20 min and 42 GB, and is kept as the fallback should an incremental
# route stop converging.
set eco_full_route 0
if {$count == 0} {
  puts "ECO: no net to route again, the repaired database is kept as routed"
} else {
  route_repaired $block $reports ECO $eco_full_route
  global_connect
}
save_stage $flow_dir/7_3_2_eco_route.odb
