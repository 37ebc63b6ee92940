Release 1.0 of heron_gru
========================

Release 1.0 is commit a71cb8e, confirmed by a clean rebuild (see Clean
rebuild below). The release bars first passed with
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

Clean rebuild
-------------

This run started from the cached build, built stage by stage over several
runs. A ``make signoff`` from a clean checkout of e0d7319 with an empty
build folder repeated that build through the final netlist and DEF, and its
sign-off passed every check but ``rebuilt``: the hand-off manifest named
the GDS and the database by hashes that change from build to build (the
GDS's dates, the database's list order). Commit ff406da writes the GDS
without dates and names the source by the DEF, and a71cb8e commits the
clean build's manifest. At a71cb8e, ``SIGNOFF_ARGS=--release make signoff``
on the clean build ends in ``SIGNOFF PASS`` (29 passed; ``lock`` does not
apply in the clone, and ``signoff lock`` passes in the checkout), with every
record figure equal to runs/signoff.csv and our own scripts passing
(runs/clean-rebuild.rst). Release 1.0 is commit a71cb8e; only the manifest,
the GDS's dates and the documents differ from e0d7319.
