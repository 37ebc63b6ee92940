# Clock tree and the repair that needs it
#
# The tree builder gets the registers and clock gates alone. The SRAMs'
# clock pins are taken off the net first and hung on the built tree, each
# behind a buffer of its own, at the point whose arrival lies about
# sram_lead_target ahead of the registers' mean (doc/plan.rst, timing plan).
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

# Root gates: a clock gate that drives other clock gates (the MAC array's
# issue, product, sum and bank roots). Each is cloned once for every group
# of its loads, from the same enable, test enable and clock, and placed at
# its group's centre. A single root in the middle of the array put a tree
# of its own across all eight lanes between the two levels of gates.
# Nets reached from the given ones through buffers and inverters alone
proc ungated_nets {nets} {
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} { lappend nets $next }
    }
  }
  return $found
}

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc load_groups {iterms count} {
  set points [lmap iterm $iterms { lrange [$iterm getAvgXY] 1 2 }]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centre [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]

  # Seeds by farthest point, from the load farthest from the centre
  set seeds [list [lindex [lsort -real -decreasing -index 1 \
    [lmap point $points { list $point [distance $point $centre] }]] 0 0]]
  while {[llength $seeds] < $count} {
    set best ""
    set best_distance -1
    foreach point $points {
      set nearest [tcl::mathfunc::min {*}[lmap seed $seeds { distance $point $seed }]]
      if {$nearest > $best_distance} {
        set best_distance $nearest
        set best $point
      }
    }
    lappend seeds $best
  }

  # k-means on Manhattan distance
  for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      set distances [lmap seed $seeds { distance $point $seed }]
      set group [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      lset members $group [concat [lindex $members $group] $index]
      incr index
    }
    set moved 0
    for {set group 0} {$group < $count} {incr group} {
      set indices [lindex $members $group]
      if {![llength $indices]} continue
      set xs [lmap i $indices { lindex $points $i 0 }]
      set ys [lmap i $indices { lindex $points $i 1 }]
      set seed [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
      if {[distance $seed [lindex $seeds $group]] > 1} { set moved 1 }
      lset seeds $group $seed
    }
    if {!$moved} break
  }
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    set indices [lindex $members $group]
    if {![llength $indices]} continue
    lappend groups [list [lindex $seeds $group] [lmap i $indices { lindex $iterms $i }]]
  }
  return $groups
}

set clones 0
set root_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set gate_loads {}
  set register_loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_loads $iterm
    } else {
      lappend register_loads $iterm
    }
  }
  if {![llength $gate_loads]} continue

  # Registers on a root gate get clones of their own. Mixed with the second
  # level of gates, they came 100 ps ahead of the rest, and no balancing
  # stage could delay them without delaying the gates too.
  set groups [load_groups $gate_loads $root_clone_groups]
  if {[llength $register_loads]} {
    lappend groups {*}[load_groups $register_loads $root_register_groups]
  }
  set index 0
  foreach group $groups {
    lassign $group centre iterms
    lassign $centre x y
    if {$index == 0} {
      set gate $inst
    } else {
      set name "[regsub -all / [$inst getName] _]_clone_$index"
      set gate [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    lappend root_gates $gate
    puts [format "root gate %s, group %d: %d loads around (%.1f, %.1f) um" [$inst getName] $index \
      [llength $iterms] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr index
  }
}
puts "root gate clones: $clones"
detailed_placement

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
# The builder's own latency balancing is left out (-no_insertion_delay):
# its delay buffers follow an estimate of the gated branches that was
# about 140 ps long, and stood in shared branches where no later step
# could take them out. clock_tree_map.tcl balances the built tree instead.
clock_tree_synthesis -root_buf $cts_root_buf -buf_list $cts_bufs \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_insertion_delay
# The builder's gate clones get names that SPEF loses (route-04's global
# route): their '/' is escaped as in the builder's other cells
source flow/scripts/clone_names.tcl
escape_clone_names

# Trunk from the clock pin
# The port's driver took 82 ps into the wire up to the builder's root
# buffer in the middle of the block, so a buffer at the pin drives that
# wire instead.
set trunk_master [[ord::get_db] findMaster $cts_root_buf]
set trunk [odb::dbInst_create $block $trunk_master clock_trunk]
set trunk_net [odb::dbNet_create $block clock_trunk_net]
$trunk_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
[$trunk findITerm A] connect $clock_net
[$trunk findITerm Y] connect $trunk_net
set pin_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
$trunk setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + $dbu}]
$trunk setPlacementStatus PLACED

# The root gates get a trunk of their own from the pin and drivers of their
# own, one at the centre of each group of them, so that the trunk's wire to
# the builder's root stays light. One driver for all sixteen took 69 ps
# into 81 fF.
set root_trunk [odb::dbInst_create $block $trunk_master clock_root_trunk]
set root_trunk_net [odb::dbNet_create $block clock_root_trunk_net]
$root_trunk_net setSigType CLOCK
[$root_trunk findITerm A] connect $clock_net
[$root_trunk findITerm Y] connect $root_trunk_net
$root_trunk setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 2 * $dbu}]
$root_trunk setPlacementStatus PLACED
set root_nets {}
set index 0
foreach group [load_groups [lmap inst $root_gates { $inst findITerm CLK }] $root_driver_groups] {
  lassign $group centre iterms
  set driver [odb::dbInst_create $block $trunk_master clock_root_driver_$index]
  set net [odb::dbNet_create $block clock_root_net_$index]
  $net setSigType CLOCK
  [$driver findITerm A] connect $root_trunk_net
  [$driver findITerm Y] connect $net
  $driver setLocation {*}[lmap value $centre { expr {round($value)} }]
  $driver setPlacementStatus PLACED
  foreach iterm $iterms {
    dict set root_net_of [[$iterm getInst] getName] $net
  }
  lappend root_nets $net
  incr index
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gates high in the tree
# The builder hangs every clock gate on a leaf of its tree, so a gated
# register waits for the whole tree above the gate and for the gate's own
# tree below it. Each gate moves to the earliest net of the ungated tree
# that passes within gate_tap_reach of it, and each root gate to the trunk.
# The builder's buffers that are left without a load go.
proc pin_arrival {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $found clk $corner] * 1e12}]
}
set tap_nets {}
foreach net [ungated_nets [list $trunk_net $root_trunk_net]] {
  set points {}
  set driver ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend points [list $x $y] }
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne ""} { lappend tap_nets [list $net [pin_arrival $driver SS] $points] }
}

