Sign-off of route-04's detailed route, without the ECO
======================================================

This run takes route-04's detailed route (``7_route.odb`` of commit 2cdab25)
to fill, GDS and sign-off by hand, since its timing ECO has no working route
session yet (run eco-02). It is not ``make signoff``: the finish stage and
the GDS were started on their own, at commit 5b9d7f6::

    FINISH_FROM=7_route.odb NUM_CORES=8 flow/scripts/run_stage.sh \
      build/flow/logs/8_finish.log flow/scripts/finish.tcl
    flow/scripts/gds.sh
    signoff run signoff/heron_gru.toml -j 8 --record
    POWER_JOBS=4 scripts/power_ratio.sh
    make views NUM_CORES=4

Fill placed 837,876 filler cells. The database has no ECO, so every timing
figure is route-04's routed timing as measured before the ECO (run eco-02).

.. image:: route-04-layout.png
   :width: 600

Sign-off
--------

``signoff run signoff/heron_gru.toml -j 8 --record`` on this database and
GDS. Check lines as printed (times in seconds from the start)::

    PASS  lock         2 of 2 items passed
    ERROR rebuilt      there is no file build/flow/views/heron_gru.lef
    PASS  size, design, structure, equiv, bench, coverage, placement,
          crossings, grid, macros, lvs, power, gatesim, ir, parasitics,
          corners, mutants, drc, exceptions, constrained, sdc
    FAIL  electrical   7 of 14 items passed
          slew/func/SS: 2 pins over; worst g_memory[6].u_memory/_2247_/B
          0.3772 ns (at most 0.32), g_memory[6].u_memory/_1879_/A 0.3438 ns
          pending/port_buffers: nothing fails under the pending row
    FAIL  slack        29 of 36 items passed
          hold/func/SS: -0.01242 ns, scan_in[7] to
          u_mac_array/lane_slice[1].bank[4].capture[19]$_DFF_P_/SI; 2 of 29977
          setup/func/SS: -0.006495 ns, u_fetch/_3365_/QN to
          g_memory[2].u_memory/write_data_q[248]$_DFFE_PP_/D; 6 of 29977
          hold/func/TT: -0.011044 ns, u_halo/pin_beat_q[1]$_SDFFE_PP0P_/QN to
          u_halo/u_port/slot[3].entry_data[50]$_DFF_P_/SI; 10 of 29977
          hold/func/FF: -0.017491 ns, g_memory[1].u_memory/write_data_q[223]
          to g_memory[1].u_memory/u_sram/memory/wd_in[223]; 334 of 29977,
          by 1.116 ns in all (the same in shift mode)
    OPEN  rtl          5 of 6 items passed
          registers: 2399 of 13914 registers' next states differ from the RTL
          12 registers of the RTL have no partner: u_fetch.table_q[4][20], ...
          4 registers of the final netlist have no partner: u_fetch._3365_,
          u_fetch._3366_, u_fetch._3367_, u_weight_fifo.head_valid
    FAIL  clocks       8 of 11 items passed
          pending/port_skew/func/*/clk: nothing fails under the pending row
          slew/func/TT: 186.17 ps (at most 60),
          u_mac_array/lane_slice[3].product_channel[1]$_DFF_P_/CLK; 34 of
          13805 pins over
    FAIL  routing      6 of 7 items passed
          pending/rules/Metal_Spacing/M4: nothing fails under the pending row

    SIGNOFF FAIL heron_gru (not signed off): 23 passed; failed: routing,
    slack, clocks, electrical, rebuilt; open: rtl; not applicable: frozen,
    antenna, levels, faults, record

The run took 3,850 s. It read the pending rows of commit 5b9d7f6, which
still held route-01's figures. Three of its failures are rows under which
nothing fails any more (port skew, port buffers, M4 spacing): those rows are
dropped, and every other failure now has a row with this run's figure, so
the verdict with the new rows is expected to be SIGNOFF OPEN. That was not
run again. ``runs/signoff.csv`` is this run's record (setup -6.495 ps, hold
-17.491 ps, 14,819.1 um2 of cells, 76.7 mW, 1,156,870 um of wire).

The sign-off slacks equal the ECO's own measurement of the routed database
(run eco-02) within 0.1 ps. What changed against route-01:

- The port registers' skew passes at every corner (route-01: 83 ps at SS),
  and every signal port has a buffer; both pending rows are dropped.
- DRC passes, with no M4 spacing violation at the SRAM pins (route-01: 4),
  so that row is dropped too.
- Setup at SS went from -58.4 to -6.5 ps, hold at FF from -30.9 to
  -17.5 ps. Hold at SS is a new miss of 12.4 ps at two scan inputs.
- Signal slew: 2 pins against 189 to 356. Clock slew at TT: 34 pins at up
  to 186 ps against 144 pins at 212 ps. The worst clock pin is on the
  leaf net ``clknet_3_2__leaf_u_mac_array/lane_slice[3].product_clk``: 6
  registers spread over 40 um behind a BUFx12f (read from ``final.odb``), a
  load that does not explain the slew. Not traced further.
- The proof against the RTL, which left no register open on the placed
  netlist in run rtl-01, leaves 2,399 here. Every difference comes through
  16 registers without a partner, among them u_fetch._3365_, the start of
  the worst setup path. Not traced: where in the flow these registers lost
  their names.

Power ratios
------------

``scripts/power_ratio.sh`` on ``final.v`` and ``final.odb`` of this run:
standard cells at TT, parasitics extracted from the routes, the workload
testbench's windows (full 979 to 202,879 ns, partial 202,879 to 232,879 ns,
idle 324,366 to 334,367 ns), 4 spans of 1,200 cycles a window, 100 % of the
pins annotated in each. The SRAMs are left out, and the abstract SRAM model
shapes the activity, so every figure is an estimate::

    window     cell_mw  clock_mw
    full        19.524     5.018
    partial      8.706     2.711
    idle         2.638     1.664

    group                         full   partial      idle
    clock above the gates        1.854     1.492     1.308
    clock below the gates        3.151     1.205     0.341
    gated registers              5.366     2.173     0.342
    free-clock registers         0.419     0.401     0.370
    combinational                8.606     3.304     0.118
    leakage                      0.130     0.132     0.161

    idle ratio 13.5 % of full load, limit 15 %: PASS
    partial ratio 44.6 % of full load, limit 45 %: PASS

294 of 13,805 registers are on the free clock. Against route-01 (idle
21.9 %, partial 51.1 %) the clock above the gates fell in idle from 2.80 mW
of clock network to 1.31 mW, and against the tree stage (run power-02:
13.5 % and 44.8 %) the routed netlist, with its 3,243 global-route hold
buffers, keeps both ratios. The partial-load ratio is 0.4 points under its
limit.

Hand-off views
--------------

``make views`` stopped at the SS Liberty model: reading the view's SPEF
back lost the tree builder's cloned clock gate
``clone_1_u_mac_array/lane_slice[3].weight_gate/gate`` and its net, as
global route's hold repair did (STA-1648/1650), and the session failed its
log check. The database predates the renaming of clone names
(``flow/scripts/clone_names.tcl``), which the ECO applies; the tree stage
does not apply it yet. Only the abstract LEF, the GDS copy and the SS SPEF
were written before the stop.
