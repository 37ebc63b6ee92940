Heron-GRU plan and specification
================================

Heron-GRU is the recurrent update engine of the stereo and optical-flow
accelerator. The accelerator carries sixteen copies, and each refines one
32 x 24 tile of the eighth-resolution flow field for twelve iterations per
frame. An iteration runs a motion encoder (a 1x1 convolution with ReLU from 49
correlation samples and two flow components to 16 motion channels) and then a
separable convolutional GRU, first with 1x5 and then with 5x1 kernels, over 64
input channels (32 hidden, 16 motion, 16 context).

The block is one flat hard macro in ASAP7, closed at 1.0 GHz at SS (0.63 V,
100 C), with eight fakeram7_256x256 SRAMs. It was planned at about 50,000
standard cells and synthesizes to about 95,000 (see Size and ``COLUMNS``).
Everything seen at the ports (signals, packets, registers, reset, the credit
protocol and the order of shared accesses) is specified in doc/interface.rst.
This page covers the inside: units, schedule, memories, clocking, timing, the
floorplan and the power grid, with the sizes and margins derived.

Names
-----

================================ ==============================================
item                             name
================================ ==============================================
level, top module, sign-off      ``heron_gru``, one flat level
clock                            ``clk``
reset                            ``rst_n``, active low, synchronous
modes                            ``func`` (1.0 ns) and ``shift`` (10 ns, ``scan_en`` free)
size parameter                   ``COLUMNS``, default 8, legal 6 to 10
port prefixes                    ``wt_``, ``corr_``, ``halo_in_``, ``halo_out_``, ``feat_``, ``hid_``, ``scan_``
================================ ==============================================

Because ``heron_gru`` is one flat level, the timing that ``signoff`` reports is
the flat timing of the block. No hierarchy needs a timing view of its own.

Units
-----

============================ ============================================================ ==========
unit                         contents                                                     plan cells
============================ ============================================================ ==========
ports and packet decoding    five port interfaces with registered valid/ready, header     4,000
                             decoding on feature, correlation and halo ports,
                             configuration registers, 16 x 40 weight FIFO, credit return
operand collector            word select over the eight read buses, byte select with      8,000
                             halo merge, next-window registers
MAC array                    ``COLUMNS`` lanes x 5 signed 8x8 multipliers, five-product   21,000
                             sum, one-cycle 24-bit accumulate with clear, 8 accumulators
                             and a capture bank per lane, weight broadcast registers
requantizer                  one shared scale, shift, round and saturate, ReLU, sigmoid   4,500
                             and tanh tables, result buffer for 8 x ``COLUMNS`` values
combine and write-back       r*h, h + z(q - h), read-modify-write of 256-bit words        2,500
sequencer                    loop counters, SRAM addresses and slot arbitration, phases,  3,000
                             halo and hidden-state streaming, clock-gate enables
============================ ============================================================ ==========

Clock gates and setup repair add a few thousand cells, and hold repair on the
2,128 SRAM inputs more, unless the SRAMs are clocked early (see Timing).

Size and ``COLUMNS``
--------------------

The first synthesis (ORFS with Yosys and ABC at the WC corner, run record
runs/synth-01.rst) counted the cells of each unit at ``COLUMNS`` 6, 7 and 8.

================================ ========= ========= =========
unit                             6         7         8
================================ ========= ========= =========
MAC array                        24,355    28,382    32,169
SRAM input registers (8 ports)   14,600    14,600    14,600
write-back and combine           11,836    12,990    13,505
operand collector                8,064     8,184     8,323
streaming (hid and halo out)     7,630     7,720     7,252
result path and requantizer      4,968     5,295     5,633
port decoders, ports and FIFO    11,938    11,912    11,931
sequencer, phase and reset       1,923     1,965     1,961
total                            85,314    91,048    95,374
================================ ========= ========= =========

The plan's 50,000 cells was an estimate, and every candidate lies far above
it. Each lane costs about 5,000 cells, against 2,700 planned, and the logic
around the array (SRAM input registers, read-modify-write and streaming)
costs about twice the plan. ``COLUMNS`` stays at 8, because 6 and 7 stretch an
iteration to 6/4 and 5/4 of its length (about 2,340 and 1,950 cycles per
pixel), which breaks the specification's limit of 1,600 cycles per pixel,
and because 9 and 10 would buy no throughput (review finding R3). The planned
size is therefore corrected to about 95,000 cells (12,600 um2 of standard
cells), which is the figure that the floorplan below is sized from. Nothing
was added to reach a size.

