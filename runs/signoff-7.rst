signoff-7: release 3.0, make signoff from a clean checkout
==========================================================

``make signoff`` ran once at commit 846316c in a fresh clone whose build/
folder was empty. It rebuilt releases 1.0, 1.1, 1.2, 2.0 and 2.1 as in run
signoff-6 and release 3.0 (the 3.0 sources, their synthesis and the new
layout on 2.0's floorplan) in 28 minutes. The sign-off command then ran on
the six configurations with seven threads, two at a time (1.0 and 1.1 from
02:37, 2.0 and 1.2 from 03:58, 2.1 and 3.0 from 05:15), while the own
checks ran on all six databases beside them and passed. The whole run took
4 hours 22 minutes.

Memory was sampled every 15 s (build/signoff-memory.log). It peaked at
39.8 GB in use of the machine's 47 GB at 04:21, with the 2.0 and 1.2
sign-off runs and the own checks running.

The routed DEFs of releases 1.0 to 2.1 are the same byte for byte as in
run signoff-6: 1.0 c51749bc..., 1.1 569f3330..., 1.2 ee271609..., 2.0
417c3074... and 2.1 5f5acaf9.... Release 3.0's is 6a3f2bd2..., as in runs
r3-3 and r3-4.

Five configurations ended in SIGNOFF PASS and ponrx_r3 in SIGNOFF OPEN, so
``make signoff`` ended with ``make signoff failed: ponrx_r3-not-pass``::

    ponrx (release 1.0)
    PASS  slack        36 of 36 items passed, 768 s
    PASS  drc          3 of 3 items passed, 4986 s
    SIGNOFF PASS ponrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

    ponrx_eco1 (release 1.1)
    PASS  frozen       6 of 6 items passed, 714 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ponrx_eco1: 31 passed; not applicable: rebuilt, levels, faults

    ponrx_eco2 (release 1.2)
    PASS  frozen       7 of 7 items passed, 823 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ponrx_eco2: 31 passed; not applicable: rebuilt, levels, faults

    ponrx_r2 (release 2.0)
    PASS  frozen       4 of 4 items passed, 378 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ponrx_r2: 31 passed; not applicable: rebuilt, levels, faults

    ponrx_eco3 (release 2.1)
    PASS  frozen       6 of 6 items passed, 520 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ponrx_eco3: 31 passed; not applicable: rebuilt, levels, faults

    ponrx_r3 (release 3.0)
    PASS  frozen       4 of 4 items passed, 484 s
    OPEN  bench        19 of 20 items passed, 674 s
            fail run/test=reset_lane: BENCH FAIL port 3 LLID 4192 serial 262 was lost: a later
            frame of its queue came first (7 errors)
    OPEN  coverage     1 of 2 items passed, 744 s
    PASS  slack        51 of 51 items passed, 751 s
    PASS  power        8 of 8 items passed, 1246 s
    OPEN  mutants      0 of 1 items passed, 1323 s
    OPEN  gatesim      22 of 24 items passed, 1430 s
            fail synth/test=reset_lane, fail final/test=reset_lane: fails from seed1, seed2,
            seed3, ones: BENCH FAIL port 2 LLID 0e0d serial 516 (103 bytes) never came out
    PASS  drc          3 of 3 items passed, 4523 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN ponrx_r3 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim;
    not applicable: rebuilt, levels, faults

Release 3.0's open items are the five tool rows of signoff/pending, all on
run test=reset_lane, where the sign-off command's Verilator build lets the
lane driver miss an rx_clk edge (runs r3-4 and r3-5). Its figures equal
run r3-4's: power 52.29 mW (2.1: 66.57 mW in this run), func setup +0.424
ns at slow, hold +0.093 ns at fast in every mode, 0 DRC and IR drop
0.149%. One more check passed than in run r3-4: record, which in r3-4
wrote the figures to runs/signoff.csv (N/A), here found this run's main
figures within 2% of them.

Own checks on 3.0 in the same run (``make r3-checks``): clocks in three
modes with 3.0's windows on both Liberty copies, Gray buses, timestamp with
the layout's latencies, realignment, four-state reset, scan_en settle,
scan shift through eight chains, floorplan with spares on the routed DEF,
LEF, trial top, and the stand-ins for the open items, which all passed.
The compare found 16 of 16 runs with identical port traces (990 s), the
gate mutants 18 caught and the 4 expected survivors, and the close bench
24 frames started while their port's close waited::

    CHECK PASS 16 of 16 runs with identical port traces (build/eco3/tree against build/r3/tree, 990 s)
    CHECK PASS 22 mutants: 18 caught, 4 expected survivors, 0 unexpected survivors, 0 undecided
    CHECK PASS 3.0 checks

The own checks of releases 1.0 to 2.1 passed as in run signoff-6, with
their negative runs caught. The release run does not run the proofs, so
3.0's three undecided pool proofs (``make r3-proof``) stay as in run r3-2.

Hand-off
--------

``make handoff HANDOFF_RUN=signoff-7`` built the 3.0 package in the same
clone from the databases of this run, after the clone was brought to
commit e54c721, which adds this record and changes no build input (a
first try at 846316c stopped with ``CHECK FAIL hand-off: run signoff-7
has no row in runs/runs.csv``). It took 4 minutes and wrote 14 views, 18
reports and the manifest, which names run signoff-7 and the database of
DEF 6a3f2bd2.... Its LEF check, the three SDC reads in the plain timer,
the Gray checks and the negative runs of the floorplan, gate and ECO
checks passed.
