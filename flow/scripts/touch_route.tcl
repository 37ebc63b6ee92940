# Touch-up ECO, the detailed route of the repaired database in a session
# without the timer. As in the ECO's route (flow/scripts/eco_route.tcl),
# every signal and clock wire is destroyed and each net is routed on its
# guide. Routed incrementally instead, beside the kept wires of every other
# net, the touch-up's 173 nets of route-06 stood at 2,435 violations after
# the first pass and 1,222 after the second (574 M1 and 607 M2 metal
# spacing in the first), at 19 minutes and 42 GB a pass, the same stall as
# the ECO's incremental route of run eco-03; it was stopped.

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

if {![llength $names]} {
  puts "touch-up: the repair changed no net, the database is kept as routed"
} else {
  set routed_nets 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getGuides]]} {
      incr routed_nets
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  puts "touch-up: [llength $names] nets changed, $routed_nets nets with guides to route"
  # A net with pins and no guide would be left open by the router
  if {[llength $unguided]} { error "[llength $unguided] nets with pins have no guide: [lrange $unguided 0 9]" }
  set route_args [list -output_drc $reports/drc.rpt -drc_report_iter_step 5 -droute_end_iter $route_end_iteration -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    # Nets at pins that still lack an access point are stripped and the
    # route run once more
    if {![string match *1231* $message]} { error $message }
    set retry {}
    foreach word [regexp -all -inline {\S+} $message] {
      set iterm [$block findITerm [string trim $word "().,"]]
      if {$iterm ne "NULL"} { net_on retry $iterm }
    }
    if {![dict size $retry]} { error $message }
    puts "touch-up: DRT-1231, [dict size $retry] nets stripped and routed again"
    destroy_wires $retry
    detailed_route {*}$route_args
  }
  global_connect
}
save_stage $flow_dir/7_4_2_touch_route.odb
