Timing ECO on route-04's routed database
========================================

This run is ``make eco NUM_CORES=8`` on route-04's detailed route
(``7_route.odb`` of commit 2cdab25, whose stage inputs match commit 607440f up
to detailed routing). The ECO runs in three sessions: repair
(``flow/scripts/eco.tcl``), detailed route without the timer
(``eco_route.tcl``) and measurement (``eco_report.tcl``). The repair session
ended; both starts of the route session failed, so the stage has still not
produced a database and route-04 has no ECO.

Repair session (607440f)
------------------------

The repair session escapes the tree builder's clone names first
(``flow/scripts/clone_names.tcl``, 2 names). Without that the ECO's own SPEF
would lose the cloned clock gate and its net, as global route's did, and the
session would fail its log check. A first start without the rename was
stopped before its check; the second read its SPEF without a warning.

Extracted timing of route-04 before the ECO (``build/flow/reports/eco/metrics.csv``):

====== ========== ============ ========= ============
corner setup (ps) setup TNS    hold (ps) hold TNS
                  (ps)                   (ps)
====== ========== ============ ========= ============
SS     -6.5       -16.3        -13.2     -18.6
TT     125.4      0            -11.0     -42.0
FF     175.0      0            -17.5     -1,139.9
====== ========== ============ ========= ============

The worst hold path at FF runs from ``g_memory[1].u_memory/write_data_q[223]``
into the SRAM's ``wd_in[223]``: the SRAM's clock arrives 57.9 ps after the
register's, against the SRAM's 50 ps hold time.

Repair on the extracted parasitics:

=============================== ======================================
step                            result
=============================== ======================================
repair_design                   1 slew violation
repair_timing -setup            6 endpoints, -6.5 ps to +9.8 ps with one
                                cell moved to a faster Vt
repair_hold_at_ports            1,106 endpoints, -17.5 ps to +5.0 ps with
                                141 buffers (area +0.2 %)
legalization                    1,009 cells moved, at most 20.4 um
nets to route again             18,926: 3,955 of 2,052 changed cells and
                                14,971 of cells beside them
=============================== ======================================

These slacks are the resizer's, before routing; the new wires were not
extracted.

Route session
-------------

First start (607440f). The session read the incremental global route's
guide file, which has a guide for every net. The router assigned tracks to
all 116,012 nets again (899,379 track wires), on top of the wires that
97,084 of them kept from the first route. Its first pass reached 2,870,921
violations at 80 % and 45.4 GB, and the session ended in a segmentation
fault while printing a VIA56 via. Its log was overwritten by the second
start; the figures above were read from it before that.

Second start (5b9d7f6). Nets that keep their wires now lose their guides
in the session, so only the 18,926 nets without wires have guides. Track
assignment then took 197,217 wires, but the first pass still showed
1,284,833 violations at 30 % and 40.7 GB after 9.5 minutes, as many as the
first start had at 30 % (1,282,293). It was stopped there, since the
machine has 47 GB. Route-04's own first pass had 6,955 at 30 %.

The count does not come from the nets being routed twice, since it did not
change when 97,084 nets lost their guides. Not yet traced: whether the
router, reading a routed database in a new session, takes the kept wires
as its own first pass and marks them, or whether the kept wires' vias
(the session reports no DEF vias) are read wrongly. The single-session
ECO of eco-01 does not fit into the machine's memory. Log:
``build/flow/logs/7_3_2_eco_route.log`` (second start).

The repair session's database was kept between the two starts: its script
did not change, and its date was renewed by hand after the ECO's stamps
were split, so that make started from the route session.