Schedule and throughput
-----------------------

The MAC array has ``COLUMNS`` lanes of 5 taps. Each array cycle one weight beat
(five INT8 weights) is broadcast to every lane, and each lane adds the sum of
its five products to one of its 8 accumulators. A row is processed in
NG = ceil(W / ``COLUMNS``) groups of pixels. The loop nest of a conv layer for
one row is output block of 8 channels, pixel group, input channel (64), and
output channel within the block (8), so one input window of 5 x ``COLUMNS``
values is held for 8 cycles. A window needs at most five SRAM words, so no
SRAM is read in more than 5 cycles of 8.

For the full tile (W = 32, HT = 24) and ``COLUMNS`` 8, the array cycles per
iteration are:

======================================================== ============== ==========
phase                                                    cycles per row per tile
======================================================== ============== ==========
encoder: 2 blocks x 4 groups x 11 input blocks x 8       704            16,896
horizontal pass: 12 blocks x 4 groups x 64 x 8           24,576         589,824
vertical pass                                            24,576         589,824
total                                                                   1,196,544
======================================================== ============== ==========

That is 1,558 cycles per pixel. ``COLUMNS`` 6 and 7 take 6/4 and 5/4 as long.
On top come three fixed costs per iteration, measured with sources and sinks
that never stall (run sim-01):

- The first correlation row. The port takes four beats in five cycles (205
  beats in 253 cycles), so the encoder's first weight credit comes 267 to 269
  cycles after the row's first beat.
- The vertical halo exchange, 1,280 beats each way in 1,280 cycles on a tile
  with four neighbours, whatever its size.
- The horizontal halo exchange. ``halo_in_`` takes its 1,280 beats in 1,280
  cycles, but ``halo_out_`` needs 3,826 cycles for its 1,280 beats on a
  full tile (3,058 on a 6 x 17 tile, and 894 for the 640 beats of the
  32 x 4 workload tile). A column-halo word gathers two bytes from each of up to 16
  rows with one SRAM read per row, and the reads of the next word wait until
  the previous word has left the assembly register, so ``halo_out_`` sends
  about one beat in three cycles on a 24-row tile.

The write-back of a phase's last block overlaps the next phase and costs
nothing here. On a full tile the iteration takes 5,420 cycles more than the
array's 1,196,544, or 7.1 cycles per pixel. On the 32 x 4 tile of the
workload run the same costs add 2,476 cycles to the first iteration, or 19.3
cycles per pixel, which is why that run is held to the specification's limit
of 1,600 and not to 1,558.

Memories
--------

Every SRAM is a fakeram7_256x256 (256 words of 256 bits, one port, read data
one cycle after the address, no write mask), behind the wrapper
``heron_sram``. A word holds one row of one channel, 32 pixels of 8 bits.

====== ============================================================= ==========================
SRAM   contents                                                      address
====== ============================================================= ==========================
H0-H2  hidden state h, channel 0-31, row 0-23                        index = 24 channel + row,
                                                                     SRAM index / 256
F0-F2  motion m (feature channels 0-15) and context c (16-31)        as H
A      horizontal pass: column halos (channel, side, band) x 2 px    4 channel + 2 side + band
       vertical pass: row halos (channel, row -2, -1, HT, HT+1)      4 channel + 2 (side-2) + r
G      encoder: two correlation row buffers of 51 words              51 buffer + channel
       horizontal pass: g = r*h and z of the current row             channel, 32 + channel
       vertical pass: z of 3 rows and g of 5 rows in rings           32 (y mod 3) + channel,
                                                                     96 + 32 (y mod 5) + channel
====== ============================================================= ==========================

A channel's 24 rows can straddle two H or F SRAMs (channel 10 holds indices
240 to 263), so the collector selects the source SRAM for every word. A is
exactly full in both passes and G in the vertical pass. Anything added to them
needs a recount.

An input port never writes an SRAM that the running phase still reads:
``halo_in_ready`` is high only during a halo exchange, ``corr_ready`` only
while the current encoder needs rows, and ``feat_ready`` only between frames.
Write-back is in production order, and in ZR the four r blocks come before the
four z blocks, so Q(y) finds g complete more than 2,000 array cycles after
its last write. The bounds that keep every write-back write ahead of the
later reads of the same word, by windows and by the ``hid_`` and
``halo_out_`` streams, are given once, in the interface specification
(Shared memories and resources).

Clocks, reset, scan and gating
------------------------------

