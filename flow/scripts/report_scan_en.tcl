# Worst paths of scan_en in the shift mode: setup at SS, hold at FF, on the
# final database with the hand-off views' extracted parasitics

source flow/scripts/load_corners.tcl
set corners {SS FF}
set views $flow_dir/views
if {[info exists ::env(SCAN_EN_VIEWS)]} { set views $::env(SCAN_EN_VIEWS) }
set reports $flow_dir/reports/final
file mkdir $reports
foreach corner $corners {
  if {![file exists $views/heron_gru_$corner.spef]} { error "no $views/heron_gru_$corner.spef, run make views first" }
}

read_db $flow_dir/final.odb
define_corners {*}$corners
suppress_message STA 1111
foreach corner $corners {
  read_libs_corner $corner
}

# The parasitics go in ahead of the constraints, whose port budgets count
# from the mean clock arrival at the time they are read, and once more
# after them for the constraints' loads
proc read_parasitics {} {
  global corners views
  foreach corner $corners {
    read_spef -corner $corner $views/heron_gru_$corner.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/heron_gru_shift.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Endpoints: every scan flop's SE pin and every clock gate's test enable
set endpoints [get_fanout -from [get_ports scan_en] -flat -endpoints_only]
set scan_pins 0
set gate_pins {}
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {[string match */SE $name]} {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[string match ICG* [$master getName]]} { lappend gate_pins $pin } else { incr scan_pins }
  }
}
if {!$scan_pins || ![llength $gate_pins]} {
  error "scan_en reaches $scan_pins scan enables and [llength $gate_pins] clock-gate test enables"
}

set out [open $reports/scan_en.txt w]
puts $out "scan_en in the shift mode: [llength $endpoints] endpoints, $scan_pins scan-flop SE pins, [llength $gate_pins] clock-gate SE pins"
foreach {corner delay} {SS max FF min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} { error "no $delay path from scan_en at $corner" }
  puts $out [format "worst %s slack at %s: %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
    [get_property [lindex $paths 0] slack]]
}
close $out
foreach {corner delay} {SS max FF min} {
  report_checks -from [get_ports scan_en] -path_delay $delay -corner $corner -group_path_count 3 \
    -endpoint_path_count 1 -digits 1 -fields {slew cap fanout} >> $reports/scan_en.txt
  report_checks -from [get_ports scan_en] -to $gate_pins -path_delay $delay -corner $corner \
    -digits 1 -fields {slew cap fanout} >> $reports/scan_en.txt
}
puts [exec cat $reports/scan_en.txt]
