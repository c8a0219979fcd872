signoff-1: whole sign-off of route-7
====================================

The sign-off command ran in full (``signoff run signoff/ponrx.toml -j 8
--record``) on the routed layout of route-7, from the RTL frozen at commit
24c2751, in both modes at the slow, typical and fast corners.

The verdict was ``SIGNOFF PASS ponrx: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` after 66 minutes, of which DRC took
3,982 s. The figures were written to runs/signoff.csv by ``--record``.

Figures
-------

=====================================  ==================================
Figure                                 signoff-1
=====================================  ==================================
setup slack, func slow / typ / fast    +0.005 / +2.007 / +2.527 ns
setup slack, shift slow                +7.260 ns
hold slack, func slow / typ / fast     +0.298 / +0.176 / +0.105 ns
hold slack, shift fast                 +0.105 ns
clock latency (largest) / skew         2.811 / 0.585 ns
port skew                              0.363 ns
IR drop                                0.921 mV, 0.077%
power (workload)                       64.3 mW
mutants caught, all / control          86.7% / 85.0%
synthesized cells                      47,197
cell area                              1,262,370 um2
utilisation_pct (macros counted)       72.9%
die / core                             3.095 / 3.006 mm2
wire length                            4.57 m, none on TopMetal1 or 2
=====================================  ==================================

The setup slack of +0.005 ns at the slow corner is on the write data into
the west banks, about 30 logic levels from the write buffer's list state
and 1 mm of wire (route-7). It passes, but with no margin for a change.

Sign-off's clock latency of 2.811 ns counts 1.12 times the nominal
capacitance and the 5% late derate. The project's own clock check, on the
nominal wires without derates, reads 2.593 ns for core_clk against the
2.7 ns target, so the target is met on nominal wires and missed on
sign-off's slow extraction. It stands in signoff/pending.

Excerpt of the report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  placement    3 of 3 items passed, 93 s
    PASS  crossings    12 of 12 items passed, 198 s
    PASS  grid         7 of 7 items passed, 199 s
    PASS  antenna      1 of 1 items passed, 232 s
    PASS  bench        20 of 20 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  parasitics   3 of 3 items passed, 297 s
    PASS  electrical   19 of 19 items passed, 298 s
    PASS  corners      12 of 12 items passed, 302 s
    PASS  slack        36 of 36 items passed, 304 s
    PASS  coverage     3 of 3 items passed, 340 s
    PASS  macros       11 of 11 items passed, 378 s
    PASS  exceptions   3 of 3 items passed, 578 s
    PASS  constrained  19 of 19 items passed, 578 s
    PASS  clocks       25 of 25 items passed, 579 s
    PASS  sdc          25 of 25 items passed, 618 s
    PASS  power        8 of 8 items passed, 705 s
    PASS  routing      6 of 6 items passed, 723 s
    PASS  gatesim      24 of 24 items passed, 730 s
    PASS  rtl          6 of 6 items passed, 739 s
    PASS  ir           2 of 2 items passed, 831 s
    PASS  lvs          11 of 11 items passed, 1017 s
    PASS  mutants      2 of 2 items passed, 1114 s
    PASS  drc          3 of 3 items passed, 3982 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ponrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes from the run
------------------

* The kit's extraction rules are nominal only, so the slow and fast
  corners take the capacitance times 1.12 and 0.88.
* IR drop is static, with ideal supplies on all 40 TopMetal1 pin shapes of
  each rail. The chip's TopMetal2 crossings were not modelled as the only
  feed points, so the figure is optimistic by an unknown amount.
* Power comes from the workload run without cell delays, so glitch power
  is left out.
* The SRAM macros are black boxes to DRC and LVS.
* Seven drawn mutants survive. The record bench-1 gives the reason why no
  test at the ports can show each of them.
* The own checks (``make checks own-checks``) were run on the same layout
  and passed; their figures are in the README.
