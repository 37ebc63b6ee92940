# Scan chain stitching and tracing, shared by placement and the checks

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Input pins and ports reached from a net, through buffers and inverters
proc fanout {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

proc sinks_of {net} {
  return [lindex [fanout $net] 0]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# The register that takes rst_n at the port and the reset tree's first
# stage are treated as synchronizer stages, on which no chain may end.
proc reset_stages {} {
  set nets [list [[[ord::get_db_block] findBTerm rst_n] getNet]]
  set stages {}
  foreach level {1 2} {
    set next {}
    foreach net $nets {
      foreach iterm [sinks_of $net] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          dict set stages [$inst getName] $level
          lappend next [[$inst findITerm QN] getNet]
        }
      }
    }
    set nets $next
  }
  return $stages
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

# Removes cells left driving nothing, such as the RTL's tie-off of scan_out
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    set net "NULL"
    foreach inst $drivers {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
      if {[llength $inputs] == 1} { set net [lindex $inputs 0] }
    }
  }
}

# Splits the flops into stripes of equal count from west to east. Each
# chain runs north through the west half of its stripe and back south
# through the east half, so that both ends lie near the south edge pins.
proc stitch_chains {count report} {
  set flops {}
  foreach inst [scan_flops] {
    lappend flops [list $inst {*}[centre $inst]]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set stages [reset_stages]
  set out [open $report w]
  puts $out "chain,length,first,last"

  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]
    set order [lmap entry $order { lindex $entry 0 }]

    # Move the nearest flop that is no reset stage to the end of the chain
    set end [expr {[llength $order] - 1}]
    set last $end
    while {$last >= 0 && [dict exists $stages [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < 0} { error "chain $chain holds only reset stages" }
    if {$last != $end} {
      set moved [lindex $order $last]
      set order [concat [lreplace $order $last $last] [list $moved]]
    }

    set net [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL"} { remove_dangling $old }
    puts $out "$chain,[llength $order],[[lindex $order 0] getName],[[lindex $order end] getName]"
  }
  close $out
}

# Follows each chain from scan_in to scan_out and returns the flops in order
proc trace_chains {count} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set target [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || $target eq "NULL"} { error "chain $chain has no scan ports" }
    set order {}
    while 1 {
      if {$net eq "NULL"} { error "chain $chain is cut after [llength $order] flops" }
      lassign [fanout $net] pins ports
      set ends [expr {[$target getName] in $ports}]
      set next {}
      foreach iterm $pins {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
      }
      if {$ends && ![llength $next]} break
      if {[llength $next] != 1} {
        error "chain $chain branches or ends after [llength $order] flops"
      }
      set inst [lindex $next 0]
      lappend order [$inst getName]
      if {[llength $order] > 1000000} { error "chain $chain loops" }
      set net [[$inst findITerm QN] getNet]
    }
    lappend chains $order
  }
  return $chains
}
