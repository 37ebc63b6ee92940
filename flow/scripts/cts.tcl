# Clock tree and the repair that needs it
#
# The tree builder gets the registers and clock gates alone. The SRAMs'
# clock pins are taken off the net first and hung on the built tree, each
# behind a buffer of its own, at the point whose arrival lies about
# sram_clock_lead ahead of the registers' mean (doc/plan.rst, timing plan).
# The constraints are then read again with the tree built, so that the port
# budgets count from the mean arrival, and setup and hold are repaired at
# the slow and fast corners.

source flow/scripts/load_corners.tcl
load_stage_corners $flow_dir/5_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports/cts
file mkdir $reports

# The SRAMs' clock pins, off the net
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no clock pin on a net"
  }
  set clock_net [$iterm getNet]
  $iterm disconnect
  lappend srams $inst
}
if {[llength $srams] != 8} { error "expected 8 SRAMs, found [llength $srams]" }
puts "SRAM clock pins taken off [$clock_net getName]: [llength $srams]"

set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buf -buf_list $cts_bufs \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of the clock's rising edge at a pin and corner, in ps
proc clock_arrival_at {pin_name {corner SS}} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} { error "no pin $pin_name" }
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk $corner]} { error "no clock arrival at $pin_name" }
  return [expr {[dict get $found clk $corner] * 1e12}]
}

proc register_mean {{corner SS}} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies clk] {
    if {![dict exists $corners $corner]} continue
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
  return [list [expr {$sum / $count * 1e12}] $count]
}

# The lead is set at the fast corner, where the SRAMs' 50 ps of hold bind.
# The wire to an SRAM does not speed up with the cells, so the lead comes
# out larger at the slow corner.
lassign [register_mean FF] mean registers
set target [expr {$mean - $sram_clock_lead}]
puts [format "registers: %d, mean clock arrival at FF %.1f ps, SRAM target %.1f ps" $registers $mean $target]

# Candidate taps: the outputs of the buffers between the clock port and the
# first clock gate, with their arrival and the places of their loads. A net
# behind a gate would stop the SRAM with its registers.
set taps {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    set next [$out getNet]
    if {$next eq "NULL"} continue
    lappend nets $next
    set points {}
    foreach load [$next getITerms] {
      lassign [$load getAvgXY] found x y
      if {$found} { lappend points $x $y }
    }
    lappend taps [list $next [clock_arrival_at "[$inst getName]/Y" FF] $points]
  }
}
puts "ungated tree nets that can serve as taps: [llength $taps]"

# The tap whose arrival plus the buffer and wire comes closest to the wanted
# arrival, with nearer taps preferred
proc choose_tap {taps px py wanted} {
  global dbu
  set best ""
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net arrival points
    set distance 1e9
    foreach {x y} $points {
      set distance [expr {min($distance, (abs($x - $px) + abs($y - $py)) / double($dbu))}]
    }
    set estimate [expr {$arrival + 12.0 + 0.3 * $distance}]
    set error [expr {abs($estimate - $wanted) + 0.1 * $distance}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $arrival $distance]
    }
  }
  return $best
}

# Each SRAM gets a buffer beside its clock pin, in the logic strip west of
# it. The tap is chosen again where the measured arrival misses the target
# by more than 8 ps, with the miss taken off the wanted arrival.
set index 0
set wanted {}
foreach inst $srams {
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found px py
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buf] sram_clkbuf_$index]
  set buffer_net [odb::dbNet_create $block sram_clk_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation [expr {$px - 2 * $dbu}] [expr {$py - $dbu}]
  $buffer setPlacementStatus PLACED
  dict set wanted $inst $target
  incr index
}
detailed_placement
for {set round 0} {$round < 6} {incr round} {
  set index 0
  foreach inst $srams {
    lassign [[$inst findITerm clk] getAvgXY] found px py
    set buffer [$block findInst sram_clkbuf_$index]
    set input [$buffer findITerm A]
    lassign [choose_tap $taps $px $py [dict get $wanted $inst]] net arrival distance
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    puts [format "round %d, %s: tap %s (%.1f ps, %.1f um away)" $round [$inst getName] [$net getName] $arrival $distance]
    incr index
  }
  estimate_parasitics -placement
  set converged 1
  foreach inst $srams {
    set miss [expr {[clock_arrival_at "[$inst getName]/clk" FF] - $target}]
    if {abs($miss) > 5.0} {
      set converged 0
      dict set wanted $inst [expr {[dict get $wanted $inst] - $miss}]
    }
  }
  if {$converged} break
}
global_connect

# Measured: each SRAM's clock arrival against the registers' mean
set out [open $reports/sram_clock.csv w]
puts $out "sram,corner,arrival_ps,register_mean_ps,lead_ps"
foreach corner {SS FF} {
  set mean [lindex [register_mean $corner] 0]
  foreach inst $srams {
    set arrival [clock_arrival_at "[$inst getName]/clk" $corner]
    puts $out [format "%s,%s,%.1f,%.1f,%.1f" [$inst getName] $corner $arrival $mean [expr {$mean - $arrival}]]
  }
}
close $out
puts [exec cat $reports/sram_clock.csv]

report_clock_skew -digits 1 > $reports/skew_before_repair.txt
save_stage $flow_dir/6_1_tree.odb

# The constraints again, with the tree built: port budgets now count from
# the mean arrival at each corner
set ::clock_tree_built 1
read_sdc constraints/heron_gru_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# scan_en is a constant in both modes. It is freed for hold repair, so that
# the chains' shift paths are repaired along with the functional ones, and
# its own paths to the 14,000 SE pins get no setup check at this period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_clock_skew -digits 1 > $reports/skew.txt
foreach corner {SS FF} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -digits 1 > $reports/setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $reports/hold_$corner.txt
}
set out [open $reports/metrics.csv w]
puts $out "stage,wns_ss_ps,tns_ss_ps,hold_ff_ps,hold_ss_ps,register_mean_ps"
lassign [register_mean] mean registers
puts $out [format "cts,%.1f,%.1f,%.1f,%.1f,%.1f" \
  [worst_slack -corner SS -max] [total_negative_slack -corner SS -max] \
  [worst_slack -corner FF -min] [worst_slack -corner SS -min] $mean]
close $out
puts [exec cat $reports/metrics.csv]

save_stage $flow_dir/6_cts.odb
