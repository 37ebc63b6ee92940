Heron-GRU interface
===================

This page gives everything that can be seen at the ports of ``heron_gru``:
the signals, the packet formats, the configuration registers, the order in
which the block consumes and produces data, reset, and what happens where two
requests meet on one memory or resource. A testbench written from this page
and the reference model (``model/heron_model.py``) must be able to check every
output beat.

The block refines one tile of W x HT pixels (at most 32 x 24) of the flow
field's hidden state for a number of iterations per frame. Values are INT8
unless said otherwise. A *word* is one row of one channel: 32 pixels of
8 bits, 256 bits. Pixel x of a word is byte x (bits 8x+7 to 8x).

Ports
-----

All ports are synchronous to the rising edge of ``clk`` and registered at the
block edge. ``COLUMNS`` is the number of MAC lanes (default 8). ``SCAN_CHAINS``
is 8.

===================== ====== ====== =================================================
port                  dir    width  function
===================== ====== ====== =================================================
``clk``               in     1      the only clock, 1.0 GHz in mode ``func``
``rst_n``             in     1      synchronous reset, active low
``wt_data``           in     40     weight beat: five INT8 weights
``wt_valid``          in     1      a beat is on ``wt_data`` this cycle
``wt_credit``         out    1      one credit returned in each cycle it is high
``corr_data``         in     64     correlation and flow samples
``corr_valid``        in     1      beat offered
``corr_ready``        out    1      beat accepted where valid and ready are both high
``halo_in_data``      in     64     halo words from the four neighbours
``halo_in_valid``     in     1
``halo_in_ready``     out    1
``halo_out_data``     out    64     halo words for the four neighbours
``halo_out_valid``    out    1
``halo_out_ready``    in     1
``feat_data``         in     64     configuration, initial hidden state and context
``feat_valid``        in     1
``feat_ready``        out    1
``hid_data``          out    64     hidden state after each iteration
``hid_valid``         out    1
``hid_ready``         in     1
``scan_en``           in     1      scan shift enable, low in mode ``func``
``scan_in``           in     8      scan chain inputs
``scan_out``          out    8      scan chain outputs, tied low in the RTL
===================== ====== ====== =================================================

Valid/ready ports follow the usual rule: a beat moves in every cycle in which
valid and ready are both high. A source must hold a beat and its valid until it
moves. The block never withdraws ``hid_valid`` or ``halo_out_valid`` or changes
the data before the beat moves. The block may raise and lower a ready at any
time, and a source may not wait for ready before raising valid.

A 256-bit word travels as four beats, lowest pixels first: beat b carries
pixels 8b to 8b+7, pixel 8b+j in bits 8j+7 to 8j.

Packet headers
--------------

The feature, correlation, halo and hidden-state ports carry packets. Each
packet starts with one header beat. Bits 63 to 56 of a header hold the packet
type, and the other fields are given with each type below. Bits not named are
sent as zero and ignored on receipt.

==== ========================= =========== =========================================
type name                      port        body
==== ========================= =========== =========================================
0x10 configuration             feat        2 beats
0x11 initial hidden state      feat        32 x HT words
0x12 context                   feat        16 x HT words
0x20 column halo               halo        1 word
0x21 row halo                  halo        1 word
0x30 correlation row           corr        51 words
0x40 hidden state              hid         32 x HT words
==== ========================= =========== =========================================

The block does not check packet types on its inputs. It takes packets in the
order that this page gives, and a packet out of that order is outside the
protocol.

Configuration registers
-----------------------

The configuration packet leads every frame. Its header beat and two body beats
load these registers, which hold their values until the next configuration
packet or a reset.

============ ========= ============== ===============================================
register     beat      bits           meaning
============ ========= ============== ===============================================
WIDTH        header    5:0            tile width W, 2 to 32
HEIGHT       header    12:8           tile height HT, 2 to 24
BORDER       header    19:16          frame border flags: west, east, north, south
ITERATIONS   header    27:24          iterations per frame, 1 to 15
SCALE[l]     body 0    8l+7:8l        requantizer scale of layer l (unsigned)
SHIFT[l]     body 1    8l+4:8l        requantizer right shift of layer l, 0 to 31
============ ========= ============== ===============================================

