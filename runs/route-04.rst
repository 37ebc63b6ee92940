Run route-04: the tree balanced again at global route, then detailed routing
============================================================================

Run route-04 took cts-03's database (synthesis to placement at e814ce7, the
tree at 4515451) through the global route stage of commit 2cdab25 and on to
detailed routing, on 8 threads. The stage was started three times; only the
third start's database went on.

Global route
------------

What changed against route-03 (2cdab25):

- ``flow/scripts/clock_rebalance.tcl`` runs right after the first global
  route, as in route-03's second try. Its stages are odb edits that leave
  their nets marked stale in the parasitics estimator, and
  ``estimate_parasitics -global_routing`` does not clear those marks; only
  a placement estimate does. Each round, and the second reading of the
  constraints, therefore estimates from placement and then from the routes.
  This removed route-03's EST-0104 stop.
- Hold repair at global route reads the router's parasitics back from SPEF
  over a placement estimate (see the starts below).

The three starts:

1. With the estimator fixed, the stage reached hold repair, which then
   routed each new buffer's nets at once, and each such route scans the
   whole routing grid (read from stack samples: ``updateDirtyRoutes``,
   ``getOverflow2D``). No hold pass ended within 50 minutes, and the run
   was stopped.
2. A second start with fewer overflow iterations for the incremental routes
   took 45 minutes for the hold repair (1,828 buffers) and ended at setup
   +0.3 ps, hold at FF -10.9 ps. The stage's script was edited while it
   ran, and the stage then stopped on the changed text before it saved its
   database. The congestion setting had not reached the router's
   incremental runs and was dropped.
3. The third start ran the script of 2cdab25 in a build folder of its own.
   The stage wrote its database, then failed its own log check: the hold
   repair's SPEF did not give back the nets of one cloned clock gate,
   ``clone_1_u_mac_array/lane_slice[3].weight_gate/gate``, whose name
   follows the gate's hierarchical path (16 STA-1648/1650 warnings). The
   clone is made by the tree builder itself: it is in ``6_0_tree.odb``,
   saved right after ``clock_tree_synthesis``. The database went on to
   detailed routing as written; that clone's nets kept placement estimates
   during hold repair only. Two starts with no gate cloning in the repairs
   (b1252aa at global route, then 5869996 at the tree stage as well) kept
   the clone and the warnings, so both changes were taken back; the second
   of them ended global route at -15.7 ps setup and -49.9 ps hold at FF,
   with the register spread at SS growing from 77 to 131 ps during the
   repairs (not traced). The tree builder's clone is not yet handled.

Third start, stage by stage::

    first global route       8 min 40 s, no overflow (M2 to M4 at 37 to 39 %)
    rebalancing              553 stages in 4 rounds, target 619.7 ps at SS
                             (the 99 % point)
    repair_design            453 slew and 4 capacitance misses, 974 buffers
    setup repair             2,508 endpoints, -89.5 ps -> +7.4 ps, 632 buffers,
                             3,140 resized (3,022 of them VT swaps), 15 clones,
                             634 endpoints left inside the 50 ps margin
    hold repair (SPEF)       2,854 endpoints, -28.5 ps -> +5.0 ps with
                             3,243 buffers, in 4 minutes
    cells at the end         112,318

    stage end                WNS SS   TNS SS   hold FF   hold SS
    route-04                 +0.3     0.0      -4.8      +4.8
    route-03, try 1          -32.3    -39.1    -34.7     -13.1

    tree                     SS mean  SS spread (1-99 %)   FF mean  FF spread (1-99 %)
    routed, before           563.2    115.5 (81.3)         317.0    99.5 (78.8)
    rebalanced               615.9    103.0 (27.9)         346.0    74.2 (41.6)
    repaired (stage end)     616.1    102.7 (27.5)         346.2    73.9 (41.8)

The worst paths at the stage end (``build/flow/reports/route``)::

    setup SS   +0.3  u_mac_array/lane_slice[1].operands[3][0] -> products[3][15]
               +3.9  halo_in_valid -> u_halo/u_port/pin_ready
    hold FF    -4.8  g_memory[1].u_memory/write_data_q[242] -> u_correlation/request_data[253]
               -3.8  u_phase/stream_mode[0] -> u_stream/mode_q[1]
               -3.0  g_memory[1].u_memory/write_data_q[223] -> g_memory[1].u_memory/u_sram

The router's congestion report at the stage end names one edge over its
capacity by one track (13 tracks, 14 used) at x = 213.8 um, y = 34.8 um,
on a net of a balancing stage. The incremental routes write their report
to the first route's file: the names given to the later reports are not
used, so ``congestion_repair_design.rpt`` and
``congestion_repair_timing.rpt`` are never written.

Against the entry rule for detailed routing (no overflow, setup at SS
positive with margin, hold met) the stage falls short on all three: one
edge over, +0.3 ps against the 50 ps margin, and hold at FF -4.8 ps. It
went on to detailed routing all the same, to measure the setup loss from
global to detailed routing on the balanced tree, which route-01 put at up
to 58 ps; the timing ECO after detailed routing is meant to repair the
rest.

Not traced in this run: why setup repair started at -89.5 ps after the
rebalancing against -41.5 ps in route-03's first try, and which registers
set the minimum of 538.9 ps at SS that no stage at a branch's head reaches.

Detailed route
--------------

``make build/flow/7_route.odb`` on the third start's database (detailed
route of 2cdab25, 8 threads) took 1 h 49 min with a peak of 42.0 GB and
ended with 0 violations (``DRT-0199``) and 0 antenna violations. Timing on
the routed database with extracted parasitics, in a separate session with
the ECO's own procedures (``load_eco_corners``, ``extract``,
``slack_rows`` from ``flow/scripts/eco_common.tcl``, run from a scratch
script that is not part of the flow)::

    corner   setup    setup TNS   hold     hold TNS   hold, scan_en free
    SS       -6.5     -16.3       -13.3    -18.7      -13.3
    TT       +125.5   0.0         -11.0    -42.2      -11.0
    FF       +175.0   0.0         -17.5    -1146.9    -17.5

    setup SS  -6.5  u_fetch/_3365_ -> g_memory[2].u_memory/write_data_q[248]
    hold FF  -17.5  g_memory[1].u_memory/write_data_q[223] -> g_memory[1].u_memory/u_sram
             -17.4  u_halo/pin_beat_q[1] -> u_halo/u_port/slot[3].entry_data[50]

Against route-01 (setup at SS -58.4 ps, 223 endpoints; hold at FF -30.9
ps) the setup loss from global to detailed routing fell from 58 to 7 ps.
The misses are the timing ECO's to repair; it was not run in this
session, and no fill, GDS or sign-off run was made on this database.

The clock tree's picture, ``route-04-clock.png`` (``make report-clock
CLOCK_STAGE=7_1_grt``), shows the stage's tree; its colours come from a
placement estimate with M5 clock wires, not from the router's parasitics
(driver arrivals 116.5 to 622.5 ps at SS).

.. image:: route-04-clock.png
   :width: 600
