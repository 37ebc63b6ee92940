Hand-off views on route-07b's database, with derated models
===========================================================

``make views NUM_CORES=8`` and ``make handoff`` on route-07b's signed-off
``final.odb`` (runs/route-07b-signoff.rst), with the change of
flow/scripts/views.tcl below, then ``scripts/check_views.sh`` on the new
views (``NUM_CORES=4``) and its ``--bad`` run.

Cause of the SS model's offset
------------------------------

In run views-02 the models' setup and hold at the inputs were 28 to 45 ps
below the flat timing at SS and 16 to 26 ps below at FF, and the outputs'
clock-to-output 14 to 28 ps below. OpenROAD's ``write_timing_model`` sets the
constraints' derates aside before it times the block (the timer's
``moveDeratingFactors``), so the models carried no OCV derate. The offset is
5 % of the clock insertion plus the data delay, on setup and hold alike.
For ``feat_valid`` setup at SS, the flat data delay is 418.3 ps against
398.4 ps underated, and the clock 470.3 ps against 495.0 ps, which gives
-27.4 ps flat against -72.1 ps in the model. With the derates removed from
the flat timing as well, model and flat agree to 0.00 ps on every input at
SS and FF. The hand-off guide had said that the arcs carried the derates,
so the check was right to fail.

A second fault hid part of it on the outputs. ``write_timing_model`` also
sets ``set_load`` aside, but its output tables start from arrivals that
still hold the 10 fF, so the table counted the outside load twice.

Fix
---

views.tcl now writes each model without the constraints' ``set_load``, then
takes every input's worst setup and hold value and every output's latest
arrival again from the timer with the derates in place, and writes them
into the model: constraints replaced, each clock-to-output table shifted to
the derated arrival at the pin's own load. The log gives
``derated arcs: 1272 tables`` at each corner (247 inputs with 4 values,
142 outputs with 2 tables).

Results
-------

::

    PASS lef
    PASS timing_SS
      behind BUFx2, setup model minus flat from -50.9 to -5.9 ps
      behind BUFx2, hold  model minus flat from 4.7 to 39.5 ps
      clock_to_output  142 ports, model minus flat from -6.0 to -1.4 ps
      setup            247 ports, model minus flat from -0.0 to 0.0 ps
      hold             247 ports, model minus flat from -0.0 to 0.0 ps
      earliest clock-to-output below the model's by up to 135.6 ps (halo_out_data[8])
      PASS: 0 arcs differ by more than 40.0 ps at SS, worst -6.0 ps (halo_out_data[61] clock_to_output)
    PASS timing_FF
      behind BUFx2, setup model minus flat from -18.3 to -2.8 ps
      behind BUFx2, hold  model minus flat from 2.2 to 15.6 ps
      clock_to_output  142 ports, model minus flat from -6.4 to -0.9 ps
      setup            247 ports, model minus flat from -0.0 to 0.0 ps
      hold             247 ports, model minus flat from -0.0 to 0.0 ps
      earliest clock-to-output below the model's by up to 77.9 ps (halo_out_data[58])
      PASS: 0 arcs differ by more than 40.0 ps at FF, worst -6.4 ps (halo_out_data[61] clock_to_output)
    PASS top

============================= ====================== ======================
model minus flat              views-02 (route-07)    views-03 (route-07b)
============================= ====================== ======================
setup, inputs, SS             -44.7 to -30.8 ps      -0.0 to 0.0 ps
hold, inputs, SS              -39.6 to -28.0 ps      -0.0 to 0.0 ps
clock-to-output, SS           -27.6 to -14.3 ps      -6.0 to -1.4 ps
setup, inputs, FF             -25.8 to -17.9 ps      -0.0 to 0.0 ps
hold, inputs, FF              -23.3 to -16.0 ps      -0.0 to 0.0 ps
arcs over 40 ps               4 (SS)                 0
============================= ====================== ======================

The clock-to-output that remains below the flat arrival is the lumped-load
step of the table, which leaves out the delay of the outside 10 fF through
a long output wire. The input values are the worst over each port's paths,
which is exact here because every endpoint has the same clock uncertainty
and no reconvergence credit at the ports. Neither holds by construction,
and the script does not check them.

The LEF, SDC files and netlists are as in route-07b's first build, and the
``--bad`` run of the check (models swapped, one pin moved) fails as it
should.
