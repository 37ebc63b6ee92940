Run sim-01: port timing and SRAM order of the frozen RTL
========================================================

A simulation of the RTL at 12fef28 against the interface specification and
the reference model found the block right in every beat, but found several
statements of the documents false of it or open to two readings: the halo
exchange and first-row figures of the plan, the reason given for write-back
coming before later reads, when a halo exchange and a ``hid_`` packet start,
the reset cycles, the weight stages at a group reset, and ``feat_ready``
within and after a load. We measured each of them again before correcting
the documents, and this record gives the figures that the documents now
quote. Nothing in the RTL, constraints, flow or tests was changed.

We ran the long testbench's nine cases (``workload``, ``config``,
``borders``, ``stalls``, ``reset``, ``ties``, ``halo_order``, ``long`` and
``full``) in Verilator 5.046 on the RTL at 12fef28, with a scratch module
bound into ``heron_gru`` and each ``heron_memory_port`` that logs every port
beat, the level of every ready, valid and ``wt_credit``, every weight FIFO
push and pop, the phase register, and every SRAM access by requester
(window read, write-back read or write, port read or write). The same runs
were repeated at ``COLUMNS`` 6, 7, 9 and 10, with a copy of the testbench
whose ``COLUMNS`` was changed to match. All 45 runs ended in BENCH PASS. The
bound module and the scripts that read its logs were not kept, so the
figures below are this run's and can be drawn again only by logging the same
events. The bench's sources offer a beat as soon as the protocol allows and
its sinks never stall, except in ``stalls`` and in the workload's partial
and idle phases.

Schedule on a full tile
-----------------------

From test ``full`` (32 x 24, one iteration, four neighbours, ``COLUMNS``
8). Cycles are counted from the first to the last beat of a port, or over a
value of the phase register::

    ENC  5776-22941  pops 16896  lastpop 22939  lastW +83   hi_rdy +4  ho_val +23
    HX  22941-26788  halo_in 1280 beats in 1280 | halo_out 1280 beats in 3826
    HP  26788-616620 pops 589824 lastpop 616618 lastW +116  hi_rdy +4  ho_val +8
    VX 616620-617906 halo_in 1280 beats in 1280 | halo_out 1280 beats in 1280
    VP 617906-1207740 pops 589824 lastpop 1207738 lastW +116 hid_val +8
    encoder: first corr beat 5778, first row 205 beats in 253, first wt_credit rise +267

