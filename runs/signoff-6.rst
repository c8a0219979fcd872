signoff-6: release 2.1, make signoff from a clean checkout
==========================================================

``make signoff`` ran once at commit 2755c1a in a fresh clone whose build/
folder was empty. It rebuilt release 1.0 (synthesis, layout, GDS and
views), release 1.1 (the patched sources, their synthesis and the ECO on
the routed 1.0 database), release 1.2 (the ECO on the routed 1.1
database), release 2.0 (the new layout of release 1.1's netlist) and
release 2.1 (the 2.1 sources, their synthesis, the start check and the
metal fix on the routed 2.0 database) in 16 minutes. The sign-off command
then ran on the five configurations with seven threads, two at a time
(1.0 and 1.1 from 17:20, 2.0 and 1.2 from 18:23, 2.1 from 19:26), while
the own checks ran on all five databases beside them and passed. The
whole run took 3 hours 29 minutes.

Memory was sampled every 15 s (build/signoff-memory.log). It peaked at
38.7 GB in use of the machine's 47 GB with two sign-off runs and the own
checks (18:43); at 17:36 the 2.1 hand-off build in the working build ran
beside them as well, at 38.6 GB. Three runs at once
had run out of memory in run eco-3, so two stays the limit.

The routed DEFs are the same byte for byte as before: 1.0 c51749bc...,
1.1 569f3330..., 1.2 ee271609... and 2.0 417c3074... as in run signoff-5,
and 2.1 5f5acaf9... as in run eco-3. The start check found the rebuilt
2.0 DEF's cells and fill as released.

All five configurations ended in SIGNOFF PASS::

    ponrx (release 1.0)
    PASS  slack        36 of 36 items passed, 447 s
    PASS  drc          3 of 3 items passed, 3772 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ponrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

    ponrx_eco1 (release 1.1)
    PASS  slack        36 of 36 items passed, 416 s
    PASS  frozen       6 of 6 items passed, 546 s
    PASS  drc          3 of 3 items passed, 3785 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ponrx_eco1: 31 passed; not applicable: rebuilt, levels, faults

    ponrx_eco2 (release 1.2)
    PASS  frozen       7 of 7 items passed, 571 s
    PASS  slack        51 of 51 items passed, 770 s
    PASS  drc          3 of 3 items passed, 3729 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ponrx_eco2: 31 passed; not applicable: rebuilt, levels, faults

    ponrx_r2 (release 2.0)
    PASS  frozen       4 of 4 items passed, 397 s
    PASS  slack        51 of 51 items passed, 841 s
    PASS  drc          3 of 3 items passed, 3864 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ponrx_r2: 31 passed; not applicable: rebuilt, levels, faults

    ponrx_eco3 (release 2.1)
    PASS  frozen       6 of 6 items passed, 364 s
    PASS  slack        51 of 51 items passed, 643 s
    PASS  drc          3 of 3 items passed, 3958 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ponrx_eco3: 31 passed; not applicable: rebuilt, levels, faults

    make signoff: all five configurations and every own check passed

Release 2.1's figures are those of run eco-3. Own checks on 2.1: clocks in
three modes with 2.0's windows, Gray buses, scan_en settle, scan shift
through eight chains (also with late lane and hclk trees), four-state
reset, timestamp with the layout's latencies and with ideal clocks,
realignment, the floorplan check with the spare list and its two negative
runs, the rewired netlist against 2.0's, the start check's negative run
and ``make eco3-bench`` (the false offset stream failing on 1.1 and passing
on 2.1 in both simulators).

Hand-off
--------

``make handoff`` built the 2.1 package from the 2.1 database of the
working build (the same DEF, 5f5acaf9...) at commit 1cccd12 in 4 minutes:
14 views and lists, 18 reports and the manifest. The LEF check, the three
SDC reads in the plain timer and the trial top (12 nets onto all four
edges, 0 router violations) passed, and ``make check-lef-negative
trial-top-negative`` passed. spares.txt marks the 16 wired spares with
their use and lane, and 1,751 cells as unused.
