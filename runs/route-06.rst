Run route-06: the new synthesis and tree routed, with the ECO in the chain
==========================================================================

Run route-06 took route-05's tree stage (synthesis to the tree at 9c6fe2a)
through ``make route`` (the route stages are the same at 6c95d62 and
e340156), ``make eco`` and ``make gds`` at e340156, then ``make views`` and
``scripts/signoff.sh`` with ``--record``. Every stage ran from make in
``build/flow``, on 8 threads and on 12 for the two detailed routes
(``ROUTE_CORES``, 6c95d62).

Global route
------------

The stage took 58 minutes. The first global route had no overflow (M2 to
M4 at 37 to 39 %), and no incremental route left any. Stage by stage, from
``logs/7_1_global_route.log``::

    routed tree at SS        mean 543.6 ps, spread 145.5 ps (1 to 99 %: 88.4 ps)
    rebalancing              603 stages in 4 rounds, target 602.7 ps at SS
                             (the 99 % point); after it 599.4 ps, 1 to 99 %: 26.6 ps
    repair_design            477 slew and 2 capacitance misses, 928 buffers
    setup repair             2,514 endpoints, -79.5 ps -> +7.0 ps, 497 buffers,
                             3,891 resized (3,696 VT swaps), 18 clones,
                             824 endpoints left inside the 50 ps margin
    hold repair              2,820 endpoints, -60.6 ps -> +5.0 ps, 3,154 buffers
    stage end                setup SS -10.2 ps, hold FF -35.9 ps, hold SS -27.9 ps
    repaired tree at SS      mean 601.0 ps, 1 to 99 %: 62.6 ps

Setup at SS and hold at FF both end short of the stage's own aims, as in
route-04. The hold misses sit at ``u_correlation/u_port``'s slot registers,
whose clock arrives 85 ps after that of their data's launch registers at
FF. The branch table (``branches_routed.csv`` after the rebalancing,
``branches_repaired.csv`` at the stage's end) shows where it came from: of
245 gated branches only six moved by more than 5 ps during the repairs. The
four ``u_correlation/u_port`` slot gates' clock inputs came 44 ps later at
SS, and ``u_feature/u_port``'s four gates 19 ps later. On placement
parasitics the saved database gives the slot gate's input only 4 ps later
than the tree stage, so the change is in the router's estimate of the
clock nets ahead of those gates after the repairs' incremental routes. The
nets were not read further. Route-04 saw the same kind of growth (spread at
SS from 77 to 131 ps during the repairs) and did not trace it either.

The SRAM clocks lead the register mean by 73 to 148 ps at SS and 33 to
66 ps at FF (``sram_clock.csv``): the rebalancing moved the registers'
mean up by about 57 ps and left the SRAM clocks where the tree stage put
them.

Detailed route
--------------

The route took 1 h 38 min on 12 threads with a peak of 43.0 GB (route-04:
1 h 50 min on 8 threads, 42.0 GB). Violations by pass: 33,802, 4,253,
2,719, 87, 2, 1, 1, 0. Antenna check: no violation. 1,156,255 um of wire
and 1,204,150 vias.

On the extracted parasitics, as the ECO reads them
(``reports/eco/metrics.csv``, rows ``routed``):

====== ========== ========== ========= ==========
corner setup (ps) setup TNS  hold (ps) hold TNS
====== ========== ========== ========= ==========
SS     -18.0      -44.7      -12.1     -340.0
TT     +125.6     0          -23.9     -1,197.0
FF     +179.3     0          -30.3     -4,554.4
====== ========== ========== ========= ==========

The worst setup path runs from ``u_fetch/op_q[0]`` into
``g_memory[2].u_memory/write_data_q[193]``, and the worst hold path at every
corner from ``g_memory[7].u_memory/write_data_q[252]`` into
``u_correlation/u_port/slot[0].entry_data[43]`` on its scan input.

Proof against the RTL
---------------------

``signoff run --only rtl`` on the routed database (``7_route.odb``, named
in a copy of ``signoff/heron_gru.toml`` in the build folder, with an
``--out`` of its own) passes, 421 s::

    FAIL  rtl          7 of 8 items passed, 421 s
            fail pending/registers: nothing fails under the pending row
            heron_gru:rtl:registers: remove the row
            note: not a full proof: 66 of 43781 compare points rest on
            20000 random cycles (u_mac_array.lane_slice[0].sum[16], ...)

The one failing item is the stale pending row, which is removed. Route-04
left 2,399 registers differing; synthesis now keeps every register's name
(b61359b, run synth-02). ``u_weight_fifo.head_valid``, which run synth-02
expected to stay without a partner, is no longer reported. The 66 points on
random cycles are the MAC lanes' adder sums, as in run rtl-01. This is not
the full sign-off run, and the ECO's netlist has not been through it.

Timing ECO
----------

``make eco`` at dfb8245 (the repair's first start, at e340156, was stopped
after 40 minutes in its net collection, which copied a dict on every pin;
fixed in dfb8245). Repair on the extracted parasitics at SS, TT and FF with
10 ps of setup and hold margin: 15 Vt swaps for setup, and hold buffers,
8,203 cells added, resized or reconnected in all (+0.8 % area; the
resizer's own line says 73 hold buffers). Hold stopped at +5.3 ps at
``g_memory[1]``'s ``wd_in[177]``, short of the margin.

The route destroys every wire and routes the whole block again on the
repair's guides (0c85270): 119,719 nets in 1 h 41 min on 12 threads, peak
44.0 GB. Violations by pass: 34,432, 4,274, 2,942, 95, 7, 6, 6, then 0.
1,159,156 um of wire and 1,222,324 vias.

Measured by ``eco_report.tcl`` on its own extraction (rows ``eco`` of
``reports/eco/metrics.csv``; hold in both modes is the same):

====== ========== ========== ========= ========== ==============
corner setup (ps) setup TNS  hold (ps) hold TNS   before the ECO
====== ========== ========== ========= ========== ==============
SS     +14.5      0          +13.0     0          -18.0 / -12.1
TT     +121.8     0          +11.0     0          +125.6 / -23.9
FF     +176.1     0          -2.8      -3.2       +179.3 / -30.3
====== ========== ========== ========= ========== ==============

Two hold endpoints miss at FF, both SRAM data inputs of ``g_memory[1]``::

    g_memory[1].u_memory/write_data_q[177] -> g_memory[1].u_memory/u_sram/memory   -2.8 ps
    g_memory[1].u_memory/write_data_q[247] -> g_memory[1].u_memory/u_sram/memory   -0.4 ps

The repair left 5.3 ps there, and the new route took 8 ps of it. This is
the flow's own measurement, not sign-off's.

Signal slew (``reports/eco/electrical.txt``, worst over the corners): two
pins over the 320 ps limit, ``g_memory[5].u_memory/_2081_/A1`` at 340.0 ps
and ``g_memory[6].u_memory/_1879_/A`` at 337.7 ps, the same kind of memory
port input logic as route-04's two pins.

``make gds`` ran ``eco_report.tcl`` a second time, because the stage's copy
of the routed database kept the route's file time; the copy now gets the
current time.

.. image:: route-06-layout.png
   :width: 600

Not run
-------

Fill, GDS, the views and the sign-off run did not run on this database
within the session (``make gds`` had started). The power ratios, clock
slew at TT and signal slew after routing are therefore not measured for
route-06. The build folder keeps every database, so the next run starts
at fill.
