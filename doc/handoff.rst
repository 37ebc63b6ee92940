Heron-GRU hand-off
==================

``heron_gru`` is a hard macro of 315.522 x 210.330 um in ASAP7 that refines
one 32 x 24 tile of the flow field per call. It has one clock (``clk``,
1.0 GHz in the functional mode, 100 MHz in scan shift), one synchronous
reset, eight fakeram7_256x256 SRAMs inside and two supplies, ``VDD`` and
``VSS``, reached on M9. The port protocols are given in the Heron-GRU
interface specification, and the arrangement of sixteen blocks in
Integrating sixteen Heron-GRU blocks. This guide gives what an integrator
needs beyond them: the views, the pins, the timing at the ports, clock,
reset, scan, power, and what the timing models can and cannot be used for.

The figures come from run route-07b-signoff, the sign-off run that passed,
at commit de1a3d7. It signed off the database of run route-07, which took
route-06's timing-ECO database through a touch-up ECO that routes the whole
block again and a threshold-voltage stage, then fill and GDS
(runs/route-07.rst), with the threshold-voltage stage run again so that it
may slow placed scan flops (runs/route-07b-signoff.rst). A figure that this
run did not measure again is kept with the older run that gave it, mostly
route-01 at commit d8fa22d, the first full run to GDS. The views in
``handoff/`` are route-07b's (runs/views-03.rst). Release 1.0 passed the
sign-off command's release bars on the same database and views at commit
e0d7319, and again at commit a71cb8e after a ``make signoff`` from a clean
checkout with an empty build folder, which drew the same database
(runs/release-1.0.rst, runs/clean-rebuild.rst).

Views
-----

``make views`` writes the views from the routed database into
``build/flow/views``, and ``make handoff`` copies those that an integrator
reads into ``handoff/``. The manifest there names the layout by the
SHA-256 of the DEF written beside the routed database (the database's own
bytes vary from build to build in list order) and gives the size and hash
of every view, so a view can always be traced to its layout. The GDS is
written with zeroed dates, so the same layout gives the same hash. Sign-off compares the committed views with a fresh
build (its ``rebuilt`` check) and fails when they differ. The views now in
``handoff/`` were written from route-07b's signed-off database, with the
timing models derated as described in Limits of use of the timing models
(run views-03).

============================== ====================================================
view                           use
============================== ====================================================
``heron_gru.lef``              abstract for placement and routing at the top
``heron_gru_SS.lib``           timing model at SS (0.63 V, 100 C), for setup
``heron_gru_FF.lib``           timing model at FF (0.77 V, 0 C), for hold
``heron_gru_func.sdc``         the block's constraints in the functional mode
``heron_gru_shift.sdc``        the block's constraints in scan shift
``heron_gru.v``                netlist without supplies, for simulation and STA
``heron_gru_pwr.v``            netlist with ``VDD`` and ``VSS``, in the build only
``heron_gru.gds``              layout, in the build only (220 MB in route-07)
``heron_gru_SS.spef``,         parasitics of the routed block, in the build only
``heron_gru_FF.spef``
============================== ====================================================

Each model is written in an OpenROAD session that has only its own corner's
Liberty loaded, from the functional constraints without driving cells and
output loads, so that its arcs start at the pins and the top's own loads
replace the block's 10 fF. Both netlists leave out fill and well taps,
which hold no devices. The two SDC files are written by the timer from the
project's constraints, so they read without the sign-off tool's Tcl
procedures that the constraints source. They name the port budgets'
reference register as picked at SS.

Outline and pins
----------------

The abstract is of class BLOCK with its origin at the lower left corner.
Every signal pin is a single rectangle 0.5 um deep at the die edge, M5 on the
north and south edges and M6 on the west and east edges, as in the floorplan.
Positions are the pin centres along the edge, measured from the lower left
corner. The positions and the straps below were read from route-01's
abstract and were not listed again. The abstract in ``handoff/`` matched
route-07b's database pin by pin and strap by strap (run views-03).

======= ===== ================================ ==================== =========
edge    layer pins                             position (um)        pitch (um)
======= ===== ================================ ==================== =========
north   M5    ``wt_data[0:39]``                x 138.06 to 175.50   0.96
north   M5    ``wt_valid``, ``wt_credit``      x 176.46, 177.42
west    M6    ``corr_data[0:63]``              y 50.96 to 111.38    0.96
west    M6    ``corr_valid``, ``corr_ready``   y 112.34, 113.30
east    M6    ``halo_in_data[0:63]``           y 40.21 to 80.53     0.64
east    M6    ``halo_in_valid``,               y 81.17, 81.81
              ``halo_in_ready``
