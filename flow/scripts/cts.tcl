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

# Centre of a group of pins, in DBU
proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buf -buf_list $cts_bufs \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
# The builder's gate clones get names that SPEF loses (route-04's global
# route): their '/' is escaped as in the builder's other cells
source flow/scripts/clone_names.tcl
escape_clone_names
set_propagated_clock [all_clocks]
estimate_parasitics -placement
save_stage $flow_dir/6_0_tree.odb

# The builder's tree, branch by branch (one row for each clock gate)
source flow/scripts/clock_tree_map.tcl
clock_tree_map::build clk
set arrivals [clock_tree_map::arrivals]
clock_tree_map::write_branches $reports/branches_built.csv {SS FF} $arrivals
clock_tree_map::write_edges $reports/edges_built.csv SS
clock_tree_map::report_spread "built tree" $arrivals {SS FF}

# Far registers on buffers of their own
set far [clock_tree_map::split_far_sinks $clock_leaf_reach $clock_leaf_buffer]
puts "registers further than $clock_leaf_reach um from their clock driver: $far buffers"
detailed_placement
puts [format "farthest register from its clock driver: %.1f um" \
  [clock_tree_map::write_reach $reports/reach_built.csv]]

# The builder balanced the gated branches against an estimate that left
# the registers behind single gates 140 ps after those behind two
# (runs/route-02.rst, runs/cts-03.rst). Its delay chains are shortened
# and the early branches get delay stages up to the late ones.
puts "builder delay buffers taken out: [clock_tree_map::remove_builder_delays]"
estimate_parasitics -placement
clock_tree_map::build clk
clock_tree_map::report_spread "without the builder's delay chains" [clock_tree_map::arrivals] {SS FF}
set balance_target [clock_tree_map::target_at SS $clock_balance_pct]
puts [format "clock balance target: %.1f ps at SS, the %s %% point" $balance_target $clock_balance_pct]
set stages [clock_tree_map::balance SS $balance_target $clock_balance_threshold \
  $clock_balance_stage_ps $clock_balance_rounds $clock_balance_delay_cell $clock_balance_drive_cell]
puts "clock balance: $stages delay stages"
detailed_placement
estimate_parasitics -placement
clock_tree_map::build clk
set arrivals [clock_tree_map::arrivals]
clock_tree_map::write_branches $reports/branches_balanced.csv {SS FF} $arrivals
clock_tree_map::write_edges $reports/edges_balanced.csv SS
clock_tree_map::report_spread "balanced tree" $arrivals {SS FF}

# Arrival of the clock's rising edge at a pin and corner, in ps
proc clock_arrival_at {pin_name {corner SS}} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} { error "no pin $pin_name" }
  return [clock_arrival_of $pin $corner]
}

proc clock_arrival_of {pin corner} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk $corner]} { error "no clock arrival at [get_full_name $pin]" }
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

# Candidate taps: the nets between the clock port and the first clock
# gate, each with the place and arrival of every load at both corners. A
# net behind a gate would stop its new loads with the gate.
set taps {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} continue
    lappend nets $next
    # A balancing stage is a small buffer: a new load would slow the
    # branches behind it, which are balanced already
    if {[string match clock_balance_* [$inst getName]]} continue
    set points {}
    foreach load [$next getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] found x y
      if {!$found} continue
      set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$pin eq "NULL"} continue
      lappend points [list $x $y [clock_arrival_of $pin SS] [clock_arrival_of $pin FF]]
    }
    if {[llength $points]} { lappend taps [list $next $points] }
  }
}
puts "ungated tree nets that can serve as taps: [llength $taps]"

# The tap load whose arrival plus the buffers and wire comes closest to the
# wanted arrival, with nearer loads preferred. Buffer and wire delays are
# first guesses, which the measured miss corrects in the next round.
# Loads within reach come first, and further ones only when none is in
# reach: the placement estimate knows no detour, and route-04 routed an
# SRAM tap 64 um away across an SRAM at 2.4 times that length, 41 ps of
# wire at FF where 17 were estimated.
set stage_delay {SS 22.0 FF 12.0}
set wire_delay {SS 0.4 FF 0.25}
proc choose_tap {px py wanted corner stages {reach 1e9}} {
  global dbu taps stage_delay wire_delay
  set column [expr {$corner eq "SS" ? 2 : 3}]
  set best ""
  set best_error 1e9
  foreach limit [list $reach 1e9] {
    foreach tap $taps {
      lassign $tap net points
      foreach point $points {
        lassign $point x y
        set arrival [lindex $point $column]
        set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
        if {$distance > $limit} continue
        set estimate [expr {$arrival + (1 + $stages) * [dict get $stage_delay $corner] \
          + [dict get $wire_delay $corner] * $distance}]
        set error [expr {abs($estimate - $wanted) + 0.1 * $distance}]
        if {$error < $best_error} {
          set best_error $error
          set best [list $net $arrival $distance $estimate]
        }
      }
    }
    if {$best ne ""} break
  }
  return $best
}

