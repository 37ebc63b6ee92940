Trial synthesis at 6, 7 and 8 lanes
===================================

We synthesized the RTL at ``COLUMNS`` 6, 7 and 8 with ``make synth-trials``
(ORFS, slow-corner libraries, LVT and RVT, ``-noabc`` and no adder map,
every module kept). The table by unit is runs/synth_trials.csv. The counts
are taken before the scan swap, repair and clock tree, so they include
ABC's buffers but no placement buffers.

============== ========= ========== ======== ============
``COLUMNS``    cells     area um2   flops    clock gates
============== ========= ========== ======== ============
6              85,314    10,317     11,218   178
7              91,048    11,066     11,937   197
8              95,374    11,681     12,656   216
============== ========= ========== ======== ============

At 8 lanes the block has 95,000 cells, close to twice the plan's 45,000 to
50,000 and inside the specification's limit of 100,000. Each lane adds
about 5,000 cells (3,900 in the MAC array, the rest in the result path,
write-back and collector), against the plan's 2,700.

Units against the plan at 8 lanes:

=============================== ========= ============ ================================
unit                            cells     plan         note
=============================== ========= ============ ================================
MAC array                       32,169    21,000       4,563 flops, 152 clock gates
write-back with combine         13,505    2,500        combine multipliers, 256-bit words
memory ports (8)                14,600    (sequencer)  2,048 flops of SRAM write data
stream out                      7,252     (sequencer)  hidden-state and halo reads
result path with requantizer    5,633     4,500
operand collector               8,323     8,000
decoders, FIFO and output ports 11,931    4,000        feature, correlation, halo
=============================== ========= ============ ================================

The outline is sized from the synthesized area, so the core grows with it:
at 8 lanes it is 307.8 x 205.2 um for 54 % utilization, against the plan's
289 x 193 um. The write-back and the port decoders are the largest
departures from the plan and should be looked at before the outline is
fixed.

Not checked here: timing of the trial netlists, and the count after hold
repair, which the plan asks for at the first clock tree run.
