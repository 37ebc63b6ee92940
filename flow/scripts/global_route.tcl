# Global routing and the repair that uses its parasitics

source flow/scripts/load_corners.tcl
source flow/scripts/released.tcl
set ::clock_tree_built 1
load_stage_corners $flow_dir/6_cts.odb
set_propagated_clock [all_clocks]

set reports $flow_dir/reports/route
file mkdir $reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# The tree balanced again on the router's parasitics
source flow/scripts/clock_rebalance.tcl
set stages [rebalance_routed SS $clock_balance_pct $clock_balance_threshold $clock_balance_stage_ps \
  $clock_balance_rounds $clock_balance_delay_cell $clock_balance_drive_cell]
puts "clock rebalance: $stages delay stages"
clock_tree_map::write_branches $reports/branches_routed.csv {SS FF} [clock_tree_map::arrivals]

# The constraints again, so that the port budgets count from the register
# nearest the mean on these parasitics: read before them, the reference
# register lay 66 ps after the mean at SS in run route-03
read_sdc constraints/heron_gru_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
estimate_parasitics -global_routing

# Repair. Slew and capacitance keep a 20 % margin because the estimate
# misses the far loads' wire delay on long buffered trees: route-01's
# 400-load memory-port nets routed at up to 0.42 ns against 0.32.
released repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
released repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Hold repair on the router's parasitics, without a route after each
# buffer. With the router's figures as the estimator's source, the repair
# routes each new buffer's nets at once, and every such route scans the
# whole routing grid: in route-04's first start no hold pass ended within
# 50 minutes. The router's parasitics are therefore written out and read
# back over a placement estimate, so that untouched nets keep the router's
# figures, new and changed nets get placement estimates, and the new nets
# are routed together after the repair.
estimate_parasitics -global_routing -spef_file $reports/hold.spef
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $reports/hold_$corner.spef
}
global_route -start_incremental

# As at the clock tree, scan_en is freed for the hold repair of the shift
# paths, with no setup check on its own paths
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_hold_at_ports -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
global_connect
check_placement -verbose

# Reports
estimate_parasitics -global_routing
clock_tree_map::build clk
set arrivals [clock_tree_map::arrivals]
clock_tree_map::report_spread "repaired tree" $arrivals {SS FF}
clock_tree_map::write_branches $reports/branches_repaired.csv {SS FF} $arrivals

# SRAM clock leads on the router's parasitics
# The tree stage sets them on placement parasitics, which know no detour:
# route-04's g_memory[1] was measured 32 to 47 ps ahead there with the
# other SRAMs, and came 10 ps behind the register mean when routed.
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set out [open $reports/sram_clock.csv w]
puts $out "sram,corner,arrival_ps,register_mean_ps,lead_ps"
foreach corner {SS FF} {
  set values [lmap {pin corners} $latencies { dict get $corners $corner }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [sta::find_pin "[$inst getName]/clk"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [expr {[dict get $found clk $corner] * 1e12}]
    puts $out [format "%s,%s,%.1f,%.1f,%.1f" [$inst getName] $corner $arrival $mean [expr {$mean - $arrival}]]
  }
}
close $out
puts [exec cat $reports/sram_clock.csv]
foreach corner {SS FF} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -digits 1 > $reports/grt_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $reports/grt_hold_$corner.txt
}
set out [open $reports/grt_metrics.csv w]
puts $out "stage,wns_ss_ps,tns_ss_ps,hold_ff_ps,hold_ss_ps"
puts $out [format "grt,%.1f,%.1f,%.1f,%.1f" \
  [worst_slack -corner SS -max] [total_negative_slack -corner SS -max] \
  [worst_slack -corner FF -min] [worst_slack -corner SS -min]]
close $out
puts [exec cat $reports/grt_metrics.csv]

# The router's parasitics for the entry check (flow/scripts/grt_check.tcl).
# Both corners use one set of RC rules, so one file serves every corner.
estimate_parasitics -global_routing -spef_file $reports/grt.spef
file delete $reports/grt_FF.spef

write_guides $flow_dir/7_1_grt.guide
save_stage $flow_dir/7_1_grt.odb
