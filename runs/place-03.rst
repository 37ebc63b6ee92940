Placement from a clean checkout, with the stream request registered
====================================================================

This run is ``make place`` and ``make check-place`` from a fresh clone of
commit 196ac93, with the flow scripts of 56368ac, on 4 threads, the way CI
runs them. Since place-02 the MAC array registers its five-product sum, the
requantizer and the combine register their inputs and take more stages, and
the streaming engine registers its SRAM request from the next channel and
word index. Synthesis gave 96,620 cells (12,007 um2), and placement 96,349
cells in 13,274 um2, in a core of 309.04 x 206.01 um at 56.2 % placed
utilization. Repair used no SLVT cell.

Timing at SS with ideal clocks, scan flops, clock gates, 5 % OCV and 30 ps
setup uncertainty::

    stage,wns_ps,tns_ps,hold_ps,overflow,cells,cell_area_um2,slvt_pct,scan_flops,clock_gates
    place,-9.3,-49.4,-8.3,0,96349,13274.3,0.0,13812,236

============================ ============== ============= ============= ==========
figure                       place-01       place-02      place-03      aim
============================ ============== ============= ============= ==========
WNS                          -242.9 ps      -81.4 ps      -9.3 ps       -50 ps
TNS                          -226.1 ns      -1.73 ns      -0.05 ns
failing endpoints            2,563          83            16
global route overflow        0              0             0             0
============================ ============== ============= ============= ==========

The placed WNS is within 1 % of the period, inside the aim of 5 %. The 16
failing endpoints are the SRAM input registers of the memory ports (13,
worst -7.2 ps) and the stream's new request register (3, worst -9.3 ps,
from ``u_fetch``'s read table through the port arbitration). Both are short
of a few tens of ps and are left to repair after the clock tree, where the
SRAM clock pins are planned about 60 ps early.

The global route found no overflow, with 25 % of the routing resources used::

    Total          7364173       1863576           25.31%             0 /  0 /  0

The checks of ``make check-place`` passed: check_setup in both modes,
macros, supplies, ``signoff run --early`` (SIGNOFF PARTIAL), the floorplan
and scan check (core 309.04 x 206.01 um at aspect 1.500, SRAMs flush and
oriented as planned, pins on their edges and layers, 8 chains of 1,726 and
1,727 flops with no chain ending on a reset stage), and the check's own run
on a bad floorplan, which it rejected.

The pictures are place-03-density.png and place-03-congestion.png.

A second clean clone, of 56368ac on 8 threads, gave the same figures to the
last digit, so the result does not hang on the thread count.

Not checked: hold, which waits for the clock tree, and the electrical limits
of the scan enable tree in the shift mode. The worst path starts at a
register of ``u_fetch`` that synthesis left with a generated name
(``_3427_``), which makes such paths harder to trace back to the RTL.
