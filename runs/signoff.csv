name,figure,value
heron_gru,bench_cycles_per_pixel,1577
heron_gru,bench_full_end_ns,202879
heron_gru,bench_full_start_ns,979
heron_gru,bench_idle_end_ns,334367
heron_gru,bench_idle_start_ns,324366
heron_gru,bench_partial_end_ns,232879
heron_gru,bench_partial_start_ns,202879
heron_gru,cell_area_um2,15217.6
heron_gru,core_area_um2,63665.7
heron_gru,die_area_um2,66363.7
heron_gru,excepted_endpoints,0
heron_gru,exceptions,1
heron_gru,hold_slack_ns,0.002096
heron_gru,period_ns,1
heron_gru,power_mw,77.1714
heron_gru,setup_slack_ns,0.012573
heron_gru,synth_cells,95962
heron_gru,timed_endpoints,74331
heron_gru,wire_length_um,1.15912e+06