The layers are numbered 0 (encoder), 1 to 3 (z, r and q of the horizontal
pass) and 4 to 6 (z, r and q of the vertical pass). Values outside the stated
ranges are not supported. After a reset every register reads zero, and a frame
can start only after a configuration packet.

Frame load
----------

A frame starts with its load on the feature port, in this order: the
configuration packet, the initial hidden state, and the context. The hidden
state packet holds channel 0 rows 0 to HT-1, then channel 1, and so on to
channel 31. The context packet holds context channels 0 to 15 in the same
order. Bytes for pixels x >= W are stored as sent. The first iteration starts
once the last context beat has been accepted.

``feat_ready`` is high only between frames: from the end of reset (see
Reset) until the last beat of the context packet, and again from the fourth
cycle after the last ``hid_`` beat of the frame has moved. Within that window
it may be low between beats (the port takes four beats in five cycles). It is
low while any iteration of the frame is running, so a load for the next frame
waits at the port and never overwrites the hidden state or context that the
running frame still reads.

What one iteration computes
---------------------------

Each iteration runs the motion encoder and then the convolutional GRU twice,
first with 1x5 kernels (the horizontal pass) and then with 5x1 kernels (the
vertical pass). All layers are without bias. Arithmetic is exact integer
arithmetic, and the reference model defines every bit.

Encoder. For each pixel, m[o] = ReLU(RQ_0(sum over i < 51 of we[o][i] x e[i]))
for o < 16, where e[0..48] are the correlation samples and e[49], e[50] the two
flow components of that pixel.

Each pass uses 64 input channels at each pixel: hidden state h (channels 0 to
31), motion m (32 to 47) and context c (48 to 63). With the horizontal pass's
offsets d = k - 2 taken along x, and the vertical pass's along y:

- z[o] = SIG(RQ_z(sum over i, k of wz[o][i][k] x in[i](p + d))), o < 32
- r[o] = SIG(RQ_r(sum over i, k of wr[o][i][k] x in[i](p + d)))
- g[o] = RMUL(r[o], h[o])  (the gated hidden state r*h)
- q[o] = TANH(RQ_q(sum over i, k of wq[o][i][k] x in'[i](p + d))), where in'
  holds g in channels 0 to 31 in place of h
- h[o] = COMBINE(h[o], z[o], q[o])

The accumulator is 24 bits wide and cannot overflow: 320 products of at most
2^14 give at most 5,242,880.

RQ_l(a), requantization with layer l's scale s and shift n:
t = a x s (exact), then t is divided by 2^n and rounded half away from zero,
then saturated to -128..127. With n = 0 no rounding takes place.

SIG(y) and TANH(y) are 16-segment piecewise-linear tables on the INT8 value y.
The segment is k = floor(y / 16), -8 to 7, and the offset is f = y - 16k, 0 to
15. The result is B[k] + floor((S[k] x f + 8) / 16). SIG gives z and r in
unsigned Q0.8 (0 to 255 stands for 0 to 255/256), with the input read as y/16.
TANH gives q in signed Q0.7, with the input read as y/32. The tables are fixed
in the model:

=== ====== ====== ======= ======
k   SIG B  SIG S  TANH B  TANH S
=== ====== ====== ======= ======
-8  0      0      -128    0     
-7  0      1      -128    1     
-6  1      1      -127    1     
-5  2      3      -126    3     
-4  5      7      -123    7     
-3  12     19     -116    19    
-2  31     38     -97     38    
-1  69     59     -59     59    
0   128    59     0       59    
1   187    38     59      38    
2   225    19     97      19    
3   244    7      116     7     
4   251    3      123     3     
5   254    1      126     1     
6   255    0      127     0     
7   255    0      127     0     
=== ====== ====== ======= ======

B[k] is 256 sigmoid(k) (SIG) or 128 tanh(k/2) (TANH), rounded to the nearest
integer and clamped to the output range, and S[k] = B[k+1] - B[k], with
B[8] taken the same way. The model holds the table as constants and checks it
against this rule.

RMUL(r, h) = r x h / 256 rounded half away from zero. COMBINE(h, z, q) =
(256 h + z (q - h)) / 256, formed at full width and rounded once, half away
from zero. For example h = 10, q = 9, z = 128 gives 2432 / 256 = 9.5 and so 10,
and h = -10, q = -9, z = 128 gives -10. Both results always fit in INT8.

Tile seams and frame borders
----------------------------

The 1x5 and 5x1 kernels read two pixels beyond the tile. Values outside the
tile are taken as follows, for each of the four sides:

- h, m and c: the neighbour's values, received on ``halo_in_`` before each
  pass, or zero where the side is a frame border (BORDER bit set).
- g (r*h): always zero, at seams and borders alike.

The second rule is the only place where a tiled frame differs from one
computation over the whole frame, because exchanging g would need a halo
exchange inside every row. The model computes both and the difference is
expected.

The horizontal pass's halo holds columns -2, -1 (west) and W, W+1 (east) of
rows 0 to HT-1, taken after the neighbour's previous vertical pass (or frame
load) and encoder. The vertical pass's halo holds rows -2, -1 (north) and HT,
HT+1 (south) of columns 0 to W-1, taken after the neighbour's horizontal pass.
The separable kernels need no corner pixels.

Iteration order
---------------

Each iteration goes through these phases, and all sixteen blocks of a frame
follow the same phases because they share one weight stream.

1. Encoder, rows 0 to HT-1. It waits for each row's correlation packet. The
   previous iteration's hidden state may still be leaving on ``hid_`` (see
   Hidden-state port).
