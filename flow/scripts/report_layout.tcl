# Area, SLVT share and clock arrivals of the finished layout at SS, TT and FF

source flow/scripts/load_corners.tcl
set start [clock seconds]

set odb $flow_dir/final.odb
if {[info exists ::env(LAYOUT_ODB)]} { set odb $::env(LAYOUT_ODB) }
set reports $flow_dir/reports/final
if {[info exists ::env(LAYOUT_REPORTS)]} { set reports $::env(LAYOUT_REPORTS) }
file mkdir $reports
file delete $reports/layout.csv $reports/layout.txt
if {![file isfile $odb]} {
  puts "FAIL: no database at $odb"
  exit 1
}

set rows {}
set failures {}
proc figure {name corner value unit {limit ""} {status ""}} {
  global rows
  lappend rows [join [list $name $corner $value $unit $limit $status] ,]
}

proc fail {message} {
  global failures
  lappend failures $message
  return FAIL
}

# Design at three corners
# The kit's FF views of a few RVT cells (HAxp5, XOR2, XNOR2) have arcs that
# their SS views lack. openroad reports each with the words "not found",
# which run_stage.sh takes for a constraint that names nothing. None of
# these cells is on a clock path.
suppress_message STA 1111
read_db $odb
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  read_libs_corner $corner
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  switch [$master getType] {
    CORE_SPACER {}
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    default {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} { incr slvt }
    }
  }
}
if {!$cells} {
  puts "FAIL: $odb holds no standard cells"
  exit 1
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
figure std_cells "" $cells cells
figure std_cell_area "" [format %.1f $cell_area] um2
figure tap_area "" [format %.1f $tap_area] um2
figure macro_area "" [format %.1f $macro_area] um2
figure core_area "" [format %.1f $core_area] um2
figure utilization "" [format %.2f $utilization] %

# SLVT share, counted in cells as the specification limits it
set slvt_limit 32.0
set slvt_share [expr {100.0 * $slvt / $cells}]
set slvt_status PASS
if {$slvt_share > $slvt_limit} {
  set slvt_status [fail [format "SLVT share %.2f %% (%d of %d cells) is over the limit of %.0f %%" \
    $slvt_share $slvt $cells $slvt_limit]]
}
figure slvt_cells "" $slvt cells
figure slvt_share "" [format %.2f $slvt_share] % $slvt_limit $slvt_status

# Parasitics
# Nets that need a route are those with two or more pins. A database with
# some of them routed and others not is refused, because neither the
# extraction nor the estimate would describe it.
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted } else { incr routed }
}
if {$routed && $unrouted} {
  puts "FAIL: $odb is partly routed ($routed nets with wires, $unrouted without)"
  exit 1
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $reports/layout.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted
  set parasitics_note "from the routed wires with rcx_patterns.rules"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
  set parasitics estimated
  set parasitics_note "from placement, because the database has no routing"
}

# Clock tree
# A placed database has none yet, and its clock is left ideal, because
# propagated arrivals over the bare clock net come to several ns.
set clock_net [[$block findBTerm clk] getNet]
set tree 1
foreach iterm [$clock_net getITerms] {
  if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { set tree 0 }
}
if {$tree} {
  set ::clock_tree_built 1
  set clocking propagated
  set clocking_note " through the built tree"
} else {
  set clocking ideal
  set clocking_note ", because [$clock_net getName] drives registers with no tree between"
}
read_sdc constraints/heron_gru_func.sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Clock arrivals at the registers in ps, without clock gates and SRAMs
# With an ideal clock the timer still carries the bare net's delay in the
# arrivals, while every path is timed with none. The figures are the
# latencies that timing uses, so they are all 0 then.
set arrivals {}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
  puts "FAIL: clk reaches no register"
  exit 1
}
dict for {pin times} [dict get $latencies clk] {
  foreach corner $corners {
    if {![dict exists $times $corner]} {
      puts "FAIL: no $corner arrival at [get_full_name $pin]"
      exit 1
    }
    dict set arrivals [get_full_name $pin] $corner [expr {$tree ? [dict get $times $corner] * 1e12 : 0.0}]
  }
}

# Port registers: those that capture from an input port or launch to an
# output port through logic only
set inputs {}
foreach port [all_inputs] {
  set pin [sta::find_pin [get_full_name $port]]
  if {![sta::is_clock_src $pin]} { lappend inputs $pin }
}
set at_ports {}
foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  if {[$end is_check]} { dict set at_ports [get_full_name [[$end target_clk_path] pin]] 1 }
}
set outputs [lmap port [all_outputs] { sta::find_pin [get_full_name $port] }]
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  dict set at_ports [get_full_name $pin] 1
}
set port_pins [lmap pin [dict keys $at_ports] { if {![dict exists $arrivals $pin]} continue; set pin }]
if {![llength $port_pins]} {
  puts "FAIL: no port register found"
  exit 1
}