There is one clock, ``clk``. Scan shift uses the same port at 100 MHz with
``scan_en`` high. Flops use a synchronous reset, because ASAP7 has no scan
flop with an asynchronous reset. ``rst_n`` is registered at the port and
passes through a two-stage tree whose last stage is replicated for each unit.
The minimum reset length of 4 cycles covers the three-cycle tree with one
cycle of margin.

Full scan: every flop but the SRAMs' contents is on one of 8 chains. Synthesis
maps flops to DFFHQN, with DFFHQx4 on the don't-use list because it has no
scan twin. The scan stage swaps each DFFHQN for the SDFH of the same drive,
which also has only a QN output, and stitches the chains by placement. Scan
ports are declared in the RTL with the outputs tied low.

Clock gates are the kit's ICG cells behind ``heron_clock_gate``, with their
test enable on ``scan_en``. The wrapper holds the gate open while its local
reset is asserted, since synchronous-reset flops behind a closed gate would
never see their reset. Gating follows the work: each MAC lane (its weight and
operand registers, products, accumulators and capture bank), the requantizer,
the combine and write-back, each port's logic behind its edge registers, and
the sequencer's idle state have their own gates. From the weight FIFO inward,
enables are computed a cycle early and registered next to their gate.

Run route-01 showed that leaf gates alone leave the idle block at 21.9 % and
partial load at 51.1 % of full load. In idle, 2.8 of its 4.2 mW were the
clock network that never stops, that is the tree above the 236 leaf gates,
its 120 delay buffers and the 759 registers on the free clock. We therefore
added a second level of gates and moved most free-clock registers behind a
gate. No gate is deeper than two levels.

================================ ========================== ====================================
gate                             enable (a flop)            clocks
================================ ========================== ====================================
MAC issue root                   a beat issues next cycle   weight and operand gates of every
                                 (the FIFO pop request)     lane, the lanes' multiply valids
MAC product root                 issue root, one cycle      product gates, product valids
                                 later
MAC sum root                     product root, one cycle    sum gates, accumulate and capture
                                 later                      selects (128 flops)
MAC bank root                    sum root, one cycle later  the 128 accumulator and capture gates
input port data (3 ports)        the port's own ``ready``   the 64-bit pin data register
output port data (2 ports)       ``pin_valid | in_valid``   the 64-bit pin data register
================================ ========================== ====================================

Each MAC root opens in exactly the cycles in which its stage has work in
some lane, so at partial load (one beat in three) every MAC stage is clocked
one cycle in three. The lanes' stage valids and selects load only under
their own stage root and keep a stale value while it is closed. This is safe
because the next stage's root is then closed as well, and a stalled lane
therefore toggles neither its clocks nor its operands. An input port's data
register needs no clock while ``ready`` is low, because a beat captured then
is never pushed. An output port loads its pin data only from a beat in its
buffer or at its input, and the buffer holds beats only while the pins do.

The always-on domain keeps the edge capture of every valid and ready, the
weight port's data capture (a credit source may send in any cycle), the
reset tree, the enable registers of every gate, the block-end pipeline of
the MAC array and the sequencer's control registers. The clock tree builder
counts 299 registers and 85 gates on the free clock, against 759 and 236
before.

We compared the change with run route-01 on the clock-tree databases
(``6_cts.odb``), each simulated at gate level with the workload and read
with placement parasitics by ``scripts/power_ratio.sh`` (standard cells at
TT, estimates). On route-01's database this method gives the same ratios as
the routed block to 0.1 points (21.8 % and 51.1 %).

======================== ============ ============ ============ ============
group (mW)               partial,     partial,     idle,        idle,
                         route-01     this change  route-01     this change
======================== ============ ============ ============ ============
clock above the gates    3.17         2.21         3.17         2.03
clock below the gates    1.29         1.41         0.33         0.36
gated registers          2.26         2.34         0.25         0.34
free-clock registers     1.02         0.41         0.96         0.38
combinational            3.80         3.98         0.18         0.17
leakage                  0.09         0.10         0.10         0.11
total                    11.63        10.45        4.98         3.39
share of full load       51.1 %       45.6 %       21.8 %       14.8 %
======================== ============ ============ ============ ============

Full load stays at 22.9 mW, because its roots are open in most cycles. Idle
now meets its target with little margin, and partial load misses by 0.6
points. Two effects of the clock tree limit the gain. The tree builder
balances the free clock against the gated branches with delay buffers, and
the 123 of them on the free clock (of 151) still take 1.09 mW in every
cycle, half of what remains above the gates (route-01 had 120 taking
1.04 mW). The deeper gated
branches also raised the mean insertion at SS from 458 to 537 ps, and hold
repair inserted 10,317 buffers instead of 5,234, which adds about 0.2 mW of
combinational power at partial load.

