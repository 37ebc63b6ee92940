Run route-07: touch-up ECO on route-06
======================================

``make gds NUM_CORES=8`` at commit 7bb5f8a, on the build folder of run
route-06: the new touch-up stage (``make touch``, flow/scripts/touch.tcl,
touch_route.tcl and touch_report.tcl) on the ECO's routed database, then
fill and GDS. Synthesis to the ECO are route-06's and were not run again.
The stage takes the items that sign-off failed in run route-06-signoff
(runs/route-06-signoff.rst).

Repair
------

The repair session reads the ECO database with the ECO report's extraction
at SS, TT and FF. All figures in this section are the session's own, with
no parasitics on the nets it creates.

- Clock slew at TT: 24 register clock pins over 50 ps on 3 leaf nets
  (``lane_slice[3].weight_clk`` at 71.6 ps, ``lane_slice[4].sum_clk`` at
  50.6 ps and ``lane_slice[4].weight_clk`` at 51.8 ps). Each net got a
  BUFx4 at its registers' centre, which drives all of them.
- Port registers against the register mean: 14 early port registers on 4
  clock nets got a BUFx2 of their own. The offset went from -62.8 to
  -43.5 ps at SS, from -48.4 to -34.6 ps at TT and from -40.5 to -29.9 ps
  at FF.
- Setup with a 10 ps margin: 4 endpoints below it (worst 6.4 ps, in
  ``u_mac_array/lane_slice[4]``, behind the new clock buffer), repaired to
  11.7 ps by 3 resized cells, 2 pin swaps and 1 clone.
- Hold with a 10 ps margin, scan_en free: 286 endpoints below it, 282 hold
  buffers, +0.1 % area, worst +10.0 ps. No endpoint was left for the
  stage's own per-endpoint buffers (a first trial of the stage without the
  resizer's hold repair buffered the 7 endpoints below 5 ps that way).
- Signal slew: tie cell ``_278_`` reached ``g_memory[6].u_memory/_1879_/A``
  over 150 um, and that load got a tie cell of its own. ``place12601``
  went from BUFx2 to BUFx3, since repair_design found the net and changed
  nothing on extracted parasitics (EST-0027).

In all 294 cells were added, moved or resized and 354 reconnected, and
582 nets changed.

Route
-----

The first route session routed only the changed nets beside the kept
wires. It ended its first pass at 2,435 violations and its second at 1,222 (574 M1 and 607 M2 metal spacing in the first), at 19 minutes
and 42 GB a pass, the same stall as run eco-03's incremental route. It was
stopped, and the route session now routes the whole block again on the
guides, as the ECO's does.

The second session destroyed every wire and routed all 120,010 nets on the
guides: 1 h 14 min on 12 threads, peak 43.7 GB, violations by pass 34,811,
4,472, 2,866, 73, 8, 7, 5, 5 and then 0. 1,159,120 um of wire and
1,223,906 vias.

Measured after the route
------------------------

``touch_report.tcl`` on its own extraction (hold in both modes is the
same):

====== ========== ========== ========= ==========
corner setup (ps) setup TNS  hold (ps) hold TNS
====== ========== ========== ========= ==========
SS     -25.0      -928.5     +10.9     0
TT     +122.8     0          +2.4      0
FF     +177.3     0          -3.1      -7.8
====== ========== ========== ========= ==========

The new setup misses are all in ``u_mac_array/lane_slice[4]``, from
``accumulate_read[1]`` (clock at 621 ps, behind the new clock buffer on
``lane_slice[4].sum_clk``) to the bank capture registers (clock at 516 ps).
The repair had seen 11.7 ps there, with no wire on the new clock net. The
hold misses are at registers whose clock now comes through a new buffer,
and two new pins were just over the slew limit (322.3 and 321.6 ps).

Threshold-voltage stage
-----------------------

A flavour swap keeps a cell's footprint and pins, so a new stage
(flow/scripts/vt.tcl, ``make vt``) swaps cells on the same database and
SPEF with no route. Cells on the worst path of each setup endpoint below
5 ps go to SLVT where their pins keep 12 ps of hold; cells on hold paths
below 2 ps go to RVT where their pins keep 40 ps of setup; the drivers of
pins over the slew limit go to SLVT. The first start slowed hold paths
with LVT, which is faster than RVT in this kit, and made hold worse
(-8.9 ps at FF); that was fixed before the run below.

====== ============ ============ =========== ===========
corner setup before setup after  hold before hold after
====== ============ ============ =========== ===========
SS     -25.0        +12.6        +10.9       +10.9
TT     +122.8       +122.8       +2.4        +5.5
FF     +177.3       +177.3       -3.1        -3.1
====== ============ ============ =========== ===========

41 cells went to SLVT for setup, 2 to RVT for hold and 2 drivers to SLVT
for slew, which leaves no pin over the slew limit. Hold at FF stays at
-3.1 ps at 3 endpoints (``g_memory[6].u_memory/write_data_q[184]`` SI,
``u_mac_array/lane_slice[3].weights[0][1]`` SI and ``weights[0][4]`` D),
whose cells are RVT already.

On the same database and SPEF, a session of ours read the clock slew at TT
(worst 43.3 ps, none over 60 ps) and the port registers against the
register mean (worst 40.4 ps at SS, 38.7 at TT and 40.2 at FF, none over
50 ps).

.. image:: route-07-layout.png
   :width: 600
