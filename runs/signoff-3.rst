signoff-3: release 1.1, make signoff from a clean checkout
==========================================================

``make signoff`` ran once at commit 179dcbf in a fresh clone whose build/
folder was empty. It rebuilt release 1.0 (synthesis, layout, the 1.0 ECO
stage, GDS and views), then release 1.1 (the patched sources, their
synthesis, the ECO script on the routed 1.0 database, GDS and views), ran
the own checks on both databases, and then the sign-off command on both
configurations side by side with seven threads each. The whole run took
73 minutes on this machine, the two sign-off runs 54 minutes of it, most of
that DRC.

The routed 1.0 DEF is the same byte for byte as the one of an earlier clean
build of the same sources (sha256 c51749bc...), and none of the inputs of
the 1.0 layout (RTL, constraints, settings, stage scripts, synthesis script)
changed since release 1.0 at 46659c3. The 1.1 DEF is likewise the same as
that of run eco-1's layout (sha256 569f3330...). Run signoff-2 kept no
checksum, so equality with its files rests on those unchanged inputs.

Both configurations ended in SIGNOFF PASS::

    ponrx (release 1.0)
    PASS  slack        36 of 36 items passed, 442 s
    PASS  mutants      2 of 2 items passed, 1430 s
    PASS  drc          3 of 3 items passed, 3196 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ponrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

    ponrx_eco1 (release 1.1)
    PASS  frozen       6 of 6 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 396 s
    PASS  slack        36 of 36 items passed, 575 s
    PASS  drc          3 of 3 items passed, 3140 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ponrx_eco1: 31 passed; not applicable: rebuilt, levels, faults

    make signoff: both configurations and every own check passed

Own checks
----------

Both databases passed every own check in the same run::

    1.0  CHECK PASS own checks          (clocks, Gray buses, scan shift, four-state reset)
    1.0  CHECK PASS timestamp on the layout's clock latencies
    1.0  CHECK PASS realignment
    1.1  CHECK PASS own checks
    1.1  CHECK PASS timestamp on the layout's clock latencies
    1.1  ECO1 BENCH PASS: lock_held fails on 1.0 and passes on 1.1, and the lane unit benches pass on 1.1
    1.1  CHECK PASS realignment
    1.1  CHECK PASS 1.1 checks

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - core_clk latest late insertion and skew, slow
     - 2.514 ns, 0.335 ns
     - 2.514 ns, 0.335 ns
   * - rx_clk insertion, slow
     - 0.728 to 1.059 ns
     - 0.728 to 1.058 ns
   * - Gray bus worst skew and arrival
     - 0.020 ns, 1.451 ns
     - 0.020 ns, 1.450 ns
   * - timestamp with layout latencies, slow and fast
     - 13.20 ns, 12.50 ns
     - 13.20 ns, 12.50 ns
   * - realignment, lane to buffer
     - 4 groups, 4 cycles
     - 4 groups, 4 cycles

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ponrx (1.0)
     - ponrx_eco1 (1.1)
   * - setup slack, func slow; shift slow
     - +0.327 ns; +7.379 ns
     - +0.327 ns; +7.379 ns
   * - hold slack, fast
     - +0.084 ns
     - +0.084 ns
   * - IR drop
     - 0.859 mV, 0.072%
     - 0.859 mV, 0.072%
   * - power on the workload
     - 64.31 mW
     - 64.31 mW
   * - cell area
     - 1,224,105 um2
     - 1,224,221 um2
   * - synthesized cells
     - 47,180
     - 47,176
   * - mutants, all and control
     - 90.0%, 85.0%
     - 90.0%, 85.0%
   * - coverage, lines and branches
     - 99.6%, 99.3%
     - 99.6%, 99.3%
   * - cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 12, 0, 0, 0; 41 (goals 12, 0 and 54)

Branch coverage fell from 99.5% (signoff-2) to 99.3% with the lane reset
run's new sweep (run bench-3); the three uncovered lines are the same.

The ECO stage in this run::

    eco1: 12 gates added, 36 nets routed again
    after setup_wns_ns 0.329 hold_wns_ns 0.087
    through the changed nets: setup slack 1.027 ns, hold slack 0.146 ns
    repair: none needed

Hand-off
--------

``make handoff`` then built build/handoff from release 1.1's database at
commit e450f3e (this run's record row added), with 12 views, 14 reports
and the manifest. The LEF read-back passed (every supply pin open on
TopMetal1), both SDC files read in a plain timer, and the trial top strapped
the 1.1 abstract::

    CHECK PASS LEF abstract: every supply pin of build/handoff/ponrx.lef open on TopMetal1, the rest of the outline blocked
    CHECK PASS hand-off SDC func
    CHECK PASS hand-off SDC shift
    TopVia2 arrays whose TopMetal1 plate overlaps the block's TopMetal1 obstruction: 0
    CHECK PASS trial top: every block supply pin has TopVia2 cuts, none under an obstruction, TM2.bR kept
    hand-off in build/handoff: 12 views, 14 reports, manifest MANIFEST.txt

The picture in the README was drawn from this run's 1.1 database (``make
eco1-image``) and equals the committed one.

Not run
-------

The whole top-level bench was not repeated in the four-state simulator or
from random starts on the 1.1 tree. Sign-off's Verilator bench, gate
simulation and ``make eco1-bench`` ran. Capture mode is not a sign-off mode,
and density was not checked by the DRC item.