2. Horizontal halo exchange: the block sends its column halos on
   ``halo_out_`` and accepts the neighbours' on ``halo_in_``, in parallel. It
   starts once the encoder's last weight beat has been popped and the
   previous ``hid_`` packet is complete.
3. Horizontal pass: for each row y, ZR(y) then Q(y).
4. Vertical halo exchange, as in step 2 with row halos. It starts once the
   horizontal pass's last weight beat has been popped.
5. Vertical pass: ZR(0), ZR(1), ZR(2), Q(0), ZR(3), Q(1), and so on, ZR two
   rows ahead of Q, ending with Q(HT-3), Q(HT-2), Q(HT-1).
6. After the last iteration the block sends the final hidden state on
   ``hid_`` and then raises ``feat_ready`` for the next frame.

ZR(y) computes r and then z for row y, and Q(y) computes q and the combine for
row y. Q(y) of the vertical pass reads g of rows y-2 to y+2 and replaces h of
row y, which no later ZR reads.

Weight stream
-------------

The weight port carries the layers' weights in the exact order in which the
MAC array uses them, one beat per array cycle, with no header. A beat holds
five INT8 weights, weight t in bits 8t+7 to 8t. The stream for one iteration
is, with NG = ceil(W / COLUMNS) pixel groups per row:

- Encoder, for each row y: for ob in 0..1, for group 0..NG-1, for ib in 0..10,
  for o in 0..7: weights we[8ob+o][5ib+t], t = 0..4. In block ib = 10 only t = 0
  (input 50) is used, and the four other weights are ignored.
- ZR(y): for ob in 0..7, for group, for i in 0..63, for o in 0..7: the five
  taps t = 0..4 of output channel 8ob+o and input channel i. Output channels 0
  to 31 are r and 32 to 63 are z, so the r blocks come first.
- Q(y): for ob in 0..3, for group, for i, for o: the taps of q.

The rows follow the iteration order above, so a stream depends on W, HT and
the iteration count, and every block of a frame gets the same stream. The
array takes the next beat only when its operands are ready. It may therefore
stall, and the source sees only the credits.

Cycles per iteration at full weight rate (array cycles alone):

=========== ======================== ========================= ==================
COLUMNS     encoder per row          ZR + Q per row and pass   per tile (32 x 24)
=========== ======================== ========================= ==================
6           1,056                    36,864                    1,794,816
7           880                      30,720                    1,495,680
8 to 10     704                      24,576                    1,196,544
=========== ======================== ========================= ==================

