Run eco-04: incremental route for the ECO and the touch-up
==========================================================

The timing ECO and the touch-up ECO routed the whole block again in their
route sessions, because routing only the changed nets had stalled at about
1,200 violations in run eco-03 and in the first route of run route-07. This
run finds the cause and makes both route sessions incremental. We ran
every session by hand in a scratch checkout, on copies of the databases of
the release build (route-06's route and ECO, route-07's touch-up repair),
with 8 threads and one router session at a time. The flow does not use
these route sessions: its ECO and touch-up route the whole block again, as
in release 1.0, since neither route below went through sign-off. The trials ran openroad
on short scripts of their own. The final runs went through
``flow/scripts/run_stage.sh`` with the changed flow scripts.

Cause
-----

The first trial repeated the old incremental route on route-07's touch-up
repair database (582 nets without wires, every other net keeping its wires
and losing its guides) and wrote the router's markers after the first
pass. That pass ended at 1,690 markers in 26.9 minutes and 40.3 GB, with
the counts of route-07's stalled route::

    Viol/Layer          M1     M2     V2     M3     V3     M4  ...
    Metal Spacing      574    607      0     26      0      3  ...
    Short                0     95      3     41      0     42  ...
    eolKeepOut           0     72      0     37      0     18  ...

Each marker was matched with its nets and with the cells within 0.3 um of
it:

====== ================================================================
count  nets of the marker
====== ================================================================
1,186  a kept clock net with a non-default rule: all 574 on M1 and 592
       of the 607 on M2
504    a net being routed, alone or with a kept net
0      kept nets without a non-default rule only
====== ================================================================

None of the 1,186 lay near a new, moved or resized cell. They sit at the
pins of 420 of the block's 508 clock nets with a rule from the tree
builder (``CTS_NDR_*``, twice the default spacing: 36 nm on M1 to M3), and
most name a neighbouring cell or a supply rail::

    violation type: Metal Spacing
        srcs: net:clknet_0_g_memory\[7\].u_memory\/data_clk inst:clock_balance_1309_0
        bbox = (49.1800, 97.1370) - (49.1940, 97.1550) on Layer M1
    violation type: Metal Spacing
        srcs: net:clknet_0_u_mac_array\/lane_slice\[6\].sum_clk net:VDD
        bbox = (121.0180, 32.6790) - (121.0550, 32.7060) on Layer M2

The router routes a net with a non-default rule at the default width and
spacing near its pins (a taper), and its checker does not apply the rule
to tapered shapes. The database does not hold the taper. A routed wire
read back in a new session carries the net's rule on every shape, so the
pin access of every kept clock net breaks the doubled spacing, although
the same wires ended clean in the session that made them. The router
rips up only nets that have guides, and the route session had cleared the
guides of every kept net. These markers could therefore never be removed,
which is the stall from the third pass on in runs eco-03 and route-07.

No marker fell on kept nets without a rule. The checker's findings on a
clean routed database (``drt::check_drc``, 1,412 on route-04's) therefore
do not reach the router. The 2.9 million violations of eco-02's first
start, which had led to the guides being cleared, came from wires broken
by an extraction in the same session (run eco-03), not from the guides.

Fix
---

The route sessions (``flow/scripts/eco_route.tcl`` and ``touch_route.tcl``,
through ``route_repaired`` in ``flow/scripts/eco_common.tcl``) route
incrementally again, with two changes:

* Nets that keep their wires keep their guides, so that the router can
  move a kept wire where it is in the way.
* The wires of the nets with a non-default rule are destroyed as well, and
  these nets are routed again with their taper (508 clock nets).

Every other wire is kept. ``eco_full_route 1`` in either script destroys
every wire and routes the block again from its guides, as the fallback
should an incremental route stop converging. The retry after DRT-1231 (a
pin without an access point) stays.

The ECO's repair session (``flow/scripts/eco.tcl``) no longer routes the
signal nets of every cell within a row of a changed cell again (38,265
extra nets in the last run). That list had been added against DRT-1231,
which occurred in none of this run's routes, and no marker came from such
neighbours. For a cell that kept its place and master but had a pin moved
to another net, such as the load of a hold buffer, only the nets that pin
left or joined are routed again, as in the touch-up. Before, every net of
such a cell was, its clock net included.

Results
-------

The touch-up case is route-07's repair database (291 new cells, 2 moved,
3 resized, 582 changed nets). The ECO case is the repair session of
``flow/scripts/eco.tcl`` as changed, on route-06's routed database: 4,019
hold buffers (BUFx2), 15 cells moved to a faster threshold voltage and
7,941 nets to route, in 12.7 minutes.

========================= ======= ============================ ======= =======
route                     nets    violations by pass           minutes peak GB
========================= ======= ============================ ======= =======
touch-up, whole block     120,010 34,811, 4,472, 2,866, 73, 8, 80.2    43.0
(route-07, 12 threads)            7, 5, 5, 0
touch-up, incremental     582     1,690, then stopped          26.9    40.3
without guides (trial)
touch-up, incremental     1,090   2,102, 223, 113, 5, 2, 2, 0  56.7    41.8
ECO, whole block          119,719 34,432, 4,274, 2,942, 95, 7, 75.6    43.7
(route-06, 12 threads)            6, 6, 0
ECO, incremental without  18,926  37,223, 3,084, 2,325, 1,253, 140     41.9
guides (eco-03, route-04)         1,190, then stopped
ECO, incremental          8,459   6,033, 616, 420, 20, 2, 2, 0 72.0    41.8
========================= ======= ============================ ======= =======

The minutes are those of the detailed route alone, on 8 threads unless
noted. Pin access and the database's reading and writing add about 6
minutes to each session. The nets of the two new routes include the 508
clock nets with a rule, and the ECO's also 10 nets without wires that the
repair session did not list. Both new routes ended with an empty marker
report.

The router moved few kept wires to clear the new routes: 93 of the
touch-up's 118,920 kept nets (83 signal and 10 clock nets) and 354 of the
ECO's 111,260 (315 and 39). All other kept nets leave the route with their
wires as they were. The touch-up's report session on its own extraction:

====== ================= =================
corner whole block,      incremental,
       setup / hold (ps) setup / hold (ps)
====== ================= =================
SS     -25.0 / +10.9     -22.4 / +7.3
TT     +122.8 / +2.4     +123.9 / -0.7
FF     +177.3 / -3.1     +177.9 / -4.6
====== ================= =================

Neither route leaves the touch-up's 10 ps hold margin at TT and FF.

Not checked
-----------

* A whole-block ``drt::check_drc`` in a session of its own grew to 45 GB
  and was stopped. It needs the machine as a route does.
* The ECO's timing after its incremental route was not measured, and
  neither database went through sign-off.
* The retry after DRT-1231 was not exercised.
* The clock nets with a rule get new wires in every route session. Their
  share of the timing changes above was not separated.
