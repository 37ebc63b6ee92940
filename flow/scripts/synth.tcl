# ORFS synthesis, with ABC started afresh for each module
proc abc {args} {
  yosys abc -exe [file normalize flow/scripts/yosys_abc.sh] {*}$args
}
source $::env(SCRIPTS_DIR)/synth.tcl
