# Heron-GRU settings from the clock tree on. They live apart from
# flow/settings.tcl so that a change here does not redo placement.

# Clock tree
set cts_root_buf BUFx12f_ASAP7_75t_L
set cts_bufs {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_wire_layer M5
# Registers further than clock_leaf_reach um from their clock driver get a
# clock_leaf_buffer of their own. Of route-04's 1,486 leaf nets, the 15
# reaching past 50 um held 7 of the 9 nets over 60 ps of clock slew at TT.
set clock_leaf_reach 50.0
set clock_leaf_buffer BUFx4_ASAP7_75t_L
# Aim for the register clock-pin slew at TT (doc/plan.rst)
set clock_pin_slew_aim 45.0
# The SRAM clock pins are hung on the tree this far ahead of the registers'
# mean arrival at the fast corner, each behind a BUFx12f: a BUFx4 drove the
# 25 fF clock pin in 69 ps and left the SRAM clock 100 ps late at global
# route (runs/cts-01.rst)
# Balancing of the built tree (flow/scripts/clock_tree_map.tcl): early
# branches get stages of clock_balance_delay_cell up to the given percentile
# of the register arrivals at SS, in rounds, wherever they are at least
# clock_balance_threshold ps early; a chain behind a clock gate ends in
# clock_balance_drive_cell, which drives the gate's loads
set clock_balance_pct 99
set clock_balance_threshold 12.0
set clock_balance_stage_ps 22.0
set clock_balance_rounds 4
set clock_balance_delay_cell BUFx2_ASAP7_75t_L
set clock_balance_drive_cell BUFx4_ASAP7_75t_L
set sram_clock_lead 35.0
# Entry check for detailed routing (flow/scripts/grt_check.tcl): the SRAM
# clocks at most this far ahead at SS, the port registers within
# port_offset_aim of the mean at every corner, and the register skew at SS.
# These are aims for the router's parasitics, tighter than sign-off's
# limits; a row that misses one is listed and detailed routing goes on.
set sram_lead_max_ss 120.0
set port_offset_aim 30.0
set register_skew_aim 100.0
set sram_clock_buf BUFx12f_ASAP7_75t_L
# An SRAM's buffer is fed from a tap within this many um where one can be
# had. In route-04 the taps 24 to 26 um away gave 4 ps of wire at FF and
# those 57 to 114 um away 12 to 41 ps.
set sram_tap_reach 30.0
set retap_delay_buf BUFx2_ASAP7_75t_L
# Port registers further than this from the registers' mean arrival at SS
# or FF are hung on taps of their own, in groups of at most port_group_size
set port_offset_retap 25.0
set port_group_size 12
set hold_margin 5.0
set setup_margin 0.0

# Filler cells, largest first
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Global route and its repair. Setup keeps 50 ps at global route because
# route-01 lost up to 80 ps to extraction on its buffered high-fanout trees
# (201 of its 223 failing endpoints had less than 50 ps at global route).
# M2 to M4 are derated harder since two thirds of the router's first-pass
# markers were on M2.
set min_clock_layer M4
set route_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.25 M7 0.25}
set grt_setup_margin 50.0
set slew_margin 20
set cap_margin 20

# Detailed route. The iteration cap only ends a route that stops
# converging; route-01 spent 17 of its 134 minutes on four markers that no
# iteration could move.
set route_end_iteration 20
