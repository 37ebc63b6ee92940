Hand-off views on route-07's database
=====================================

``make views NUM_CORES=8`` on route-07's ``final.odb`` (commit 764fd87), then
``make handoff`` (committed in c0ef22b) and ``scripts/check_views.sh`` on
the new views. The sign-off run beside it compares the committed views with
the build (``rebuilt``: 6 of 6 items pass). The manifest names the database
by its SHA-256 (40e91edadd12...) and carries the hashes of the GDS
(219,556,252 bytes) and the netlists, which stay out of the repository.

Checks as the integrator reads the views
----------------------------------------

``scripts/check_views.sh`` (tolerance 40 ps between each model and the
flat timing of the same database and SPEF at its corner)::

    PASS lef
    FAIL timing_SS
      clock_to_output  142 ports, model minus flat from -27.6 to -14.3 ps
      setup            247 ports, model minus flat from -44.7 to -30.8 ps
      hold             247 ports, model minus flat from -39.6 to -28.0 ps
      FAIL: 4 arcs differ by more than 40.0 ps at SS, worst -44.7 ps (feat_valid setup)
    PASS timing_FF
      setup            247 ports, model minus flat from -25.8 to -17.9 ps
      hold             247 ports, model minus flat from -23.3 to -16.0 ps
      PASS: 0 arcs differ by more than 40.0 ps at FF, worst -25.8 ps (hid_ready setup)
    PASS top

The SS model fails our check at 4 input arcs, by up to 4.7 ps. The offset
of every input at SS, on setup and hold alike, was 21 to 37 ps in run
views-01 and is 28 to 45 ps now. Its cause is still not traced, so the SS
model's input window is narrower than the layout's by up to 45 ps. This
miss stays listed here and in the hand-off guide's known weaknesses. The
abstract matched the database and the wrapper linked the block and was
timed.

Behind the constraints' BUFx2, setup at SS is 37 to 84 ps below the flat
timing (the model assumes a sharp edge at the clock pin), and each output's
earliest path is up to 113.4 ps (``halo_out_data[8]``, SS) and 61.3 ps
(FF) shorter than the model's one table, so hold at the top is optimistic
there. Neither is held to the tolerance, as in views-01.
