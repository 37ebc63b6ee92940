Run rebuild-02: make signoff from an empty build folder at 905d131
==================================================================

``make signoff NUM_CORES=8`` in the project's checkout with an empty build
folder, on a machine with no earlier build. Synthesis and placement ran
first as ``make place NUM_CORES=8`` on the files of 5bc1443 (their inputs
are the same at 905d131), and ``make signoff NUM_CORES=8`` went on from
there with the files of 905d131. The detailed route runs on 12 threads
(``ROUTE_CORES``, the Makefile's default), the other stages on 8.

At 905d131 the tree, global-route, ECO and touch-up scripts are release
1.0's (a71cb8e), and the entry check for detailed routing lists its missed
rows and lets the flow go on (doc/plan.rst, Entry check for detailed
routing).

Stage by stage against release 1.0's records
--------------------------------------------

Release 1.0's layout is route-07b's, whose synthesis, placement, tree and
global route are route-05's and route-06's. The earlier build is gone, so
this run is compared with the figures that those records and
``runs/runs.csv`` hold, not with databases.

=============================== ======================================= ========
stage                           this run                                record
=============================== ======================================= ========
synthesis                       95,962 cells, 11,968.7 um2,             equal
                                13,814 registers, 245 clock gates
                                (``logs/1_count_cells.log``)
placement (22 min)              WNS -55.8 ps, TNS -4,417.5 ps, hold     equal to
                                +27.1 ps, no overflow, 96,772 cells,    route-05
                                13,256.7 um2
clock tree (22 min)             WNS -2.1 ps, TNS -13.6 ps at SS, hold   equal to
                                -3.1 ps at FF and +5.0 ps at SS,        route-05
                                register mean 517.2 ps at SS
global route (57 min)           routed tree mean 543.6 ps at SS (1 to   equal to
                                99 %: 88.4 ps), 603 stages to 602.7 ps, route-06
                                repaired tree mean 601.0 ps (1 to 99 %:
                                62.6 ps); stage end setup -10.2 ps at
                                SS, hold -35.9 ps at FF and -27.9 ps at
                                SS
=============================== ======================================= ========

Entry check for detailed routing
--------------------------------

The three sessions took 4 minutes and read the router's parasitics that
the global-route stage now writes after its repairs (run route-08 had read
those from before the hold repair). Nine rows miss their aims; ``make``
listed them and went on to detailed routing::

    register_skew_ps,SS,166.4,max,100.0,FAIL
    port_register_offset_ps,SS,67.1,max,30.0,FAIL
    sram_lead_ps g_memory\[0\].u_memory/u_sram/memory,SS,145.7,max,120.0,FAIL
    sram_lead_ps g_memory\[2\].u_memory/u_sram/memory,SS,120.9,max,120.0,FAIL
    port_register_offset_ps,TT,50.2,max,30.0,FAIL
    register_clock_slew_ps,TT,83.3,max,45.0,FAIL
    port_register_offset_ps,FF,41.0,max,30.0,FAIL
    sram_lead_ps g_memory\[5\].u_memory/u_sram/memory,FF,32.8,min,35.0,FAIL
    sram_lead_ps g_memory\[6\].u_memory/u_sram/memory,FF,31.7,min,35.0,FAIL
    MISS: entry check for detailed routing, the rows above (see build/flow/reports/route/entry_check.csv); detailed routing goes on

Against run route-08's table on the same global route, the port registers
read 67.1 ps at SS in place of 71.8, and g_memory[2]'s lead at SS now
misses by 0.9 ps. The register means (596.4, 432.3 and 340.5 ps) are 1.5 to
1.7 ps later, from the hold buffers' nets.

Detailed route and extraction
-----------------------------

The detailed route took 1 h 29 min on 12 threads, with a peak of 42.6 GB.
Its violations by pass were those of route-06 (33,802, 4,253, 2,719, 87,
2, 1, 1, 0), and it ended with 1,156,255 um of wire and 1,204,150 vias, as
route-06 did. On the extracted parasitics, as the ECO reads them
(``reports/eco/metrics.csv``, rows ``routed``), the figures equal
route-06's:

====== ========== ========== ========= ==========
corner setup (ps) setup TNS  hold (ps) hold TNS
====== ========== ========== ========= ==========
SS     -18.0      -44.7      -12.1     -340.0
TT     +125.6     0          -23.9     -1,197.0
FF     +179.3     0          -30.3     -4,554.4
====== ========== ========== ========= ==========

Timing ECO
----------

The repair session added, resized or reconnected 8,203 cells (73 hold
buffers, 15 Vt swaps for setup; hold stopped at +5.3 ps at ``g_memory[1]``'s
``wd_in[177]``), as in route-06. The route of the whole block took 1 h 28 min
on 12 threads with a peak of 43.5 GB; its violations by pass were
route-06's (34,432, 4,274, 2,942, 95, 7, 6, 6, 0), with 1,159,156 um of wire
and 1,222,324 vias. The report session's own extraction (rows ``eco`` of
``reports/eco/metrics.csv``) gives route-06's figures:

====== ========== ========== ========= ==========
corner setup (ps) setup TNS  hold (ps) hold TNS
====== ========== ========== ========= ==========
SS     +14.5      0          +13.0     0
TT     +121.8     0          +11.0     0
FF     +176.1     0          -2.8      -3.2
====== ========== ========== ========= ==========

Release 1.0's touch-up ECO and threshold-voltage stage, which follow, took
hold at FF from these -2.8 ps to +2.1 ps at sign-off.

Record check
------------

``runs/signoff.csv`` holds release 1.0's figures, which were written
before the shift mode left ``scan_en`` free (run shift-01). That change
adds the 14,059 endpoints of ``scan_en`` to the timed ones and takes away
the shift mode's case analysis. The early sign-off of the placed block in
a clean clone of 905d131 (``make check-place``, run by ``.ci/run``, which
passed 9 of 9 steps in about 63 minutes) counts them::

    timed_endpoints 74331
    exceptions 1
    excepted_endpoints 0

against the file's 60,272, 2 and 0 (74,331 is 60,272 plus 14,059). The
record check allows 2 %, so a full sign-off at this commit fails it until
the file is renewed with ``--record``. ``signoff/pending`` lists the check
with these figures until then.

Not done
--------

When this record was written, the run was in the touch-up ECO's repair
session, which started at 13:26 UTC, 5 h 22 min after the run; it ends
there, unfinished. The touch-up
ECO, the threshold-voltage stage, the finish, the GDS, the hand-off views
and the sign-off have not run at this commit, so this record has no
layout picture and no sign-off verdict. Their scripts are release 1.0's,
except ``scripts/signoff.sh``, which also runs the report of ``scan_en``'s
paths (run shift-01) and lists the entry check's misses. The stamps hash
the stages' inputs, so ``make signoff NUM_CORES=8`` in the same build
folder goes on from the ECO.
