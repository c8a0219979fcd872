r41-6: sign-off of the final 4.1 layout
=======================================

``signoff run signoff/ponrx_r41.toml --record`` on run r41-5's layout (DEF
5ebeec96), 80 minutes, DRC 4,844 s::

    PASS  crossings    16 of 16 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        51 of 51 items passed
    PASS  power        8 of 8 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    OPEN  bench        19 of 20 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    SIGNOFF OPEN ponrx_r41 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

The four open checks fail on test=reset_lane for the Verilator fault of the
tool rows, as in run r41-4. Every goal is met.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r41-4 (DEF 5a67a80d)
     - Run r41-6 (DEF 5ebeec96)
     - Release 4.0, run signoff-8
   * - power, typical corner
     - 53.997 mW
     - 50.463 mW
     - 52.49 mW
   * - of which clock trees and gates
     - 14.09 mW
     - 10.67 mW
     - 12.34 mW
   * - func setup at slow, hold at fast
     - +0.608 ns, +0.088 ns
     - +0.380 ns, +0.087 ns
     - +0.481 ns, +0.090 ns
   * - IR drop, VDD and VSS
     - 0.09%, 0.07%
     - 0.10%, 0.08%
     - 0.125%, 0.075%
   * - routed cell area
     - 1,188,632 um2
     - 1,193,100 um2
     - 1,184,640 um2

core_clk's tree above the gates draws 8.15 mW, against 11.48 mW in run r41-4
(flow/r3/power_breakdown.py on each run). runs/signoff.csv holds this run's
figures for ponrx_r41. The locked bench's own stamp reading peaks at
15.1 ns (``bench_stamp_error_max_ns``), inside its limit of one quantum.
