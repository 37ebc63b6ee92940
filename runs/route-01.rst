First full pass to GDS and sign-off
===================================

This run is ``make signoff NUM_CORES=8`` in a checkout whose build folder
started empty (the RTL of 196ac93). Synthesis to detailed routing ran at
commit 0496f0d, the flow of cts-01 with each SRAM clock pin behind a BUFx12f
instead of a BUFx4. Fill then stopped (DPL-0050: no filler of the LVT
flavour) and the GDS merge stopped on its file name. Both were mended
(f3a83c6, d8fa22d), and ``make signoff`` went on from the routed database,
since neither change touches an earlier stage. It rebuilt synthesis, floorplan, power grid, scan, placement, the
clock tree, global and detailed routing, fill, the GDS and the hand-off
views, and then ran ``signoff run signoff/heron_gru.toml`` in full with our
own scripts beside it (``scripts/signoff.sh``). Synthesis and placement gave
the figures of place-03 to the last digit: 96,349 placed cells and 13,812 scan
flops in 8 chains.

Clock tree
----------

The tree is built as in cts-01: 236 clock gates and 759 ungated registers on
the free clock, BUFx12f, BUFx8 and BUFx4 (LVT), 120 delay buffers to balance
the gated branches. The SRAM clock pins, each now behind a BUFx12f, came out
ahead of the registers' mean arrival by (``reports/cts/sram_clock.csv``,
placement parasitics)::

    sram           lead at SS   lead at FF
    g_memory[0]    83.8 ps      44.2 ps
    g_memory[1]    63.0 ps      37.4 ps
    g_memory[2]    68.0 ps      36.5 ps
    g_memory[3]    61.6 ps      31.2 ps
    g_memory[4]   122.8 ps      69.5 ps
    g_memory[5]   116.2 ps      55.1 ps
    g_memory[6]   114.0 ps      60.8 ps
    g_memory[7]    60.6 ps      37.3 ps

The target was 35 ps at FF. Five SRAMs lie within 10 ps of it. The three of
the east column (4, 5, 6) found no tap late enough in six rounds and are
clocked 20 to 35 ps earlier than planned, which costs their write paths setup
and gives their inputs more hold margin. The mean register insertion is
457.7 ps at SS and 262.5 ps at FF.

=============================== ============ ============ ===========
figure                          after tree   after global after detail
                                             route        route
=============================== ============ ============ ===========
WNS at SS                       -0.5 ps      -0.6 ps      -58.4 ps
TNS at SS                       -0.5 ps      -1.3 ps      -3,551 ps
worst hold at FF                -1.4 ps      -5.5 ps      -30.9 ps
worst hold at SS                6.0 ps       9.4 ps
hold buffers added              5,234        1,211
global route overflow           \-           0
=============================== ============ ============ ===========

