# The built clock tree as a map of nets, for its report and its balancing
#
# Each net of the clock network is a node. Its children are the nets that
# the buffers, inverters and clock gates on it drive; its sinks are the
# register clock pins on it. A node records its driver, how many clock
# gates lie above it, and the register arrivals below it at each corner.

namespace eval clock_tree_map {
  variable nodes {}
  variable root ""
  variable sink_inst {}

  proc is_gate {master} { return [string match ICG* [$master getName]] }
  proc is_repeater {master} { return [regexp {^(BUF|CKINV|INV|HB)} [$master getName]] }

  # Walk the network from the clock port's net
  proc build {clock_port} {
    variable nodes
    variable root
    variable sink_inst
    set sink_inst [dict create]
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock_port]
    if {$bterm eq "NULL"} { error "no port $clock_port" }
    set root [[$bterm getNet] getName]
    set nodes [dict create]
    set queue [list [list [$bterm getNet] "" 0]]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net driver gates
      set queue [lrange $queue 1 end]
      set name [$net getName]
      set children {}
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_gate $master]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} continue
          set out [[$inst findITerm GCLK] getNet]
          if {$out eq "NULL"} continue
          lappend children [$out getName]
          lappend queue [list $out $inst [expr {$gates + 1}]]
        } elseif {[is_repeater $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out eq "NULL"} continue
          lappend children [$out getName]
          lappend queue [list $out $inst $gates]
        } else {
          set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
          lappend sinks $pin_name
          dict set sink_inst $pin_name $inst
        }
      }
      dict set nodes $name [dict create driver $driver gates $gates children $children \
        sinks $sinks]
    }
    return [dict size $nodes]
  }

  # Register arrivals by pin name (as the database names it) and corner, in ps
  proc arrivals {} {
    set found {}
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict size $all]} { error "no propagated clock reaches a register" }
    dict for {pin corners} [lindex [dict values $all] 0] {
      set iterm [sta::sta_to_db_pin $pin]
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict for {corner seconds} $corners {
        dict set found $key $corner [expr {$seconds * 1e12}]
      }
    }
    return $found
  }

  # Below each node: sink count and the least, mean and largest arrival at
  # each corner, as {count {corner {min sum max}}}
  proc summarize {arrivals corners} {
    variable nodes
    variable summary
    variable root
    set summary [dict create]
    summarize_node $root $arrivals $corners
    return $summary
  }

  proc summarize_node {name arrivals corners} {
    variable nodes
    variable summary
    set count 0
    set figures {}
    foreach corner $corners { dict set figures $corner [list 1e9 0.0 -1e9] }
    foreach pin [dict get $nodes $name sinks] {
      if {![dict exists $arrivals $pin]} continue
      incr count
      foreach corner $corners {
        lassign [dict get $figures $corner] low sum high
        set value [dict get $arrivals $pin $corner]
        dict set figures $corner [list [expr {min($low, $value)}] [expr {$sum + $value}] [expr {max($high, $value)}]]
      }
    }
    foreach child [dict get $nodes $name children] {
      lassign [summarize_node $child $arrivals $corners] child_count child_figures
      if {!$child_count} continue
      incr count $child_count
      foreach corner $corners {
        lassign [dict get $figures $corner] low sum high
        lassign [dict get $child_figures $corner] child_low child_sum child_high
        dict set figures $corner [list [expr {min($low, $child_low)}] [expr {$sum + $child_sum}] \
          [expr {max($high, $child_high)}]]
      }
    }
    dict set summary $name [list $count $figures]
    return [list $count $figures]
  }

  # One row for every net that a clock gate drives and for the root, with
  # the gate's place against its registers' centre
  proc write_branches {file corners arrivals} {
    variable nodes
    set summary [summarize $arrivals $corners]
    set out [open $file w]
    set header "net,gate,gates_above,registers"
    foreach corner $corners { append header ",min_${corner}_ps,mean_${corner}_ps,max_${corner}_ps" }
    puts $out "$header,gate_clk_SS_ps,gate_x_um,gate_y_um,sinks_x_um,sinks_y_um"
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {name node} $nodes {
      set driver [dict get $node driver]
      if {$driver ne "" && ![is_gate [$driver getMaster]]} continue
      lassign [dict get $summary $name] count figures
      if {!$count} continue
      set row [list $name [expr {$driver eq "" ? "port" : [$driver getName]}] [dict get $node gates] $count]
      foreach corner $corners {
        lassign [dict get $figures $corner] low sum high
        lappend row [format %.1f $low] [format %.1f [expr {$sum / $count}]] [format %.1f $high]
      }
      if {$driver eq ""} {
        lappend row "" "" ""
      } else {
        set pin [sta::find_pin "[$driver getName]/CLK"]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set clk_ss [expr {[dict exists $found clk SS] ? [format %.1f [expr {[dict get $found clk SS] * 1e12}]] : ""}]
        lassign [$driver getLocation] x y
        lappend row $clk_ss [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]]
      }
      lassign [sink_centre $name] sx sy
      lappend row [format %.1f $sx] [format %.1f $sy]
      puts $out [join $row ,]
    }
    close $out
  }

  # Centre of the register sinks in a node's subtree that has no further gate, in um
  proc sink_centre {name} {
    variable nodes
    variable sink_inst
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set stack [list $name]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach pin [dict get $nodes $net sinks] {
        set inst [dict get $sink_inst $pin]
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach child [dict get $nodes $net children] {
        set driver [dict get $nodes $child driver]
        if {[is_gate [$driver getMaster]]} continue
        lappend stack $child
      }
    }
    if {!$count} { return {0 0} }
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  }
}