Credit protocol
---------------

The weight source may send a beat only when it holds a credit, and uses one
credit for each beat. It holds no credits after reset. Once the block's weight
FIFO is out of reset, the block raises ``wt_credit`` for 16 cycles in a row,
granting the FIFO's depth. After that it raises ``wt_credit`` for one cycle for
each beat that the array pops from the FIFO, in the third cycle after the pop
at the latest. A pop in cycle t gives ``wt_credit`` high in cycle t+1. The
source then never holds more than 16 credits, and once the block stops
consuming (for example while it waits on halos) the source's count returns to
16 within 3 cycles of the last pop.

All sixteen blocks and the weight source share one reset. The broadcast and
credit stages between the source and the blocks are cleared by the same
reset, so that no beat sent before it reaches ``wt_data`` after cycle H+2,
and no credit given before it reaches the source after the source leaves
reset (cycles as in Reset). A reset of one block alone empties its FIFO and
takes it back to the start of a frame, while the source and the other blocks
go on. The shared stream then cannot resume until the group is reset
together.

Correlation port
----------------

For each iteration and each row y in order 0 to HT-1, the correlation source
sends one packet: a header with the row number in bits 4:0 (not checked)
followed by 51 words, correlation channels 0 to 48 and then the flow
components dx and dy, each word as four beats. Bytes for x >= W are ignored.

``corr_ready`` is high only while the current iteration's encoder still needs
rows and one of its two row buffers is free. After the block has accepted the
last row of an iteration, ``corr_ready`` stays low until the next iteration's
encoder starts, so samples for the next iteration or frame wait at the port
and never overwrite the gated state that the passes keep in the same memory.

Halo ports
----------

Each halo packet carries one word. The header fields name where the word
belongs in the *receiving* tile:

========== ===========================================================
bits       field
========== ===========================================================
63:56      type: 0x20 column halo, 0x21 row halo
13:8       channel, 0 to 63 (h 0-31, m 32-47, c 48-63)
4          column halo: band (rows 0-15 or 16-31); row halo: index r
1:0        side of the receiving tile: 0 west, 1 east, 2 north, 3 south
========== ===========================================================

Column halo word: byte 2j+p holds row 16 x band + j and halo column p, where
p = 0 is column -2 (west side) or W (east side), and p = 1 is column -1 or
W+1. Bytes for rows >= HT are zero. Row halo word: row -2 + r (north) or HT + r
(south), pixels as in any word, bytes for x >= W zero.

The block sends, for each side that is not a frame border, in this order:

- before the horizontal pass, for channel 0 to 63, for the west side and then
  the east side, for each band 0 to ceil(HT/16)-1: a column halo. The word for
  the west neighbour holds this tile's columns 0 and 1 and names side east; the
  word for the east neighbour holds columns W-2 and W-1 and names side west.
- before the vertical pass, for channel 0 to 63, for the north side and then
  the south side, for r = 0 and 1: a row halo. The north neighbour gets rows r
  (naming side south), and the south neighbour rows HT-2+r (naming side north).

So packets need no rewriting by the accelerator's halo network, which delivers
a packet to the neighbour opposite the named side.

The block accepts, in any order, exactly the words it expects for the coming
pass: 64 x ceil(HT/16) for each non-border west or east side before the
horizontal pass, and 128 for each non-border north or south side before the
vertical pass. ``halo_in_ready`` is high only during that exchange, and goes
low after the last expected word. Halos for a later pass therefore wait at the
port until the running pass has made its last read of the halo memory. A word
that is sent twice, or a word for a border side, is outside the protocol.

Because all blocks consume the same weight stream and a block's FIFO holds at
most 16 beats, no block can be a whole pass ahead of a neighbour. A block's
``halo_in_`` therefore never holds packets of two passes at once, which is what
lets one port serve all four neighbours without a deadlock.

Hidden-state port
-----------------

After each iteration the block sends one packet on ``hid_``: a header with
the iteration number (0 for the first) in bits 3:0 and bit 4 set for the
frame's last iteration, then channel 0 rows 0 to HT-1, channel 1, and so on to
channel 31. Bytes for x >= W are sent as zero. The packet of iteration k
starts once its vertical pass has ended, without waiting for the next
iteration's correlation rows, and the block does not start the next
horizontal pass before it has been sent.