Timing
------

Setup is closed at SS with 30 ps uncertainty and 5 % OCV, hold at SS and FF
with 10 ps. The fakeram view is one typical-only table used at every corner,
so it carries a 10 % derate, and every figure that rests on it is an
estimate.

========================================= =====================================================
path                                      plan
========================================= =====================================================
``wt_data`` to capture flop               650 ps budget leaves 350 ps, less 30 ps uncertainty and
                                          about 20 ps setup: no logic, flops at the north pins
weight broadcast to 5 x ``COLUMNS``       FIFO output register, then broadcast registers
multipliers                               replicated per lane
SRAM read to window                       218 ps clock-to-output (240 ps with the 10 % derate),
                                          register right after the word select
lane accumulate                           products registered, five-product sum registered,
                                          then the accumulator select and the 24-bit add with
                                          clear in one cycle
read buses into the collector             short and straight from the pin edges that face it
clock-gate enables                        registered next to the gate
SRAM inputs                               50 ps hold at every corner: SRAM clock pins about
                                          35 ps ahead of the flops that drive them at FF,
                                          which is 60 to 120 ps at SS (run route-01)
========================================= =====================================================

The lead is set at FF, where the SRAMs' fixed 50 ps of hold binds and the
flops' clock-to-output is shortest. The wire from the tree to an SRAM does not
speed up with the cells, so the same tap gives a larger lead at SS. The SRAM
clock plan trades 60 ps of the input paths (address and write data
from a flop, about 940 - 60 - 50 setup = 830 ps) for 60 ps more on the read
path (about 1,000 - 240 + 60 = 820 ps to the word-select register) and avoids
most of the hold buffers that the 2,128 SRAM inputs would otherwise need.
The port budgets count from the mean clock arrival, so the constraints are
read again once the tree is built and before timing repair. A BUFx4 in front
of the SRAM's 25 fF clock pin left the SRAM clock about 100 ps later after
global route than the tree stage had measured, and the reads of one SRAM
74.9 ps short (run cts-01). Behind a BUFx12f the global-route WNS was
-0.6 ps (run route-01).

Clock tree
~~~~~~~~~~

The SRAMs' clock pins are taken off the clock net first, so that the tree
builder gets only the registers and the 245 clock gates. It builds one
H-tree over the gates, one over the 299 registers on the free clock and one
below each gate. It then balances them with chains of BUFx12f delay
buffers against its own estimate of the gated branches' insertion. With
two levels of gates in the MAC array that estimate was about 140 ps too
long: the registers behind a single gate came up to 200 ps after those of
the MAC array (run cts-03). Every picosecond of skew between neighbouring
registers of different branches is paid in hold buffers on the scan paths,
and every picosecond above the longest gated path is a delay buffer that
runs on the free clock, idle or not.

The flow therefore reads the built tree branch by branch
(``flow/scripts/clock_tree_map.tcl``). It shortens the builder's chains,
taking out each delay buffer that drives only the next one, and then adds
BUFx2 stages at the head of every branch that is early against the 99 %
point of the register arrivals at SS, from the clock port down, as high in
the tree as the branch allows: ahead of a buffer, or behind a clock gate,
where the stages stop with the gate and end in a BUFx4 that drives the
gate's loads. A BUFx2 stage drives one input, so it costs far less than a
BUFx12f delay buffer, and a stage high in the tree serves many branches. The aims at the tree stage (placement
parasitics, M5 wire RC) leave room for what routing added in run route-01:

=============================== ============ ==============================================
figure                          aim          reason
=============================== ============ ==============================================
register insertion at SS        about 300 ps the longest gated path without delay buffers:
                                             clock port 78 ps, root buffer, four levels to
                                             a gate, the gate and two levels below it
register skew at SS             under 100 ps hold repair absorbs it with a fifth of route-01's
                                             5,234 buffers
port registers off the mean     30 ps        the specification's 50 ps at SS, TT and FF,
                                             less the 13 ps that routing added
clock-pin slew at TT            45 ps        the specification's 60 ps, less the 15 %
                                             that routing added
SRAM clock lead at FF           35 ps        the SRAMs' 50 ps of hold, as above
=============================== ============ ==============================================