# Retapping: each group of clock pins gets a buffer of its own at their
# centre, hung on the tap that brings them closest to a target arrival at
# one corner. Where no tap is late enough, delay stages go ahead of the
# buffer. Each group is a dict of name, pins, corner and target for the
# choice, the targets it is measured against at each corner (checks, the
# misses averaged) and offset (the buffer's place against the pins' centre,
# in um).
proc retap {groups rounds} {
  global block dbu sram_clock_buf retap_delay_buf
  set buffer_master [[ord::get_db] findMaster $sram_clock_buf]
  set delay_master [[ord::get_db] findMaster $retap_delay_buf]
  set placed {}
  foreach group $groups {
    set name [dict get $group name]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm [dict get $group pins] {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centre_of [dict get $group pins]] x y
    lassign [dict get $group offset] dx dy
    set x [expr {round($x + $dx * $dbu)}]
    set y [expr {round($y + $dy * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set group buffer $buffer
    dict set group stages {}
    dict set group place [list $x $y]
    dict set group wanted [dict get $group target]
    lappend placed $group
  }
  set groups $placed

  for {set round 0} {$round < $rounds} {incr round} {
    set updated {}
    foreach group $groups {
      if {[dict exists $group tap] && ![dict get $group open]} {
        lappend updated $group
        continue
      }
      lassign [dict get $group place] x y
      set corner [dict get $group corner]
      while 1 {
        set chain [concat [dict get $group stages] [list [dict get $group buffer]]]
        lassign [choose_tap $x $y [dict get $group wanted] $corner [expr {[llength $chain] - 1}] \
          [dict get $group reach]] net arrival distance estimate
        if {$estimate > [dict get $group wanted] - 8.0 || [llength $chain] > 3} break

        # No tap is late enough: one more delay stage ahead of the buffer
        set index [llength [dict get $group stages]]
        set stage [odb::dbInst_create $block $delay_master [dict get $group name]_delay$index]
        set stage_net [odb::dbNet_create $block [dict get $group name]_delay${index}_net]
        $stage_net setSigType CLOCK
        set head [[lindex $chain 0] findITerm A]
        if {[$head getNet] ne "NULL"} { $head disconnect }
        $head connect $stage_net
        [$stage findITerm Y] connect $stage_net
        $stage setLocation [expr {$x - ($index + 1) * $dbu}] $y
        $stage setPlacementStatus PLACED
        dict set group stages [concat [list $stage] [dict get $group stages]]
      }
      set input [[lindex $chain 0] findITerm A]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $net
      dict set group tap [list [$net getName] $arrival $distance]
      lappend updated $group
    }
    set groups $updated
    estimate_parasitics -placement

    set converged 1
    set updated {}
    foreach group $groups {
      set corner [dict get $group corner]
      set misses {}
      dict for {check target} [dict get $group checks] {
        set arrivals [lmap pin [dict get $group sta_pins] { clock_arrival_of $pin $check }]
        lappend misses [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
      }
      set miss [expr {[tcl::mathop::+ {*}$misses] / [llength $misses]}]
      lassign [dict get $group tap] tap_name tap_arrival distance
      puts [format "round %d, %s: tap %s (%.1f ps at %s, %.1f um away), %d delay stages, miss %.1f ps" \
        $round [dict get $group name] $tap_name $tap_arrival $corner $distance \
        [llength [dict get $group stages]] $miss]
      dict set group open [expr {abs($miss) > 5.0}]
      if {abs($miss) > 5.0} {
        set converged 0
        dict set group wanted [expr {[dict get $group wanted] - $miss}]
      }

      lappend updated $group
    }
    set groups $updated
    if {$converged} break
  }
  return $groups
}

# The lead is set at the fast corner, where the SRAMs' 50 ps of hold bind.
# The wire to an SRAM does not speed up with the cells, so the lead comes
# out larger at the slow corner.
lassign [register_mean FF] mean registers
set target [expr {$mean - $sram_clock_lead}]
puts [format "registers: %d, mean clock arrival at FF %.1f ps, SRAM target %.1f ps" $registers $mean $target]

# Each SRAM gets a buffer beside its clock pin, in the logic strip west of it
set groups {}
set index 0
foreach inst $srams {
  lappend groups [dict create name sram_clkbuf_$index pins [list [$inst findITerm clk]] \
    sta_pins [list [sta::find_pin "[$inst getName]/clk"]] corner FF target $target \
    checks [list FF $target] offset {-2 -1} reach $sram_tap_reach]
  incr index
}
retap $groups 8
detailed_placement

# Port registers
# The specification holds the registers on port paths within 50 ps of the
# mean arrival at every corner. Most of them are on the free clock along
# the edges, where the tree's branches are longest, so those off the mean
# are hung on taps of their own in groups along the edge.
set ::clock_tree_built 1
read_sdc constraints/heron_gru_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers that capture from an input through logic or launch to an
# output. scan_en is left out, since it is a constant here and reaches
# every register.
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set clock_pin_of {}
foreach pin [dict keys $latencies] {
  dict set clock_pin_of [[sta::sta_to_db_pin $pin] getInst] $pin
}
set port_pins {}
set sources [lmap port [all_inputs] {
  if {[get_full_name $port] in {clk scan_en}} continue
  set port
}]
foreach end [get_fanout -from $sources -flat -endpoints_only] {
  set inst [[sta::sta_to_db_pin $end] getInst]
  if {[dict exists $clock_pin_of $inst]} { dict set port_pins [dict get $clock_pin_of $inst] 1 }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[dict exists $latencies $pin]} { dict set port_pins $pin 1 }
}

set means {}
foreach corner {SS FF} {
  dict set means $corner [lindex [register_mean $corner] 0]
}

# Only registers on the free clock move. The others stay behind their gate.
set ungated {}
foreach tap $taps {
  dict set ungated [[lindex $tap 0] getName] 1
}

# Off the mean by more than port_offset_retap at either corner, grouped by
# the net that clocks them and split along the edge
set off_mean {}
set sta_pin_of {}
set count 0
foreach pin [dict keys $port_pins] {
  if {![dict exists $latencies $pin]} continue
  incr count
  set far 0
  foreach corner {SS FF} {
    set offset [expr {[dict get $latencies $pin $corner] * 1e12 - [dict get $means $corner]}]
    if {abs($offset) > $port_offset_retap} { set far 1 }
  }
  if {!$far} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {![dict exists $ungated [[$iterm getNet] getName]]} continue
  dict set sta_pin_of $iterm $pin
  dict lappend off_mean [[$iterm getNet] getName] $iterm
}
puts "port registers: $count, off the mean by more than $port_offset_retap ps: [llength [concat {*}[dict values $off_mean]]]"

set groups {}
set index 0
dict for {net iterms} $off_mean {
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}
  }} $axis] $iterms]
  for {set first 0} {$first < [llength $sorted]} {incr first $port_group_size} {
    set pins [lrange $sorted $first [expr {$first + $port_group_size - 1}]]
    lappend groups [dict create name port_clkbuf_$index pins $pins \
      sta_pins [lmap iterm $pins { dict get $sta_pin_of $iterm }] corner SS target [dict get $means SS] \
      checks $means offset {0 0} reach 1e9]
    incr index
  }
}
if {[llength $groups]} {
  retap $groups 6
  detailed_placement
}
global_connect