proc spread {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Port registers against the mean arrival of all registers, counted at
# 30 ps, the tighter figure of the sign-off rule for ASAP7 (5 % of the
# period or 30 ps), with the larger one beside it
set offset_limit 30.0
set period [expr {[[sta::find_clock clk] period] * 1e12}]
set signoff_limit [expr {max(0.05 * $period, $offset_limit)}]
figure registers "" [dict size $arrivals] registers
figure port_registers "" [llength $port_pins] registers
figure port_register_offset_signoff_limit "" [format %.1f $signoff_limit] ps
if {!$tree} {
  fail "the database has no clock tree, so the arrivals at the port registers cannot be judged"
}
set table {}
foreach corner $corners {
  set all [lmap pin [dict keys $arrivals] { dict get $arrivals $pin $corner }]
  lassign [spread $all] low mean high
  set ports [lmap pin $port_pins { dict get $arrivals $pin $corner }]
  lassign [spread $ports] port_low port_mean port_high

  set offset 0.0
  set worst ""
  set over 0
  foreach pin $port_pins {
    set apart [expr {abs([dict get $arrivals $pin $corner] - $mean)}]
    if {$apart > $offset_limit} { incr over }
    if {$apart > $offset} {
      set offset $apart
      set worst $pin
    }
  }
  # The sign-off command judges these arrivals, so they are reported here
  # and fail nothing
  set status [expr {$over ? "OVER" : "WITHIN"}]
  if {$over} {
    puts [format "NOTE: %d port registers lie more than %.0f ps from the register mean at %s, worst %s at %.1f ps" \
      $over $offset_limit $corner $worst $offset]
  }

  foreach {name value} [list register_insertion_min $low register_insertion_mean $mean \
      register_insertion_max $high register_skew [expr {$high - $low}] \
      port_register_insertion_min $port_low port_register_insertion_mean $port_mean \
      port_register_insertion_max $port_high port_register_skew [expr {$port_high - $port_low}]] {
    figure $name $corner [format %.1f $value] ps
    dict set table $name $corner $value
  }
  figure port_register_offset $corner [format %.1f $offset] ps $offset_limit $status
  dict set table port_register_offset $corner $offset
  dict set table port_register_status $corner $status
  dict set table worst $corner $worst
}

# SRAM clock pins, hung on the tree ahead of the registers
set sram_leads {}
foreach role [dict keys $sram_paths] {
  set inst [find_sram $role]
  set pin [sta::find_pin "[$inst getName]/clk"]
  if {$pin eq "NULL"} {
    puts "FAIL: no clock pin on [$inst getName]"
    exit 1
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach corner $corners {
    if {![dict exists $times clk $corner]} {
      puts "FAIL: clk does not reach [$inst getName] at $corner"
      exit 1
    }
    set arrival [expr {$tree ? [dict get $times clk $corner] * 1e12 : 0.0}]
    set lead [expr {[dict get $table register_insertion_mean $corner] - $arrival}]
    figure sram_clock_arrival_$role $corner [format %.1f $arrival] ps
    figure sram_clock_lead_$role $corner [format %.1f $lead] ps
    dict set sram_leads $role $corner [list $arrival $lead]
  }
}

# CSV
set out [open $reports/layout.csv w]
puts $out "# generated by flow/scripts/report_layout.tcl from $odb ($parasitics parasitics, $clocking clock)"
puts $out "figure,corner,value,unit,limit,status"
puts $out [join $rows \n]
close $out

# Text report
set lines {}
lappend lines "$design layout, $odb"
lappend lines "Parasitics $parasitics $parasitics_note."
lappend lines "Clock $clocking$clocking_note."
lappend lines ""
lappend lines [format "%-40s %10s" "Area" um2]
lappend lines [format "%-40s %10.1f   %d cells" "standard cells" $cell_area $cells]
lappend lines [format "%-40s %10.1f" "well taps" $tap_area]
lappend lines [format "%-40s %10.1f" "SRAMs" $macro_area]
lappend lines [format "%-40s %10.1f" "core" $core_area]
lappend lines [format "%-40s %10.2f %%  cells, taps and SRAMs over the core" "utilization" $utilization]
lappend lines ""
lappend lines [format "%-40s %10.2f %%  %d of %d cells, limit %.0f %%  %s" "SLVT share" \
  $slvt_share $slvt $cells $slvt_limit $slvt_status]
lappend lines ""
lappend lines [format "%-40s %8s %8s %8s" "Clock arrival (ps)" {*}$corners]
foreach {title prefix} [list "all [dict size $arrivals] registers" register "[llength $port_pins] port registers" port_register] {
  foreach {name key} {insertion_min min insertion_mean mean insertion_max max skew "skew (max - min)"} {
    lappend lines [format "%-40s %8.1f %8.1f %8.1f" "$title, $key" \
      {*}[lmap corner $corners { dict get $table ${prefix}_$name $corner }]]
  }
}
lappend lines [format "%-40s %8.1f %8.1f %8.1f   limit %.0f, sign-off %.0f" "port registers, off the mean" \
  {*}[lmap corner $corners { dict get $table port_register_offset $corner }] $offset_limit $signoff_limit]
lappend lines [format "%-40s %8s %8s %8s" "" {*}[lmap corner $corners { dict get $table port_register_status $corner }]]
foreach corner $corners {
  if {[dict get $table worst $corner] ne ""} {
    lappend lines "  worst at $corner: [dict get $table worst $corner]"
  }
}
lappend lines ""
lappend lines [format "%-40s %8s %8s %8s" "SRAM clock pins (ps)" {*}$corners]
dict for {role times} $sram_leads {
  foreach index {0 1} word {arrival "lead over the register mean"} {
    lappend lines [format "%-40s %8.1f %8.1f %8.1f" "[string toupper $role], $word" \
      {*}[lmap corner $corners { lindex [dict get $times $corner] $index }]]
  }
}
lappend lines [format "%-40s %8.1f" "planned lead" $sram_clock_lead]
set out [open $reports/layout.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

puts "run time [expr {[clock seconds] - $start}] s"
foreach message $failures {
  puts "FAIL: $message"
}
if {[llength $failures]} {
  puts "report_layout: [llength $failures] of the checks failed, see $reports/layout.txt"
  exit 1
}
puts "report_layout: passed"
