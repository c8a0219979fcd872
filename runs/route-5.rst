route-5: own tie cells, routed repair, sign-off
================================================

The layout that went to the second whole sign-off. Against route-3 it
gives every tied pin its own tie cell before placement, keeps 0.6 ns of
setup in hand in repair before routing, and adds one round of repair on
the extracted detailed route, after which the touched nets are routed
again. route-4 was the same run without that last round, and its
detailed route is the one that the round started from.

The tie cells took the buffer trees off the constant nets. Placement put
in 7,204 sg13g2_tiehi and 915 sg13g2_tielo cells and read::

    wns_ns_core_clk 0.384
    cells 60942
    cell_area_um2 1169513
    utilization_pct 56.9
    overflow 126

The placement's utilization is now 56.9% against the specification's
52% within 5 points, so the floorplan check still passes, with 0.1
points to spare.

Global routing started 0.573 ns short of setup, and repair brought it to
+0.364 ns, short of its 0.6 ns aim. After detailed routing the flow read
+0.435 ns on extracted wires, more than the round's 0.3 ns aim, so the
round added only 37 hold buffers. Sign-off's timing group passed every
item::

    PASS  electrical   19 of 19 items passed, 228 s
    PASS  slack        36 of 36 items passed, 229 s
    figures: period_ns=8 setup_slack_ns=0.26536 hold_slack_ns=0.090167

The project's clock check (make check-clocks) on the routed database
gave core_clk 2.646 ns of insertion and 0.493 ns of skew at the slow
corner, against 2.7 and 0.6. Each rx clock has under 0.8 ns of insertion
and under 0.02 ns of skew. The core_clk tree now holds 4,934 buffers
against 2,061 in route-2, because leaf clusters of 50 um across take
fewer sinks each. Insertion has 54 ps to spare.

The project's Gray bus check (make check-gray) passed at all three
corners. The worst bit-to-bit skew is 0.277 ns and the latest arrival
2.358 ns, both on lane 2 at the slow corner, against 1.0 and 6.0 ns. The
clock check also reports the slew on every clock-path pin, buffer inputs
included. The functional SDC sets no clock-path slew limit, so these
figures are reported only: 0.340 ns at the slow corner and 0.279 ns at the
typical one, at the input of a core_clk trunk buffer. Sign-off's clocks
check, which reads the register clock pins, passed.

The scan flush (make check-scan) shifted through all eight chains of the
routed netlist with no mismatch, and the four-state reset check (make
check-xprop) found no control output unknown after reset.

A trial with clusters of 80 um (route-6) built core_clk with 3,583
buffers and 2.05 to 2.35 ns of latency at the tree, but global route
repair left hold 0.018 ns short in shift mode, and the stage stopped at
its gate. It was not taken further, so the flow keeps 50 um.

=================================  ===============  ===============
Figure                             route-3          route-5
=================================  ===============  ===============
cells (no fill)                    64,984           71,415
cell area                          1,218,956 um2    1,265,916 um2
utilization at placement           54.7%            56.9%
utilization after routing          59.3%            61.6%
hold buffers                       3,326            3,775
core_clk insertion, slow           not measured     2.646 ns
core_clk skew, slow                not measured     0.493 ns
setup WNS, flow after extraction   +0.164 ns        +0.435 ns
setup WNS, sign-off                -0.159 ns        +0.265 ns
hold WNS, sign-off                 +0.060 ns        +0.090 ns
slew misses, sign-off              45 pins          0
router violations                  0                0
=================================  ===============  ===============

Whole sign-off
--------------

The whole sign-off (``signoff run signoff/ponrx.toml -j 8``) then ran on
this DEF and its GDS in 67 minutes, 4,019 s of them in drc with the extra
rules. Every check of timing, layout and the decks passed::

    PASS  electrical   19 of 19 items passed, 272 s
    PASS  slack        36 of 36 items passed, 277 s
    PASS  clocks       25 of 25 items passed, 598 s
    PASS  lvs          11 of 11 items passed, 919 s
    PASS  drc          3 of 3 items passed, 4019 s
    SIGNOFF FAIL ponrx (not signed off): 25 passed; failed: bench, coverage, structure, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

The failures are not the layout's. The bench's phase run fails on the RTL
too (a 100-byte frame of port 2 never comes out), which also stops
coverage and the mutant run. ``structure`` lists m_axis_tkeep[0] and
ahb_trans[0], for which the configuration had no allowance when the run
started, and ``record`` asks for a run with --record.

===============================  ===================
Sign-off figure                  route-5
===============================  ===================
setup slack, worst               +0.265 ns
hold slack, worst                +0.090 ns
placed cells                     71,415
cell area                        1,265,916 um2
utilisation_pct (with macros)    73.6%
wire length                      4,535,716 um
router and drc violations        0 and 0
static IR drop                   0.099% (1.19 mV)
power                            65.9 mW
clock slew at register pins      103.6 ps
core_clk mean arrival, slow      2.566 ns
===============================  ===================

Sign-off's mean core_clk arrival at the slow corner is 2.566 ns on its own
extraction, against 2.42 ns of mean that the flow's nominal wires give
(make check-clocks: 2.646 ns at the latest register). The latest register
under sign-off's wires may therefore lie past 2.7 ns. This was not
measured. The IR figure takes every TopMetal1 pin shape as a feed point,
not the specification's feed points, and drc did not check density.
