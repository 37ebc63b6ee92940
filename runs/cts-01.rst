Clock tree and global route of the place-03 database
=====================================================

This run is ``make signoff`` in a fresh clone, whose build folder started
empty. Synthesis and placement ran at commit b3f338e (the RTL of 196ac93,
figures equal to place-03 to the last digit), the clock tree and global route
at 5c2828f, on 8 threads. The clock tree stage was also run in the working
copy on the same placement, and both gave the same database byte for byte.

Clock tree
----------

The tree builder took the 13,812 registers and 236 clock gates, with the
eight SRAM clock pins taken off the net. It built H-trees from BUFx12f,
BUFx8 and BUFx4 (LVT) and added 120 delay buffers to balance the gated
branches. Each SRAM clock pin was then hung, behind a BUFx4 of its own,
on the tap of the ungated tree whose measured arrival at FF came closest to
35 ps ahead of the registers' mean. The leads as measured with placement
parasitics (``reports/cts/sram_clock.csv``)::

    sram           lead at SS   lead at FF
    g_memory[0]    69.1 ps      40.8 ps
    g_memory[1]    56.6 ps      40.8 ps
    g_memory[2]    90.0 ps      46.2 ps
    g_memory[3]    55.9 ps      31.2 ps
    g_memory[4]    55.2 ps      37.9 ps
    g_memory[5]    85.4 ps      41.6 ps
    g_memory[6]    60.0 ps      35.2 ps
    g_memory[7]    28.5 ps      16.2 ps

The mean register insertion is 459.5 ps at SS and 263.5 ps at FF. The same
stage on the older place-02 database spread the registers over 248 to 343 ps
at FF, and the skew at the port registers was 70 to 90 ps (report_layout).
Most of the spread lies between clock-gate branches, not inside them. This
run's own spread was not measured.

The constraints were then read again with the tree built. The first repair
of this stage freed ``scan_en`` for both setup and hold, and setup repair
then worked on the 14,000 SE pins against the port's 500 ps budget at 1 GHz
(WNS -1,678 ps on the first try, run cts-00, which was stopped). That try
and the first tap choices ran on a stale build folder that still held
place-02's database, and are kept only as the cause of this change. ``scan_en`` is a constant in both modes, so
its case analysis now stays for setup repair, and it is freed for hold repair
alone with a false path on its own setup, so that the chains' shift paths
still get hold buffers.

=============================== =========== ===========
figure                          after tree  after route
=============================== =========== ===========
WNS at SS                       -0.3 ps     -74.9 ps
TNS at SS                       -0.3 ps     -2,231 ps
worst hold at FF                -2.7 ps     -17.2 ps
worst hold at SS                3.4 ps      8.2 ps
hold buffers added              5,312       476
global route overflow           \-          0
=============================== =========== ===========

Hold repair added 5,312 buffers (+1.8 % area) in the tree stage, mostly on
shift paths between neighbouring flops of different clock-gate branches and
on SRAM inputs. A typical shift path at FF::

    210.1  210.1   clock network delay (propagated)
     26.5  236.6 v u_correlation/request_data[200]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     14.6  251.2 v hold21418/Y (BUFx2_ASAP7_75t_R)
     19.3  270.5 v hold15369/Y (BUFx2_ASAP7_75t_R)
    273.8  273.8   clock network delay (propagated)   (capture)

Global route
------------

The global route needed 13 extra iterations and ended with no overflow, at
26.5 % of the resources and 1,321 mm of wire::

    Total          7364192       1951218           26.50%             0 /  0 /  0

Repair on the global route's parasitics fixed 210 slew violations and setup
to +0.04 ps, and then hold (476 buffers). The incremental route after those
repairs left WNS at -74.9 ps. The worst paths are SRAM reads of
``g_memory[7]`` (G) into the stream's word assembly registers::

    560.5  560.5   clock network delay (propagated)
    239.8  800.3 ^ g_memory[7].u_memory/u_sram/memory/rd_out[24] (fakeram7_256x256)
    235.4 1035.8 v u_stream/_13231_/Y (INVx1_ASAP7_75t_R)
    ...
          -74.9   slack (VIOLATED)

The SRAM's clock arrives 560 ps here against 459 ps with placement
parasitics, and its BUFx4 drives the SRAM's 25 fF clock pin in 69 ps. The
ECO stage (flow/scripts/eco.tcl) gives the SRAM clock buffers the tree's
largest buffer and repairs on extracted parasitics; its result is judged
apart before it joins the chain to GDS.

Not judged here: port skew, which the sign-off command measures, and the
timing of the shift mode, which the flow does not time.