east    M6    ``halo_out_data[0:63]``          y 82.45 to 122.77    0.64
east    M6    ``halo_out_valid``,              y 123.41, 124.05
              ``halo_out_ready``
south   M5    ``scan_in[k]``, ``scan_out[k]``  x 17.58 to 104.22
                                               (k = 0 to 3), 211.79
                                               to 298.43 (k = 4 to
                                               7), pairs 0.48 apart
south   M5    ``feat_data[0:63]``              x 122.08 to 152.32   0.48
south   M5    ``feat_valid``, ``feat_ready``   x 152.80, 153.28
south   M5    ``clk``, ``rst_n``, ``scan_en``  x 157.26, 157.74,
                                               158.22
south   M5    ``hid_data[0:63]``               x 161.77 to 192.01   0.48
south   M5    ``hid_valid``, ``hid_ready``     x 192.49, 192.97
======= ===== ================================ ==================== =========

The abstract obstructs M1 to M8 over the whole outline. M9 carries only the
supply pins: 15 straps of ``VDD`` and 15 of ``VSS``, 1.6 um wide, running
north to south from y = 2.151 to 208.179 um at a pitch of 21.6 um for each
net (``VSS`` from x = 4.44, ``VDD`` from x = 6.84). The space between the
straps is left open. The top-level grid must land on these straps from above
or overlay them on M9, because nothing below M9 is reachable.

Clock
-----

``clk`` enters on the south edge and drives a buffered tree with 245 clock
gates (route-07b-signoff, de1a3d7). The port budgets count from the mean
clock arrival at the block's registers, so the top's clock tree must deliver
``clk`` to the pin earlier than to its own registers by that insertion.

Clock arrival from the ``clk`` pin (route-07b-signoff, de1a3d7, extracted
parasitics, clock propagated through the tree):

================================= ============== ============== ==============
figure (ps)                       SS             TT             FF
================================= ============== ============== ==============
all 13,814 registers, mean        560.1          402.5          313.3
all registers, min to max         460.9 to 615.5 332.6 to 461.0 260.5 to 371.4
all registers, skew (max - min)   154.6          128.5          110.9
444 port registers, mean          565.8          410.0          321.1
444 port registers, min to max    519.7 to 596.1 371.7 to 441.7 287.3 to 354.3
port register furthest from mean  40.4           39.2           40.9
================================= ============== ============== ==============

The models give the insertion as the clock pin's minimum and maximum clock
tree path, for an ideal edge at the pin. In route-01's models it was 243.5
to 501.4 ps at SS and 156.1 to 334.0 ps at FF, for a register mean of
437.8 ps at SS. In route-01 the driving cell of the constraints (BUFx2 into
the 17 fF clock pin) added 55 ps and a 138 ps edge at the pin at SS, and the
tree was about 18 ps slower behind that edge. None of these was measured
again. The models assume a sharp edge at the
pin, so the top should drive ``clk`` with a strong buffer close to the pin.

The SRAM clock pins are hung on the tree ahead of the registers, so that the
SRAMs' 50 ps hold on their inputs is met without hold buffers. Their lead
over the register mean (route-07b-signoff, de1a3d7):

========== ====== ====== ====== ====== ====== ====== ====== ======
lead (ps)  H0     H1     H2     F0     F1     F2     A      G
========== ====== ====== ====== ====== ====== ====== ====== ======
SS         163.0  69.7   126.3  97.0   63.4   93.1   85.9   111.6
TT         109.9  43.4   87.2   66.7   43.9   50.1   49.7   79.6
FF         78.9   29.0   65.2   49.4   33.1   26.7   29.5   61.1
========== ====== ====== ====== ====== ====== ====== ====== ======

The plan sets the lead at 35 ps at FF. Global route's rebalancing raised the
register mean by about 57 ps and left the SRAM clocks where they were (run
route-06), so the leads range from 26.7 to 78.9 ps at FF in
route-07b-signoff.

Port timing
-----------

Every port is registered at the block edge. The budgets are those of the
specification (``timing.port`` in the sign-off limits) and the constraints
in each mode: the outside path may take the given share of the 1,000 ps
cycle, counted from the mean clock arrival at the block's registers. An input
may change at that arrival at the earliest (budget minimum 0 ps). The block
is closed against a BUFx2 driving every input and 10 fF on every output.

