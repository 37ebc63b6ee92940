# Touch-up ECO on the routed ECO database, on its extracted parasitics at
# SS, TT and FF (flow/scripts/eco_report.tcl): the repair. After the ECO's
# route, run route-06's sign-off (route-06-signoff) failed on a few items
# only, each mended here at its place:
# - clock slew at TT: a clock net with a register pin over touch_clock_slew
#   gets a buffer at its registers' centre;
# - port registers early against the register mean: those of each clock
#   net get a clock buffer of their own;
# - setup and hold: repaired again with the ECO's margins, and each hold
#   endpoint the repair leaves short (RSZ-0064, g_memory[1]'s SRAM data
#   inputs in route-06) gets a buffer of its own in front of its pin;
# - signal slew: a far load of a tie cell gets its own tie cell, and a
#   driver still over the limit is resized.
# The route session (flow/scripts/touch_route.tcl) routes the whole block
# again, as the ECO's does, and flow/scripts/touch_report.tcl measures the
# result.

source flow/scripts/load_corners.tcl
source flow/scripts/released.tcl
source flow/scripts/eco_common.tcl
load_eco_corners $flow_dir/7_3_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set reports $flow_dir/reports/touch
file mkdir $reports
set spef $flow_dir/reports/eco/after.spef
if {![file exists $spef]} { error "no $spef from the ECO's report session" }
read_extracted $spef

# Margins, as the ECO's (flow/scripts/eco.tcl): every net is routed again
# after this session, and the ECO's full route moved hold by up to 8 ps. A
# hold endpoint's own buffer must leave setup on the same endpoint at least
# touch_setup_margin.
set touch_hold_margin 10.0
set touch_setup_margin 10.0
set touch_buffer_cell BUFx2_ASAP7_75t_R
# A buffer delays its endpoint by about this much at SS (BUFx2, one load)
set touch_buffer_delay_ss 25.0

set metrics_header "stage,corner,setup_ps,setup_tns_ps,hold_ps,hold_tns_ps,hold_both_modes_ps"
set out [open $reports/metrics.csv w]
puts $out $metrics_header
puts $out [join [slack_rows eco] \n]
close $out

