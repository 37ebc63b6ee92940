Run power-02: the power ratios with the balanced clock tree, at the tree stage
==============================================================================

Run cts-03's tree database (``6_cts.odb``, synthesis to placement at
e814ce7, the tree stage at 4515451) was written out as a netlist and read by
``scripts/power_ratio.sh`` with the workload's own windows, standard cells
at TT, placement parasitics and 4 spans of 1,200 cycles a window, as run
power-01 did at d9a1175::

    POWER_NETLIST=build/power/6_cts.v POWER_ODB=build/flow/6_cts.odb \
      POWER_REPORTS=build/power/cts03/reports POWER_WORK=build/power/cts03/work \
      POWER_JOBS=4 scripts/power_ratio.sh

Every figure is an estimate: the SRAMs are left out, and the abstract SRAM
model shapes the activity. 100 % of the pins were annotated in each window.

Power by group (mW)::

    group                         full   partial      idle
    clock above the gates        2.253     1.825     1.608
    clock below the gates        3.779     1.433     0.370
    gated registers              5.722     2.303     0.344
    free-clock registers         0.428     0.405     0.369
    combinational                9.840     3.839     0.178
    leakage                      0.095     0.096     0.107
    total                       22.115     9.900     2.975

    window    power-02 (mW)  share    power-01 (mW)  share
    full      22.12          -        22.92          -
    partial    9.90          44.8 %   10.45          45.6 %
    idle       2.98          13.5 %    3.39          14.8 %

Both ratios meet their limits at this stage (idle at most 15 %, partial at
most 45 %), partial load by 0.2 points only. The change since power-01 is
the tree: 99 of the builder's 157 BUFx12f delay buffers are taken out, 771
BUFx2 balancing stages are added, and hold repair inserted 707 buffers at
the tree stage instead of 10,317. How much each of these gives was not
measured apart. The ratios on a routed final netlist with extracted parasitics,
which the specification asks for, are not measured yet; routing adds hold
and repair buffers, so the partial-load margin may not hold.
