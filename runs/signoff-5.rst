signoff-5: release 2.0, make signoff from a clean checkout
==========================================================

``make signoff`` ran once at commit 6bd6c5c in a fresh clone whose build/
folder was empty. It rebuilt release 1.0 (synthesis, layout, GDS and
views), release 1.1 (the patched sources, their synthesis and the ECO on
the routed 1.0 database), release 1.2 (the ECO on the routed 1.1 database)
and release 2.0 (the new layout of release 1.1's netlist), ran the own
checks on all four databases, and then the sign-off command on each
configuration with seven threads, never more than two at a time: 1.0 and
1.1 first, then 1.2 when 1.0 had ended and 2.0 when 1.1 had. The whole run
took 2 hours 23 minutes. The rebuilds took about 10 minutes and the own
checks about 30, and each pair of sign-off runs about 50 minutes, most of
it DRC. Memory was not sampled in this run.

The routed DEFs of releases 1.0, 1.1 and 1.2 are the same byte for byte as
in run signoff-4 (sha256 c51749bc..., 569f3330... and ee271609...), so the
lockup latch bound added to the functional constraints and the new shared
stamp rules changed none of them. Release 2.0's DEF (417c3074...) is the
same as in runs r2-2 and r2-3.

All four configurations ended in SIGNOFF PASS::

    ponrx (release 1.0)
    PASS  slack        36 of 36 items passed, 834 s
    PASS  drc          3 of 3 items passed, 3028 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ponrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

    ponrx_eco1 (release 1.1)
    PASS  frozen       6 of 6 items passed, 472 s
    PASS  drc          3 of 3 items passed, 3121 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ponrx_eco1: 31 passed; not applicable: rebuilt, levels, faults

    ponrx_eco2 (release 1.2)
    PASS  frozen       7 of 7 items passed, 423 s
    PASS  slack        51 of 51 items passed, 621 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ponrx_eco2: 31 passed; not applicable: rebuilt, levels, faults

    ponrx_r2 (release 2.0)
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  frozen       4 of 4 items passed, 338 s
    PASS  crossings    14 of 14 items passed, 390 s
    PASS  slack        51 of 51 items passed, 1010 s
    PASS  clocks       30 of 30 items passed, 1362 s
    PASS  mutants      2 of 2 items passed, 1743 s
    PASS  drc          3 of 3 items passed, 3141 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ponrx_r2: 31 passed; not applicable: rebuilt, levels, faults

    make signoff: all four configurations and every own check passed

Release 2.0's figures are those of run r2-3: func setup +0.457 ns at slow,
hold +0.092 ns at fast, capture hold +0.267 / +0.168 / +0.092 ns (goal at
fast at least 0.03 ns), shift and capture setup +7.277 ns at slow, IR drop
0.081%, no DRC violation, 90.0% of mutants caught (85.0% in control logic).

Own checks
----------

Every own check passed on all four databases in the same run::

    1.0  CHECK PASS own checks     (clocks in func and shift, Gray buses, scan_en, scan shift, four-state reset)
    1.1  CHECK PASS 1.1 checks     (as 1.0, timestamp on the layout, timestamp RTL, lock_held, realignment)
    1.2  CHECK PASS 1.2 checks     (clocks in all three modes with the 1.2 windows, and the 1.1 database rejected)
    2.0  CHECK PASS own checks     (clocks in all three modes with the 2.0 windows, Gray buses, scan_en,
                                    scan shift through the lockup latches, four-state reset)
    2.0  scan-skew, timestamp, realign: CHECK PASS
    2.0  caught balance_1.2: CHECK FAIL scan_clk balance of hclk at fast: mean gap to core -0.076 ns, window -0.042 to 0.095 ns
    2.0  CHECK PASS 2.0 checks

Hand-off
--------

``make handoff`` in the same clone at commit 0964ca4 (so that the manifest
names this run) built the 2.0 package: 14 views and lists, the chain list
and the spare cell list among them, and 18 reports. The LEF check passed on
the 2.0 abstract, each mode's SDC read cleanly in the plain timer, and the
trial top routed its nets onto every edge with no router violation. ``make
check-lef-negative trial-top-negative`` then passed, so the LEF check still
rejects an uncut abstract and the trial top its four planted faults.