Against cts-01, the BUFx12f took the global-route WNS from -74.9 ps to
-0.6 ps: the SRAM reads of ``g_memory[7]`` no longer lead the list. The
worst path at global route runs inside the requantizer, between two registers
whose clocks differ by 86 ps (513.6 ps launch, 427.7 ps capture)::

    513.6  513.6   clock network delay (propagated)
     90.9  604.6 ^ u_result/u_requantizer/input_scale[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
          1432.0   data arrival time
    427.7 1427.7   clock network delay (propagated)
     49.8 1447.5   clock reconvergence pessimism
           -0.6   slack (VIOLATED)

Global route needed extra iterations and ended with no overflow, at 26.2 %
of the resources and 1,306 mm of wire::

    Total          7364192       1930607           26.22%             0 /  0 /  0

Setup repair on the global route's parasitics started from WNS -105.8 ps
(1,579 endpoints), and hold repair from -63.9 ps at FF on shift paths: the
routed clock wires moved the arrivals by tens of ps against the placement
estimate on M5.

Detailed route
--------------

Detailed routing took 2 h 20 min on 8 threads, with a peak of 42 GB. It
left 39,528 violations after the first pass, 6,238 after the second, 160
after the fourth and 4 from the tenth on, through the 64th. The four are M4
spacing at the ``rd_out[0]`` pin of four SRAMs (``g_memory[1]``, ``[4]``,
``[6]`` and ``[7]``), between the pin and the net that leaves it.
check_antennas found no violation (the kit has no antenna rules).

Sign-off
--------

``signoff run signoff/heron_gru.toml`` (signoff 1.6d) ran every group in both
modes at SS, TT and FF in 48 minutes, with ``--record``, which wrote
``runs/signoff.csv``. Its verdict was SIGNOFF FAIL. The pending list still
held the rows written before routing, and 18 checks failed only on the rule
that a row under which nothing fails must go: gatesim, equiv, structure,
crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners,
parasitics, sdc, constrained, exceptions and record passed every item of
their own. The items that failed on the block::

    slack:setup/func/SS   -0.058401 ns, u_stream/tag2_sram_q[0]$_DFF_P_/QN to
                          u_stream/assembly_q_word[202]$_SDFFE_PP0P_/D; 223 of 29981 endpoints miss, by 3.551 ns in all
    slack:hold/func/FF    -0.030869 ns, halo_in_data[59] to u_halo/u_port/capture_data[59]$_DFF_P_/D;
                          142 of 29981 endpoints miss, by 1.479 ns in all (shift/FF the same)
    slack:hold/func/TT    -0.003672 ns, scan_in[0] to u_correlation/u_port/capture_data[0]$_DFF_P_/SI;
                          7 of 29981 endpoints miss (shift/TT the same)
    clocks:port_skew/func/SS/clk  0.083362 ns (at most 0.05), u_halo/u_port/capture_data[53]$_DFF_P_/CLK;
                          108 of 440 port registers over (TT 0.080, FF 0.077)
    clocks:slew/func/TT   211.96 ps (at most 60), u_halo_out_port/buffer[0][57]$_DFFE_PP_/CLK; 144 of 13812 pins over
    electrical:slew/func/SS  356 pins over; worst g_memory[6].u_memory/_2235_/B 0.4253 ns (at most 0.32)
                          (TT 189 pins, FF 264 pins, 0.4461 ns; shift the same)
    electrical:port_buffers  7 ports meet logic with no buffer or pad between: corr_valid,
                          feat_valid, hid_ready, scan_out[3], scan_out[4] and 2 more
    routing:rules/Metal_Spacing/M4  4, at the rd_out[0] pins named above
    rtl:registers         3175 of 13667 registers' next states differ from the RTL

The slew misses sit on the memory ports' placement buffers: one BUFx10 drives
119 loads of ``g_memory[2].u_memory``, and its routed wire is longer than
global route estimated. The ``rtl`` proof lists 735 registers whose next
state differs and 2,440 RTL registers with no partner by name (among them the
SRAM write data registers). The bench passes on the synthesized and the
final netlist from three random starts and from all ones (gatesim), and the
final netlist is proved equal to the synthesized one (equiv), so the
unmatched correspondence is the likely cause; it has not been traced.

Figures of the run (``report.json``)::

    placed_cells 109112, cell_area_um2 14569.3, utilisation_pct 58.26
    die 315.522 x 210.33 um, core 309.042 x 206.01 um
    wire_length_um 1114369, vias 1208176, router_violations 4
    drc_violations 0, ir_drop_pct 0.75 (5.3 mV)
    power_mw 76.85 (macro 55.07, clock 6.30, leakage 1.12), estimate on the abstract SRAM model
    setup_slack_func_SS_ns -0.058401, hold_slack_func_FF_ns -0.030869
    clock_latency_ns 0.438, port_skew_ns 0.0834, clock_slew_ps 212

The pending list was then rewritten to these items, with our own power
ratios, and the command run again on the same database at commit 4fd6b24
(52 minutes)::

    SIGNOFF OPEN heron_gru (not signed off): 24 passed; open: rtl, routing, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every failing item stands in ``signoff/pending``, and the record check
matched all 21 figures of ``runs/signoff.csv``.

Own checks
----------

``scripts/signoff.sh`` ran beside the command::

    PASS scan_shift (201 s)     8 chains of 1726 and 1727 flops through final.v
    PASS fourstate (16 s)       no unknown control output after the minimum reset
    PASS layout (168 s)         SLVT 0.28 % (305 of 109112 cells), limit 32 %
    FAIL power (665 s)          idle 21.9 %, partial 51.1 % of full load

The layout report (``flow/scripts/report_layout.tcl``, extracted
parasitics)::

                                                 SS       TT       FF
    all 13812 registers, mean arrival (ps)    437.8    314.7    245.4
    all 13812 registers, skew (max - min)     174.5    135.2    118.5
    440 port registers, off the mean           83.4     80.4     76.3
    SRAM clock leads over the register mean   51-126   36-90    28-69

Standard-cell power at TT from the workload (``scripts/power_ratio.sh``, an
estimate, since the abstract SRAM model shapes the activity and the SRAMs are
left out)::

    window     start_ns     end_ns  spans   cycles   cell_mw  clock_mw
    full            979     202879      4     4800    19.281     5.009
    partial      202879     232879      4     4800     9.845     3.528
    idle         324366     334367      4     4800     4.225     2.804

    idle ratio 21.9 % of full load, limit 15 %: FAIL
    partial ratio 51.1 % of full load, limit 45 %: FAIL

In idle, 2.8 mW of the 4.2 are the clock network that never stops: the
tree up to the clock gates, its 120 delay buffers and the 759 registers on
the free clock. Meeting the idle ratio needs that network gated too, an RTL
change that this run does not make.

Not run or not judged here: the timing ECO, and the shift-mode figures of
our own layout report (the command times both modes).

.. image:: route-01-layout.png
   :width: 600
