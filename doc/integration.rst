Integrating sixteen Heron-GRU blocks
====================================

The accelerator places sixteen ``heron_gru`` macros in a 4 x 4 arrangement of
tiles. Each block refines one 32 x 24 tile of the eighth-resolution flow
field, so the sixteen tiles cover a 128 x 96 field. The blocks share one
clock, one reset and one weight stream, and talk to their neighbours only
through the halo ports. The port protocols are specified in
doc/interface.rst.

Clock and reset
---------------

All sixteen blocks and the weight source run on one clock at 1.0 GHz, and
``clk`` enters each block on its south edge. The port budgets count from the
mean clock arrival at each block's port registers, so the accelerator's
clock tree must deliver ``clk`` to every block with the same insertion delay
as the one that it assumed when it set the budgets.

The blocks and the weight source share one synchronous reset. Hold ``rst_n``
low for at least 4 cycles. A block that is reset alone drops its FIFO and its
frame, while the source and the other blocks go on, so the shared weight
stream cannot resume until the whole group is reset together.

Weight broadcast
----------------

One weight source feeds all sixteen blocks from the north, through a
broadcast tree that spans the accelerator. That tree is why the weight port's
budget is 650 ps in both directions. Its stages, and the credit stages back
to the source, are cleared by the blocks' reset (interface specification,
Credit protocol). The source keeps one credit count per block, starting at
zero after reset, and sends a beat only when every block holds a credit.
Each block grants 16 credits after reset and one more for each beat that it
pops, within 3 cycles of the pop, so a skid of 16 beats per block covers the
round trip.

Because every block consumes the same beat sequence and a FIFO holds at most
16 beats, no block runs more than 16 array cycles ahead of another. This keeps
the blocks in step through the halo exchanges and is relied on by the halo
network (below).

The stream follows the loop order of the interface specification and depends
on the tile geometry and iteration count, which are the same for all blocks
of a frame.

Correlation, features and hidden state
--------------------------------------

The correlation unit drives each block's ``corr_`` port from the west, one
packet per tile row and iteration. It may offer the next iteration's or the
next frame's rows at any time, and they wait at the port until the block's
encoder needs them.

The feature loader drives ``feat_`` from the south with each frame's
configuration, initial hidden state and context. Every block of a frame gets
the same configuration except for the border flags, which mark the sides of
the tile that lie on the frame's edge: west on the first column of tiles,
east on the last, north on the first row and south on the last.

The flow head takes each block's hidden state from ``hid_`` after every
iteration. It may stall the port, but a stall delays the block's next
horizontal pass, and through the shared weight stream every other block.

Halo network
------------

Each block sends its halo words on ``halo_out_`` and receives its neighbours'
on ``halo_in_``, both on the east edge. Every packet names the side of the
receiving tile in its header, so the network delivers it to the neighbour on
the opposite side of the sender without rewriting it: a packet naming side
east goes to the sender's west neighbour, and so on. The four inputs of a
block are merged onto its one ``halo_in_`` port in any order.

A block accepts halo words only during its own halo exchange, and the
weight stream keeps all blocks within 16 array cycles of each other, so a
block's ``halo_in_`` never holds words of two different passes at once. The
network must not reorder words of one sender across passes, and it needs no
buffering beyond one packet per link. Blocks at a frame border neither send
nor expect halo words on that side.

The table gives the halo traffic per pass for a full 32 x 24 tile with four
neighbours.

=============== ================================== ==================
pass            words sent and received            beats each way
=============== ================================== ==================
horizontal      64 channels x 2 sides x 2 bands    1,280
vertical        64 channels x 2 sides x 2 rows     1,280
=============== ================================== ==================

Placement of the macros
-----------------------

Each macro is a 1.5:1 rectangle with the weight port on its north edge, the
correlation port on the west, the halo ports on the east and the feature,
hidden-state, clock, reset and scan ports on the south. West and east pins
are on M6. Inside a block, signals use M1 to M7, and the power mesh reaches
M9, where the block's supply pins are.
