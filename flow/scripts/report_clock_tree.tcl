# The clock tree of a saved stage, branch by branch, and its wires for the
# picture: reports/clock/STAGE_branches.csv and STAGE_edges.csv. The stage
# is CLOCK_STAGE (a database name in build/flow without .odb), placement
# parasitics and M5 clock wires as in the tree stage.

source flow/scripts/load_corners.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_cts"}]
load_stage_corners $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/heron_gru_func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

set reports $flow_dir/reports/clock
file mkdir $reports
source flow/scripts/clock_tree_map.tcl
clock_tree_map::build clk
set arrivals [clock_tree_map::arrivals]
clock_tree_map::report_spread $stage $arrivals {SS FF}
clock_tree_map::write_branches $reports/${stage}_branches.csv {SS FF} $arrivals
clock_tree_map::write_edges $reports/${stage}_edges.csv SS
set out [open $reports/${stage}_die.txt w]
set box [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $out [format "%.3f %.3f" [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
close $out
