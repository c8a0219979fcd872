signoff-4: release 1.2, make signoff from a clean checkout
==========================================================

``make signoff`` ran once at commit 1305b32 in a fresh clone whose build/
folder was empty. It rebuilt release 1.0 (synthesis, layout, the 1.0 ECO
stage, GDS and views), release 1.1 (the patched sources, their synthesis,
the ECO on the routed 1.0 database) and release 1.2 (the ECO on the routed
1.1 database), ran the own checks on all three databases, and then the
sign-off command on each configuration with seven threads. Two sign-off runs
side by side peaked at 35.5 GB of the machine's 47 GB, so three would not
have fitted. Release 1.2's run started when release 1.0's had ended. The
whole run took 2 hours 27 minutes, the sign-off runs 1 hour 53 minutes of it, most of that DRC.

The three routed DEFs are the same byte for byte as those of an earlier
build of the same sources: 1.0 sha256 c51749bc..., 1.1 569f3330... (both as
in run signoff-3) and 1.2 ee271609... (run eco-2).

All three configurations ended in SIGNOFF PASS::

    ponrx (release 1.0)
    PASS  slack        36 of 36 items passed, 636 s
    PASS  mutants      2 of 2 items passed, 1822 s
    PASS  drc          3 of 3 items passed, 3650 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ponrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

    ponrx_eco1 (release 1.1)
    PASS  frozen       6 of 6 items passed, 506 s
    PASS  slack        36 of 36 items passed, 500 s
    PASS  drc          3 of 3 items passed, 3930 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ponrx_eco1: 31 passed; not applicable: rebuilt, levels, faults

    ponrx_eco2 (release 1.2)
    PASS  equiv        6 of 6 items passed, 372 s
    PASS  frozen       7 of 7 items passed, 394 s
    PASS  slack        51 of 51 items passed, 515 s
    PASS  mutants      2 of 2 items passed, 1648 s
    PASS  drc          3 of 3 items passed, 3122 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ponrx_eco2: 31 passed; not applicable: rebuilt, levels, faults

    make signoff: all three configurations and every own check passed

Own checks
----------

Every own check passed on all three databases in the same run::

    1.0  CHECK PASS own checks          (clocks in func and shift, Gray buses, scan_en, scan shift, four-state reset)
    1.0  CHECK PASS realignment
    1.1  CHECK PASS 1.1 checks          (as 1.0, timestamp on the layout, timestamp RTL, lock_held, realignment)
    1.2  CHECK PASS own checks          (clocks in func, shift and capture with the test clock balance, Gray buses,
                                         scan_en, scan shift on the 1.2 routed netlist, four-state reset)
    1.2  CHECK PASS timestamp latencies at slow / fast
    1.2  caught balance_1.1: CHECK FAIL scan_clk balance of lane3 at fast: mean gap to core -0.043 ns, window -0.029 to 0.318 ns
    1.2  caught balance_mux: CHECK FAIL scan_clk balance of lane2 at slow: mean gap to core 1.297 ns, window -0.262 to 1.026 ns
    1.2  CHECK PASS 1.2 checks

Before and after
----------------

Release 1.1's figures are from its sign-off in this run, with the capture
mode from run capture-1 (1.1 has no capture mode in its configuration).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - func setup, slow / typical / fast
     - +0.327 / +2.229 / +2.668 ns
     - +0.327 / +2.229 / +2.668 ns
   * - func hold, slow / typical / fast
     - +0.247 / +0.142 / +0.084 ns
     - +0.247 / +0.142 / +0.084 ns
   * - shift setup, slow / typical / fast
     - +7.379 / +7.606 / +7.736 ns
     - +7.379 / +7.606 / +7.736 ns
   * - shift hold, slow / typical / fast
     - +0.247 / +0.142 / +0.084 ns
     - +0.247 / +0.142 / +0.084 ns
   * - capture setup, slow / typical / fast
     - +7.379 / +7.606 / +7.736 ns (capture-1)
     - +7.379 / +7.606 / +7.736 ns
   * - capture hold, slow / typical / fast
     - +0.218 / +0.115 / +0.044 ns (capture-1)
     - +0.244 / +0.142 / +0.080 ns
   * - cells added, moved, removed, resized
     - 12, 0, 0, 0 (on 1.0)
     - 1, 0, 0, 0 (on 1.1; goals 1, 0, 0, 0)
   * - nets rerouted
     - 41 (on 1.0)
     - 3 (goal 4)
   * - IR drop, power
     - 0.859 mV (0.072%), 64.31 mW
     - 0.859 mV (0.072%), 64.31 mW
   * - mutants, all / control
     - 90.0% / 85.0%
     - 90.0% / 85.0%
   * - core_clk insertion and skew, slow
     - 2.514 ns, 0.335 ns
     - 2.514 ns, 0.335 ns
   * - lane 3's scan_clk gap to core, fast / slow
     - -0.043 / -0.092 ns
     - -0.004 / +0.004 ns
   * - scan_en settle time, slow
     - 8.097 ns (also on 1.0)
     - 8.097 ns

The worst setup items of the test modes are the 8.0 ns bound on rx_lock.

Hand-off
--------

``make handoff`` then built the 1.2 package in the same clone from the 1.2
database, and again at a1887ec once this run was in the run table, so that
its manifest names it: 12 views with the capture SDC, the LEF check (every supply pin
open on TopMetal1, every signal pin open to the edge on its own layer), the
three modes' SDC read in a plain timer, and the trial top (supply straps,
and 12 signal nets routed onto all four edges with no violation). ``make
check-lef-negative trial-top-negative`` passed, each bad LEF failing for its
own reason.

Not run in this release: the whole top-level bench in the four-state
simulator or from random starts on the 1.1 sources, and ``make
proof-pool``, which fails while the pool bound is undecided (run proof-1).
