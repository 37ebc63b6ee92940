Release 1.0 of heron_gru
========================

``NUM_CORES=12 SIGNOFF_ARGS=--release bash scripts/signoff.sh`` at commit
e0d7319, on route-07b's final database (runs/route-07b-signoff.rst) and the
hand-off views of run views-03 committed in ``handoff/``. ``signoff/pending``
is empty, and the record check compares the run's figures with
runs/signoff.csv, which route-07b-signoff wrote.

Verdict
-------

::

    SIGNOFF PASS heron_gru: 30 passed; not applicable: frozen, antenna, levels, faults

``--release`` allows nothing open, and every figure lies within the record
check's 2 % of runs/signoff.csv (21 of 21 items). The command gives its
reasons for the four checks that do not apply: ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``levels`` (no macro is a hardened block) and ``faults`` (none listed). Our own scripts beside the command pass::

    PASS scan_shift (12 s)
    PASS fourstate (16 s)
    PASS layout (199 s)
    PASS power (445 s)
    PASS signoff (2673 s)

Targets and figures
-------------------

The power figures rest on the abstract SRAM model and are estimates. Paths
through an SRAM rest on its typical-only timing view.

=============================== ====================== ==========================================
target                          limit                  figure
=============================== ====================== ==========================================
setup, func, SS / TT / FF       0 ps or better         +12.6 / +126.0 / +179.0 ps
hold, func, SS / TT / FF        0 ps or better         +10.9 / +7.9 / +2.1 ps
setup, shift, SS / TT / FF      0 ps or better         +5,663 / +5,766 / +5,817 ps
hold, shift, SS / TT / FF       0 ps or better         +10.9 / +7.9 / +2.1 ps
output setup, func, SS          0 ps or better         +74.7 ps (``halo_out_data[8]``)
clock slew at TT                60 ps                  43.3 ps
port registers from the mean    50 ps                  40.4 (SS), 38.7 (TT), 40.2 ps (FF)
signal slew                     320 ps                 306.7 ps at SS, no pin over
capacitance                     23.04 fF               12.99 fF at FF
throughput (workload)           1,600 cycles/pixel     1,577
die area                        66,364 um2             66,364 um2
cells, buffers and ties aside   150,000                88,478
IR drop, VDD / VSS              3 %                    0.68 % / 0.66 % (estimates)
idle power ratio                15 % of full load      13.5 % (2.704 of 19.962 mW, estimate)
partial power ratio             45 % of full load      44.6 % (8.909 of 19.962 mW, estimate)
total power (workload, TT)      -                      77.2 mW (estimate)
proof against the RTL           every register         passes, 54 of 43,781 points on random cycles
mutants, all / control          85 % / 70 %            86.7 % / 95 %
line / branch coverage          90 %                   99.9 % / 99.7 %
testbench runs                  all pass               8 of 8 runs, and gate-level on the synthesized
                                                       and final netlists from 4 initial states
DRC (deck) / LVS (traced)       clean                  0 / pass
routing rule violations         0                      0
scan chains                     every flop             8 chains, shift simulation passes
four-state reset                no unknown control     pass
hand-off views (``rebuilt``)    equal to a fresh build pass
=============================== ====================== ==========================================

Not done
--------

The release run started from the cached build, built stage by stage over
several runs. A ``make signoff`` from a clean checkout of this commit, which
would show that the figures come back within 2 %, takes about 10 hours and
has not completed. One was started in a clone of e0d7319 with an empty
build folder (``make signoff NUM_CORES=8``) and reached the timing ECO's
repair in 3 h 8 min. So far it repeats the cached build:

=============================== ==========================================
stage                           clean build against the cached one
=============================== ==========================================
synthesis (``1_synth.v``)       byte-identical
floorplan to placement          ``5_place.odb`` byte-identical
clock tree                      ``6_cts.odb`` byte-identical
global route                    every report, the 157 MB parasitics and
                                the timing equal; the database's bytes
                                differ (the first difference is two lists
                                in the other order)
detailed route                  the same violation count at each of its 82
                                progress lines, ending at 0; the extracted
                                SPEF (date aside) and the ECO's timing of
                                it are equal (setup at SS -18.0 ps, hold
                                at FF -30.3 ps before the ECO); the
                                database's bytes differ, its size is equal
=============================== ==========================================

The stamps hash file contents, so the same command in the same folder goes
on from the last finished stage.
