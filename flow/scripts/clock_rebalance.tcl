# Balancing again on the global router's parasitics
#
# The tree stage balances with placement parasitics and M5 clock wires.
# Routed on the layers that the global router gives them, the branches
# move apart again: the register spread at FF grew from 46 ps at the tree
# stage to about 100 ps at global route in run route-03, and hold repair
# could not close it. Here the same walk as in the tree stage
# (flow/scripts/clock_tree_map.tcl) runs on the router's parasitics, and
# each round inserts its stages, legalizes them and routes incrementally.
#
# Called by flow/scripts/global_route.tcl right after the first
# global_route. The new stages are made by odb calls while the parasitics
# estimator watches the database, so each of their nets is marked stale.
# estimate_parasitics -global_routing does not clear those marks, and the
# next repair then stops with EST-0104 (inconsistent parasitics state), as
# it did in run route-03 (try 2). A placement estimate clears them, so each
# round estimates from placement first and then from the routes, which
# replace the placement figures on every routed net.

source flow/scripts/clock_tree_map.tcl

proc rebalance_routed {corner target_pct threshold stage_ps rounds delay_cell drive_cell} {
  # New stages are numbered on from the tree stage's, whose names are in
  # the database already
  set last 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_balance_([0-9]+)_} [$inst getName] -> index]} { set last [expr {max($last, $index)}] }
  }
  set clock_tree_map::pad_count $last
  clock_tree_map::build clk
  set arrivals [clock_tree_map::arrivals]
  clock_tree_map::report_spread "routed tree" $arrivals {SS FF}
  set target [lindex [clock_tree_map::spread $arrivals $corner 1 $target_pct] 4]
  puts [format "clock rebalance: target %.1f ps at %s, the %s %% point" $target $corner $target_pct]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set summary [clock_tree_map::summarize $arrivals [list $corner]]
    set pads [clock_tree_map::plan_pads $summary $corner $target $threshold $stage_ps]
    if {![llength $pads]} break
    global_route -start_incremental
    set added [clock_tree_map::insert_pads $pads $delay_cell $drive_cell]
    incr total $added
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    clock_tree_map::build clk
    set arrivals [clock_tree_map::arrivals]
    puts [format "clock rebalance round %d: %d branches, %d stages" $round [llength $pads] $added]
    clock_tree_map::report_spread "  after round $round" $arrivals {SS FF}
  }
  return $total
}
