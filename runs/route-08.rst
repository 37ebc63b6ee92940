Run route-08: global route of the release 1.1 tree, stopped
===========================================================

We ran the global-route stage (``flow/scripts/global_route.tcl``, with the
rebalance holding the register mean, the router's parasitics written for
the entry check, and ``flow/scripts/grt_check.tcl`` to follow) on try 8 of
run cts-05, by hand in a scratch copy with 6 threads. Figures are register
arrivals on the global router's parasitics, from the stage's log.

======================================= ============ ============
figure on the router's parasitics       route-06     route-08
                                        (release     (try 8)
                                        1.0)
======================================= ============ ============
register mean at SS, as routed (ps)     543.6        441.3
1 % to 99 % point at SS                 514.3-602.7  401.7-584.7
largest at SS                           638.3        587.5
rebalance target at SS                  602.7        441.3
                                        (99 % point) (mean)
rebalance stages                        603          431
======================================= ============ ============

On the router's parasitics the east edge's branches came late at both
corners, as in release 1.0: the gates of the halo port's slots, its decoder
and the data gates of g_memory[5] and g_memory[6] see the clock 355 to
434 ps after the pin at SS, where the gates of the middle of the block see
it at about 280 ps, and their registers end at 555 to 588 ps (lines from
``branches_routed.csv``)::

    u_halo/u_port/slot\[1\].entry_clk,...,1,64,583.7,585.7,587.5,432.1
    u_halo/decoder_clk,u_halo/u_gate/gate,1,285,577.2,582.3,585.8,364.1
    g_memory\[6\].u_memory/data_clk,...,1,256,577.7,582.1,585.7,365.7
    g_memory\[5\].u_memory/data_clk,...,1,256,580.1,581.9,584.1,369.1

Release 1.0 covered these by lifting every other branch to the 99 % point,
which raised its register mean by 57 ps and left the SRAM clocks up to
163 ps ahead at SS. Holding the mean instead leaves them about 145 ps after
the mean, so the register skew at SS would stay near 175 ps and the entry
check (under 100 ps) cannot pass with this tree. The branches must get
faster on the router's parasitics before the rebalance, for example by
hanging those gates on earlier nets with a buffer of their own once the
router's figures are known, or by routing the long clock branches on the
upper layers.

The run was stopped in the setup repair after 55 minutes, to free memory
for another job on the machine. So no global-route database, entry check,
hold figure or timing figure exists from it, and ``grt_check.tcl`` has not
run on a global route of this tree yet.

Entry check on release 1.0's global route
-----------------------------------------

To see the entry check fail on a database that should fail it, we ran
``flow/scripts/grt_check.tcl`` at SS, TT and FF on release 1.0's global-route
database (route-07's ``7_1_grt.odb``, clean rebuild), with its router
parasitics as written before the hold repair (``hold_SS.spef``; the hold
buffers' own nets have none). It fails on eight rows, which release 1.0's
touch-up ECO then mended after routing:

============================== ======== ======== ======== ==========
figure                         SS       TT       FF       limit
============================== ======== ======== ======== ==========
register mean (ps)             594.7    430.7    339.0
register skew (ps)             164.0    136.0    118.9    100 at SS
port registers off the mean    71.8     54.6     45.4     30
clock-pin slew (ps)            86.3     83.3     83.9     45 at TT
SRAM lead, least (ps)          70.1     50.0     30.1     35 at FF
SRAM lead, most (ps)           144.3    94.4     65.0     120 at SS
============================== ======== ======== ======== ==========

The failing rows are the register skew at SS, the port registers at all
three corners, the clock-pin slew at TT, the SRAM lead of g_memory[0] at SS
(144.3 ps) and those of g_memory[5] and g_memory[6] at FF (31.3 and
30.1 ps). ``make grt-check`` runs the three sessions and fails on any
failing row; within ``make route`` such a row is listed as a miss and
detailed routing goes on.

Second try: clock nets on M6 and M7
-----------------------------------

M6 and M7 have about 40 % less resistance per um than M4 and M5 in the
platform's layer figures, so we ran the same global route on try 9 of run
cts-05 with the clock nets held to M6 and M7 (``min_clock_layer``), by hand
in a scratch copy with 4 threads. The router did not clear its overflow:
after 100 extra iterations it started a second round, dropped the
non-default rule of a clock net to relieve congestion (GRT-0273), and was
stopped after 75 minutes before any clock figure. The flow keeps M4
as the lowest clock layer.
