Heron-GRU verification plan
===========================

The reference model (``model/heron_model.py``) is bit-exact and defines every
output beat of the block. Its generator (``model/make_cases.py``) writes the
test cases into ``tests/cases/``. The top-level testbench (``tb/heron_gru_tb.sv``)
is written from the interface specification, drives the cases into the block
with the timing that each run asks for, and checks every output beat against
the case's expected beats.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` with these files, one hexadecimal
value per line, as read by ``$readmemh``:

================= =====================================================================
file              contents
================= =====================================================================
``counts.hex``    seven 32-bit values: beats in feat, corr, halo_in, hid and halo_out
                  below, weight patterns in ``weights.hex``, and frames in ``frames.hex``
``frames.hex``    one 32-bit line per frame: W in bits 5:0, HT in 12:8, BORDER in
                  19:16, ITERATIONS in 27:24 (the same fields as the configuration header)
``weights.hex``   40-bit weight patterns, in the order given below
``feat.hex``      64-bit beats for ``feat_data``, every frame's load in order
``corr.hex``      64-bit beats for ``corr_data``, every packet in order
``halo_in.hex``   64-bit beats for ``halo_in_data``, every packet in a legal order
``hid.hex``       64-bit beats expected on ``hid_data``, in order
``halo_out.hex``  64-bit beats expected on ``halo_out_data``, in order
================= =====================================================================

``weights.hex`` holds one weight set, used by every frame of the case. Its
patterns are the beats of the weight stream before repetition:

- 176 encoder patterns, index 11 o + ib for output o < 16 and input block
  ib < 11, holding we[o][5 ib + t] in bits 8t+7:8t. The four pad weights of
  ib = 10 are random and nonzero, and must be ignored by the block.
- then 2,048 patterns for each of the six conv layers in the order hz, hr, hq,
  vz, vr, vq: index 64 o + i holds the five taps of output o < 32 and input
  i < 64.

The testbench builds the weight stream from these patterns in the order that
the interface specification gives (encoder, ZR with the r layer first, Q,
rows in the pass order), so the stream itself is checked against the
specification, not copied from the model.

Runs
----

=================== ===========================================================================
run                 what it checks
=================== ===========================================================================
to be completed
=================== ===========================================================================
