# Timing ECO on the routed database, on extracted parasitics at SS, TT and
# FF: the repair. The extraction runs in a session of its own
# (flow/scripts/eco_extract.tcl), and so does the route
# (flow/scripts/eco_route.tcl), because with the timer and the extraction
# loaded beside a detailed route of this block the session needs about 50 GB
# (run eco-01: the route alone took 42 GB in route-01, the timer about 8 more).
# flow/scripts/eco_report.tcl measures the routed result.

source flow/scripts/load_corners.tcl
source flow/scripts/released.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/clone_names.tcl
load_eco_corners $flow_dir/7_route.odb
# The routed database of route-04 still has the tree builder's clone names,
# which its own SPEF would lose (flow/scripts/clone_names.tcl)
escape_clone_names

set block [ord::get_db_block]
set reports $flow_dir/reports/eco
file mkdir $reports

# The routed database's extraction, from a session of its own
# (flow/scripts/eco_extract.tcl), since extracting here would reorder the
# wires that this session saves
set spef $reports/routed.spef
if {![file exists $spef]} { error "no $spef from the extraction session" }
read_extracted $spef

# The routed rows are written at once, so that a stopped run keeps them
set metrics_header "stage,corner,setup_ps,setup_tns_ps,hold_ps,hold_tns_ps,hold_both_modes_ps"
puts $metrics_header
set out [open $reports/metrics.csv w]
puts $out $metrics_header
puts $out [join [slack_rows routed] \n]
close $out
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -digits 1 > $reports/before_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $reports/before_hold_$corner.txt
}

# Cells as routed: location, master and the net on each pin, so that
# resizing, buffering and pin swaps all show as a change
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list {*}[$inst getLocation] [[$inst getMaster] getName] $pins]
}
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [cell_state $inst]
}

# Repair
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
released repair_design

# The route session routes every net again, so every repaired path gets
# new wires after the repair. These margins, above the tree stage's, cover
# that change.
set eco_setup_margin 10.0
set eco_hold_margin 10.0
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100

# Hold is repaired with scan_en free, as at the clock tree, so that shift
# paths are covered too
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_hold_at_ports -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]

# Changed cells. A cell that kept its place and master but lost or gained a
# net, such as the load of a new hold buffer, stays locked below.
set changed_cells {}
set placed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} {
    lappend changed_cells $inst
    continue
  }
  set routed [dict get $routed_cells $name]
  set state [cell_state $inst]
  if {[lrange $routed 0 2] eq [lrange $state 0 2]} { dict set placed_cells $name 1 }
  if {$routed ne $state} { lappend changed_cells $inst }
}
set removed_cells 0
dict for {name state} $routed_cells {
  if {[$block findInst $name] eq "NULL"} { incr removed_cells }
}

# Only new and resized cells are legalized: the rest is locked around the
# detailed placer, so that routed cells stay where their wires are
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
unset locked placed_cells

# Nets to route again
set nets {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] { net_on nets $iterm }
}

# A routed block's ECO route can stop with DRT-1231 (no access point) on a
# pin next to a new cell whose own net was not touched. The signal nets of
# every cell within a row of a changed one are therefore routed again too,
# while clock nets keep their wires.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set bin_size [expr {10 * $row_height}]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin_size}]} {$x <= [$box xMax] / $bin_size} {incr x} {
    for {set y [expr {[$box yMin] / $bin_size}]} {$y <= [$box yMax] / $bin_size} {incr y} {
      dict lappend bins $x,$y $inst
    }
  }
}
set route_count [dict size $nets]
foreach inst $changed_cells {
  set box [$inst getBBox]
  set xlo [expr {[$box xMin] - $row_height}]
  set ylo [expr {[$box yMin] - $row_height}]
  set xhi [expr {[$box xMax] + $row_height}]
  set yhi [expr {[$box yMax] + $row_height}]
  for {set x [expr {$xlo / $bin_size}]} {$x <= $xhi / $bin_size} {incr x} {
    for {set y [expr {$ylo / $bin_size}]} {$y <= $yhi / $bin_size} {incr y} {
      if {![dict exists $bins $x,$y]} continue
      foreach neighbour [dict get $bins $x,$y] {
        set other [$neighbour getBBox]
        if {[$other xMax] < $xlo || [$other xMin] > $xhi || [$other yMax] < $ylo || [$other yMin] > $yhi} continue
        foreach iterm [$neighbour getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} { net_on nets $iterm }
        }
      }
    }
  }
}
set neighbour_nets [expr {[dict size $nets] - $route_count}]
unset bins
destroy_wires $nets
puts "ECO: [llength $changed_cells] cells added, resized or reconnected, $removed_cells removed,\
  [dict size $nets] nets to route again ($neighbour_nets beside changed cells)"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
write_guides $flow_dir/7_3_eco.guide

# The route session reads how many nets it has to route
set out [open $reports/nets_to_route.txt w]
puts $out [dict size $nets]
close $out
save_stage $flow_dir/7_3_1_eco_repair.odb
