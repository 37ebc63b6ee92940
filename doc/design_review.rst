Heron-GRU design review
=======================

The plan was reviewed before design work started, by readers who had only the
requirements and the plan and worked concrete cases through it. A second
reading of the plan and the requirements added three more cases. Each finding
below was accepted with its failing case, and the plan and specification now
carry its fix. The last column names the test or run that covers it, and
doc/verification.rst describes the runs. A run that is named here but has not
been made yet is marked as planned.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Clock gates that follow only the work keep synchronous-reset flops from
       seeing their reset. From power-up with random weight FIFO pointers
       (write 5, read 2) the array pops three beats that were never sent and
       returns three extra credits, and ``hid_valid`` or ``feat_ready`` can stay
       high through reset. A one-cycle ``wt_credit`` pulse at partial load stays
       high a second cycle when its gate closes.
     - serious
     - The gate wrapper holds its gate open while its local reset is asserted.
       Enable registers run on the free clock and reset to 1. ``wt_credit`` is
       driven by a flop on the free clock.
     - gatesim from three random starts and from all ones, passed on the
       synthesized and the final netlist in run route-01; the four-state Icarus run at the minimum reset length
       (``scripts/fourstate_reset.sh``), which cannot see a gate that stays
       closed in reset because Icarus takes a gated clock going from 0 to X as
       a rising edge; bench run ``workload`` counts credits at partial load
       and asserts one credit per beat and at most 16 outstanding
   * - R2
     - The weight credit loop does not survive a reset. A source released by
       the same reset sends beat 0 while the FIFO is still in reset, so every
       weight shifts by one slot. A lone block reset at full rate loses about
       16 beats and their credits, and the shared stream stops.
     - serious
     - The source holds no credits after reset and the block grants 16 credits
       once its FIFO is out of reset. All blocks and the source share one
       reset, and the interface specification states that a lone block reset
       needs the group reset before the stream can resume.
     - bench run ``reset``: a source that offers in its first cycle after
       reset, resets at the minimum length in mid-traffic, the first beat used
       is beat 0 (the results match the model), and the source's count returns
       to 16 at idle
   * - R3
     - ``COLUMNS`` of 9 or 10 adds about 2,700 cells a lane and no throughput,
       because ceil(32/C) is 4 for 8, 9 and 10. A first synthesis near 45,000
       cells would have picked 10 lanes at 80 % array use.
     - serious
     - Candidates are 6, 7 and 8, and the RTL accepts 6 to 10. If the count
       at 8 is far from 50,000 the planned size is corrected, not padded.
     - trial synthesis counts per unit at ``COLUMNS`` 6, 7 and 8 in runs/;
       the interface specification's cycle table for each value; the
       ``workload`` run prints ``FIGURE cycles_per_pixel``
   * - R4
     - Halos for the next pass can arrive while the halo memory A is still
       read. A neighbour that is ahead sends row halos for the vertical pass,
       and they overwrite the east column halos of band 1 before the last
       windows of row 23 read them.
     - minor
     - ``halo_in_ready`` is high only during a halo exchange, up to the last
       expected word. The same rule holds ``corr_ready`` against G and
       ``feat_ready`` against H and F.
     - every bench run offers halos as early as it can; ``halo_order``
   * - R5
     - A horizontal-pass halo word held pixels of both the west and the east
       neighbour, and the SRAM has no write mask, so the second packet
       overwrote half of the first.
     - minor
     - One word per side: (channel, side, band of 16 rows) x 2 pixels, 256
       words, every write a full word.
     - bench run ``halo_order`` (east before west, then interleaved), columns
       0, 1, W-2 and W-1 checked through the hidden state
   * - R6
     - The encoder's last input block (channel 50) reads four words that are
       not correlation channels. In a four-state run an X times a zero weight
       is X, and it spreads to the whole tile.
     - minor
     - The window rows past channel 50 are forced to zero and the four pad
       weights of that beat are ignored.
     - every case has random nonzero pad weights; the four-state Icarus run
       of ``ties`` with G uninitialised (``scripts/fourstate_reset.sh``)
   * - R7
     - The cell budget had no line for hold buffers on the 2,128 SRAM inputs
       (50 ps hold at every corner), about 4,300 to 10,600 cells if the SRAMs
       are clocked with the flops.
     - serious
     - The SRAM clock pins are planned about 60 ps ahead of their driving
       flops, hold buffers get a budget line, and cells are counted again
       after hold repair.
     - run route-01: with the SRAM clock pins 31 to 70 ps ahead at FF, hold
       repair added 5,234 buffers at the clock tree and 1,211 at global route
       (about 6.7 % of the placed cells); in cts-01 most of them were on
       shift paths between clock-gate branches. The count on SRAM input
       nets alone was not taken
   * - R8
     - The edge capture registers cannot take a registered enable, because
       ``wt_valid`` arrives 650 ps into the cycle.
     - minor
     - The edge capture registers of every input port run on the free clock.
       Registered enables apply from the weight FIFO inward.
     - the idle-phase power report lists the capture flops (planned); the
       gating checks in sign-off timing
   * - R9
     - The scan swap named the wrong flop. The stock flow maps flops to
       DFFHQx4, which has no scan twin, and a one-for-one swap to SDFH (QN
       only) would invert every register.
     - minor
     - Synthesis maps flops to DFFHQN, with DFFHQx4 on the don't-use list,
       and the swap keeps the QN polarity.
     - flop masters counted after synthesis (runs/); in run route-01 the
       equivalence check and the scan shift simulation through all 8 chains
       passed, and the proof against the RTL left 3,175 registers open
       (signoff/pending), all of them from recoded state machines and merged
       array words; with register names kept it leaves none open on the
       synthesized and placed netlists (run rtl-01)
   * - R10
     - West and east pins could not be reached. With the outer SRAM columns
       flush at the core edge, M1 to M4 are blocked, so pins on M4 have no way
       in.
     - minor
     - West and east pins on M6, with a few um between die and core.
     - the floorplan check in CI holds pin layers and sides; run route-01
       reached every pin at global route with no overflow, and the sign-off
       routing check judges the detailed route. A pin-net route of the 198
       west and east port nets on route-01's placement opened none and
       detoured west nets by at most 6.9 um, but 21 of the 64
       ``halo_out_data`` nets ran up to 96 um under the east SRAMs, where M6
       is the only horizontal layer (run route-01-analysis)

