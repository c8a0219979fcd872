r4-8: first whole sign-off of release 4.0
=========================================

``signoff run signoff/ponrx_r4.toml -j 8 --record`` ran on run r4-7's
layout (DEF 23add5fe) at commit 1444ca5, in 56 min, 55 of them in DRC. It
ended in SIGNOFF OPEN with 26 checks passed, and bench, coverage, mutants
and gatesim open on the ``tool:`` rows of run r4-2's Verilator fault, as
for 3.0. Every goal passed and the figures went to runs/signoff.csv.

::

    PASS  electrical   28 of 28 items passed, 756 s
    PASS  slack        51 of 51 items passed, 758 s
    PASS  clocks       30 of 30 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 3269 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN ponrx_r4 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 (r4-8)
     - 3.0 (signoff-7)
   * - die_area_um2 (goal at most 2,720,000)
     - 2,719,735
     - 3,094,775
   * - power_mw (goal at most 53.3)
     - 52.51
     - 52.29
   * - setup slack, func, slow (ns)
     - +0.458
     - +0.424
   * - hold slack, every mode, fast (ns)
     - +0.089
     - +0.093
   * - capture hold at fast (goal at least 0.03 ns)
     - +0.089
     - +0.093
   * - clock slew at register pins, typical (ps)
     - 108.7
     -
   * - IR drop
     - 0.125%
     - 0.149%

The electrical check held every clock pin to 4.0's 0.220 ns at every
corner, and the clock check held the registers' clock pins to 150 ps at
typical. Power rose by 0.22 mW against 3.0: the clock slew step's larger
drivers and buffers add to the clock power (12.35 mW), while the shorter
wires save switching power.

The own checks on the same database failed on one item: hclk's test clock
window at the fast corner was empty, since hclk's output to ahb_readyout
read -0.011 ns of capture hold in the own check where sign-off reads
+0.216 ns. The cause and fix are in run r4-9. The sign-off figures above
are of this layout, not of the final one.
