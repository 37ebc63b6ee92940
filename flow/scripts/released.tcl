# Repairs that may buffer next to a port buffer. The port buffers are fixed
# and don't-touch from placement on (flow/scripts/place.tcl), and a
# don't-touch load stops repair_design where it wants to buffer the net in
# front of an output buffer (RSZ-3006 at global route). The command runs
# with don't-touch lifted; the placement of the port buffers stays FIRM,
# and don't-touch is set again afterwards.
proc released {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} { lappend held $inst }
  }
  foreach inst $held { $inst setDoNotTouch 0 }
  set code [catch {uplevel 1 $args} result]
  foreach inst $held { $inst setDoNotTouch 1 }
  puts "[lindex $args 0] with [llength $held] don't-touch cells released"
  return -code $code $result
}
