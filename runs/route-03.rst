Run route-03: the balanced tree at global route
===============================================

Run route-03 took cts-03's database (synthesis to placement at e814ce7, the
tree at 4515451) to global route on 8 threads, twice: try 1 with the global
route stage of 4515451, try 2 with the changes that try 1 called for.
Detailed routing was not started in this session.

Try 1 (4515451)
---------------

Global routing took 7 minutes and ended with no overflow (M2 to M4 at 37
to 39 % use). Repair at SS and FF with global-route parasitics::

    setup repair   2,218 endpoints, -41.5 ps -> +17.1 ps (566 left inside the 50 ps margin)
    hold repair    2,145 endpoints, -58.8 ps -> -18.8 ps with 72 buffers (RSZ-0064)

    stage end      WNS SS   TNS SS   hold FF   hold SS
    try 1          -32.3    -39.1    -34.7     -13.1
    route-02       -34.9    -216.0   +3.9      +12.0

Two causes, read from the paths:

1. Port budgets. The worst setup path runs from ``halo_in_valid``; its
   input delay counts from a reference register at 606.6 ps at SS, while
   the registers' mean lies near 565 ps. The stage read the constraints
   before any parasitics were estimated, so ``at_mean_arrival`` chose the
   register nearest the mean of a tree without wires. Hold repair then put
   a 41 ps buffer on that input's path.
2. The tree moved apart on the router's layers. The hold misses are
   between neighbouring registers, such as ``u_halo/expected_q[2]`` at
   289 ps and ``u_halo/written_q[8]`` at 386 ps at FF. The tree map on a
   scratch re-route of try 1's database gives::

       parasitics            SS mean  SS spread (1-99 %)   FF mean  FF spread (1-99 %)
       placement, M5 clock   541.1     61.9  (32.6)        302.7     46.1  (31.5)
       global route          565.3    129.7 (116.8)        318.9    108.2  (90.3)

   The late branches are those with the longest wires to the edges: the
   halo port's slots (x = 265 um, up to 644.6 ps at SS), the SRAM ports'
   data gates next to the columns and the request gate of ``g_memory[4]``.
   The tree stage balances with M5's wire RC; routed, these wires are
   slower than that.

Try 2
-----

Try 2 called ``flow/scripts/clock_rebalance.tcl`` right after the first
global route: the same walk as the tree stage, towards the 99 % point of
the arrivals at SS on the router's parasitics (619.7 ps), each round
legalized and routed incrementally. It then read the constraints again and
estimated the parasitics once more::

    round                 stages   SS mean  SS spread (1-99 %)   FF mean  FF spread (1-99 %)
    routed, before        -        563.2    115.5 (81.3)         317.0    99.5 (78.8)
    0                     285      608.1    103.8 (57.9)         341.7    71.9 (45.9)
    1                     237      615.5    103.0 (30.2)         345.8    74.2 (42.1)
    2                     28       615.9    103.0 (28.1)         346.0    74.2 (41.6)
    3                     3        615.9    103.0 (27.9)         346.0    74.2 (41.6)

The middle of the distribution closed (1 to 99 % at SS from 81 to 28 ps),
but the full spread stayed at 103 ps at SS and 74 at FF: a few registers
at 539 ps share a leaf with later ones, and a stage at a branch's head
cannot separate them. The mean insertion at SS rose to 616 ps. The first
try of the stage numbered its stages from 0 and stopped on a net name that
the tree stage had used; they are now numbered on.

Then ``repair_design`` stopped with EST-0104 (inconsistent parasitics
state), after the constraints had been read again. No repair ran and no
database was saved. There was no time in the session for a third try, so
the flow's global route stage stays as in try 1 and does not call the
rebalancing yet; the step and its figures stand here for the next run.

What follows
------------

- Find why the second reading of the constraints leaves the parasitics
  inconsistent (the tree stage reads them again after placement
  estimates without this error), wire the rebalancing into the global
  route stage, and judge setup and hold there before detailed routing.
- The registers that a head stage cannot reach need stages on their own
  leaves, or a tree stage that uses the router's layers' RC instead of
  M5's.
- The mean insertion (616 ps at SS after rebalancing) costs OCV margin;
  the MAC array's two levels of gates set it.

The tree's picture is cts-03's (``cts-03-clock.png``); try 1 did not
change the tree, and no layout picture was made at global route.

Not measured in this run: clock-pin slew at TT, detailed routing,
extraction, sign-off and the power ratios on a routed netlist.
