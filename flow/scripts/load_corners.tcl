# Loading with the slow and fast corners in one session, for the stages
# from the clock tree on that repair setup and hold

source flow/scripts/load.tcl
source flow/settings_route.tcl

# As read_libs, with every file read for one timing corner
proc read_libs_corner {corner} {
  rename ::read_liberty ::read_liberty_plain
  proc ::read_liberty {args} "::read_liberty_plain -corner $corner {*}\$args"
  set code [catch {read_libs $corner} result]
  rename ::read_liberty {}
  rename ::read_liberty_plain ::read_liberty
  return -code $code $result
}

# Corner names are those of the kit's Liberty files
proc load_stage_corners {odb {corners {SS FF}}} {
  global dont_use platform_dir
  read_db $odb
  define_corners {*}$corners

  # The kit's fast XOR, XNOR and half-adder tables have arcs that the slow
  # ones lack. The timer keeps the first corner's arcs and drops these.
  suppress_message STA 1111
  foreach corner $corners {
    read_libs_corner $corner
  }
  read_sdc constraints/heron_gru_func.sdc
  set_dont_use $dont_use
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Hold repair with the port buffers' don't-touch lifted. They are fixed
# and don't-touch from placement on (flow/scripts/place.tcl), and with
# don't-touch loads the repair stops at an input port whose hold it wants
# to mend (RSZ-3009 at wt_data[13] in the tree stage). Their placement stays
# FIRM, and don't-touch is set again afterwards.
proc repair_hold_at_ports {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} { lappend held $inst }
  }
  foreach inst $held { $inst setDoNotTouch 0 }
  set code [catch {repair_timing -hold {*}$args} result]
  foreach inst $held { $inst setDoNotTouch 1 }
  puts "hold repair with [llength $held] don't-touch cells released"
  return -code $code $result
}
