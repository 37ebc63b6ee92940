# Timing ECO, the detailed route of the repaired database in a session
# without the timer, on the incremental global route's guides

source flow/scripts/load.tcl
source flow/settings_route.tcl
source flow/scripts/eco_common.tcl
read_db $flow_dir/7_3_1_eco_repair.odb
set block [ord::get_db_block]

# Route mode. Routed incrementally (only the nets whose wires the repair
# destroyed, beside the kept wires of the rest), run eco-03's 18,926 nets
# stood at about 1,200 violations from the third pass on (640 M1 and 537 M2
# spacing at pins) and were stopped after 2 h 38 min at 41.9 GB, while the
# block's first detailed route reached none in 1 h 50 min. The ECO therefore
# routes the whole block again: every signal and clock wire is destroyed and
# each net is routed on its guide from the repair's incremental global route.
# With eco_full_route 0 the incremental route is kept for comparison. Given
# all guides over kept wires, the router assigned tracks to every net again
# on top of them and stopped at 2.9 million violations (the first ECO route
# of route-04), so a net that keeps its wires loses its guides there.
set eco_full_route 1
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
if {$count == 0} {
  puts "ECO: no net to route again, the repaired database is kept as routed"
} else {
  set kept_nets 0
  set routed_nets 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {$eco_full_route} {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      if {[llength [$net getGuides]]} {
        incr routed_nets
      } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unguided
      }
    } elseif {[$net getWire] ne "NULL"} {
      $net clearGuides
      incr kept_nets
    } elseif {[llength [$net getGuides]]} {
      incr routed_nets
    }
  }
  puts "ECO: $kept_nets nets keep their wires, $routed_nets nets with guides to route,\
    $unguided nets with more than one pin and no guide"
  # A net with pins and no guide would be left open by the router
  if {$unguided} { error "$unguided nets with pins have no guide" }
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
    puts "ECO: DRT-1231, [dict size $retry] nets stripped and routed again"
    destroy_wires $retry
    detailed_route {*}$route_args
  }
  global_connect
}
save_stage $flow_dir/7_3_2_eco_route.odb
