# Timing ECO: extraction and timing at SS, TT and FF after its detailed route

source flow/scripts/load_corners.tcl
source flow/scripts/eco_common.tcl
load_eco_corners $flow_dir/7_3_2_eco_route.odb

set reports $flow_dir/reports/eco
file mkdir $reports
define_process_corner -ext_model_index 0 X

# Slack and routing after
extract $reports/after.spef
set out [open $reports/metrics.csv a]
puts $out [join [slack_rows eco] \n]
close $out
set violations 0
if {[file exists $reports/drc.rpt]} {
  set drc [open $reports/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
puts "ECO: $violations routing violations left"
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -digits 1 > $reports/setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $reports/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# The routed database is the stage's result as it is: the extraction above
# is not kept in it
file copy -force $flow_dir/7_3_2_eco_route.odb $flow_dir/7_3_eco.odb.tmp
file rename -force $flow_dir/7_3_eco.odb.tmp $flow_dir/7_3_eco.odb
# The copy keeps the route's time, which would leave make redoing this stage
file mtime $flow_dir/7_3_eco.odb [clock seconds]