A reading note without a fault: the plan first said that every window comes
from a single SRAM. A channel's rows can straddle two hidden SRAMs and edge
windows also read A, so the collector selects the source SRAM for each word.
No SRAM is read more than 5 cycles in 8.

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Correlation rows for the next frame were accepted into G once a row
       buffer was free, and the GRU passes then overwrote them, because the
       rule protected only what the running phase still read.
     - serious
     - ``corr_ready`` is high only while the current iteration's encoder still
       needs rows. After the last row of an iteration it stays low until the
       next encoder starts.
     - bench runs ``config`` and ``long`` offer the next frame's samples
       as early as they can, and the results are checked
   * - S2
     - Two-row, one-iteration runs never reach the vertical schedule, ring
       reuse in G, the second row band in A, channels that straddle two SRAMs
       or the return from the vertical pass to the encoder. An RTL that runs ZR
       only one row ahead of Q passes them.
     - serious
     - Longer tiles in the verification plan.
     - runs ``long`` (two frames of 8 x 24, two iterations each) and ``full``
       (one 32 x 24 iteration)
   * - S3
     - The plan rounded z(q - h) before adding h. With h = 10, q = 9 and
       z = 128 the exact result 9.5 rounds to 10, but the plan gave 9, and the
       error feeds back through every iteration.
     - serious
     - 256 h + z (q - h) is formed at full width and rounded once, in the
       model and the RTL.
     - bench run ``ties``; unit test of the combine

Review of the clock plan for release 1.1
----------------------------------------

Release 1.0's tree took 560 ps at SS to its registers on average, 155 ps from
the first to the last, and spent 1.34 mW at idle above the gates. The plan
for release 1.1 (doc/plan.rst, clock tree) keeps both levels of gates and
shortens the path instead: each MAC root gate is cloned next to each group
of its loads, a buffer at the clock pin drives the trunk, the root gates
hang on a driver of their own near the trunk, other gates move up the tree
where a net passes near them, and the tree builder does no balancing of its
own. The plan was read against the same questions as the first one before
any run, and the cases below were worked through on paper and then on the
first tree runs.