# Cells as routed (as in flow/scripts/eco.tcl)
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

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Clock slew at TT. The specification limits the slew at every clock pin to
# 60 ps at TT, and route-06 left 11 register clock pins over it (71.6 ps),
# all on leaf net clknet_2_3_0_u_mac_array/lane_slice[3].weight_clk: a
# BUFx12f 26 to 40 um from its 15 registers, whose wire took the edge from
# 13 ps at the driver to 71 ps at the pins (run route-06-signoff). Each
# clock net with a register clock pin over touch_clock_slew at TT gets a
# buffer at its registers' centre, which drives them all.
set touch_clock_slew 50.0
set clock_drive_master [[ord::get_db] findMaster $clock_balance_drive_cell]
proc clock_pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
}
# Register clock pins of a net, as odb pins
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}
# A clock buffer fed from net, placed at the centre of the given pins, which
# it drives on a net of its own
proc clock_buffer_for {net iterms master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
set slow_nets {}
set slow_pins 0
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach pin [dict keys $latencies] {
  set slew [clock_pin_slew $pin TT]
  if {$slew <= $touch_clock_slew} continue
  incr slow_pins
  set name [[[sta::sta_to_db_pin $pin] getNet] getName]
  if {![dict exists $slow_nets $name] || $slew > [dict get $slow_nets $name]} { dict set slow_nets $name $slew }
}
set log [open $reports/clock_slew.txt w]
set slew_buffers 0
dict for {net_name slew} $slow_nets {
  set net [$block findNet $net_name]
  set iterms [register_clock_pins $net]
  set buffer [clock_buffer_for $net $iterms $clock_drive_master touch_slew_clock_$slew_buffers]
  puts $log [format "%s %.1f ps at TT, %d registers, buffer %s" $net_name $slew [llength $iterms] [$buffer getName]]
  incr slew_buffers
}
close $log
puts "touch-up: $slow_pins register clock pins over $touch_clock_slew ps at TT on [dict size $slow_nets] nets, $slew_buffers clock buffers"

# Port registers off the register mean. The specification holds them within
# 50 ps of the mean arrival at every corner, and route-06 left 14 of 444
# early by up to 62.7 ps at SS (the u_halo port's registers, sign-off run
# route-06-signoff), after global route's rebalancing had raised the mean.
# The early port registers on each clock net get a clock buffer of their
# own, which delays them by about a stage. Port registers capture from an
# input port or launch to an output port through logic, as in
# flow/scripts/report_layout.tcl; scan_en is left out, since it reaches
# every register.
set touch_port_offset 35.0
proc port_register_pins {latencies} {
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
  return [dict keys $port_pins]
}
proc port_offsets {label} {
  global corners
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set offsets {}
  foreach corner $corners {
    set sum 0.0
    dict for {pin times} $latencies { set sum [expr {$sum + [dict get $times $corner]}] }
    set mean [expr {$sum / [dict size $latencies] * 1e12}]
    foreach pin [port_register_pins $latencies] {
      dict set offsets [get_full_name $pin] $corner [expr {[dict get $latencies $pin $corner] * 1e12 - $mean}]
    }
  }
  foreach corner $corners {
    set values [lmap {pin times} $offsets { dict get $times $corner }]
    puts [format "touch-up: %s, %d port registers at %s: %.1f to %.1f ps from the register mean" \
      $label [dict size $offsets] $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $offsets
}
set offsets [port_offsets "before"]
set early {}
dict for {pin times} $offsets {
  set low [tcl::mathfunc::min {*}[dict values $times]]
  set high [tcl::mathfunc::max {*}[dict values $times]]
  if {$low < -$touch_port_offset && $high < $touch_port_offset / 2} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    dict lappend early [[$iterm getNet] getName] $iterm
  }
}
set clock_master [[ord::get_db] findMaster $clock_balance_delay_cell]
set port_buffers 0
set log [open $reports/port_registers.txt w]
dict for {net_name iterms} $early {
  set net [$block findNet $net_name]
  set buffer [clock_buffer_for $net $iterms $clock_master touch_port_clock_$port_buffers]
  foreach iterm $iterms {
    puts $log "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $net_name [$buffer getName]"
  }
  incr port_buffers
}
close $log
puts "touch-up: [llength [concat {*}[dict values $early]]] early port registers on $port_buffers clock nets get a clock buffer"
if {$port_buffers} { port_offsets "after the clock buffers (new nets without parasitics)" }

# Setup and hold repair with the ECO's margins, on the new clock buffers too
repair_timing -setup -setup_margin $touch_setup_margin -repair_tns 100
# Hold with scan_en free, as in the ECO's hold repair, so that shift paths
# are covered too
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_hold_at_ports -hold_margin $touch_hold_margin

# Hold endpoints that the repair left short of the margin, in both modes
set short {}
foreach corner $corners {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $touch_hold_margin] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path_end slack]
    if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
      dict set short $name [list $corner $slack]
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
set log [open $reports/hold_endpoints.txt w]
puts $log "endpoint,corner,hold_slack_ps,setup_slack_ss_ps,action"
set buffered 0
set unmended 0
dict for {name worst} $short {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  lassign $worst corner slack
  # A register's D pin or a macro's input: the buffer goes between the pin
  # and its net, next to the net's driver
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1 || $setup - $touch_buffer_delay_ss < $touch_setup_margin} {
    puts $log [format "%s,%s,%.1f,%.1f,left" $name $corner $slack $setup]
    incr unmended
    continue
  }
  set driver [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
  set location [lmap coordinate [$driver getLocation] { expr {$coordinate / double($dbu)} }]
  insert_buffer -buffer_cell $touch_buffer_cell -net [get_full_name $net] -load_pins $pin \
    -location $location -buffer_name touch_hold_$buffered -net_name touch_hold_net_$buffered
  puts $log [format "%s,%s,%.1f,%.1f,buffer touch_hold_%d" $name $corner $slack $setup $buffered]
  incr buffered
}
close $log
puts "touch-up: [dict size $short] hold endpoints below $touch_hold_margin ps, $buffered buffered, $unmended left"

# Pins over the slew limit. A tie cell that reaches a far load drives a
# long wire (route-06: TIEHI _278_ reaches 150 um to g_memory[6]'s port
# logic at 338 ps), so each load farther than touch_tie_reach from its tie
# cell gets a tie cell of its own beside it. repair_design mends the rest.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.txt
set touch_tie_reach 20.0
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [set net [$output getNet]] eq "NULL"} continue
  lassign [$inst getLocation] tx ty
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [[$iterm getInst] getLocation] lx ly
    if {abs($lx - $tx) + abs($ly - $ty) <= $touch_tie_reach * $dbu} continue
    set tie [odb::dbInst_create $block [$inst getMaster] touch_tie_$ties]
    $tie setLocation $lx $ly
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block touch_tie_net_$ties]
    $iterm disconnect
    $iterm connect $tie_net
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    puts "touch-up: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] gets tie cell touch_tie_$ties"
    incr ties
  }
}
released repair_design