# Balancing: delay stages at the heads of early branches, so that every
# register's clock comes near one target arrival at the given corner.
# Walking down from the root, a branch whose latest register is more than
# threshold ps ahead of the target (less the stages already above it) gets
# stages in front of it: behind a clock gate, between the gate and its
# loads, so that the stages stop with the gate; on a buffered net, ahead of
# the buffer. A stage is a small buffer that drives one input, so a chain
# that serves many branches from the free clock costs less than one stage
# in each of them.
namespace eval clock_tree_map {
  # The builder's own latency balancing: chains of its largest buffer,
  # named delaybuf_*, which served an estimate of the gated branches'
  # insertion that was 140 ps too long (the register arrivals of the
  # branches in branches_built.csv). A chain buffer that drives only the
  # next one is taken out and its load put on its input net, so that the
  # chain gets shorter while every branch point keeps its driver and load.
  proc remove_builder_delays {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match *delaybuf_* [$inst getName]]} continue
      if {![is_repeater [$inst getMaster]]} { error "[$inst getName] is no buffer" }
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm Y] getNet]
      if {[llength [$out getBTerms]]} continue
      set loads [lmap iterm [$out getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      if {[llength $loads] != 1} continue
      set load [lindex $loads 0]
      if {![string match *delaybuf_* [[$load getInst] getName]]} continue
      odb::dbInst_destroy $inst
      $load disconnect
      $load connect $in
      odb::dbNet_destroy $out
      incr removed
    }
    return $removed
  }

  proc plan_pads {summary corner target threshold stage_ps} {
    variable nodes
    variable root
    set pads {}
    set stack [list [list $root 0.0]]
    while {[llength $stack]} {
      lassign [lindex $stack end] name above
      set stack [lrange $stack 0 end-1]
      lassign [dict get $summary $name] count figures
      if {!$count} continue
      set latest [lindex [dict get $figures $corner] 2]
      set node [dict get $nodes $name]
      set eligible [expr {$name ne $root}]
      set early [expr {$target - $latest - $above}]
      if {$eligible && $early >= $threshold} {
        set stages [expr {int(($early + $stage_ps / 3.0) / $stage_ps)}]
        if {$stages > 0} {
          lappend pads [list $name $stages]
          set above [expr {$above + $stages * $stage_ps}]
        }
      }
      foreach child [dict get $node children] {
        if {[dict exists $summary $child]} { lappend stack [list $child $above] }
      }
    }
    return $pads
  }

  # A chain of stages: the first stage's input on net, the last one's output
  # on a new net, each placed at x y
  proc chain {block net stages delay_master last_master x y prefix} {
    set head $net
    for {set index 0} {$index < $stages} {incr index} {
      set master [expr {$index == $stages - 1 ? $last_master : $delay_master}]
      set inst [odb::dbInst_create $block $master ${prefix}_$index]
      set out [odb::dbNet_create $block ${prefix}_${index}_net]
      $out setSigType CLOCK
      [$inst findITerm A] connect $head
      [$inst findITerm Y] connect $out
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set head $out
    }
    return $head
  }

  proc insert_pads {pads delay_cell drive_cell} {
    variable nodes
    variable pad_count
    if {![info exists pad_count]} { set pad_count 0 }
    set block [ord::get_db_block]
    set delay_master [[ord::get_db] findMaster $delay_cell]
    set drive_master [[ord::get_db] findMaster $drive_cell]
    set added 0
    foreach pad $pads {
      lassign $pad name stages
      set driver [dict get $nodes $name driver]
      set net [$block findNet $name]
      lassign [$driver getLocation] x y
      set prefix clock_balance_[incr pad_count]
      if {[is_gate [$driver getMaster]]} {
        # Behind the gate: the loads move to the chain's end
        set loads [lmap iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set iterm
        }]
        foreach iterm $loads { $iterm disconnect }
        set end [chain $block $net $stages $delay_master $drive_master $x $y $prefix]
        foreach iterm $loads { $iterm connect $end }
      } else {
        # Ahead of the buffer that drives the branch
        set input [$driver findITerm A]
        set parent [$input getNet]
        $input disconnect
        set end [chain $block $parent $stages $delay_master $delay_master $x $y $prefix]
        $input connect $end
      }
      incr added $stages
    }
    return $added
  }
}

