# Standard-cell power at TT in each window of the workload, from its VCDs

source flow/scripts/load.tcl

set database [expr {[info exists ::env(POWER_ODB)] ? $::env(POWER_ODB) : "$flow_dir/final.odb"}]
set windows_file $::env(POWER_WINDOWS_FILE)
set reports $::env(POWER_REPORTS)
set window_source $::env(POWER_WINDOW_SOURCE)
set scope heron_gru_tb/dut
set min_annotated_pct 99.9
set limits {idle 15.0 partial 45.0}
foreach path [list $database $windows_file] {
  if {![file exists $path]} { error "no file $path" }
}
file mkdir $reports

read_db $database
read_libs TT

# Clock propagated through the tree, or ideal without one. Before the tree
# the clk net drives every clock gate and ungated flop, and its slew lies far
# beyond the Liberty tables, so the flops' clock power would be overstated.
# A built tree leaves the port with a root buffer or two.
set block [ord::get_db_block]
set clock_loads [llength [[$block findNet clk] getITerms]]
if {$clock_loads <= 8} {
  set ::clock_tree_built 1
  set clocking "is propagated through the clock tree"
} else {
  set ::clock_tree_built 0
  set clocking "is ideal, because the clk port drives $clock_loads pins and the database has no clock tree"
}
read_sdc constraints/heron_gru_func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "are extracted from the routes (rcx_patterns.rules)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "are estimated from placement, because the database is not routed"
}

# Every gated clock pin warns when its window leaves it still or slower
# than the clock. The clock root is checked below instead.
suppress_message STA 1452
suppress_message STA 1453

# Window table: window start_ns end_ns, then one traced span and its VCD
set windows {}
set bounds {}
set in [open $windows_file]
while {[gets $in line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 6} { error "cannot read '$line' in $windows_file" }
  lassign $line window start end span_start span_end vcd
  foreach value [list $start $end $span_start $span_end] {
    if {![string is integer -strict $value]} { error "cannot read '$line' in $windows_file" }
  }
  if {$span_start < $start || $span_end > $end || $span_end <= $span_start} {
    error "span $span_start to $span_end ns lies outside window $window ($start to $end ns)"
  }
  if {![file exists $vcd]} { error "no VCD $vcd for window $window" }
  dict set bounds $window [list $start $end]
  dict lappend windows $window [list $span_start $span_end $vcd]
}
close $in
foreach window {full partial idle} {
  if {![dict exists $windows $window]} { error "$windows_file has no $window window" }
}

# Clock network, walked from the clk port through buffers, inverters and gates
set clock_cells {}
set free_registers {}
set stack [list [list [$block findNet clk] {} 0]]
while {[llength $stack]} {
  lassign [lindex $stack end] net driver gated
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      set is_gate [regexp {^ICG} $master]
      if {$is_gate && $pin ne "CLK"} { error "the clock drives pin $pin of gate $name" }
      if {[dict exists $clock_cells $name]} { error "the clock reaches $name twice" }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "clock cell $name drives no net" }
      dict set clock_cells $name [dict create gate $is_gate gated $gated driver $driver]
      lappend stack [list [$output getNet] $name [expr {$gated || $is_gate}]]
    } elseif {[regexp {^S?DFF|^SDF} $master]} {
      if {$pin ne "CLK"} { error "the clock drives pin $pin of register $name" }
      if {!$gated} { dict set free_registers $name 1 }
    } elseif {$master ne $sram_master} {
      error "the clock drives $name ($master), neither a clock cell, a register nor an SRAM"
    }
  }
}

