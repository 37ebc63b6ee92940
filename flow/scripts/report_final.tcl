# Pictures of the final layout

source flow/scripts/load.tcl
read_db $flow_dir/final.odb
set reports $flow_dir/reports/final
file mkdir $reports

set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 1600 {*}$hidden $reports/final.png
save_image -width 1600 -display_option {Nets/Signal false} -display_option {Nets/Clock false} $reports/final_supplies.png
save_image -width 800 {*}$hidden -display_option {Nets/Signal false} $reports/final_clock.png