namespace eval clock_tree_map {
  # Register arrivals at a corner: count, mean, least, the given low and
  # high percentiles and the largest, in ps
  proc spread {arrivals corner {low_pct 1} {high_pct 99}} {
    set values [lsort -real [lmap {pin corners} $arrivals { dict get $corners $corner }]]
    set count [llength $values]
    if {!$count} { error "no register arrivals at $corner" }
    set low [lindex $values [expr {int($count * $low_pct / 100.0)}]]
    set high [lindex $values [expr {min($count - 1, int($count * $high_pct / 100.0))}]]
    return [list $count [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values 0] $low $high [lindex $values end]]
  }

  proc report_spread {label arrivals corners} {
    foreach corner $corners {
      lassign [spread $arrivals $corner] count mean least low high most
      puts [format "%s at %s: %d registers, mean %.1f, min %.1f, 1%% %.1f, 99%% %.1f, max %.1f ps (spread %.1f, 1-99%% %.1f)" \
        $label $corner $count $mean $least $low $high $most [expr {$most - $least}] [expr {$high - $low}]]
    }
  }

  # The target_pct percentile of the register arrivals at corner, in ps
  proc target_at {corner target_pct} {
    build clk
    return [lindex [spread [arrivals] $corner 1 $target_pct] 4]
  }

  # Rounds of planning and inserting, each measured afresh, towards a
  # target arrival at corner in ps
  proc balance {corner target threshold stage_ps rounds delay_cell drive_cell} {
    build clk
    set arrivals [arrivals]
    puts [format "clock balance: target %.1f ps at %s" $target $corner]
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
      set summary [summarize $arrivals [list $corner]]
      set pads [plan_pads $summary $corner $target $threshold $stage_ps]
      if {![llength $pads]} break
      set added [insert_pads $pads $delay_cell $drive_cell]
      incr total $added
      detailed_placement
      estimate_parasitics -placement
      build clk
      set arrivals [arrivals]
      puts [format "clock balance round %d: %d branches, %d stages" $round [llength $pads] $added]
      report_spread "  after round $round" $arrivals [list $corner]
    }
    return $total
  }
}