Once the tree is balanced, the SRAM clock pins are hung on the ungated part
of the tree, never on a balancing stage, and so are the port registers on
the free clock that lie more than 25 ps from the mean. Each SRAM pin, and each group of up to 12 port
registers along an edge, gets a BUFx12f of its own, fed from the tap whose
measured arrival plus the buffer and the wire comes closest to the target.
The choice is repeated with the measured miss until every group is within
5 ps, and where no tap is late enough, BUFx2 stages go ahead of the buffer
(the east SRAMs of run route-01). Registers behind a gate are never moved,
so the gating is unchanged. A last balancing round follows the retaps.
Runs cts-02 and cts-03 give the figures of each try. In cts-03 the register
spread at SS fell from 207 to 62 ps (33 ps between the 1 % and 99 %
points), the port registers came within 11 ps of the mean at SS and FF, and
hold repair at the tree stage needed 707 buffers instead of route-02's
7,138. The mean insertion at SS is 541 ps, above the aim of about 300 ps:
the MAC array's two levels of gates set it.

Routed on the layers that the global router gives them, the long clock
wires to the edges (the halo port, the SRAM ports' data gates) are slower
than M5's wire RC, and the spread at FF grew from 46 to about 100 ps at
global route (run route-03). The global route stage therefore runs the same
balancing once more on the router's parasitics, each round legalized and
routed incrementally, before any repair (``flow/scripts/clock_rebalance.tcl``),
and reads the constraints again so that the port budgets count from the
register nearest the mean on those parasitics. In run route-04 this closed
the spread between the 1 % and 99 % points at SS from 81 to 28 ps with 553
stages; the full spread stays at 103 ps at SS and 74 ps at FF, set by a
few early registers that no stage at a branch's head reaches (not yet
traced to their leaves), and the mean insertion at SS rose to 616 ps. Hold repair at global route runs on the router's
parasitics read back from SPEF over a placement estimate, so that new
buffers are routed together after the repair rather than one at a time
(4 minutes instead of about 45 in route-04).

Entry check for detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After global route, one session a corner measures the clock on the
router's parasitics at SS, TT and FF (``make grt-check``,
``flow/scripts/grt_check.tcl``) against these aims, which are tighter
than the sign-off limits (``flow/settings_route.tcl``):

=============================== ======================================
figure                          aim
=============================== ======================================
register skew at SS             under 100 ps
port registers off the mean     30 ps at SS, TT and FF
clock-pin slew at TT            45 ps
SRAM clock lead, per SRAM       at least 35 ps at FF, at most 120 ps
                                at SS
=============================== ======================================

On its global route the tree above misses nine rows (run rebuild-02):
register skew 166.4 ps at SS; port registers 67.1, 50.2 and 41.0 ps off
the mean at SS, TT and FF; clock-pin slew 83.3 ps at TT; the SRAM leads of
g_memory[0] and g_memory[2] at SS (145.7 and 120.9 ps) and of g_memory[5]
and g_memory[6] at FF (32.8 and 31.7 ps).
``make route`` lists each missed row and goes on to detailed routing,
since the touch-up ECO mends the clock-pin slew and the port registers
after routing, and the timing ECOs close setup and hold with the skew and
the SRAM leads as they are (run rebuild-02 at sign-off: clock-pin slew
43.3 ps at TT, port registers 40.4 ps from the mean at SS, setup +12.6 ps
at SS, hold +2.1 ps at FF); ``make signoff``
lists them again in its summary, and ``make grt-check`` fails on them. A
session that fails, or a corner without rows, stops the flow.

Clock tree planned for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow does not build this tree. In run route-08 its east-edge branches
came about 145 ps after the register mean on the router's parasitics, so
the register skew at SS would stay near 175 ps, and no global route of it
has passed the entry check.

Release 1.0's tree reached its registers 560 ps after the clock pin at SS
on average, with 155 ps between the first and the last, and it ran 1.34 mW
at idle above the gates, a quarter of that in the builder's delay buffers
(run power-03). Removing the MAC array's root gates would cost about
0.55 mW in every cycle, so both levels of gates stay, and the path to
them gets shorter instead:

- Each root gate is cloned once for each group of its gates (four
  groups) and once for each group of the registers it clocks itself (two
  groups), from the same enable, test enable and clock, and placed at the
  group's centre.
- A buffer at the south clock pin drives the builder's tree, and a second
  one drives four root-gate drivers, each at the centre of a group of root
  gates. No other load hangs on these nets.
