r2-3: release 2.0's first whole sign-off
========================================

``signoff run signoff/ponrx_r2.toml -j 7 --record`` on the database of run
r2-2 (commit d14f885, with the windows file), on its own, so that the new
configuration gets its rows in runs/signoff.csv before the release run. It
took 46 min, most of it in DRC. Every check passed. The latches needed only
their allow entry, and the spares no entry at all. The new chains needed no
entry of their own either: the block settings' inserted entry already holds
scan_en at 0 and names the scan ports, and equiv and rtl compare the
functional mode, in which the latches feed only unread scan inputs::

    PASS  equiv        6 of 6 items passed, 174 s
    PASS  frozen       4 of 4 items passed, 270 s
    PASS  slack        51 of 51 items passed, 270 s
    PASS  crossings    14 of 14 items passed, 311 s
    PASS  clocks       30 of 30 items passed, 604 s
    PASS  constrained  26 of 26 items passed, 604 s
    PASS  lvs          11 of 11 items passed, 781 s
    PASS  rtl          6 of 6 items passed, 798 s
    PASS  mutants      2 of 2 items passed, 1354 s
    PASS  drc          3 of 3 items passed, 2776 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ponrx_r2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 2.0 (r2-3)
     - 1.2 (signoff-4)
   * - func setup, slow / typical / fast (ns)
     - +0.457 / +2.084 / +2.586
     - +0.327 / +2.229 / +2.668
   * - func hold, slow / typical / fast (ns)
     - +0.267 / +0.168 / +0.092
     - +0.247 / +0.142 / +0.084
   * - capture hold, slow / typical / fast (ns)
     - +0.267 / +0.168 / +0.092
     - +0.244 / +0.142 / +0.080
   * - shift and capture setup, slow (ns)
     - +7.277
     - +7.379
   * - IR drop
     - 0.977 mV, 0.081%
     - 0.859 mV, 0.072%
   * - cell area, placed cells
     - 1,230,163 um2, 65,321
     - 1,224,228 um2, 63,444
   * - power (typical)
     - 66.6 mW
     - 64.3 mW
   * - mutants caught, all / control
     - 90.0% / 85.0%
     - 90.0% / 85.0%

The frozen check holds ports, pins, pin order and outline against release
1.2's routed DEF. Its figures count every cell as added, moved, removed or
resized (15,276, 50,035, 13,399 and 28,360) and 73,932 nets rerouted, as a
new placement must, and no goal bounds them. The capture hold goal at the
fast corner (at least 0.03 ns) passed with +0.092 ns. Sign-off's capture
hold at fast is 3 ps under our own stop check's +0.095 ns.

The views of the 2.0 database were compared with the flat design on this
run's parasitics, by hand as in run handoff-1 (COMPARE_SIDE flat and model,
signoff/scripts/model_compare.tcl in sta): over 722 port figures the slow
model is at most 0.038 ns optimistic and the fast one 0.012 ns, both on
rpt_data's clock-to-output.