namespace eval clock_tree_map {
  # Every wire of the tree as a straight line from its driver to each load,
  # with the clock's arrival at the driver's output at one corner, for the
  # tree's picture (scripts/clock_tree_svg.py)
  proc write_edges {file corner} {
    variable nodes
    variable sink_inst
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $file w]
    puts $out "x0_um,y0_um,x1_um,y1_um,arrival_${corner}_ps,kind"
    dict for {name node} $nodes {
      set driver [dict get $node driver]
      if {$driver eq ""} continue
      set pin_name [expr {[is_gate [$driver getMaster]] ? "GCLK" : "Y"}]
      set pin [sta::find_pin "[$driver getName]/$pin_name"]
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $found clk $corner]} continue
      set arrival [expr {[dict get $found clk $corner] * 1e12}]
      lassign [$driver getLocation] dx dy
      set loads {}
      foreach child [dict get $node children] {
        lappend loads [dict get $nodes $child driver] [expr {[is_gate [[dict get $nodes $child driver] getMaster]] ? "gate" : "buffer"}]
      }
      foreach sink [dict get $node sinks] {
        if {[dict exists $sink_inst $sink]} { lappend loads [dict get $sink_inst $sink] register }
      }
      foreach {inst kind} $loads {
        lassign [$inst getLocation] lx ly
        puts $out [format "%.2f,%.2f,%.2f,%.2f,%.1f,%s" [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] \
          [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] $arrival $kind]
      }
    }
    close $out
  }
}

# Far registers: the builder splits a gate's registers by count, not by
# place, so a few registers far from the rest end on a leaf whose buffer
# stands among the others (route-04: lane_slice[3]'s five product control
# registers 110 to 120 um from their leaf buffers, 186 ps of clock slew at
# TT). Registers further than reach from their driver get a buffer of their
# own at their centre, so that the long wire drives one input and the
# registers get a fresh edge. The buffer goes on the net ahead of the
# driver where that is a buffer: on the driver's own net the far group
# came 70 ps after its neighbours at SS, and balancing cannot delay the
# neighbours alone. Behind a clock gate it stays on the gate's net.
namespace eval clock_tree_map {
  # Clock pins of registers on a net, with the driver's output pin
  proc register_loads {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
          && ![is_gate [[$iterm getInst] getMaster]]} {
        lappend loads $iterm
      }
    }
    return [list $driver $loads]
  }

  proc distance_um {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  proc split_far_sinks {reach buffer_cell} {
    variable nodes
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set added 0
    dict for {name node} $nodes {
      if {[dict get $node driver] eq ""} continue
      set net [$block findNet $name]
      lassign [register_loads $net] driver loads
      if {$driver eq ""} continue
      set far [lmap iterm $loads { if {[distance_um $driver $iterm] <= $reach} continue; set iterm }]
      set feed $net
      set input [[$driver getInst] findITerm A]
      if {[is_repeater [[$driver getInst] getMaster]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
        set feed [$input getNet]
      }
      # Each far register joins the first group whose first register lies within reach
      set groups {}
      foreach iterm $far {
        set index [lsearch -exact [lmap group $groups { expr {[distance_um [lindex $group 0] $iterm] <= $reach} }] 1]
        if {$index < 0} {
          lappend groups [list $iterm]
        } else {
          lset groups $index [concat [lindex $groups $index] [list $iterm]]
        }
      }
      foreach group $groups {
        set prefix clock_far_[incr added]
        set buffer [odb::dbInst_create $block $master $prefix]
        set out [odb::dbNet_create $block ${prefix}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $out
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $out
        }
        set xs [lmap iterm $group { lindex [$iterm getAvgXY] 1 }]
        set ys [lmap iterm $group { lindex [$iterm getAvgXY] 2 }]
        $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
      }
    }
    return $added
  }

  # The farthest register from its driver on every clock net, in um,
  # largest first; returns the largest
  proc write_reach {file} {
    set rows {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      lassign [register_loads $net] driver loads
      if {$driver eq "" || ![llength $loads]} continue
      set farthest [tcl::mathfunc::max {*}[lmap iterm $loads { distance_um $driver $iterm }]]
      lappend rows [list [$net getName] [[[$driver getInst] getMaster] getName] [llength $loads] $farthest]
    }
    set out [open $file w]
    puts $out "net,driver,registers,farthest_um"
    foreach row [lsort -real -decreasing -index 3 $rows] {
      puts $out [format "%s,%s,%d,%.1f" {*}$row]
    }
    close $out
    return [lindex [lsort -real -decreasing -index 3 $rows] 0 3]
  }
}