================================== ============= =============== ========
ports                              input (ps)    output (ps)     mode
================================== ============= =============== ========
``wt_``                            0 to 650      0 to 650        func
``corr_``                          0 to 450      0 to 450        func
``halo_in_``, ``halo_out_``        0 to 500      0 to 500        func
``feat_``, ``hid_``                0 to 400      0 to 400        func
``rst_n``, ``scan_en``             0 to 500                      both
``scan_in``, ``scan_out``          0 to 400      0 to 400        func
``scan_in``, ``scan_out``          0 to 4,000    0 to 4,000      shift
all functional ports               0 to 400      0 to 400        shift
                                   at least      at least
================================== ============= =============== ========

On the flat timing against these budgets every port meets setup and hold
at every corner (route-07b-signoff, de1a3d7). The block's worst setup path at
SS is internal, in ``u_mac_array/lane_slice[3]``, with 12.6 ps of slack,
and the worst output at SS (``halo_out_data[8]``) has 74.7 ps. At TT the
worst setup path is an input, ``wt_data[14]``, with 126.0 ps.

Read from the pin, the models in ``handoff/`` give these ranges over each
group (run views-03, route-07b's database). Setup and hold are counted from
the clock edge at the ``clk`` pin, and clock-to-output is at 10 fF. A
negative setup means that data may arrive after the edge at the pin,
because the registers see the clock some 560 ps later at SS.

=================== ================== ================== ================== ==================
ports               setup SS (ps)      hold SS (ps)       setup FF (ps)      hold FF (ps)
=================== ================== ================== ================== ==================
``wt_`` in          -283 to -252       376 to 397         -200 to -187       250 to 260
``corr_`` in        -316 to -80        386 to 432         -204 to -57        253 to 271
``halo_in_`` in     -262 to -174       341 to 420         -198 to -110       251 to 271
``halo_out_ready``  -139               403                -84                252
``feat_`` in        -276 to -27        367 to 401         -195 to -48        246 to 259
``hid_ready``       -52                391                -29                254
``rst_n``           -266               388                -188               249
``scan_in``         -291 to -247       374 to 410         -192 to -175       247 to 258
=================== ================== ================== ================== ==================

Clock-to-output is read from the same models at 10 fF outside, to which the
timer adds the pin's own capacitance (the wire inside the block, up to
46 fF on ``halo_out_data[52]``, route-01).

=================== ========================== ==========================
outputs             clock-to-output SS (ps)    clock-to-output FF (ps)
=================== ========================== ==========================
``wt_credit``       689                        402
``corr_ready``      765                        434
``halo_in_ready``   684                        385
``halo_out_``       820 to 932                 466 to 552
``feat_ready``      747                        423
``hid_``            701 to 771                 399 to 429
``scan_out``        695 to 791                 395 to 475
=================== ========================== ==========================

In a top-level session that clocks the block and its neighbours' registers
from one ideal net, the weight input misses hold by 183 ps at SS, because its
241 ps hold counts from the pin (run views-01, route-01's models, not
measured again). That is the block's insertion
showing, and it goes once the top's tree delivers ``clk`` to the pin early by
the insertion, as above.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the port and
passes a two-stage tree. Hold it low for at least 4 cycles. Its budget of
500 ps leaves half the cycle to the accelerator's reset distribution.

The interface specification (Reset) gives the cycles, counted from the
first cycle with ``rst_n`` low and the first with it high again, in which the
outputs fall, weight beats are dropped, the credit grant comes and
``feat_ready`` rises. Every clock gate is held open so that gated registers
see the reset. The reset empties the pipelines, the weight FIFO, the credit
counter and the packet decoders and clears the configuration registers, but
not the SRAMs. ``scan_en`` must be low throughout, because scan flops have
no reset of their own.

Weight credits
--------------