# The retapped loads slow the taps' own branches a little: one more
# balance towards the same target
set stages [clock_tree_map::balance SS $balance_target $clock_balance_threshold \
  $clock_balance_stage_ps 2 $clock_balance_delay_cell $clock_balance_drive_cell]
puts "clock balance after the retaps: $stages delay stages"
detailed_placement
estimate_parasitics -placement
clock_tree_map::build clk
set arrivals [clock_tree_map::arrivals]
clock_tree_map::write_branches $reports/branches_retapped.csv {SS FF} $arrivals
clock_tree_map::write_edges $reports/edges_retapped.csv SS
clock_tree_map::report_spread "retapped tree" $arrivals {SS FF}

# Measured: the farthest register from its clock driver
puts [format "farthest register from its clock driver: %.1f um" \
  [clock_tree_map::write_reach $reports/reach.csv]]

# Measured: each SRAM's clock arrival against the registers' mean
estimate_parasitics -placement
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

# Measured: the port registers against the registers' mean
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set out [open $reports/port_clock.csv w]
puts $out "corner,register_mean_ps,port_min_ps,port_max_ps,worst_offset_ps"
foreach corner {SS FF} {
  set mean [lindex [register_mean $corner] 0]
  set values [lmap pin [dict keys $port_pins] {
    if {![dict exists $latencies $pin]} continue
    expr {[dict get $latencies $pin $corner] * 1e12}
  }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $out [format "%s,%.1f,%.1f,%.1f,%.1f" $corner $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
}
close $out
puts [exec cat $reports/port_clock.csv]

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
repair_hold_at_ports -hold_margin $hold_margin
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
