First placement of the full RTL
===============================

The first run of ``make place`` on the complete RTL (commit e8e79ea with
local changes) placed 101,192 cells and all eight SRAMs in a core of
307.8 x 205.2 um, and stopped in the report step. Timing was read from the
saved database in a session of its own.

Report step
-----------

The placer's database was written, and the session then aborted while it
saved the layout picture, with no message left in the log::

    12# QMessageLogger::fatal(char const*, ...) const in /lib/x86_64-linux-gnu/libQt5Core.so.5
    13# QGuiApplicationPrivate::createPlatformIntegration() in /lib/x86_64-linux-gnu/libQt5Gui.so.5
    Aborted

``save_image`` starts Qt, which finds no display on a build machine. The
stage runner now sets ``QT_QPA_PLATFORM=offscreen``, the reports run in a
session apart from the placer (``flow/scripts/report_place.tcl``), and the
runner writes the log line by line, so that a crash keeps its last lines.
The global route that the report makes for congestion finished on its own
in 3 min 40 s with no overflow (the busiest layer, M3, at 36 %).

Timing at SS with ideal clocks
------------------------------

With scan flops, clock gates, 5 % OCV and 30 ps setup uncertainty, setup
missed by far more than the 50 ps we aim for::

    tns max -226078.56
    wns max -242.88

======================== =================== =========
unit                     failing endpoints   worst ps
======================== =================== =========
write-back, combine      91                  -242.9
MAC array                1,436               -213.9
feature decoder, port    291                 -167.4
requantizer              28                  -161.1
memory ports             606                 -121.8
stream out               37                  -98.3
halo decoder             72                  -14.7
======================== =================== =========

The paths are long in the logic itself, not in the wires, so they go back
to the RTL rather than to placement settings:

- Combine. From ``u_write_back/buffer_row`` through the result path's
  select (an OR4 in ``u_result``) into ``u_combine``, where the
  subtraction q - h and the product z (q - h) follow in the same cycle:
  33 cells, 1.18 ns.
- MAC array. From ``products`` through the five-product sum, the
  accumulator select and the 24-bit add into ``bank[*].capture`` and the
  accumulator: 26 cells, 1.16 ns. The plan allows the sum to be
  registered ahead of the one-cycle accumulate.
- Requantizer. From ``u_result/result_block`` through a 7-level select into
  the scale product ``scaled``: 31 cells.
- Feature port, memory ports and stream out. One chain of arbitration:
  ``u_feature/height`` into ``u_stream``'s request, a memory port's grant,
  back into ``u_feature`` and on to ``u_feature/u_port/pin_ready``,
  ``request_data``, the memory ports' ``write_gate_q`` and ``u_stream``'s
  state: 28 to 30 cells across four units.

Hold read -8.5 ps with ideal clocks. It is repaired after the clock tree.

Not checked in this run: the pictures, the shift mode, and the CI checks,
which came later.
