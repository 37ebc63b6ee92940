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

# As at the clock tree, scan_en is freed for the hold repair of the shift
# paths, with no setup check on its own paths
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_hold_at_ports -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
global_connect
check_placement -verbose

# Reports
estimate_parasitics -global_routing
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

write_guides $flow_dir/7_1_grt.guide
save_stage $flow_dir/7_1_grt.odb