# A gate behind another gate stays where it is
set root_set {}
foreach inst $root_gates { dict set root_set [$inst getName] 1 }
set ungated {}
foreach tap $tap_nets { dict set ungated [[lindex $tap 0] getName] 0 }
set emptied {}
set lifted 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set old [$clock_pin getNet]
  if {$old eq "NULL" || ![dict exists $ungated [$old getName]]} continue
  if {[dict exists $root_set [$inst getName]]} {
    set best [dict get $root_net_of [$inst getName]]
  } else {
    lassign [$clock_pin getAvgXY] found px py
    set best ""
    set best_cost 1e9
    foreach tap $tap_nets {
      lassign $tap net arrival points
      if {$net in [concat $trunk_net $root_trunk_net $root_nets]} continue
      set distance [tcl::mathfunc::min {*}[lmap point $points {
        expr {(abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py)) / double($dbu)}
      }]]
      if {$distance > $gate_tap_reach || [dict get $ungated [$net getName]] >= $gate_tap_loads} continue
      set cost [expr {$arrival + $gate_tap_wire_ps * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best eq "" || $best eq $old} continue
    dict incr ungated [$best getName]
  }
  if {$best eq $old} continue
  $clock_pin disconnect
  $clock_pin connect $best
  lappend emptied [$old getName]
  incr lifted
}
set removed 0
while {[llength $emptied]} {
  set net [$block findNet [lindex $emptied 0]]
  set emptied [lrange $emptied 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  lappend emptied [$input getName]
}
puts [format "gates high in the tree: %d gates moved, %d builder buffers left without a load removed" $lifted $removed]
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
save_stage $flow_dir/6_0_tree.odb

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
proc collect_taps {} {
  global taps clock_net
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
      # branches behind it, which are balanced already. The root gates'
      # drivers are kept for the root gates.
      if {[regexp {^(clock_balance_|clock_root_)} [$inst getName]]} continue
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
}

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

# The builder's tree, branch by branch (one row for each clock gate)
source flow/scripts/clock_tree_map.tcl
clock_tree_map::use_long_delay $clock_balance_long_cell $clock_balance_long_stages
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

# Registers that share an ungated net with clock gates get a buffer of
# their own. Left there, they stayed up to 150 ps ahead of the rest, since
# a balancing stage on the net would have delayed the gates as well.
set split_master [[ord::get_db] findMaster $clock_leaf_buffer]
set splits 0
foreach net [ungated_nets [list $clock_net]] {
  set registers {}
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      incr gates
    } elseif {![regexp {^(BUF|CKINV|INV|HB)} [$master getName]] && ![$master isBlock]} {
      lappend registers $iterm
    }
  }
  if {!$gates || ![llength $registers]} continue
  set buffer [odb::dbInst_create $block $split_master clock_split_$splits]
  set split_net [odb::dbNet_create $block clock_split_${splits}_net]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $split_net
  }
  lassign [centre_of $registers] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr splits
}
puts "registers split from nets with clock gates: $splits buffers"
detailed_placement
estimate_parasitics -placement

set balance_target [clock_tree_map::target_at SS $clock_balance_pct]
puts [format "clock balance target: %.1f ps at SS, the %s %% point" $balance_target $clock_balance_pct]
set stages [clock_tree_map::balance SS $balance_target $clock_balance_threshold \
  $clock_balance_stage_ps $clock_balance_rounds $clock_balance_delay_cell $clock_balance_drive_cell]
puts "clock balance: $stages delay stages"
detailed_placement
estimate_parasitics -placement
clock_tree_map::build clk
set arrivals [clock_tree_map::arrivals]
lassign [clock_tree_map::stage_split] free gated
puts "balancing stages: $free on the free clock, $gated behind gates"
clock_tree_map::write_branches $reports/branches_balanced.csv {SS FF} $arrivals
clock_tree_map::write_edges $reports/edges_balanced.csv SS
clock_tree_map::report_spread "balanced tree" $arrivals {SS FF}

collect_taps

# The lead is set at the fast corner, where the SRAMs' 50 ps of hold bind.
# The wire to an SRAM does not speed up with the cells, so the lead comes
# out larger at the slow corner.
lassign [register_mean FF] mean registers
set target [expr {$mean - $sram_lead_target}]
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

# scan_en is held at 0 in the functional constraints. It is freed for hold
# repair, as the shift mode leaves it, so that the chains' shift paths and
# scan_en's own paths are repaired along with the functional ones. Its
# setup to the 14,000 SE pins is checked in the shift mode at 10 ns, not at
# this period.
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