Reset
-----

``rst_n`` is registered at the port and passed through a two-stage reset
tree. The minimum reset length is 4 cycles of ``clk`` with ``rst_n`` low. The
reset empties every pipeline, the weight FIFO, the credit counter and every
packet decoder, clears the configuration registers, and opens every clock
gate so that gated registers see their reset.

The table counts cycles from L, the first cycle with ``rst_n`` low, and H,
the first cycle with ``rst_n`` high again, for a reset of at least 4 cycles.

==================================== ===========================================
cycle                                at the ports
==================================== ===========================================
up to L+3                            outputs as before the reset (ready and
                                     valid outputs and ``wt_credit`` may still
                                     be high in L+3)
L+4 to H+4                           every ready and valid output and
                                     ``wt_credit`` low
L+4 to H+2                           a beat on ``wt_data`` is dropped
from H+3                             a beat on ``wt_data`` is taken into the FIFO
H+5 to H+20                          ``wt_credit`` high, granting 16 credits
H+5                                  ``feat_ready`` rises (see Frame load)
==================================== ===========================================

A beat that moves before cycle L+4 belongs to the abandoned frame. The weight
source counts credits from cycle H+5. After reset ``corr_ready`` stays low
until a frame's encoder starts, ``halo_in_ready`` and ``halo_out_valid`` until
a halo exchange starts, and ``hid_valid`` until an iteration ends.

A source may present a beat in the first cycle after ``rst_n`` rises. It moves
when the ready allows. A reset in mid-frame abandons the frame: packets that
were in flight are lost, and the sources must restart with a frame load.

Shared memories and resources
-----------------------------

Each SRAM has one port, and several requesters can want it in one cycle. The
outcome is fixed as follows, and none of the cases can be seen at the ports.

- The operand collector's window reads always win. They take at most 5 cycles
  in 8 on any one SRAM.
- Write-back (results of the requantizer and combine, with their
  read-modify-write) takes the other cycles, in the order in which results
  were produced.
- Port writes (feature load into H and F, correlation into G, halos into A)
  and port reads (``hid_`` and ``halo_out_`` from H and F) take cycles that no
  window read or write-back uses. Their order against write-back follows
  from the bounds below.
- The requantizer serves one result at a time in production order.

The next phase can start two cycles after a phase's last weight pop, while
the write-back of the last block goes on. Write-back ends within 120 cycles
of the phase's last weight pop, because the first of the last block's eight
rows is written about 30 cycles after the pop and each further
read-modify-write takes 12 cycles. The nearest read that it must precede
comes about 200 cycles after that pop. The last block writes h channels 24
to 31 (m channels 8 to 15 after the encoder), and every reader takes the
channels in order:

- With no vertical exchange, the vertical pass starts at once, and its first
  block reads input channel i of rows 0 to 2 about 8i cycles after the pop.
  For HT of 2 or 3 that includes channel 24 of the last row, read about
  200 cycles after the pop.
- The ``hid_`` packet starts 8 cycles after the pop with channel 0, so
  channel 24 of the last row follows at least 49 words (196 beats) later.
- A halo stream sends at least 200 beats before it reaches those channels:
  two row-halo words of five beats for each earlier channel in the vertical
  exchange, and one column-halo word for each of the 40 channels ahead of m
  channel 8 in the horizontal one.
- The horizontal pass never starts on the encoder's last row, because ZR(0)
  reads row 0 only and HT is at least 2.

So every word that write-back writes is written before any later read of it
by a window, by ``hid_`` or by ``halo_out_``. Within a pass the r blocks of
ZR come first, so Q finds g complete more than 2,000 cycles after its last
write. The one port write that can meet write-back is the correlation port's
write of an encoder's first row, which goes into G words that may still hold
z of the vertical pass's last row. The combine reads those z words within 120
cycles of the pop, and at four beats in five cycles the port cannot write
word 24 of the row before about 130 cycles after it.