# repair_design finds the nets over the limit but does not mend them here:
# on extracted parasitics it has no estimate of its own (EST-0027; route-06:
# "1 nets repaired" with no cell changed at net12600, a BUFx2 driving 41 fF
# to 340 ps). A driver still over the limit is resized to the next stronger
# cell of its family and threshold voltage until its loads are under it.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set in [open $file]
  set report [read $in]
  close $in
  set pins {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "unparsed line in $file: $line"
    }
    lappend pins $pin
  }
  return $pins
}
# The next stronger master of a cell's family and flavour, or ""
proc stronger_master {master} {
  global dont_use
  if {![regexp {^(.+?)x([0-9]+)([a-z]*)_ASAP7_75t_([A-Z]+)$} $master -> family size suffix vt]} { return "" }
  set best ""
  foreach name [lsort -unique [lmap cell [get_lib_cells ${family}x*_ASAP7_75t_$vt] { get_name $cell }]] {
    if {![regexp {^.+?x([0-9]+)([a-z]*)_} $name -> other]} continue
    if {$other <= $size} continue
    set usable 1
    foreach pattern $dont_use {
      if {[string match $pattern $name]} { set usable 0 }
    }
    if {$usable && ($best eq "" || $other < $best_size)} {
      set best $name
      set best_size $other
    }
  }
  return $best
}
set resized {}
for {set round 0} {$round < 4} {incr round} {
  set pins [slew_violators $reports/slew_$round.txt]
  if {![llength $pins]} break
  set drivers {}
  foreach pin $pins {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach cell [dict keys $drivers] {
    set master [get_property [get_cells $cell] ref_name]
    set next [stronger_master $master]
    if {$next eq ""} {
      puts "touch-up: no stronger master than $master for $cell"
      continue
    }
    replace_cell [get_cells $cell] $next
    lappend resized "$cell $master $next"
    puts "touch-up: $cell resized from $master to $next"
  }
}
set out [open $reports/resized.txt w]
puts $out [join $resized \n]
close $out

# Changed cells: new, moved or resized ones, and cells in place with a pin
# on another net (the loads of new buffers and tie cells, among them an
# SRAM, whose other nets stay as they are). The rest is locked around the
# detailed placer.
set changed_cells {}
set reconnected {}
set placed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} {
    lappend changed_cells $inst
    continue
  }
  set routed [dict get $routed_cells $name]
  set state [cell_state $inst]
  if {[lrange $routed 0 2] ne [lrange $state 0 2]} {
    lappend changed_cells $inst
    continue
  }
  dict set placed_cells $name 1
  if {$routed ne $state} {
    set before [lindex $routed 3]
    set after [lindex $state 3]
    foreach pin [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
      foreach pins [list $before $after] {
        if {[dict exists $pins $pin]} { lappend pin_nets [dict get $pins $pin] } else { lappend pin_nets "" }
      }
      if {[lindex $pin_nets 0] ne [lindex $pin_nets 1]} { dict lappend reconnected $name {*}$pin_nets }
      unset pin_nets
    }
  }
}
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

# Changed nets: every net of a new, moved or resized cell, and the nets that
# a reconnected pin left or joined. Their wires go now, so that the
# incremental global route gives them new guides; the route session then
# routes every net again.
set nets {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] { net_on nets $iterm }
}
dict for {name pin_nets} $reconnected {
  foreach net_name $pin_nets {
    if {$net_name eq ""} continue
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { dict set nets $net_name $net }
  }
}
destroy_wires $nets
puts "touch-up: [llength $changed_cells] cells added, moved or resized, [dict size $reconnected] reconnected,\
  [dict size $nets] nets changed"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# The route session reads the changed nets
set out [open $reports/nets_to_route.txt w]
puts $out [join [dict keys $nets] \n]
close $out
save_stage $flow_dir/7_4_1_touch_repair.odb
