# Touch-up ECO: extraction and timing at SS, TT and FF after its route. The
# result feeds flow/scripts/finish.tcl.

source flow/scripts/load_corners.tcl
source flow/scripts/eco_common.tcl
load_eco_corners $flow_dir/7_4_2_touch_route.odb

set reports $flow_dir/reports/touch
file mkdir $reports
define_process_corner -ext_model_index 0 X
extract $reports/after.spef
set out [open $reports/metrics.csv a]
puts $out [join [slack_rows touch] \n]
close $out
set violations 0
if {[file exists $reports/drc.rpt]} {
  set drc [open $reports/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
puts "touch-up: $violations routing violations left"
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -digits 1 > $reports/setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $reports/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# The routed database as it is: the extraction above is not kept in it. The
# copy gets the current time, or make would redo this stage after it.
file copy -force $flow_dir/7_4_2_touch_route.odb $flow_dir/7_4_touch.odb.tmp
file rename -force $flow_dir/7_4_touch.odb.tmp $flow_dir/7_4_touch.odb
file mtime $flow_dir/7_4_touch.odb [clock seconds]
