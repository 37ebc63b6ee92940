Run power-03: release 1.0's power by part
=========================================

``scripts/power_ratio.sh`` now splits the clock and combinational groups
into parts by the names that the tree builder, the flow's clock steps and
the resizer give their cells (``flow/scripts/report_power_windows.tcl``), so
that a change to the clock tree shows where its power goes. The groups,
totals and ratios are computed as before. We ran it on release 1.0's final
netlist and database (route-07b, de1a3d7, as drawn again by the clean
rebuild at a71cb8e), standard cells at TT with extracted parasitics, the
workload's windows and 4 spans of 1,200 cycles a window::

    POWER_NETLIST=build/flow/final.v POWER_ODB=build/flow/final.odb \
      POWER_REPORTS=<scratch>/reports POWER_WORK=<scratch>/run \
      POWER_JOBS=4 scripts/power_ratio.sh

The windows came out at 19.962, 8.909 and 2.704 mW, which are release
1.0's recorded figures, and a run of the script before the change gave the
same group columns to the last digit. Every figure is an estimate, since
the SRAMs are left out and the abstract SRAM model shapes the activity.
100 % of the pins were annotated in each window.

Parts (mW of dynamic power, leakage of all cells in the last row)::

    part                             cells      full   partial      idle
    clock above the gates              471     1.894     1.529     1.344
      tree builder's buffers           124     0.904     0.638     0.504
      balancing stages                 272     0.415     0.380     0.363
      far-register buffers               1     0.002     0.002     0.002
      builder's delay buffers           56     0.407     0.346     0.316
      retap and touch-up buffers        14     0.156     0.156     0.156
      clock gates                        4     0.010     0.006     0.001
      rest                               0     0.000     0.000     0.000
    clock below the gates             3311     3.223     1.232     0.346
      tree builder's buffers          1778     2.459     0.927     0.276
      balancing stages                1258     0.494     0.184     0.036
      far-register buffers              28     0.070     0.024     0.000
      builder's delay buffers            3     0.020     0.007     0.000
      retap and touch-up buffers         3     0.016     0.005     0.000
      clock gates                      241     0.163     0.084     0.034
      rest                               0     0.000     0.000     0.000
    combinational                   930436     8.945     3.439     0.122
      hold buffers                   15320     0.616     0.231     0.004
      repair buffers                  9949     1.715     0.637     0.041
      port buffers                     390     0.020     0.010     0.011
      tie cells                          7     0.000     0.000     0.000
      logic                          74455     6.594     2.561     0.066
      tap and fill cells            830315     0.000     0.000     0.000
      rest                               0     0.000     0.000     0.000
    gated registers                          5.339     2.164     0.341
    free-clock registers                     0.424     0.406     0.375
    leakage (all cells)                      0.140     0.141     0.177
    standard cells                          19.962     8.909     2.704

Of the 1.344 mW that the clock above the gates takes at idle, the tree
builder's 56 delay buffers take 0.316 mW, the 272 balancing stages above
the gates 0.363 mW and the 14 retap buffers (the SRAM clocks and the
touch-up's port-register clocks) 0.156 mW, in every window. These are the
parts that release 1.1's clock plan removes or shortens (doc/plan.rst,
clock tree). Hold buffers take 0.616 mW at full load. The tap and filler
cells are counted as a part of their own, with no dynamic power.

Not checked here: the script's test on swapped windows in
``scripts/check_scripts.sh`` was run on the report step alone (it still
fails as it should) and not with its simulation rebuilt.
