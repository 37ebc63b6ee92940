Placement from a clean checkout
===============================

This run was made in a fresh clone of commit 56368ac with ``make place``
and nothing else, on 8 threads. It synthesized the RTL of that commit
(96,620 cells), built the floorplan, power grid, scan swap and placement,
and wrote the reports. The core is 309.0 x 206.0 um. Placement holds
96,349 cells in 13,274 um2, 56 % of the core with the SRAMs and taps, and
repair used no SLVT cell.

Timing at SS with ideal clocks, scan flops, clock gates, 5 % OCV and 30 ps
setup uncertainty::

    stage,wns_ps,tns_ps,hold_ps,overflow,cells,cell_area_um2,slvt_pct,scan_flops,clock_gates
    place,-9.3,-49.4,-8.3,0,96349,13274.3,0.0,13812,236

============================ ============= ============= ==========
figure                       place-02      place-03      aim
============================ ============= ============= ==========
WNS                          -81.4 ps      -9.3 ps       -50 ps
TNS                          -1.73 ns      -0.05 ns
failing endpoints            83            16
global route overflow        0             0             0
============================ ============= ============= ==========

The placed WNS is inside the 50 ps that we aim for at this stage. The 16
endpoints that still fail lie on one path shape: a register in the fetch
sequencer (``u_fetch``) drives a memory port's grant, the grants are
combined in ``heron_gru``, and the result reaches ``u_stream/request_sram``
and ``g_memory[5].u_memory/write_data_q`` in the same cycle, 25 cells in
all. The worst path::

    -9.3 u_fetch/_3427_ -> u_stream/request_sram[1]$_DFF_P_

The global route again found no overflow, at 25 % usage in all and 35 % on
M3. The pictures are place-03-density.png and place-03-congestion.png.
The chains hold 1,726 or 1,727 flops each.

Not checked: hold, which waits for the clock tree, and timing at the fast
corner. The fetch register has lost its RTL name in synthesis
(``_3427_``), which makes the path harder to read and may matter for the
equivalence check.