# Every cell on the way to a gate is above the gates, and so is the free
# clock's tree. Leaf gates and the buffers behind them are below.
set above {}
dict for {name cell} $clock_cells {
  if {![dict get $cell gate]} continue
  set driver [dict get $cell driver]
  while {$driver ne "" && ![dict exists $above $driver]} {
    dict set above $driver 1
    set driver [dict get $clock_cells $driver driver]
  }
}
set group_of {}
set gate_counts {above 0 leaf 0}
dict for {name cell} $clock_cells {
  if {[dict exists $above $name] || (![dict get $cell gated] && ![dict get $cell gate])} {
    dict set group_of $name clock_above
  } else {
    dict set group_of $name clock_below
  }
  if {[dict get $cell gate]} {
    dict incr gate_counts [expr {[dict exists $above $name] ? "above" : "leaf"}]
  }
}
set groups {clock_above clock_below registers free_registers combinational}

# Parts of the clock and combinational groups, by the names that the tree
# builder, the flow's clock steps and the resizer give their cells. A cell
# that fits none is counted under rest and listed in the report.
set parts {
  clock_above {trunk tree balance far delay retap gates rest}
  clock_below {trunk tree balance far delay retap gates rest}
  combinational {hold repair ports tie logic physical rest}
}
set clock_patterns {
  trunk {^clock_(trunk|root_trunk|root_driver_[0-9]+)$}
  tree {^clk(buf|load)}
  balance {^clock_balance_}
  far {^clock_far_}
  delay {^delaybuf_}
  retap {^(sram_clkbuf|port_clkbuf|touch_port_clock|touch_slew_clock)_}
}
set buffer_patterns {
  hold {^(hold|touch_hold_)[0-9]+$}
  repair {^(rebuffer|split|place|wire|load_slew|max_cap|max_length|clone)[_0-9]}
  ports {^(input|output|port_buffer_)[0-9]+$}
}

proc part_of {group name master} {
  global clock_patterns buffer_patterns
  # The last element of the path. An escaped '/' is part of the name, as
  # in the tree builder's clkbuf_1_0__f_u_mac_array\/bank_clk.
  regsub {^.*[^\\]/} $name {} leaf
  if {$group ne "combinational"} {
    if {[regexp {^ICG} $master]} { return gates }
    dict for {part pattern} $clock_patterns {
      if {[regexp $pattern $leaf]} { return $part }
    }
    return rest
  }
  if {[regexp {^TIE} $master]} { return tie }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return physical }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    dict for {part pattern} $buffer_patterns {
      if {[regexp $pattern $leaf]} { return $part }
    }
  }
  # Synthesis names and the resizer's gate clones
  if {[regexp {^_[0-9]+_$|^clone[0-9]+$} $leaf]} { return logic }
  return rest
}

set members [dict create {*}[concat {*}[lmap group $groups { list $group {} }]]]
set member_parts $members
set part_cells {}
set rest_cells {}
set part_columns {}
dict for {group names} $parts {
  foreach part $names {
    lappend part_columns ${group}_$part
    dict set part_cells ${group}_$part 0
  }
  dict set rest_cells $group {}
}
set register_count 0
foreach inst [get_cells -hierarchical *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [[$db_inst getMaster] getName]
  if {$master eq $sram_master} continue
  if {[dict exists $group_of $name]} {
    set group [dict get $group_of $name]
  } elseif {[regexp {^S?DFF|^SDF} $master]} {
    incr register_count
    set group [expr {[dict exists $free_registers $name] ? "free_registers" : "registers"}]
  } else {
    set group combinational
  }
  set part ""
  if {[dict exists $parts $group]} {
    set part [part_of $group $name $master]
    dict incr part_cells ${group}_$part
    if {$part eq "rest"} { dict lappend rest_cells $group "$name ($master)" }
  }
  dict lappend members $group $inst
  dict lappend member_parts $group $part
}
if {[dict size $free_registers] != [llength [dict get $members free_registers]]} {
  error "[dict size $free_registers] registers on the free clock, but [llength [dict get $members free_registers]] found by name"
}
set network_note [format "%d clock gates clock further gates, %d are leaves; %d of %d registers are on the free clock" \
  [dict get $gate_counts above] [dict get $gate_counts leaf] [dict size $free_registers] $register_count]
puts $network_note
set scene [sta::cmd_scene]

