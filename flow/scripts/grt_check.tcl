# Entry check for detailed routing: the clock on the global router's
# parasitics at one corner (GRT_CHECK_CORNER) against the aims in
# flow/settings_route.tcl, one session a corner

source flow/scripts/load_corners.tcl
set corner $::env(GRT_CHECK_CORNER)
set ::clock_tree_built 1
load_stage_corners $flow_dir/7_1_grt.odb [list $corner]
set reports $flow_dir/reports/route
set spef $reports/grt_SS.spef
if {![file exists $spef]} { error "no $spef from the global route" }
read_spef $spef
read_sdc constraints/heron_gru_func.sdc
set_propagated_clock [all_clocks]

proc arrival_of {pin} {
  global corner
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $found clk $corner] * 1e12}]
}

# Register arrivals
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set arrivals {}
dict for {pin figures} $latencies {
  dict set arrivals $pin [expr {[dict get $figures $corner] * 1e12}]
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

# Port registers: capture from an input other than clk and scan_en, or
# launch to an output
set clock_pin_of {}
foreach pin [dict keys $arrivals] {
  dict set clock_pin_of [[sta::sta_to_db_pin $pin] getInst] $pin
}
set sources [lmap port [all_inputs] {
  if {[get_full_name $port] in {clk scan_en}} continue
  set port
}]
set port_pins {}
foreach end [get_fanout -from $sources -flat -endpoints_only] {
  set inst [[sta::sta_to_db_pin $end] getInst]
  if {[dict exists $clock_pin_of $inst]} { dict set port_pins [dict get $clock_pin_of $inst] 1 }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[dict exists $arrivals $pin]} { dict set port_pins $pin 1 }
}
if {![dict size $port_pins]} { error "no port register found" }

set rows {}
proc row {name value kind limit} {
  global rows corner
  set pass [expr {$kind eq "max" ? $value <= $limit : $value >= $limit}]
  lappend rows [format "%s,%s,%.1f,%s,%.1f,%s" $name $corner $value $kind $limit [expr {$pass ? "pass" : "FAIL"}]]
}

row register_mean_ps $mean max 1e9
row register_skew_ps [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] max \
  [expr {$corner eq "SS" ? $register_skew_aim : 1e9}]
set worst 0.0
foreach pin [dict keys $port_pins] {
  set worst [expr {max($worst, abs([dict get $arrivals $pin] - $mean))}]
}
row port_register_offset_ps $worst max $port_offset_aim

set worst 0.0
foreach pin [dict keys $arrivals] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
row register_clock_slew_ps $worst max [expr {$corner eq "TT" ? $clock_pin_slew_aim : 1e9}]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set lead [expr {$mean - [arrival_of [sta::find_pin "[$inst getName]/clk"]]}]
  switch $corner {
    FF { row "sram_lead_ps [$inst getName]" $lead min $sram_clock_lead }
    SS { row "sram_lead_ps [$inst getName]" $lead max $sram_lead_max_ss }
    default { row "sram_lead_ps [$inst getName]" $lead max 1e9 }
  }
}

set out [open $reports/entry_$corner.csv w]
puts $out "figure,corner,value,kind,limit,result"
puts $out [join $rows \n]
close $out
puts [join $rows \n]
