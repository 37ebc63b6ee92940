Run route-06-signoff: sign-off of route-06 after the timing ECO
===============================================================

``make gds NUM_CORES=8`` (fill and GDS of route-06's ECO database, commit
8a217c5), then ``make views NUM_CORES=8`` beside
``NUM_CORES=12 SIGNOFF_ARGS=--record bash scripts/signoff.sh``, which runs
``signoff run signoff/heron_gru.toml -j 12 --record`` and our own checks.
The database is the ECO's full route of run route-06 (runs/route-06.rst),
with no routing redone. runs/signoff.csv is renewed by this run.

Verdict
-------

::

    SIGNOFF FAIL heron_gru (not signed off): 25 passed; failed: slack, clocks;
    open: electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

Passing groups include lvs, drc, routing, grid, ir, macros, gatesim, power,
mutants, rtl (51 of 43,781 compare points rest on random cycles, the MAC
lanes' adder sums), parasitics, corners, exceptions, constrained and sdc.
Our own checks passed: scan_shift, fourstate, layout and power.

What fails
----------

- slack: hold at FF in both modes, -2.8 ps at 2 of 29,994 endpoints, the
  SRAM data inputs ``wd_in[177]`` and ``wd_in[247]`` of ``g_memory[1]``, as
  the flow's own extraction gave. Setup at SS is +13.7 ps, hold at SS and
  TT is met; the three pending rows for those items are removed.
- clocks: port registers against the register mean, 62.7 ps at SS
  (limit 50), 14 of 444 port registers, ``u_halo/pin_words_q[2]`` worst.
  At TT and FF the worst are 46.9 and 41.6 ps. This item passed in
  route-04-signoff; global route's rebalancing raised the register mean by
  about 57 ps (run route-06) and the u_halo port's registers stayed.
- clocks: clock slew at TT, 71.6 ps (limit 60) at 11 of 13,814 register
  clock pins, all on leaf net
  ``clknet_2_3_0_u_mac_array/lane_slice[3].weight_clk``. Its BUFx12f sits
  26 to 40 um from its 15 registers, and the edge goes from 13 ps at the
  driver to 71 ps at the pins over 11.9 fF of wire (read in a session on
  the ECO database with its extraction).
- electrical: signal slew, 2 pins. ``g_memory[5].u_memory/_2081_/A1`` at
  340 ps is a load of ``place12601``, a BUFx2 driving 41.6 fF to three
  memory ports; ``g_memory[6].u_memory/_1879_/A`` at 336 ps is a load of
  tie cell ``_278_``, 150 um away.
- rebuilt: handoff/ holds route-01's views.

Figures
-------

====================================== ====================
figure                                 route-06-signoff
====================================== ====================
setup slack, SS                        +13.7 ps
hold slack, worst corner (FF)          -2.8 ps
timed endpoints                        60,272
cell area                              15,196 um2
die area                               66,364 um2
wire length                            1,159,160 um
register clock arrival, SS / TT / FF   561.8 / 403.8 / 314.5 ps (mean)
register skew, SS / TT / FF            157.6 / 130.8 / 112.9 ps
SRAM clock lead at SS                  63.7 to 161.9 ps (plan 35)
====================================== ====================

Power (scripts/power_ratio.sh on the final netlist with extracted
parasitics, at TT; estimates, since the abstract SRAM model shapes the
activity and the SRAMs are left out):

======= ========= ========== ======
window  cells, mW clock, mW  ratio
======= ========= ========== ======
full    19.935    5.118      -
partial 8.895     2.767      44.6 %
idle    2.697     1.699      13.5 %
======= ========= ========== ======

Both ratios are within their limits (15 % and 45 %).

Next
----

Each failing item is taken by the touch-up ECO (flow/scripts/touch.tcl),
which runs on the ECO's routed database and routes the whole block again.
