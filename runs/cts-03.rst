Run cts-03: the builder's delay chains shortened and the gated branches balanced
================================================================================

Run route-02 ended at global route with 232 ps of register skew at SS, which
the tree builder left between the gated branches. This run reads the tree
branch by branch, takes out what caused the skew and balances the branches
with delay stages of the flow's own (``flow/scripts/clock_tree_map.tcl``,
called from ``flow/scripts/cts.tcl``). It ran from an empty build folder on
8 threads: synthesis to placement at e814ce7, the tree stage at 4515451. All figures are from the tree stage with placement
parasitics and M5 clock wire RC; the tree map's figures are the register
arrivals, midway between early and late, of all 13,805 registers.

Placement (e814ce7): WNS -45.9 ps, TNS -238.8 ps at SS with ideal clocks,
96,633 cells, 13,226.7 um2, 245 clock gates, no global-route overflow.

What the builder did
--------------------

``branches_built.csv`` (one row for each clock gate) shows the registers
behind the MAC array's two levels of gates arriving at 457 to 534 ps at SS,
and those behind a single gate at 570 to 664 ps, the latest in the weight
FIFO's slots, the feature and correlation ports and the collector. The MAC
roots' clock pins sit at 189 to 311 ps, the single gates' at 540 to 590 ps.
Traced from the clock port, the path to ``u_weight_fifo/slot[6].entry_gate``
runs through 17 of the builder's latency-balancing buffers (BUFx12f, named
``delaybuf_*``, 157 in all), which add about 350 ps::

    clkbuf_0_clk           88.4 ps   (157.1, 99.1)
    clkbuf_1_0_0_clk      135.5
    delaybuf_117_clk      160.4      ... 15 more delaybuf_* in series
    delaybuf_112_clk      493.4
    clkbuf_leaf_6_clk     565.6
    slot[6].entry_gate    617.6      registers behind it at 660 to 662 ps

The builder estimated the gated branches' insertion about 140 ps too long
and delayed every other branch to match that estimate.

What the stage does now
-----------------------

1. A builder delay buffer whose only load is the next one in its chain is
   taken out, so each chain gets shorter while every branch point keeps its
   driver and load (99 of the 157).
2. Walking down from the clock port, each branch whose latest register is
   at least 12 ps ahead of the target (less the stages already above it)
   gets BUFx2 stages: ahead of the buffer that drives it, or behind a clock
   gate between the gate and its loads, where the chain ends in a BUFx4 and
   stops with the gate. The target is the 99 % point of the arrivals at SS.
   Four rounds, each measured afresh and legalized.
3. The SRAM clocks and the port registers are retapped as in cts-02, but
   never on a balancing stage's net, since a new load there slows the
   branches behind it. One more balance round follows towards the same
   target.

Figures, register arrivals at SS and FF (ps)::

    tree                          SS mean  SS spread (1-99 %)   FF mean  FF spread (1-99 %)
    built by the builder          566.9    206.9 (198.5)        325.9    140.7 (135.7)
    delay chains shortened        435.8    292.9 (250.0)        245.7    152.6 (120.2)
    balanced, 768 stages          538.8     58.2  (22.6)        301.6     45.2  (27.6)
    retapped, 3 more stages       540.9     61.7  (32.8)        302.6     46.0  (31.1)

    route-02 at global route      571.1    231.9                327.4    144.9

The 438 port registers lie within 10.7 ps of the register mean at SS and
9.2 ps at FF (route-02: 70.1 and 47.1 ps), so none needed a tap of its own.
The SRAM clock leads over the register mean are 32.0 to 47.4 ps at FF for
seven SRAMs and 59.7 ps for ``g_memory[2]``, whose retap did not converge
(22.7 ps early in its last round); at SS they are 59 to 117 ps.

Repair with the tree built
--------------------------

Setup repair at SS, then hold repair with 5 ps of margin at SS and FF::

    before hold repair   5,482 endpoints, worst -58.5 ps (u_weight_fifo/capture_data[13])
    after                707 hold buffers, worst -2.7 ps (u_issue/block_q[8], scan path)

    stage        WNS SS   TNS SS   hold FF   hold SS   register mean SS
    cts-03       -0.4     -0.8     -2.5      +4.2      540.9
    route-02     -8.7     -46.1    -7.6      +7.7      571.2

Route-02's tree needed 7,138 hold buffers at this stage; this one 707. The
hold repair stopped at -2.7 ps (RSZ-0064), which global route repairs again.

A first try of the stage hung the SRAM clocks on balancing stages: one
BUFx2 then drove a 60 um wire, the correlation port's registers came 130 ps
late, and hold repair stopped at -44.3 ps with 625 buffers. Step 3 above is
the fix. The same try showed that hold repair stops with RSZ-3009 at an
input port whose buffer is don't-touch; the don't-touch is now lifted
around hold repair and, at global route and in the ECO, around
``repair_design`` (RSZ-3006 at an output buffer), with the buffers' FIRM
placement kept.

Not measured here: clock-pin slew at TT, the layout after routing, and the
tree's power (run power-02 measures it).

The picture shows the balanced tree (``make report-clock``): each line runs
from a driver to a load's origin (an SRAM's lower-left corner), coloured
from blue (early driver output) to red (late).

.. image:: cts-03-clock.png
   :width: 600
