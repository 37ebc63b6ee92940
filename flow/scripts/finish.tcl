# Fill, supplies and the final database, DEF and netlist

source flow/scripts/load.tcl
source flow/settings_route.tcl
read_db $flow_dir/[expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "7_5_vt.odb"}]

# The placer fills a gap only with a filler of its neighbours' threshold
# voltage (DPL-0050), so each filler master is taken in every flavour in use
set fillers {}
foreach master $filler_masters {
  foreach vt $vt_flavours {
    lappend fillers [regsub {_[A-Z]+$} $master _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { incr unplaced }
}
if {$unplaced} { error "$unplaced instances are not placed" }

save_stage $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
