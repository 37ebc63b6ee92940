Run cts-05: the clock tree to the plan of release 1.1
=====================================================

We ran the tree stage (``flow/scripts/cts.tcl``) seven times on release
1.0's placement (``5_place.odb`` of the clean rebuild at a71cb8e, byte for
byte route-07's), each by hand through ``flow/scripts/run_stage.sh`` with 4
threads in a scratch copy of the checkout, changing one thing at a time
towards the plan in doc/plan.rst (clock tree for release 1.1). Figures are
register arrivals at SS on placement parasitics with M5 clock wires, from
the stage's own log. The flow does not build this tree: it builds release
1.0's (doc/plan.rst, Clock tree planned for release 1.1).

======= ============================================= ========== ========== ==========
try     change                                        built,     balanced   hold at
                                                      99 % (ps)  mean (ps)  FF (ps)
======= ============================================= ========== ========== ==========
1.0     release 1.0's stage (clean rebuild)           519.0      517.1      -3.1
1       four clones of each root gate                 559.5      -          -
2       builder without latency balancing,            465.5      -          -
        with the clones
3       trunk buffer at the pin, root gates on        428.1      -          -
        the trunk
4       every gate lifted onto earlier nets           659.0      -          -
5       only ungated gates lifted, at most three a    400.2      407.8      -41.4
        net, the root gates on a driver of their own
6       four root-gate drivers on a trunk of their    407.5      407.8      -43.0
        own, clones for the roots' own registers
7       registers split from nets with gates          407.5      408.4      -14.0
8       balancing stages never above a gate, SRAM     407.5      413.9      -19.7
        clocks hung 45 ps ahead
9       HB4xp67 delay cells for three stages each     407.5      414.1      -2.5
======= ============================================= ========== ========== ==========

The "built, 99 %" column is the point the balancing raises the early
branches to (in release 1.0 after its delay chains were taken out), and
"balanced mean" the mean after balancing and the SRAM and port retaps.

