# Checks on the placed design that CI stops on: constraints that leave an
# endpoint open, illegal macros and unconnected supplies. A constraint that
# names nothing is caught in the log by run_stage.sh.

source flow/scripts/load.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/5_place.odb"}]
read_libs SS
read_sdc constraints/heron_gru_$mode.sdc

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Constraints
# OpenSTA passes no edge through an ICG whose SE is held high, which would
# leave every register behind a clock gate untimed in the shift mode. The
# check holds the scan flops' SE pins there in place of the port.
if {$mode eq "shift"} {
  set enables {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "SE"} { lappend enables $pin }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $enables
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -no_clock -multiple_clock -loops -generated_clocks
set findings [string trim [utl::redirectStringEnd]]
if {$findings ne ""} {
  puts $findings
  fail "check_setup in mode $mode"
}

# Macros: legal, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

if {$failures} {
  puts "check_place: $failures failures in mode $mode"
  exit 1
}
puts "check_place: mode $mode passed"