The flow does not build this tree (doc/plan.rst, Clock tree planned for
release 1.1): its east-edge branches came about 145 ps late at global
route (run route-08), so the fixes of C1 to C8 are not in the flow. The
entry check of C6 and C7 runs on release 1.0's tree, where a missed row is
listed and detailed routing goes on. The power windows by part of C9 are in
``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - A clone that missed one of the three inputs of its original (the
       enable, the test enable or the clock) would leave its registers
       ungated, never clocked in shift, or never clocked at all.
     - serious
     - Each clone is connected to the same enable, test enable and clock
       nets as its original before any of its loads move.
     - the proof against the RTL and the gate-level bench runs at sign-off;
       the scan shift simulation through every chain of the final netlist
   * - C2
     - Moving every clock gate onto an earlier net also moved the second
       level of the MAC array off its root gates (first tree run): the
       lanes' gates would have run on the free clock, which the branch
       report shows as one gate above their registers instead of two.
     - serious
     - Only a gate whose clock net is part of the ungated tree moves.
       Gates behind another gate stay where they are.
     - the branch report of each tree run (``gates_above`` of every lane
       gate is 2), the proof against the RTL and the power windows at
       sign-off
   * - C3
     - Gates lifted onto a few upper nets load them down. In the same run one
       net took 62 gates and the trunk 21, and the builder's root buffer saw
       a 250 ps edge, which made every branch later.
     - serious
     - A net takes at most three lifted gates, each within 25 um, and the
       trunk and the root gates' driver take none.
     - the entry check for detailed routing (clock slew at TT at most
       45 ps) and the clock slew check at sign-off
   * - C4
     - Registers that share a net with clock gates cannot be delayed by a
       balancing stage without delaying the gates. On the root gates (the
       sum root's 128 selects) and on 9 leaves of the builder's tree they
       stayed up to 150 ps ahead of the rest, and hold repair at the tree
       stage stopped at -43 ps (second and third tree runs).
     - serious
     - Registers on a root gate get clones of their own, and registers on
       an ungated net with gates get a buffer of their own.
     - the spread after balancing in each tree run's log, and hold at the
       tree stage, global route and sign-off
   * - C5
     - A root gate's enable now reaches up to four clones spread over the
       array, and their clocks arrive about 100 ps earlier than before, so
       the clock-gating setup check has less time than in release 1.0.
     - minor
     - None in the plan. The enable register drives four loads, and the
       repair at the tree stage and global route buffers it if needed.
     - the gating checks at every stage and at sign-off
   * - C6
     - The global-route rebalance of release 1.0 raised the register mean by
       57 ps after the SRAM clocks and the port registers had been hung at
       the tree stage, which left SRAM clocks up to 163 ps ahead at SS and
       needed the touch-up after routing.
     - serious
     - The rebalance at global route raises early branches to the register
       mean instead of the 99 % point, and an entry check ahead of detailed
       routing holds the SRAM leads (at least 35 ps at FF, at most 120 ps at
       SS), the port registers (within 30 ps of the mean at SS, TT and FF),
       the clock slew at TT and the register skew at SS.
     - the entry check (``make grt-check``), run on every global route
   * - C7
     - With the branches above the mean left where they are, the register
       skew at SS is the latest branch less the mean, and may grow.
     - minor
     - The entry check holds the register skew at SS under 100 ps.
     - the entry check
   * - C8
     - The trunk buffer puts a BUFx12f input on the clock pin instead of
       the wire to the middle of the block, so the top sees another load
       and a shorter insertion.
     - minor
     - The hand-off views are rebuilt from the new layout, and the guide
       gives the new insertion.
     - the hand-off view check and the Liberty rebuilt check at sign-off
   * - C9
     - Each clock change runs in every cycle if it sits above the gates:
       twelve clones, the trunk buffer, the root gates' driver and any
       buffer of a lifted gate. Partial load could absorb only 0.13 mW more
       of always-running power in release 1.0.
     - serious
     - The builder's 56 delay buffers above the gates (0.316 mW at idle in
       release 1.0) and part of the balancing stages go. Each change is
       reported as a part of its own in the power windows.
     - ``scripts/power_ratio.sh`` by part, on the final netlist
