Run rebuild-02: make signoff from an empty build folder at 905d131
==================================================================

``make signoff NUM_CORES=8`` in the project's checkout with an empty build
folder, on a machine with no earlier build. Synthesis and placement ran
first as ``make place NUM_CORES=8`` on the files of 5bc1443 (their inputs
are the same at 905d131), and ``make signoff NUM_CORES=8`` went on from
there with the files of 905d131. That session stopped in the touch-up
ECO's repair; ``make signoff NUM_CORES=8`` went on in the same build
folder at df6bac8, whose stage inputs are 905d131's (the commits between
change only documents, run records and ``signoff/pending``), and ran
again the touch-up from its start. The detailed route runs on 12 threads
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

Touch-up ECO and threshold-voltage stage
----------------------------------------

The touch-up repair session (7 minutes) gave route-07's figures: 3 clock
buffers for 24 register clock pins over 50 ps at TT, 14 early port
registers given a clock buffer (offsets from -62.8 to -43.5 ps at SS),
setup repaired from 6.4 to 11.7 ps at 4 endpoints, 286 hold endpoints
below the 10 ps margin; in all 294 cells added, moved or resized, 354
reconnected and 582 nets changed. Its route of the whole block took
1 h 29 min on 12 threads (peak 43.6 GB), with route-07's violations by
pass (34,811, 4,472, 2,866, 73, 8, 7, 5, 5, 0), 1,159,120 um of wire and
1,223,906 vias. The threshold-voltage stage swapped 51 cells (84 setup
endpoints below 5 ps, 41 cells to SLVT; 8 hold endpoints below 2 ps,
8 cells slower) and left no pin over the slew limit
(``reports/vt/metrics.csv``):

====== ============ ============ =========== ===========
corner setup before setup after  hold before hold after
====== ============ ============ =========== ===========
SS     -25.0        +12.6        +10.9       +10.9
TT     +122.8       +122.8       +2.4        +7.9
FF     +177.3       +177.3       -3.1        +2.1
====== ============ ============ =========== ===========

These are route-07b's figures. The finish and GDS stages followed; the
GDS's sha256 is the one release 1.0's hand-off manifest
records, and the hand-off views built from this database equal
``handoff/`` (sign-off's ``rebuilt`` check).

.. image:: rebuild-02-layout.png
   :width: 600

Sign-off
--------

``make signoff NUM_CORES=8`` went on from the touch-up at 14:36 UTC in
the same build folder; the sign-off (``scripts/signoff.sh``) started at
16:39 and took 49 minutes. Its command's verdict::

    SIGNOFF OPEN heron_gru (not signed off): 29 passed; open: record; not applicable: frozen, antenna, levels, faults

Every check but the record check passed, with release 1.0's figures
(setup +12.6 ps at SS; hold +10.9, +7.9 and +2.1 ps at SS, TT and FF;
clock-pin slew 43.3 ps at TT; port registers 40.4 ps from the mean at SS;
IR drop 0.68 %; 77.17 mW on the workload, an estimate; 54 of 43,781
compare points on random cycles). Our own checks passed (scan shift,
four-state reset, layout report, ``scan_en`` report, power ratios), and
the summary listed the nine missed rows of the entry check.

The record check failed on the two figures the shift mode moved::

    fail exceptions: 1, recorded as 2 (within 0.02)
    fail timed_endpoints: 74331, recorded as 60272 (within 1.21e+03)

Every other figure equals the file's (among them setup_slack_ns 0.012573,
hold_slack_ns 0.002096, wire_length_um 1.1591e+06, cell_area_um2 15,218,
power_mw 77.171, bench_cycles_per_pixel 1,577).

While this sign-off ran, a ``make report-final NUM_CORES=4`` in the same
build folder (for the layout picture) took ``NUM_CORES=4`` as a new
synthesis setting and ran synthesis, floorplan, power grid and scan again
before it was stopped at placement; the command read the synthesis netlist
it wrote. A separate clone at the same commit built those four stages with
``NUM_CORES=8``: the netlist, its cell table and the three databases are
byte-equal to the ones in the build folder. The stamps were then written
again with ``NUM_CORES=8``, and the next ``make signoff NUM_CORES=8`` went
straight to ``scripts/signoff.sh``.

Record check
------------

``runs/signoff.csv`` held release 1.0's figures, written before the
shift mode left ``scan_en`` free (run shift-01). That change adds the
14,059 endpoints of ``scan_en`` to the timed ones (74,331 is 60,272 plus
14,059) and takes away the shift mode's case analysis, the one exception
fewer. ``SIGNOFF_ARGS=--record make signoff NUM_CORES=8`` on the same
build, with ``signoff/pending`` emptied, went straight to
``scripts/signoff.sh`` (no stage ran again) and took 47 minutes::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS heron_gru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The renewed file differs from release 1.0's only in ``timed_endpoints``
(74,331) and ``exceptions`` (1), and was committed as e82a101. At that
commit ``make signoff NUM_CORES=8`` on the same build, with the record
compared, gave::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS heron_gru: 30 passed; not applicable: frozen, antenna, levels, faults

in 46 minutes, with every figure of the file and our own checks passing
(the summary lists the entry check's nine missed rows, as above).