set clock_root [get_pins -of_objects [get_nets clk] -filter "direction == input"]
if {[llength $clock_root] == 0} { error "no pin on the clk net" }
set clock_root [lindex $clock_root 0]

set report_file $reports/power_scratch.txt
set span_out [open $reports/power_spans.csv w]
puts $span_out "# generated by scripts/power_ratio.sh (flow/scripts/report_power_windows.tcl)"
puts $span_out "window,span_start_ns,span_end_ns,cell_mw,internal_mw,switching_mw,leakage_mw,clock_network_mw,sram_mw,[join [lmap group $groups { string cat $group _mw }] ,],group_leakage_mw,vcd_pins,other_pins,[join [lmap column $part_columns { string cat $column _mw }] ,]"

set failures {}
set results {}
dict for {window spans} $windows {
  set sums {cell 0.0 internal 0.0 switching 0.0 leakage 0.0 clock 0.0 group_leakage 0.0}
  foreach group [concat $groups $part_columns] { dict set sums $group 0.0 }
  set cells {}
  set worst_annotated 100.0
  set cycles 0
  foreach span $spans {
    lassign $span start end vcd
    read_vcd -scope $scope $vcd

    # Pins with activity from the VCD, against all others
    report_activity_annotation > $report_file
    set vcd_pins 0
    set other_pins 0
    set in [open $report_file]
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
        if {$origin eq "vcd"} { incr vcd_pins $count } else { incr other_pins $count }
      }
    }
    close $in
    if {$vcd_pins == 0} { error "$vcd annotates no pin under $scope" }
    set annotated [expr {100.0 * $vcd_pins / ($vcd_pins + $other_pins)}]
    set worst_annotated [expr {min($worst_annotated, $annotated)}]

    # The clock root toggles twice a cycle, or the VCD's time base is off
    set toggles [lindex [get_property $clock_root activity] 0]
    set expected [expr {2.0 / [sta::time_ui_sta [get_property [get_clocks clk] period]]}]
    if {abs($toggles / $expected - 1.0) > 0.01} {
      error "[get_full_name $clock_root] toggles at [format %.3g $toggles] per second in $vcd, expected [format %.3g $expected]"
    }

    report_power -format json -digits 6 > $report_file
    set in [open $report_file]
    set text [read $in]
    close $in
    set power {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
      if {![regexp "\"$group\": \\{\\s*\"internal\": (\\S+),\\s*\"switching\": (\\S+),\\s*\"leakage\": (\\S+),\\s*\"total\": (\\S+)\\s*\\}" \
            $text -> internal switching leakage total]} {
        error "no $group group in the power report of $vcd"
      }
      dict set power $group [list $internal $switching $leakage $total]
    }

    # Standard cells are the total less the SRAMs (Macro) and pads
    set figures {}
    foreach {name index} {internal 0 switching 1 leakage 2 cell 3} {
      set value [lindex [dict get $power Total] $index]
      foreach group {Macro Pad} {
        set value [expr {$value - [lindex [dict get $power $group] $index]}]
      }
      dict set figures $name [expr {1000.0 * $value}]
    }
    dict set figures clock [expr {1000.0 * [lindex [dict get $power Clock] 3]}]
    set sram [expr {1000.0 * [lindex [dict get $power Macro] 3]}]

    # Dynamic power by group, and the leakage of all, which must add up to the cells' total
    set group_leakage 0.0
    foreach column $part_columns { set part_dynamic($column) 0.0 }
    foreach group $groups {
      set dynamic 0.0
      foreach inst [dict get $members $group] part [dict get $member_parts $group] {
        lassign [sta::instance_power $inst $scene] internal switching leakage
        set dynamic [expr {$dynamic + $internal + $switching}]
        set group_leakage [expr {$group_leakage + $leakage}]
        if {$part ne ""} {
          set part_dynamic(${group}_$part) [expr {$part_dynamic(${group}_$part) + $internal + $switching}]
        }
      }
      dict set figures $group [expr {1000.0 * $dynamic}]
    }
    dict set figures group_leakage [expr {1000.0 * $group_leakage}]
    set group_sum [tcl::mathop::+ {*}[lmap group [concat $groups group_leakage] { dict get $figures $group }]]
    if {abs($group_sum - [dict get $figures cell]) > 1e-3 * [dict get $figures cell] + 1e-4} {
      error "the groups add up to [format %.4f $group_sum] mW in $vcd, the cells to [format %.4f [dict get $figures cell]] mW"
    }
    dict for {group names} $parts {
      foreach part $names {
        dict set figures ${group}_$part [expr {1000.0 * $part_dynamic(${group}_$part)}]
      }
      set part_sum [tcl::mathop::+ {*}[lmap part $names { dict get $figures ${group}_$part }]]
      if {abs($part_sum - [dict get $figures $group]) > 1e-6 * [dict get $figures $group] + 1e-6} {
        error "the parts of $group add up to [format %.4f $part_sum] mW in $vcd, the group to [format %.4f [dict get $figures $group]] mW"
      }
    }

    puts $span_out [format "%s,%d,%d,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%s,%d,%d,%s" $window $start $end \
      [dict get $figures cell] [dict get $figures internal] [dict get $figures switching] \
      [dict get $figures leakage] [dict get $figures clock] $sram \
      [join [lmap group [concat $groups group_leakage] { format %.4f [dict get $figures $group] }] ,] $vcd_pins $other_pins \
      [join [lmap column $part_columns { format %.4f [dict get $figures $column] }] ,]]
    foreach name [dict keys $sums] {
      dict set sums $name [expr {[dict get $sums $name] + [dict get $figures $name]}]
    }
    lappend cells [dict get $figures cell]
    incr cycles [expr {$end - $start}]
  }

  # Spans are of equal length, so the window's figure is their mean
  set count [llength $spans]
  set mean {}
  dict for {name sum} $sums { dict set mean $name [expr {$sum / $count}] }
  lassign [dict get $bounds $window] start end
  dict set results $window [dict merge $mean [dict create cycles $cycles spans $count \
    low [tcl::mathfunc::min {*}$cells] high [tcl::mathfunc::max {*}$cells] annotated $worst_annotated \
    start $start end $end]]
  if {$worst_annotated < $min_annotated_pct} {
    lappend failures "$window: only [format %.2f $worst_annotated] % of pins have activity from the VCD (at least $min_annotated_pct % needed)"
  }
}
close $span_out
file delete $report_file

