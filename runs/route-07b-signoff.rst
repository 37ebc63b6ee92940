Run route-07b-signoff: sign-off of route-07 after the second Vt stage
=====================================================================

``NUM_CORES=12 SIGNOFF_ARGS=--record bash scripts/signoff.sh`` at commit
de1a3d7, on the final database of run route-07b. Route-07b is route-07
(runs/route-07.rst) with the threshold-voltage stage run again, now allowed
to slow placed scan flops to RVT. The placement and the wires are route-07's,
so its layout picture (runs/route-07-layout.png) stands. The hand-off views
were rebuilt from the new database before the run. runs/signoff.csv is
renewed by this run. The working tree also held an edit of
flow/scripts/views.tcl, which no check of this run reads.

Verdict
-------

::

    SIGNOFF PASS heron_gru: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff/pending`` is empty. Our own checks pass::

    PASS scan_shift (319 s)
    PASS fourstate (23 s)
    PASS layout (268 s)
    PASS power (881 s)
    PASS signoff (2943 s)

The last hold misses
--------------------

Route-07-signoff missed hold at FF by 3.1 ps at 3 endpoints. The launch
registers were LVT scan flops, and every buffer on their paths was RVT
already. The Vt stage applied the don't-use list, which bars SDF* so that
the resizer never inserts a scan flop, to cells already placed as well, and
so found nothing to slow. It now lets a placed cell change flavour within a
barred family, and checks the setup slack at every pin of the cell (a
register's own setup grows with RVT too) against its 40 ps keep. Its log::

    vt: setup round 0, 84 endpoints below 5.0 ps, 41 cells to SLVT
    vt: hold round 0, 8 endpoints below 2.0 ps, 8 cells slower
    vt: 51 cells swapped, 0 pins over the slew limit left

The 8 hold swaps are all SDFHx1 from LVT to RVT, among them
``g_memory[4].u_memory/write_data_q[233]`` and
``u_weight_fifo/head_data[3]``, ``[4]``, ``[6]`` and ``[36]``. The setup swaps
are those of route-07.

Figures
-------

====================================== ================== ==================
item                                   route-07-signoff   route-07b-signoff
====================================== ================== ==================
setup at SS                            +12.6 ps           +12.6 ps
hold at SS, TT, FF                     +10.9, +5.5,       +10.9, +7.9,
                                       -3.1 ps            +2.1 ps
hold endpoints missed                  3                  0
port registers from the mean           40.4 ps (SS)       40.4 ps (SS)
clock slew at TT                       43.3 ps            43.3 ps
worst signal slew (SS)                 0.307 ns           0.307 ns
cell area                              15,217.6 um2       15,217.6 um2
wire length                            1,159,120 um       1,159,120 um
IR drop, VDD                           0.68 %             0.68 %
total power (workload, TT)             77.2 mW            77.2 mW
====================================== ================== ==================

Setup at TT and FF is +126.0 and +179.0 ps, at the ``wt_data`` inputs.
The worst hold path at FF is now
``u_mac_array/lane_slice[3].operands[4][7]`` to the SI pin of
``lane_slice[4].weights[2][7]``, with 2.1 ps. The Vt stage's own timing
on the touch-up's extraction gave the same +2.1 ps.

Power (scripts/power_ratio.sh at TT on the final netlist with extracted
parasitics; estimates on the abstract SRAM model, with the SRAMs left out):

======= ========= ========== ======
window  cells, mW clock, mW  ratio
======= ========= ========== ======
full    19.962    5.130      -
partial 8.909     2.775      44.6 %
idle    2.704     1.704      13.5 %
======= ========= ========== ======

The proof against the RTL passes with 54 of 43,781 compare points on random
cycles (the MAC lanes' adder sums), as in route-07-signoff. The mutant bars
pass (86.7 % and 95 %) with survivors 8, 14, 29, 31 and 91. Coverage is
99.9 % of lines and 99.7 % of branches. DRC on the deck's windows and the
traced LVS pass.

Not done
--------

This run started from the cached build, in which synthesis to the ECO are
route-06's and the touch-up is route-07's. No ``make signoff`` from an empty
build folder has been run on this commit; it takes about 10 hours.
