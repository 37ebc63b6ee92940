Placement after the RTL's first timing fixes
============================================

This run placed the RTL at commit 03e97d8 (with local changes), after the
combine, MAC array, requantizer and port arbitration had been pipelined in
answer to the paths of place-01. Synthesis gave 95,842 cells, and placement
95,957 cells in 13,275 um2, in a core of 309.0 x 206.0 um. Repair used no
SLVT cell.

Timing at SS with ideal clocks, scan flops, clock gates, 5 % OCV and 30 ps
setup uncertainty::

    stage,wns_ps,tns_ps,hold_ps,overflow,cells,cell_area_um2,slvt_pct,scan_flops,clock_gates
    place,-81.4,-1727.2,-8.5,0,95957,13275.3,0.0,13809,236

============================ ============== ============= ==========
figure                       place-01       place-02      aim
============================ ============== ============= ==========
WNS                          -242.9 ps      -81.4 ps      -50 ps
TNS                          -226.1 ns      -1.73 ns
failing endpoints            2,563          83
global route overflow        0              0             0
============================ ============== ============= ==========

What is left
------------

Two groups of endpoints still fail.

- Stream out, 43 endpoints, worst -81.4 ps. The path starts at
  ``u_stream/channel_q``, compares the stream's SRAM select (an XNOR that
  drives 17 fF across the die), goes through the request and grant logic in
  ``heron_gru`` and a memory port's grant, back through the OR of the grants
  (``stream_grant``), and ends in ``u_stream``'s next state (``index_q``,
  ``channel_q``, ``base_q``, ``finished_q``, ``read_q``). The request, the
  grant and the state update that depends on the grant all fall in one
  cycle, 28 cells in three units. A registered grant, or a request that is
  held until a registered grant returns, would cut it.
- MAC array, 40 endpoints, worst -5.0 ps, on the lanes' capture registers.
  Timing repair after the clock tree should close these.

The global route found no overflow. M3 was the busiest layer at 35 % and
M7 carried 4 %::

    Total          7364097       1867926           25.37%             0 /  0 /  0

The density and congestion pictures are place-02-density.png and
place-02-congestion.png. The cells gather in the centre between the inner
SRAM columns and spread into the logic strips beside their pins, and the
strip below the SRAMs is almost empty.

The checks of ``make check-place`` passed on this database: check_setup in
both modes, macros, supplies, ``signoff run --early`` (SIGNOFF PARTIAL),
and scripts/check_floorplan.tcl with 8 chains of 1,726 and 1,727 flops.

Not checked: hold, which waits for the clock tree, and the electrical
limits of the scan enable tree in the shift mode.
