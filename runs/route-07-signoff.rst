Run route-07-signoff: sign-off of route-07
==========================================

``NUM_CORES=12 SIGNOFF_ARGS=--record bash scripts/signoff.sh`` at commit
c0ef22b, on route-07's final database (runs/route-07.rst: the touch-up ECO,
its full route and the Vt stage on route-06) with the hand-off views of the
same database committed in ``handoff/``. runs/signoff.csv is renewed by
this run.

Verdict
-------

::

    SIGNOFF OPEN heron_gru (not signed off): 28 passed; open: slack;
    not applicable: frozen, antenna, levels, faults, record

Every group passes except slack, whose two failing items (hold at FF in the
functional and the shift mode) stand on the one pending row. Our own checks
pass: scan_shift, fourstate, layout and power.

The open item::

    fail hold/func/FF: -0.003125 ns (at least 0),
      g_memory[4].u_memory/write_data_q[233]$_DFFE_PP_/QN to
      g_memory[6].u_memory/write_data_q[184]$_DFFE_PP_/SI; 3 of 29994 endpoints miss, by 0.006178 ns in all

The launch register is an LVT scan flop (SDFHx1_ASAP7_75t_L) feeding the
capture register's scan input through one RVT hold buffer. The Vt stage
could have slowed the launch register to RVT, but its flavour lookup
applies the don't-use list (SDF*) to cells already placed, so it found no
candidate. The two other endpoints are ``lane_slice[3].weights[0][1]`` SI
and ``weights[0][4]`` D from ``u_weight_fifo/head_data``.

Closed since route-06-signoff
-----------------------------

====================================== ================== ==================
item                                   route-06-signoff   route-07-signoff
====================================== ================== ==================
setup at SS                            +13.7 ps           +12.6 ps
hold at SS / TT                        +13.0 / +11.0 ps   +10.9 / +5.5 ps
hold at FF                             -2.8 ps (2)        -3.1 ps (3)
port registers from the mean           62.7 ps (SS)       40.4 ps
clock slew at TT                       71.6 ps (11 pins)  43.3 ps
signal slew over 320 ps                2 pins             none
rebuilt views                          open               pass
cell area                              15,196 um2         15,218 um2
wire length                            1,159,157 um       1,159,120 um
IR drop                                0.68 %             0.68 %
====================================== ================== ==================

Power (scripts/power_ratio.sh at TT on the final netlist with extracted
parasitics; estimates on the abstract SRAM model, with the SRAMs left out):

======= ========= ========== ======
window  cells, mW clock, mW  ratio
======= ========= ========== ======
full    19.963    5.130      -
partial 8.909     2.775      44.6 %
idle    2.704     1.704      13.5 %
======= ========= ========== ======

The proof against the RTL passes with 54 of 43,781 compare points on random
cycles (the MAC lanes' adder sums). The mutant bars pass with survivors 8,
14, 29, 31 and 91, as before. DRC on the deck's windows and the traced LVS
pass.
