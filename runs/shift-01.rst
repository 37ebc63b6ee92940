Run shift-01: the shift mode with scan_en free
==============================================

Release 1.0's shift constraints held ``scan_en`` at 1 by case analysis,
and the functional ones hold it at 0. The paths of ``scan_en`` itself, to
the 13,814 SE pins of the scan flops and the test enables of the 245 clock
gates, were therefore never timed, although the tester switches it between
shift and capture at 100 MHz. The shift mode now leaves ``scan_en`` free
(``constraints/heron_gru_shift.sdc``), so that at 10 ns it times the shift
paths, the capture paths and the paths from ``scan_en``, with its 500 ps
input budget. The functional mode keeps ``scan_en`` at 0, since capture at
full speed is an ordinary functional cycle.

We timed release 1.0's layout (route-07b, de1a3d7) with the new
constraints, by ``signoff run signoff/heron_gru.toml --only timing`` and by
our own report of the paths from ``scan_en``
(``flow/scripts/report_scan_en.tcl``, on the hand-off views' extracted
parasitics, which ``scripts/signoff.sh`` now runs beside the command).

Sign-off's timing group passed in both modes, and the shift mode's figures
came out as follows (lines from the run):

::

    pass setup/shift/SS: 5.6632 ns (at least 0), scan_in[3] to u_feature/u_port/capture_data[58]$_DFF_P_/SI
    pass hold/shift/SS: 0.010922 ns (at least 0), u_feature/u_port/capture_data[4]$_DFF_P_/QN to u_feature/u_port/slot[1].entry_data[4]$_DFF_P_/D
    pass hold/shift/TT: 0.007891 ns (at least 0), u_halo_out_port/buffer[1][11]$_DFFE_PP_/QN to u_mac_array/lane_slice[4].sum[5]$_DFF_P_/SI
    pass setup/shift/FF: 5.8174 ns (at least 0), scan_in[7] to u_mac_array/lane_slice[1].bank[7].capture[19]$_DFF_P_/SI
    pass hold/shift/FF: 0.002096 ns (at least 0), u_mac_array/lane_slice[3].operands[4][7]$_DFF_P_/QN to u_mac_array/lane_slice[4].weights[2][7]$_DFF_P_/SI
    PASS  slack        36 of 36 items passed

The worst hold paths of the shift mode are the functional mode's, and the
worst setup path is a scan input's 4 ns budget. The paths from ``scan_en``
have room at both ends. Our report counts 14,059 endpoints and gives these
worst paths:

======================================= ======== ============ ===========================================
path                                    corner   slack (ps)   endpoint
======================================= ======== ============ ===========================================
``scan_en`` to an SE pin, setup         SS       7,130.7      ``u_weight_fifo/slot[4].entry_data[14]``
``scan_en`` to a gate's SE, setup       SS       7,215.2      ``g_memory[2].u_memory/u_data_gate/gate``
``scan_en`` to an SE pin, hold          FF       22.0         ``u_feature/u_port/capture_data[53]``
``scan_en`` to a gate's SE, hold        FF       142.4        ``u_hid_port/data_gate/gate``
======================================= ======== ============ ===========================================

The setup path runs through 30 buffers, most of them the resizer's BUFx16f
fan-out tree, and reaches its SE pin 2.2 ns after ``scan_en`` changes,
which the shift clock allows but a scan enable at full speed would not.
Its first lines::

                          555.0  555.0   clock network delay (propagated)
                          500.0 1055.0 v input external delay
         1    0.7   11.4    2.6 1057.6 v scan_en (in)
         1    0.6   10.6   28.4 1086.1 v hold18063/Y (BUFx2_ASAP7_75t_R)
         1    0.7   11.0   28.4 1114.5 v hold32932/Y (BUFx2_ASAP7_75t_R)
         1    1.2   13.5   30.3 1144.9 v hold17987/Y (BUFx2_ASAP7_75t_R)
         6   14.2   27.7   45.2 1190.0 v input15455/Y (BUFx12_ASAP7_75t_R)
        43   50.3   49.6   50.8 1240.8 v load_slew16205/Y (BUFx16f_ASAP7_75t_R)
    ...
                   102.0   30.2 3220.9 v u_weight_fifo/slot[4].entry_data[14]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

The report fails when the views' parasitics are missing, which
``scripts/check_scripts.sh`` checks. The hand-off views were rebuilt from
release 1.0's database with the new shift constraints (only
``heron_gru_shift.sdc`` and its manifest line change). Not checked here: a
full sign-off run with the new constraints, which the next release's run
makes.