The source holds no credits after reset, spends one per beat and never holds
more than 16, the depth of the block's weight FIFO. The block's own part of
the loop is 3 cycles: a beat at the pins in cycle t is pushed into the FIFO
in cycle t + 1, can be popped in cycle t + 2, and its credit is at the pins in
cycle t + 3 at the earliest. In general a credit leaves within 3 cycles of
its pop. With 16 credits, one beat per cycle keeps flowing as long as the
rest of the loop (the broadcast stages to the block, the credit stages back
and the source's own register) takes at most 13 cycles. A longer loop costs
throughput but never a beat, since the source sends only with a credit. The
source needs no skid buffer of its own, because the block's FIFO is the
skid for the beats in flight.

All sixteen blocks must be reset together, and the broadcast and credit
stages between them and the source must be cleared by the same reset
(interface specification, Credit protocol). A block reset alone drops its
FIFO and its frame, and the shared stream cannot resume.

Scan
----

Every flop except the SRAM contents is on one of 8 chains. In
route-07b-signoff (de1a3d7) the 13,814 scan flops give 1,726 flops on chains
0 and 4 and 1,727 on each of the other six. Chain k runs from ``scan_in[k]``
to ``scan_out[k]``. The flops are split into eight stripes of equal count
from west to east, and each chain runs north through the west half of its
stripe and back south through the east half. The scan flops (SDFH) have only
an inverting output, so a chain of odd length inverts: ``scan_out[k]`` gives
the bit shifted into ``scan_in[k]`` L cycles earlier, inverted on chains 1,
2, 3, 5, 6 and 7. The order of the flops in each chain is listed by the flow
in ``build/flow/reports/place/scan_chains.csv`` (first and last flop) and
traced from the netlist by the scan shift check.

To shift, hold ``rst_n`` high, raise ``scan_en`` (it has the same 500 ps
budget as in the functional mode) and clock at up to 100 MHz, the shift
mode's period. ``scan_en`` also opens every clock gate through its test
enable. Capture is an ordinary functional cycle with ``scan_en`` low. The
shift mode's constraints leave ``scan_en`` free, so that shift cycles,
capture cycles at 100 MHz and the paths of ``scan_en`` itself to every SE
pin and every clock gate's test enable are all timed in that mode, and
capture at full speed is timed by the functional constraints. To leave shift mode, lower ``scan_en`` and
apply a reset before functional use, because shifting leaves every register
in an arbitrary state. In route-07b-signoff the trace and the shift of all
8 chains through the final netlist passed.

Power and IR drop
-----------------

Power is analysed at TT on the final netlist, with parasitics extracted
from the routes and the clock propagated through the tree. The activity
comes from the workload testbench, in its own windows: full load from 979
to 202,879 ns (full array use), partial load from 202,879 to 232,879 ns
(weight stream at one beat in three) and idle from 324,366 to 334,367 ns
(waiting on halos and correlation samples). ``scripts/power_ratio.sh``
traces each window in 4 spans, 4,800 cycles in all, with 100 % of the pins
annotated. The SRAMs are left out, and every figure is an estimate, because
the abstract SRAM model shapes the activity. The groups give dynamic power,
and the leakage is that of all cells (route-07b-signoff, de1a3d7):

============================== ========= ========= =========
figure (mW)                    full      partial   idle
============================== ========= ========= =========
standard cells                 19.963    8.909     2.704
clock                          5.130     2.775     1.704
clock above the gates          1.894     1.529     1.344
clock below the gates          3.223     1.232     0.346
gated registers                5.340     2.164     0.342
free-clock registers           0.424     0.406     0.375
combinational                  8.945     3.439     0.122
leakage                        0.140     0.141     0.177
============================== ========= ========= =========

Idle is 13.5 % and partial load 44.6 % of full load, against limits of 15 %
and 45 % (route-07b-signoff). 298 of 13,814 registers run on the free clock.
The figures per window of route-01, before the second level of clock gates,
were 19.28, 9.85 and 4.23 mW.

The SRAMs add 4 mW each on the abstract model, 32 mW for the eight in every
window, a fixed figure that does not follow the activity. Over the whole workload
the sign-off power check gives 77.2 mW, of which 55.1 mW is in the SRAMs
(the 4 mW each and the internal power of their Liberty view, not broken
down further), 6.2 mW in the clock network and 1.2 mW leakage
(route-07b-signoff, estimates). The static IR drop
at that power, with the grid fed over all its M9 straps, is 0.68 % (4.74 mV)
on ``VDD`` and 0.66 % (4.61 mV) on ``VSS`` (route-07b-signoff, estimates).
The drop per window and with the accelerator's real feed points has not been
measured. Leakage at SS was about 7 times that at TT (route-01, not measured
again).

Limits of use of the timing models
----------------------------------

The models in ``handoff/`` are route-07b's. Their comparison with the flat
timing of the same database and SPEF comes from run views-03. The other
figures were read from route-01's models and not measured again.

- The models cover the functional mode alone. ``scan_en`` was held at 0 when
  they were written, so it has no arc, and scan shift must be timed on the
  netlist with the SPEF and the shift constraints.
- Their arcs carry the block's own derates (5 % early and late, 10 % on the
  SRAMs). OpenROAD's ``write_timing_model`` sets the constraints' derates
  aside, so ``flow/scripts/views.tcl`` takes every setup, hold and
  clock-to-output value again from the timer with the derates in place and
  writes it into the model. Without that, the inputs' setup and hold were up
  to 45 ps optimistic at SS (run views-02). Derate the ``heron_gru``
  instance by 1.0 at the top, or the block is derated twice. Clock
  uncertainty is not included.
