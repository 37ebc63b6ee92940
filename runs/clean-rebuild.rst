Clean rebuild of heron_gru
==========================

``make signoff NUM_CORES=8`` in a fresh clone of commit e0d7319 with an
empty build folder, then, after the fix below, ``SIGNOFF_ARGS=--release make
signoff NUM_CORES=8`` in the same folder at commit a71cb8e. The detailed
routes ran at ``ROUTE_CORES`` 12 (the Makefile's default). The stamps hash
file contents, so the second command redid only the stages whose inputs
had changed: the GDS, the hand-off manifest and the sign-off.

The first command was stopped once, at the timing ECO's repair, and started
again; it went on from the last finished stage. Its stages took about
7 h 35 min (3 h 8 min to the ECO, then 3 h 37 min to the views, then the
sign-off's 48 min).

Verdict
-------

At a71cb8e, on the clean build::

    SIGNOFF PASS heron_gru: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  rebuilt      6 of 6 items passed
    PASS  record       21 of 21 items passed

``--release`` allows nothing open, and the record check found every figure
equal to runs/signoff.csv: setup at SS +12.6 ps, hold at FF +2.1 ps, 77.17
mW at TT (estimate), cell area 15,217.6 um2, wire length 1,159,120 um,
95,962 cells at synthesis and 1,577 cycles per pixel. ``lock`` does not
apply in the clone only because no reference copy of the locked limits lies
beside it; ``signoff lock`` in the project's checkout gives ``LOCK PASS`` at
this commit, and the release run at e0d7319 passed it.

Our own scripts beside the command::

    PASS scan_shift (12 s)
    PASS fourstate (16 s)
    PASS layout (185 s)
    PASS power (387 s)
    PASS signoff (2804 s)

The power ratios are 13.5 % (idle) and 44.6 % (partial) of full load,
estimates on the abstract SRAM model.

The first command's sign-off, at e0d7319, passed every check but one::

    SIGNOFF FAIL heron_gru (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults
    FAIL  rebuilt      5 of 6 items passed
            fail handoff/MANIFEST.txt: differs from build/flow/views/MANIFEST.txt
    PASS  record       21 of 21 items passed

Its own scripts passed: scan shift, four-state reset, layout report and power
ratios (13.5 % and 44.6 %, estimates).

Cause and fix of the one failure
--------------------------------

The LEF, both Liberty files, both mode SDCs and the netlist came back
byte-identical. The manifest differed in two hashes only:

- the GDS: 1,272 bytes differ, all of them inside the dates of the
  library's and the cells' BGNLIB and BGNSTR records (212 records), which
  KLayout sets to the time of writing;
- the source database: the routed databases hold the same design but some
  lists in another order, so their bytes differ while their DEF, written
  by the finish stage, is byte-identical.

The views themselves were right; the manifest could not repeat. Commit
ff406da zeroes the dates in the GDS (flow/scripts/gds_no_dates.py, which
changes only those 24-byte fields and refuses a file without ENDLIB; its
test in scripts/check_scripts.sh runs on a small library and a truncated
one) and names the source by the DEF's hash. Commit a71cb8e commits the
manifest of the clean build. The cached build's GDS, with its dates zeroed,
has the same hash (4b34dc6e...), so both builds now give the same manifest.

Stage by stage against the cached build
---------------------------------------

The cached build is the one that the release sign-off read
(runs/release-1.0.rst). "Log equal" means equal once lines with times and
memory are left out.

=============================== ==========================================
stage                           clean build against the cached one
=============================== ==========================================
synthesis (``1_synth.v``)       byte-identical
floorplan to placement          ``5_place.odb`` byte-identical
clock tree                      ``6_0_tree``, ``6_1_tree`` and ``6_cts``
                                databases byte-identical
global route                    every report, the 157 MB parasitics and the
                                timing equal; the database's bytes differ
                                (two lists in the other order)
detailed route                  the same violation count at each of its 82
                                progress lines, ending at 0; routed SPEF
                                equal (date aside)
timing ECO (extract, repair,    logs equal; the same violation count at
route, report)                  every progress line of the reroute
touch-up ECO (repair, route,    logs equal
report)
threshold-voltage stage         log equal
finish                          log equal; ``final.v`` and ``final.def``
                                byte-identical
GDS                             equal but for the dates (see above)
hand-off views                  LEF, Liberty at SS and FF, SDCs and netlist
                                byte-identical to ``handoff/``
sign-off figures                every figure of the record check equal to
                                runs/signoff.csv (setup +12.6 ps at SS, hold
                                +2.1 ps at FF, 77.17 mW, cell area 15,218
                                um2, 1,577 cycles per pixel)
=============================== ==========================================

The layout is route-07b's (runs/route-07-layout.png); the clean build drew
the same DEF.

Not done
--------

- The clean build's databases were compared with the cached ones through
  their reports, logs, DEF and netlist, not object by object: the ``.odb``
  files after global routing differ in list order, which no report shows.
- .ci/run was not run on this commit; it runs synthesis to placement, whose
  inputs did not change, and our own checks, whose new GDS test passed on
  its own.