- The builder does no latency balancing of its own (``-no_insertion_delay``).
- A gate on the ungated tree moves to the earliest ungated net that passes
  within 25 um of it, at most three gates a net. Gates behind another gate
  never move.
- Registers that share an ungated net with gates get a BUFx4 of their own,
  so that a balancing stage can delay them without delaying the gates.
- The tree stage balances to the 99 % point of the register arrivals at SS
  as before, and the rebalance at global route raises the early branches
  only to the register mean, so that the SRAM clocks and the port
  registers keep the offsets they were hung at.
- The entry check above holds the figures below.

The insertion aim comes from the two-level path with the stage delays that
a BUFx12f and an ICGx1 show at SS on placement parasitics:

=============================== ======== =======================================
stage                           SS (ps)  reason
=============================== ======== =======================================
pin and trunk buffer            50       the port's driver into two buffer
                                         inputs at the pin, then 35 fF of trunk
root-gate driver                40       a BUFx12f into four root gates
root gate                       40       an ICGx1 into one buffer
one buffer below it             30       up to eight lane gates within 40 um
lane gate                       40       an ICGx1 into one buffer
two buffers and the leaf wire   100      up to 85 registers
total, the insertion aim        300
=============================== ======== =======================================

=============================== ============ ==============================================
figure                          aim          checked
=============================== ============ ==============================================
register insertion at SS        about 300 ps at the tree stage
register skew at SS             under 100 ps entry check and sign-off
port registers off the mean     30 ps        entry check at SS, TT and FF
clock-pin slew at TT            45 ps        entry check
SRAM clock lead                 at least     entry check, per SRAM
                                35 ps at FF,
                                at most
                                120 ps at SS
=============================== ============ ==============================================

SLVT cells are kept to at most 32 % of all cells, by mapping with LVT and RVT
and leaving SLVT to repair.

Floorplan
---------

The die is a rectangle 1.5 wide to 1 high, sized for 54 % utilization. With
about 12,600 um2 of standard cells (95,000 cells at ``COLUMNS`` 8) and
8 x 33.25 x 84 um = 22,344 um2 of SRAM, the core is
(12,600 + 22,344) / 0.54 = 64,700 um2, about 312 x 208 um. The flow sizes it
from the synthesized area (11,681 um2 before scan) to 307.8 x 205.2 um (run
place-01). The plan's first estimate (7,700 um2, 289 x 193 um) was too
small. The flow computes the
outline from the synthesized area, and the outline is fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 196ac93, the last commit that changed ``rtl/``.
From here on an RTL change needs a reason from a report, a review finding or a
failing test. At freeze the synthesized standard-cell area is 12,007 um2
(96,620 cells at ``COLUMNS`` 8, clock gates included, before scan), so 54 %
utilization at 1.5 : 1 gives a core of 309.04 x 206.01 um and, with the
margins of 3.24 um and 2.16 um, a die of 315.52 x 210.33 um. That outline is
the one to fix as the die-area limit.

::

            north: wt_ (centre)
   +----------------------------------------------------+
   | H2 |strip| H0 |  weight FIFO, broadcast   | F0 |strip| F2 |
   | MY |     | MY |  MAC array (lanes W to E) | R0 |     | R0 |
   |----|     |----|  operand collector        |----|     |----|
   | G  |     | H1 |  requantizer, combine     | F1 |     | A  |
   | MY |     | MY |  sequencer                | R0 |     | R0 |
   +----------------------------------------------------+
   west: corr_     south: feat_, hid_, scan_, clk, rst_n     east: halo_

The SRAMs stand in four columns of two, 168 um high, with their pins toward
the centre: the west columns mirrored (pins east), the east columns
unmirrored (pins west). The outer columns sit flush with the core edge, and a
logic strip of about 25 um lies between each outer column's pins and the
inner column's back, which leaves about 308 - 4 x 33.25 - 2 x 25 = 125 um for
the centre. Buses from the strips cross the inner columns on M6, since the
SRAMs block only M1 to M4. G sits next to the correlation port and A next to
the halo port. West and east pins are on M6, above the SRAMs' obstructions,
with a few um between die and core edge, because a pin on M4 in front of a
flush SRAM column has no way in. Signals stay on M1 to M7.

Power grid
----------

The grid is a mesh up to M9, fed at the block's top-layer pins, with M1
rails, and straps on the upper layers that cross the SRAMs. It is sized for
the specification's 3 % static drop per rail at 4 mW per SRAM.

Verification
------------

The reference model and the testbench are described in doc/verification.rst,
and the findings of the design review with their tests in
doc/design_review.rst.