Try 1 made things worse: the builder's own balancing put its delay
buffers in branches that also feed other loads, where no later step could
take them out. Without it (try 2) the gated branches come out short and
the balancing stages do the work. In try 3 the pin's driver no longer
drives the 19.5 fF wire to the middle of the block (82 ps and a 157 ps edge
before, 10 ps after). Try 4 moved the MAC array's lane gates off their root
gates, which would have left the lanes ungated, and loaded one net with 62
gates and the trunk with 21, so that the builder's root buffer saw a
250 ps edge. Try 5 lifts only gates on the ungated tree. In try 5 we also
gave 37 late gates a BUFx4 of their own on an earlier tap: within 25 um no
tap was earlier than the buffer's own delay, and the 99 % point moved from
400.2 to 400.3 ps, so that step was dropped. Tries 5 and 6 left registers
that share a net with clock gates (the root gates' own registers, and 24
registers on 9 leaves of the builder's tree) up to 150 ps ahead after
balancing, since a balancing stage there would also delay the gates, and
hold repair stopped at -43 ps (RSZ-0064). Try 7 gives them clones and
buffers of their own.

Power at the tree stage
-----------------------

We read try 7, try 8, try 9 and release 1.0's tree database with
``scripts/power_ratio.sh`` (``6_cts.odb`` written out as a netlist, standard
cells at TT, placement parasitics, the workload's windows, 4 spans of 1,200
cycles a window), as run power-02 did. Every figure is an estimate, and the
windows read higher than on the routed block (22.47 mW at full load for
release 1.0's tree stage, against 19.96 mW at sign-off).

=================================== ============ ============ ============ ============
mW, full / partial / idle           release 1.0  try 7        try 8        try 9
=================================== ============ ============ ============ ============
clock above the gates               2.292 /      2.501 /      2.740 /      2.229 /
                                    1.865 /      2.075 /      2.272 /      1.798 /
                                    1.648        1.851        2.027        1.571
of it, trunks and root drivers      0.000        0.102        0.115        0.115
of it, builder's buffers at idle    0.747        0.843        0.872        0.894
of it, balancing stages at idle     0.257        0.675        0.777        0.280
of it, builder's delay buffers,     0.476        0.000        0.000        0.000
idle
of it, retap buffers                0.165        0.195        0.226        0.245
idle ratio                          13.5 %       14.4 %       15.0 %       13.3 %
partial ratio                       44.8 %       45.4 %       45.7 %       44.7 %
=================================== ============ ============ ============ ============

Try 7 spent what release 1.0 saved on the builder's delay buffers on 504
balancing stages above the gates, since the free clock's registers now lag
the gated ones by about 150 ps. Try 8 allows no stage above a gate, so that
gated branches are delayed behind their gates, but the free clock's
branches then each needed a chain of their own (624 stages above the
gates). Try 9 builds the chains from HB4xp67 delay cells, each worth three
BUFx2 stages (about 60 ps at SS) for about the power of one, with BUFx2
stages for the rest: 222 cells on the free clock and 863 behind gates. Its
clock above the gates is 2.7, 3.6 and 4.7 % below release 1.0's at this
stage, short of the aim of 25 %. The largest parts left are the builder's
own buffers above the gates (138 against 124, 0.894 mW at idle) and the
retap buffers of the SRAM clocks and port registers (0.245 mW in every
window).

Try 7 against release 1.0's tree stage:

=================================== ============ ============
figure at the tree stage            release 1.0  try 7
=================================== ============ ============
register mean at SS (ps)            517.1        408.4
register spread at SS, min to max   99.3         69.4
register spread at FF, min to max   72.4         57.8
port registers off the mean, SS/FF  11.5/10.2    15.1/18.1
SRAM clock lead at FF (ps)          -            19.9 to 57.5
balancing stages                    924          1,221
setup at SS after repair (ps)       -2.1         -3.3
hold at FF after repair (ps)        -3.1         -14.0
hold at SS after repair (ps)        5.0          -4.8
=================================== ============ ============

The MAC array's two-level path now runs as follows (try 7, before
balancing)::

         2    5.0   42.5   18.8   18.8 ^ clk (in)
         4   35.3   45.7   29.8   48.6 ^ clock_root_trunk/Y (BUFx12f_ASAP7_75t_L)
         4   17.2   28.2   74.1  122.7 ^ clock_root_driver_3/Y (BUFx12f_ASAP7_75t_L)
         1    2.5   41.3   40.7  163.5 ^ u_mac_array_product_root_gate_clone_1/GCLK (ICGx1_ASAP7_75t_R)
         2    9.1   17.0   28.0  191.5 ^ clkbuf_0_u_mac_array_product_root_gate_clone_1_clk/Y (BUFx12f_ASAP7_75t_L)
         2    9.9   17.9   23.9  215.4 ^ clkbuf_1_1__f_u_mac_array_product_root_gate_clone_1_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.5   41.0   39.8  255.2 ^ u_mac_array/lane_slice[4].product_gate/gate/GCLK (ICGx1_ASAP7_75t_R)
         4   13.9   23.0   28.5  283.7 ^ clkbuf_0_u_mac_array/lane_slice[4].product_clk/Y (BUFx12f_ASAP7_75t_L)
         2    9.0   17.1   31.1  314.9 ^ clkbuf_2_1_0_u_mac_array/lane_slice[4].product_clk/Y (BUFx12f_ASAP7_75t_L)
        12   35.7   34.4   34.8  349.7 ^ clkbuf_3_3__f_u_mac_array/lane_slice[4].product_clk/Y (BUFx12f_ASAP7_75t_L)
                   130.9   42.2  391.9 ^ u_mac_array/lane_slice[4].product_last$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Against the plan's 300 ps, the builder puts two buffers below each root
gate where one would do, three below the lane gate, and a last leaf that
spreads 12 registers over enough wire for a 131 ps edge. The latest
branches are no longer the MAC array's but those behind single gates with
large trees (``u_write_back/u_combine``, ``u_correlation/decoder_clk``,
``u_result/buffer_clk``, 200 to 640 registers), whose gates sit at the
leaves of the builder's tree 260 to 305 ps after the pin. They set the
99 % point, so the insertion aim of about 300 ps is missed by about
110 ps at this stage.

Try 9 at the tree stage: register mean 414.1 ps at SS, spread 80.6 ps at
SS and 67.1 ps at FF, setup -3.8 ps at SS, hold -2.5 ps at FF and +5.1 ps at
SS after repair. Its retaps missed twice: the SRAM clock of g_memory[6] is
26.9 ps ahead at FF (the others 34.3 to 63.9 ps), and one group of port
registers came 50.6 ps after the mean at SS, against 15.1 ps in try 7, so
the retaps belong after the global route, on the router's figures.

Not yet known from this run: the balancing stages' split between the free
clock and the gated branches (counted in power at sign-off), the figures
at global route and after routing, and the SRAM leads, of which three
(19.9, 29.8 and 34.8 ps) are under 35 ps at FF. The SRAM clocks are now
hung 45 ps ahead, so that the taps' steps of about 15 ps leave each at
least 35 ps ahead.