- Setup and hold are single numbers, for a sharp edge at the input pin and
  at the clock pin. Behind a BUFx2, the block's setup at SS is 5.9 to
  50.9 ps larger than the model's, and its hold 4.7 to 39.5 ps smaller
  (run views-03).
- Against the flat timing of the same layout, setup and hold agree to
  0.05 ps at SS and FF, and clock-to-output is 0.9 to 6.4 ps below the flat
  arrival (run views-03). The table's lumped load leaves out the delay of
  the outside 10 fF through a long output wire. Add 7 ps to each output's
  clock-to-output at the top for setup.
- Each output has one clock-to-output table, from the latest path, and it is
  used for hold at the top too. The earliest path is up to 135.6 ps shorter
  at SS (``halo_out_data[8]``) and 77.9 ps at FF (``halo_out_data[58]``,
  run views-03), so hold checks on the block's outputs are optimistic by
  that much.
- The derated values hold for the block's own constraints. A change of
  their derates needs ``make views`` again.
- The pins carry no slew or capacitance limits. Drive each input no weaker
  than a BUFx2 and load each output with at most 10 fF of outside load, as
  the block was closed.
- The model's area is the cell and SRAM area. Use the abstract for the
  outline.
- Internal paths are not in the models. They are met at sign-off, hold at FF
  by only 2.1 ps (route-07b-signoff).

Throughput
----------

The long testbench run on one full 32 x 24 tile (``scripts/bench_long.sh``,
test ``full``, RTL at commit 1b7f5f9, which is the frozen RTL of 196ac93)
takes 1,211,018 cycles of 1.0 ns for one frame of one iteration, with reset,
the frame load and the final hidden-state packet included. One iteration
therefore takes at most 1,211,018 cycles, or 1,577 cycles per pixel over the
tile's 768 pixels. The array alone needs 1,196,544 cycles per iteration at
full weight rate (1,558 per pixel), so loading, unloading and stalls add
1.2 %. The workload's own figure, measured between the starts of two
iterations of a 32 x 4 tile, is also 1,577 cycles per pixel
(route-07b-signoff, de1a3d7, as in route-01), against the specification's
limit of 1,600. The same long run at commit 17e631d, whose RTL has the
second level of clock gates (d9a1175), takes the same 1,211,018 cycles, so
the gating adds no cycle.

Open items and known weaknesses
-------------------------------

Route-07b-signoff (de1a3d7) ended in SIGNOFF PASS, with 29 checks passed and
an empty ``signoff/pending``. Route-07-signoff had left hold at FF 3.1 ps
short at 3 endpoints. Their launch registers were LVT scan flops behind RVT
buffers, and the threshold-voltage stage now slows such flops to RVT where
their setup allows (8 flops).

================================ ================== ==================
check                            route-07-signoff   route-07b-signoff
================================ ================== ==================
hold at FF                       -3.1 ps (3)        +2.1 ps
hold at TT                       +5.5 ps            +7.9 ps
setup at SS                      +12.6 ps           +12.6 ps
SS model's worst input offset    44.7 ps            0.0 ps (views-03)
================================ ================== ==================

Open: nothing. A ``make signoff`` from a clean checkout with an empty
build folder, at commit a71cb8e, ends in ``SIGNOFF PASS`` with every record
figure equal to those above (runs/clean-rebuild.rst).

Known weaknesses:

- Hold at FF is met by 2.1 ps. Flat timing at the top, with the top's own
  clock edge at ``clk``, can read hold inside the block a few ps worse.
- The SRAM clocks lead the register mean by 63.4 to 163.0 ps at SS,
  against the plan's 35 ps (route-07b-signoff).
- The port registers lie up to 40.4 ps from the register mean at SS, worst
  at ``u_halo``. That is within sign-off's 50 ps, but 56 of the 444 lie
  beyond the layout report's own limit of 30 ps (route-07b-signoff).
- The proof against the RTL leaves 54 of 43,781 compare points (the MAC
  lanes' adder sums) to 64 random runs of 20,000 cycles.
- The IR drop figure assumes the grid is fed over every M9 strap. The real
  bumps of the accelerator will give a larger drop.
- The SRAM view is one typical table used at every corner, so every figure
  through an SRAM is an estimate.
