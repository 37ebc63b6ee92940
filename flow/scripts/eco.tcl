# Timing ECO on the routed database: setup and hold repaired on extracted
# parasitics at SS and FF, then the changed nets routed again

source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
load_stage_corners $flow_dir/7_route.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $flow_dir/reports/eco
file mkdir $reports

# Parasitics
proc extract {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
extract $reports/before.spef

proc report_stage {name} {
  global reports
  set line [format "%s,%.1f,%.1f,%.1f,%.1f" $name \
    [worst_slack -corner SS -max] [total_negative_slack -corner SS -max] \
    [worst_slack -corner FF -min] [worst_slack -corner SS -min]]
  puts "stage,wns_ss_ps,tns_ss_ps,hold_ff_ps,hold_ss_ps"
  puts $line
  return $line
}
set before [report_stage routed]

# Cells as routed, to find what the repair changes
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}
set routed_cells [cell_states]

# Repair, with the hold fixes placed by the detailed placer and every net
# whose pins moved or changed routed again
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental

# The SRAM clock buffers each drive an SRAM clock pin of 25 fF, so each
# gets the tree's largest buffer
foreach inst [$block getInsts] {
  if {[string match sram_clkbuf_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $cts_root_buf]
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Every signal port gets a buffer of its own next to its pin, so that the
# block's pin loads and drives do not depend on its logic. Placement
# buffers no port, and repair left seven without one (route-01).
proc buffered_port {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return 0 }
  return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] eq "clk" || [buffered_port $bterm]} continue
  set name [$bterm getName]
  set inst [odb::dbInst_create $block $port_buffer port_buffer_$port_buffers]
  set inner [odb::dbNet_create $block port_buffer_net_$port_buffers]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $inner }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $inner }
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  puts "port buffer on $name"
  incr port_buffers
}
puts "ECO: $port_buffers port buffers"
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Wires of every net on a cell that was added, moved or resized
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $state} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: $changed cells added, moved or resized, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
global_connect

extract $reports/after.spef
set after [report_stage eco]
set out [open $reports/metrics.csv w]
puts $out "stage,wns_ss_ps,tns_ss_ps,hold_ff_ps,hold_ss_ps"
puts $out $before
puts $out $after
close $out
foreach corner {SS FF} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -digits 1 > $reports/setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $reports/hold_$corner.txt
}

save_stage $flow_dir/7_2_eco.odb