=================================== ============ ==========================================
item                                plan before  sim-01
=================================== ============ ==========================================
horizontal exchange, ``halo_in_``   about 1,300  1,280 beats in 1,280 cycles
horizontal exchange, ``halo_out_``  about 1,300  1,280 beats in 3,826 cycles (phase 3,847)
vertical exchange                   about 1,300  1,280 beats in 1,280 cycles (phase 1,286)
first correlation row               about 210    267 cycles to the first credit (269 in
                                                 a frame's second iteration)
write-back drain                    under 200    none (overlaps the next phase)
fixed cost per full-tile pixel      about 4      7.1 (5,420 cycles)
fixed cost per workload pixel       about 20     19.3 (2,476 cycles, first iteration)
=================================== ============ ==========================================

The 5,420 cycles are 269 cycles of the encoder without a pop, 3,847 and
1,286 in the two exchanges, and 18 cycles of the two passes without a pop.
``halo_out_`` gives 3,058 cycles for 1,280 beats on the 6 x 17 tile of
``config`` and 894 cycles for 640 beats on the 32 x 4 workload tile. The
stream reads one row per SRAM access to build a column-halo word, and
``heron_stream_out`` starts the next word's reads only when the previous word
has left the assembly register, so a 16-row band costs about 15 cycles for 5
beats. The frame takes 1,210,815 cycles from the first cycle with ``rst_n``
high to the last ``hid_`` beat, and the feature load takes 4,613 beats
in 5,761 cycles, four beats in five cycles.

Write-back against later reads
------------------------------

A phase ends two cycles after its last weight pop whenever the blocks before
the last one are written back by then: ``heron_issue_control`` registers
``block_issued`` one cycle after the block's last pop, so the phase
control's drain test can pass before the last block is counted. The last
block is then written back while the next phase runs. Its rows are written
12 cycles apart, the first about 30 cycles after the pop:

======= ========================= ============================ ====================
COLUMNS last write after the pop  nearest read of such a word  write to read, least
======= ========================= ============================ ====================
6       114                       200                          142
7       115                       200                          141
8       116                       200                          140
9       117                       200                          139
10      118                       200                          138
======= ========================= ============================ ====================

The nearest reads are the ``hid_`` packet of a 2 x 2 frame reading h channel
24 of row 1 (``config`` and ``ties``), and the vertical pass's first window of
a 10 x 3 frame with north and south borders reading the same channel of row
2 (``borders``, 202 cycles). The least gap between a write and the read of
its word is at channel 31, the last row written. The old reason (every
layer written within 512 cycles of its last MAC cycle) would not have
ordered the case of a 2-row tile with north and south borders, where the
vertical pass reads channel 24 about 192 array cycles after the horizontal
pass's last pop.

One port write meets write-back. The vertical pass's last rows read z from
G words 0 to 95, which also hold the correlation row buffers, and the next
encoder's first row is written there while the drain runs. On the workload
tile (HT 4, so the last row's z sits at words 24 to 31) the z reads came at
+23 to +107 cycles after the last pop and the row's writes of the same
words at +133 to +168, at least 59 cycles later (``COLUMNS`` 10; 61 at
``COLUMNS`` 8). The interface specification now states this case as well.

At ``COLUMNS`` 9 and 10 the encoder phase waited for its write-back (the
horizontal exchange started 94 and 102 cycles after the last pop), because
the block before the last one was not yet written back when the last one was
popped.

Ports around reset and between packets
--------------------------------------

In test ``reset`` (ten resets of 4 cycles in mid-frame, at every port), with
L the first cycle with ``rst_n`` low and H the first with it high again: in
cycle L+3 ``wt_credit``, ``feat_ready``, ``corr_ready``, ``halo_in_ready``,
``halo_out_valid`` and ``hid_valid`` were seen high, each at some reset.
No ready, valid or ``wt_credit`` was high from L+4 to H+4. The grant was high
from H+5 for 16 cycles, and ``feat_ready`` rose in H+5, at every reset and
every ``COLUMNS``. The bench's source sends no weight beat before it holds a
credit, so the weight beats at H+2 and H+3 were not seen at the pins. Their
fate is read from ``heron_weight_fifo``: a beat captured at the pins is
pushed only when ``reset_delayed`` is low, which it is from H+4, so a beat
at the pins in H+2 is dropped and one in H+3 is taken.

In every run, ``halo_in_ready`` rose 4 cycles and ``halo_out_valid`` 8 to 23
cycles after the last weight pop of the encoder or horizontal pass (the
column halo's first word takes longer on a taller tile). ``hid_valid`` rose
8 cycles after the vertical pass's last pop, without waiting for the next
iteration's correlation rows, and ``feat_ready`` rose in the fourth cycle
after the frame's last ``hid_`` beat.

Not checked
-----------

The weight broadcast at a group reset was not simulated, because the bench
has no broadcast stages. Its rule is read from the FIFO's drop window. The
figures of the earlier simulation differ from these by a few cycles (for
example 3,845 against 3,826 cycles for the horizontal ``halo_out_``),
because that bench counted from other events. Its bound of 116 cycles on the
write-back after the last pop holds at ``COLUMNS`` 8 but is 118 at 10.

Noticed and not changed
-----------------------

The opening comment of ``heron_phase_control.sv`` says that a computing phase
ends only when every block it issued has been written back. That is false of
the block, as above. The RTL stays frozen, so the comment is left as it is.
The order of write-back against the next phase's reads now rests on the
cycle bounds in the interface specification, with 82 cycles of margin for
the reads and 59 for the correlation port's writes, and not on a handshake.