# Window table
set out [open $reports/power_windows.csv w]
puts $out "# generated by scripts/power_ratio.sh (flow/scripts/report_power_windows.tcl)"
puts $out "window,start_ns,end_ns,traced_cycles,spans,cell_mw,internal_mw,switching_mw,leakage_mw,clock_network_mw,span_low_mw,span_high_mw,vcd_pins_pct,estimate"
foreach window {full partial idle} {
  set result [dict get $results $window]
  puts $out [format "%s,%d,%d,%d,%d,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.2f,yes" $window \
    [dict get $result start] [dict get $result end] [dict get $result cycles] [dict get $result spans] \
    [dict get $result cell] [dict get $result internal] [dict get $result switching] [dict get $result leakage] \
    [dict get $result clock] [dict get $result low] [dict get $result high] [dict get $result annotated]]
}
close $out

set out [open $reports/power_groups.csv w]
puts $out "# generated by scripts/power_ratio.sh (flow/scripts/report_power_windows.tcl)"
puts $out "window,[join [lmap group [concat $groups group_leakage] { string cat $group _mw }] ,],estimate,[join [lmap column $part_columns { string cat $column _mw }] ,]"
foreach window {full partial idle} {
  puts $out "$window,[join [lmap group [concat $groups group_leakage] { format %.3f [dict get $results $window $group] }] ,],yes,[join [lmap column $part_columns { format %.3f [dict get $results $window $column] }] ,]"
}
close $out

