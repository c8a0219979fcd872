signoff-2: release 1.0, make signoff from a clean checkout
==========================================================

``make signoff`` ran once at commit 46659c3 in a fresh checkout whose
build/ folder was empty. It rebuilt synthesis (47,180 cells), floorplan,
scan, power grid, placement, trees, routing, the ECO stage, the GDS and the
views, ran every own check and then the sign-off command with ``-j 8``. The
whole run took 50 minutes on this machine, the sign-off command 45 of
them, most of it DRC. The routed DEF equals route-13's byte for byte.

The sign-off command ended in SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 252 s
    PASS  clocks       25 of 25 items passed, 628 s
    PASS  lvs          11 of 11 items passed, 760 s
    PASS  mutants      2 of 2 items passed, 987 s
    PASS  drc          3 of 3 items passed, 2676 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ponrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO stage found nothing to mend and passed the routed database on::

    before setup_wns_ns 0.329 hold_wns_ns 0.087 limit_misses 0
    eco: no miss, nothing changed

Own checks in the same run::

    core_clk 10965 sinks (7 macro), late insertion min 2.179 mean 2.290 max 2.514 ns, skew 0.335 ns, mean midpoint 2.161 ns
    FIGURE timestamp_layout_worst_error_ns_slow 13.20
    FIGURE timestamp_layout_worst_error_ns_fast 12.50
    FIGURE realign_max_groups 4
    CHECK PASS scan shift through 8 chains
    CHECK PASS no control output is X or Z after reset
    CHECK PASS own checks

``make handoff`` then assembled build/handoff from this run (12 views, 14
reports, both SDC files read in a plain timer), and the slow model agreed
with the flat design within 27 ps at every port (run handoff-1).

The inputs of the west banks, which carried route-7's worst path, now have
+0.795 ns (bank 0) and +0.752 ns (bank 1) of setup slack at the slow corner
on the flow's extraction at sign-off's scale. The worst path of the design is
bank 0's SRAM read into its read registers, at +0.33 ns.

The flow against sign-off
-------------------------

The flow extracts the routed design as sign-off does (the kit's rules, the
technology's via resistance, 1.12 and 0.88 times the capacitance), so its
figures now predict sign-off's:

==================================  ==============  ==============
Figure (slow unless said)           flow or own     sign-off
                                    check
==================================  ==============  ==============
setup WNS, func                     +0.329 ns       +0.327 ns
hold WNS, func, fast                +0.087 ns       +0.084 ns
setup WNS, func, typical            +2.277 ns       +2.229 ns
setup WNS, shift                    +7.376 ns       +7.379 ns
hold WNS, func, slow                +0.257 ns       +0.247 ns
core_clk mean arrival (own check)   2.161 ns        2.161 ns
scan_clk mean arrival, shift        2.638 ns        2.632 ns
==================================  ==============  ==============

In route-7 the flow read +0.340 ns of setup where sign-off read +0.005 ns.

Cells and area
--------------

=================================  ===============  ===============
Cells by origin (no fill)          route-7          signoff-2
=================================  ===============  ===============
netlist (rebuilt by repair)        43,512 (887)     43,408 (897)
tie cells                          8,193            2,671
repair buffers                     9,564            9,737
clock tree                         4,987            5,015
hold cells (at SRAM pins)          3,154 (180)      1,336 (230)
port buffers                       375              374 and 6 own
total                              70,673           63,438
cell area                          1,262,370 um2    1,224,105 um2
placed utilization (core less      57.0%            54.8%
macros)
=================================  ===============  ===============

The six own port buffers (input_async) are counted with the netlist above.

Figures
-------

Setup +0.327 ns and hold +0.084 ns; IR drop 0.859 mV (0.072%), fed at the
40 TopMetal1 pin shapes of each rail; power 64.3 mW on the workload (14.8
mW of it in the clock); mutants 86.7% over all modules and 85.0% in
control logic; coverage 99.6% of lines and 99.5% of branches; drain 1.000
beat per cycle; die 3,094,775 um2. Not run here: density was not checked
by the DRC item, and capture mode is not a sign-off mode.
