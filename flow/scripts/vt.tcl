# Threshold-voltage ECO on the touch-up's routed database, on its own
# extraction (flow/scripts/touch_report.tcl). A cell swapped to another
# flavour keeps its footprint and pins, so the wires and the SPEF stay valid
# and nothing is routed again. Run route-07 needs it: the touch-up's full
# route left setup at SS at -25.0 ps behind a new clock buffer in
# u_mac_array/lane_slice[4], hold at FF at -3.1 ps at four registers and
# two pins at 322 ps of slew, each a few ps from its limit.

source flow/scripts/load_corners.tcl
source flow/scripts/eco_common.tcl
load_eco_corners $flow_dir/7_4_touch.odb
set block [ord::get_db_block]

set reports $flow_dir/reports/vt
file mkdir $reports
set spef $flow_dir/reports/touch/after.spef
if {![file exists $spef]} { error "no $spef from the touch-up's report session" }
read_extracted $spef

set metrics_header "stage,corner,setup_ps,setup_tns_ps,hold_ps,hold_tns_ps,hold_both_modes_ps"
set out [open $reports/metrics.csv w]
puts $out $metrics_header
puts $out [join [slack_rows touch] \n]
close $out

# Targets on the exact parasitics, and what a swapped cell's pin must keep
# on the other check
set vt_setup_target 5.0
set vt_hold_target 2.0
set vt_keep_hold 12.0
set vt_keep_setup 40.0
set vt_rounds 6
set vt_hold_rounds 10

# Hold in both modes: scan_en free, as in the repairs
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The master of another flavour, or "" where there is none or it is not
# to be used. With placed set, a family that the don't-use list bars only
# from insertion (the scan flops SDF*, which the scan stage places by odb,
# and the clock gates ICG*) may change flavour where the cell already is of
# that family: the swap keeps its function, footprint and pins.
proc flavour_of {master} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} { return "" }
  return $vt
}
proc other_flavour {master vt {placed 0}} {
  global dont_use
  set name [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$vt]
  if {$name eq $master || [get_lib_cells -quiet $name] eq ""} { return "" }
  foreach pattern $dont_use {
    if {$placed && [string match $pattern $master]} continue
    if {[string match $pattern $name]} { return "" }
  }
  return $name
}

# Worst setup slack at any data pin of a cell: a register's own setup at
# D and SI changes with its flavour too
proc cell_setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Output pins of the cells on an endpoint's worst path
proc path_cells {pin delay corner} {
  set cells {}
  foreach path_end [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output"} continue
      set cell [get_cells -of_objects $point_pin]
      dict set cells [get_full_name $cell] [get_full_name $point_pin]
    }
  }
  return $cells
}

proc worst_endpoints {delay corners limit} {
  set ends {}
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $limit] {
      set name [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
        dict set ends $name [list $corner $slack]
      }
    }
  }
  return $ends
}

set log [open $reports/swaps.txt w]
puts $log "round,check,cell,from,to,endpoint"
set swaps 0

# Setup: cells on each short path go to SLVT where their pins keep hold
for {set round 0} {$round < $vt_rounds} {incr round} {
  set ends [worst_endpoints max {SS TT FF} $vt_setup_target]
  if {![dict size $ends]} break
  set changed 0
  dict for {name worst} $ends {
    lassign $worst corner slack
    dict for {cell pin} [path_cells [get_pins $name] max $corner] {
      set master [get_property [get_cells $cell] ref_name]
      if {[flavour_of $master] eq "SL"} continue
      set faster [other_flavour $master SL]
      if {$faster eq "" || [get_property [get_pins $pin] slack_min] < $vt_keep_hold} continue
      if {[catch {replace_cell [get_cells $cell] $faster} message]} {
        puts "vt: $cell kept as $master: $message"
        continue
      }
      puts $log "$round,setup,$cell,$master,$faster,$name"
      incr changed
    }
  }
  incr swaps $changed
  puts "vt: setup round $round, [dict size $ends] endpoints below $vt_setup_target ps, $changed cells to SLVT"
  if {!$changed} break
}

# Hold: cells on each short path go to RVT, the kit's slowest flavour, where
# their pins keep setup; launch registers too (run route-07-signoff's last
# three hold misses start at LVT scan flops whose path has only RVT buffers
# left). The flavours are R, L and SL (regular, low and
# super-low threshold), each faster than the one before.
for {set round 0} {$round < $vt_hold_rounds} {incr round} {
  set ends [worst_endpoints min {SS TT FF} $vt_hold_target]
  if {![dict size $ends]} break
  set changed 0
  dict for {name worst} $ends {
    lassign $worst corner slack
    dict for {cell pin} [path_cells [get_pins $name] min $corner] {
      set master [get_property [get_cells $cell] ref_name]
      set slower [other_flavour $master R 1]
      if {$slower eq "" || [cell_setup_slack [get_cells $cell]] < $vt_keep_setup} continue
      if {[catch {replace_cell [get_cells $cell] $slower} message]} {
        puts "vt: $cell kept as $master: $message"
        continue
      }
      puts $log "$round,hold,$cell,$master,$slower,$name"
      incr changed
      # One cell a round, so that a path is slowed no more than it needs
      break
    }
  }
  incr swaps $changed
  puts "vt: hold round $round, [dict size $ends] endpoints below $vt_hold_target ps, $changed cells slower"
  if {!$changed} break
}
set_case_analysis 0 [get_ports scan_en]

# Signal slew: a driver of a pin over the limit goes to SLVT
proc slew_pins {file} {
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
foreach pin [slew_pins $reports/slew_before.txt] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set faster [other_flavour $master SL]
    if {$faster eq ""} continue
    replace_cell $cell $faster
    puts $log "0,slew,[get_full_name $cell],$master,$faster,$pin"
    incr swaps
  }
}
close $log
puts "vt: $swaps cells swapped, [llength [slew_pins $reports/slew_after.txt]] pins over the slew limit left"

# Result on the same parasitics, which the swaps leave valid
set out [open $reports/metrics.csv a]
puts $out [join [slack_rows vt] \n]
close $out
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -digits 1 > $reports/setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $reports/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
save_stage $flow_dir/7_5_vt.odb