# Ratios against full load
set full [dict get $results full cell]
if {$full <= 0.0} { error "full-load power is $full mW" }
set out [open $reports/power_ratio.txt w]
puts $out "# generated by scripts/power_ratio.sh (flow/scripts/report_power_windows.tcl)"
puts $out "Standard-cell power at TT of [file tail $database], workload testbench activity"
puts $out "The clock $clocking."
puts $out "Parasitics $parasitics."
puts $out "Windows from $window_source. Each window is traced in spans of equal length,"
puts $out "centred in equal parts of it, and its figure is the mean of its spans."
puts $out "The SRAMs (fakeram7_256x256) are left out. Every figure is an estimate, because"
puts $out "the abstract SRAM model shapes the activity."
puts $out ""
puts $out [format "%-8s %10s %10s %6s %8s %9s %9s %9s" window start_ns end_ns spans cycles cell_mw clock_mw vcd_pct]
foreach window {full partial idle} {
  set result [dict get $results $window]
  puts $out [format "%-8s %10d %10d %6d %8d %9.3f %9.3f %9.2f" $window [dict get $result start] [dict get $result end] \
    [dict get $result spans] [dict get $result cycles] [dict get $result cell] [dict get $result clock] [dict get $result annotated]]
}
puts $out ""
puts $out "Power by group (mW): dynamic power of each group, and the leakage of all."
puts $out "$network_note."
set labels {
  clock_above    "clock above the gates"
  clock_below    "clock below the gates"
  registers      "gated registers"
  free_registers "free-clock registers"
  combinational  "combinational"
  group_leakage  "leakage"
}
puts $out [format "%-24s %9s %9s %9s" group full partial idle]
dict for {group label} $labels {
  puts $out [format "%-24s %9.3f %9.3f %9.3f" $label {*}[lmap window {full partial idle} { dict get $results $window $group }]]
}
puts $out ""

puts $out "Clock and combinational groups by part (mW of dynamic power), with their cells."
puts $out "A cell whose name fits no part is counted under rest."
set part_labels {
  trunk    "trunks and root-gate drivers"
  tree     "tree builder's buffers"
  balance  "balancing stages"
  far      "far-register buffers"
  delay    "builder's delay buffers"
  retap    "retap and touch-up buffers"
  gates    "clock gates"
  hold     "hold buffers"
  repair   "repair buffers"
  ports    "port buffers"
  tie      "tie cells"
  logic    "logic"
  physical "tap and fill cells"
  rest     "rest"
}
puts $out [format "%-30s %7s %9s %9s %9s" part cells full partial idle]
dict for {group names} $parts {
  set count [tcl::mathop::+ {*}[lmap part $names { dict get $part_cells ${group}_$part }]]
  puts $out [format "%-30s %7d %9.3f %9.3f %9.3f" [dict get $labels $group] $count \
    {*}[lmap window {full partial idle} { dict get $results $window $group }]]
  foreach part $names {
    puts $out [format "  %-28s %7d %9.3f %9.3f %9.3f" [dict get $part_labels $part] [dict get $part_cells ${group}_$part] \
      {*}[lmap window {full partial idle} { dict get $results $window ${group}_$part }]]
  }
}
dict for {group names} $rest_cells {
  if {![llength $names]} continue
  set line "[dict get $labels $group], rest: [join [lrange $names 0 19] {, }]"
  if {[llength $names] > 20} { append line " and [expr {[llength $names] - 20}] more" }
  puts $out $line
  puts $line
}
puts $out ""
foreach {window limit} $limits {
  set ratio [expr {100.0 * [dict get $results $window cell] / $full}]
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  set line [format "%s ratio %.1f %% of full load, limit %.0f %%: %s" $window $ratio $limit $verdict]
  puts $out $line
  puts $line
  if {$verdict eq "FAIL"} { lappend failures "$window ratio over its limit" }
}
foreach failure $failures {
  puts $out "FAIL $failure"
  puts "FAIL $failure"
}
close $out

if {[llength $failures]} {
  exit 1
}
puts "power ratios: PASS"
