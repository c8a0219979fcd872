ponrx releases
==============

Sign-off of each release
------------------------

Release 4.1 is release 4.0's outline, pins and stages with the 4.1 sources:
the lane's write side stops whole at a lock loss, the register bridge's
write data and answer no longer load from flops that a reset clears under
them, and the arrival timestamp is centred on rx_code's whole launch window
(specification, Release 4.1; runs r41-1 to r41-6). Its final layout is run
r41-5's (DEF 5ebeec96), on which ``make r41-checks`` and ``make r41-negative``
pass. Its sign-off, ponrx_r41 (run r41-6), ended in SIGNOFF OPEN with 26
checks passed and its goals met, open only on the tool rows. No release run
of ``make signoff`` has been made for it yet.

Release 4.0 is release 3.0's design placed and routed again in the
smaller slot of the next chip (specification, Release 4.0 outline; runs
r4-1 to r4-7 and r4-9). Its final layout is run r4-9's (DEF eec5e30d), on
which ``make r4-checks`` and ``make r4-negative`` pass. Its first whole
sign-off, ponrx_r4, ran on run r4-7's layout, which differs from the final
one by the 74 hold buffers on hclk's AHB outputs. It ended in SIGNOFF OPEN
in run r4-8, with 26 checks passed and bench, coverage, mutants and
gatesim open on the tool rows of signoff/pending. Those rows are release
3.0's: 4.0 runs 3.0's RTL and locked bench unchanged, and sign-off's
Verilator build misses the same lane driver edge in test=reset_lane (run
r4-2). The release run, signoff-8 from a clean checkout of commit
ce42c00, rebuilt releases 1.0 to 4.0 with the DEFs of signoff-7 and run
r4-9, kept 1.0 to 2.1's verdicts on 207 identical inputs, and ended in
SIGNOFF OPEN for ponrx_r3 and ponrx_r4 with 27 checks passed each, open
only on those tool rows, with every own check passing. From release 4.0 on,
``make signoff`` runs the sign-off command on 3.0 and 4.0 only. Releases
1.0 to 2.1 keep the SIGNOFF PASS of run signoff-7, and the target stops
unless every file that the command read for them in that run, and the
command's version, are unchanged. ``make signoff-all`` runs the command on
all seven configurations.

Release 2.1 is release 2.0's routed layout with the lane's signal-detect
rule changed in metal and via layers alone, on 16 spare gates in the lane
band: the aligner now leaves SYNC when the sigdet synchronizer shows
rx_sigdet low, and no group with a bit from after the fall is written as a
good group (specification, Signal detect in release 2.1 and Release 2.1
layout; run eco-3). Its first whole sign-off, ponrx_eco3, ended in SIGNOFF
PASS in run eco-3. Release 2.1 is commit 2755c1a. ``make signoff`` from a
clean checkout of it rebuilt releases 1.0 to 2.1, passed every own check on
all five databases and ended in SIGNOFF PASS for ponrx (release 1.0),
ponrx_eco1 (1.1), ponrx_eco2 (1.2), ponrx_r2 (2.0) and ponrx_eco3 (2.1) in
run signoff-6. The routed DEFs of releases 1.0 to 2.0
came out identical to run signoff-5's. Release 3.0's release run,
signoff-7 at commit 846316c, rebuilt and signed off releases 1.0 to 2.1
again with the same routed DEFs, and left 3.0 open on the tool rows that
the README names.

Release 2.0 is a new place and route of release 1.2's design, with scan
chains balanced across the domains, lockup latches and spare cells for
metal-only fixes (specification, Release 2.0 layout; runs r2-1 to r2-3).
Release 2.0 is commit 6bd6c5c. ``make signoff`` from a clean checkout of
it rebuilt releases 1.0 to 1.2 and 2.0, passed every own check on all four
databases and ended in SIGNOFF PASS for ponrx (release 1.0), ponrx_eco1
(release 1.1), ponrx_eco2 (release 1.2) and ponrx_r2 (release 2.0) in run
signoff-5. The routed DEFs of releases 1.0 to 1.2
came out identical to run signoff-4's.

Release 1.2 is commit 1305b32. It adds the scan capture mode to the
timing sign-off and is release 1.1's routed layout with one buffer on
scan_clk's branch into lane 3 (runs capture-1 and eco-2). ``make signoff``
from a clean checkout of it rebuilt releases 1.0 and 1.1 and both ECOs,
passed every own check on all three databases and ended in SIGNOFF PASS for
ponrx (release 1.0), ponrx_eco1 (release 1.1) and ponrx_eco2 (release 1.2)
in run signoff-4.

Release 1.1 is commit 179dcbf. It is release 1.0's routed layout with a
functional ECO of 12 gates (run eco-1). ``make signoff`` from a clean
checkout of it rebuilt release 1.0 and the ECO, passed every own check on
both databases and ended in SIGNOFF PASS for both sign-off configurations,
ponrx (release 1.0) and ponrx_eco1 (release 1.1), in run signoff-3.

Release 1.0 is commit 46659c3, signed off in run signoff-2. Its RTL and
layout scripts are frozen, and ``make`` still builds its database from them.

Targets and results
-------------------

Release 2.1's sign-off figures come from its first whole sign-off and its
own checks' from ``make eco3-checks`` on the same database (run eco-3).
Release 2.0's sign-off figures come from run r2-3 at commit d14f885 and
its own checks' from ``make r2-checks`` on the same database (run r2-2),
release 1.2's from run signoff-4 at commit 1305b32, release 1.1's from run
signoff-3 at commit 179dcbf and release 1.0's from run signoff-2 at commit
46659c3: the sign-off command's figures from its report, the others from
the project's own checks in the same ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Release 2.1 (eco-3)
     - Release 2.0 (r2-3)
     - Release 1.2 (signoff-4)
     - Release 1.1 (signoff-3)
     - Release 1.0 (signoff-2)
     - Check
   * - Setup and hold in every mode at the slow, typical and fast corners,
       5% OCV, scaled extraction
     - func setup +0.457 ns (slow), hold +0.092 ns (fast); shift and
       capture hold +0.092 ns (fast), setup +7.277 ns; as 2.0
     - func setup +0.457 ns (slow), hold +0.092 ns (fast); shift and capture
       hold +0.092 ns (fast), setup +7.277 ns
     - func setup +0.327 ns (slow), hold +0.084 ns (fast); shift the same
       hold, setup +7.379 ns; capture hold +0.080 ns (fast), setup
       +7.379 ns
     - func and shift as 1.2; capture not timed (+0.044 ns hold at fast
       in run capture-1)
     - as 1.1
     - sign-off timing
   * - Test clock balance: each domain's mean scan_clk arrival within its
       window of core_clk's (slow and fast corners)
     - as 2.0; hclk +0.024 ns at fast (window -0.042 to +0.095)
     - every domain inside its 2.0 window at every corner; hclk +0.024 ns at
       fast (window -0.042 to +0.095)
     - every domain inside; lane 3 -0.004 ns at fast (window -0.029 to
       +0.318)
     - lane 3 -0.043 ns at fast, outside; the check fails (``make
       check-clocks-balance-negative`` in signoff-4)
     - not measured
     - ``make check-clocks``
   * - Insertion under 2.7 ns for core_clk and each rx_clk (slow corner,
       latest late arrival)
     - core_clk 2.503 ns, rx_clk0 to rx_clk3 0.715 to 1.059 ns, as 2.0
     - core_clk 2.503 ns, rx_clk0 to rx_clk3 0.715 to 1.059 ns
     - core_clk 2.514 ns, rx_clk0 to rx_clk3 0.728 to 1.058 ns
     - core_clk 2.514 ns, rx_clk0 to rx_clk3 0.728 to 1.058 ns
     - core_clk 2.514 ns, rx_clk0 to rx_clk3 0.728 to 1.059 ns
     - ``make check-clocks``
   * - Skew under 0.6 ns for core_clk and 0.5 ns for each rx_clk
     - as 2.0
     - core_clk 0.406 ns, rx clocks 0.011 to 0.018 ns (slow corner)
     - core_clk 0.335 ns, rx clocks 0.009 to 0.023 ns (slow corner)
     - the same
     - the same
     - ``make check-clocks``
   * - Gray pointer buses: bit skew under 1.0 ns, arrival under 6.0 ns
     - as 2.0: worst skew 0.186 ns, worst arrival 1.732 ns
     - worst skew 0.186 ns, worst arrival 1.732 ns
     - worst skew 0.020 ns, worst arrival 1.450 ns
     - worst skew 0.020 ns, worst arrival 1.450 ns
     - worst skew 0.020 ns, worst arrival 1.451 ns
     - ``make check-gray``
   * - Timestamp within one 16 ns quantum
     - as 2.0; 11.80 ns with ideal clocks on the 2.1 sources
     - 13.20 ns (slow) and 12.50 ns (fast) with the layout's clock latencies
     - 13.20 ns (slow) and 12.50 ns (fast) with the layout's clock
       latencies; 11.80 ns with ideal clocks
     - the same
     - the same
     - ``make check-timestamp-layout``, ``make check-timestamp``
   * - scan_en settled before the next scan_clk edge, within half a
       period
     - 8.8 ns at slow, as 2.0
     - 8.8 ns at slow (11.0 ns to the last scan flop)
     - 8.1 ns at slow (10.2 ns to the last scan flop)
     - 8.1 ns, measured in signoff-4 (not in signoff-3)
     - 8.1 ns, measured in signoff-4 (not in signoff-2)
     - ``make check-scan-enable``
   * - Comma realignment within six idle code groups
     - 4 groups, on the 2.1 sources
     - as 1.2 (release 1.1's sources)
     - 4 groups with rx_lock 0, 1 or 2 rx_clk cycles after rx_sigdet
     - the same
     - the same
     - ``make check-realign``
   * - Lane input to buffer write at most 5 rx_clk cycles
     - 4 cycles
     - 4 cycles
     - 4 cycles
     - 4 cycles
     - 4 cycles
     - ``make check-realign``
   * - No slip and no preamble error counted between bursts with rx_lock
       held high (from release 1.1)
     - 0 slips and 0 preamble errors in every checked dark time, the late
       ends' included
     - as 1.2 (release 1.1's sources and benches)
     - 0 slips and 0 preamble errors on every port, every guard time
     - the same
     - 3 to 30 slips and a preamble error a port; the run fails
     - ``make eco1-bench`` (test=lock_held)
   * - Stream drain of one 64-bit beat per core cycle (goal 1.0)
     - 1.000, as 2.0
     - 1.000, as 1.2
     - 1.000 for mixed, 64-byte and short frames with four ports
       backlogged
     - the same
     - the same
     - sign-off bench, test=workload
   * - Static IR drop under 3% per rail
     - 0.977 mV, 0.081%
     - 0.977 mV, 0.081%
     - 0.859 mV, 0.072% (fed at the 40 TopMetal1 pin shapes of each rail)
     - 0.859 mV, 0.072%
     - 0.859 mV, 0.072%
     - sign-off ir
   * - Die area at most 3,095,000 um2 (outline fixed at RTL freeze)
     - as 2.0
     - 3021.12 x 1024.38 um, as release 1.0; placed utilization 55.7%
     - 3021.12 x 1024.38 um, 3,094,786 um2, as release 1.0
     - the same
     - 3021.12 x 1024.38 um; placed utilization 54.8%
     - sign-off goals, ``make check-floorplan``
   * - DRC and LVS clean, no waiver
     - clean
     - clean
     - clean
     - clean
     - clean
     - sign-off drc, lvs
   * - ECO: no start cell moved, only the change's own cells and nets
     - 0 cells added, moved, removed or resized; 43 nets rerouted (goals
       0 and 43); ports, pins, pin order, outline, clock tree and base
       layers frozen against 2.0
     - not applicable: a new layout, with ports, pins, pin order and outline
       frozen against 1.2
     - 1 cell added, 0 moved, removed or resized; 3 nets rerouted (goals
       1, 0 and 4); ports, pins, outline, clock tree, placement and logic
       frozen
     - 12 cells added, 0 moved, removed or resized; 41 nets rerouted
       (goals 12, 0 and 54)
     - not applicable
     - sign-off frozen, goals
   * - Mutants caught, 85% at least
     - 90.0% of 30 over all modules, 85.0% of 20 in control logic, the
       2.1 sources
     - 90.0% of 30 over all modules, 85.0% of 20 in control logic
     - 90.0% of 30 over all modules, 85.0% of 20 in control logic
     - the same
     - 86.7% of 30 over all modules, 85.0% of 20 in control logic
     - sign-off mutants
   * - Full scan, eight chains, no unknown control output after reset
     - eight chains flushed, also with the lane and hclk trees 2 ns late;
       no control output unknown
     - eight chains flushed through their lockup latches, also with the lane
       and hclk trees 2 ns late; no control output unknown
     - eight chains flushed with no mismatch; no control output unknown
     - the same
     - the same
     - ``make check-scan``, ``make check-xprop``
   * - Hand-off LEF: supply pins open on TopMetal1, signal pins open on
       their layer to the outline
     - both (``make check-lef`` on the 2.1 views)
     - both, from 1.2's view script (``make check-lef`` on the 2.0 views)
     - both; 389 signal pins open, trial top routes 12 nets onto all four
       edges with no violation (run handoff-3)
     - supply pins only; the signal pin check fails
     - neither
     - ``make check-lef``, ``make trial-top``
   * - Shift cycles a pattern (longest chain), at 25 MHz
     - 1,487, 59.5 us
     - 1,487, 59.5 us
     - 3,653, 146.1 us
     - 3,653, 146.1 us
     - 3,653, 146.1 us
     - ``make check-floorplan``, ``make check-scan``
   * - Spare cells for metal-only fixes
     - 16 cells of five lane-band groups wired in; 1,751 left open
     - 114 groups on a 150 um grid, 1.61% of the cell area
     - none
     - none
     - none
     - floorplan check of 2.0
   * - A signal-detect fall ends SYNC, and no group with a bit from after
       the fall is written good (from release 2.1)
     - 120 falls in the lane bench, every write as the fall tables; the
       false offset stream counts nothing in the dark time
     - not met: a sync taken just before the fall lasts into the dark
       time (false offset stream, 1.1 sources: counter 1 moved by 24)
     - as 2.0
     - as 2.0
     - not met; release 1.0 also syncs on a dark line
     - ``make eco3-bench``

Release 3.0 against 2.1
-----------------------

Release 3.0's sign-off figures come from its first whole sign-off (run
r3-4) and its own checks' from ``make r3-checks`` on the same database.
The release run (signoff-7) gave the same sign-off figures.
Release 2.1's sign-off figures come from its first whole sign-off and its
own checks' from ``make eco3-checks`` on the same database (run eco-3).
A cell that begins with "as 2.0" gives release 2.0's figure from the run
that it names.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Release 3.0 (r3-4)
     - Release 2.1 (eco-3)
     - Check
   * - Power on the sign-off workload at the typical corner, at most
       59.9 mW (from release 3.0)
     - 52.29 mW
     - 66.57 mW (signoff-6)
     - sign-off power
   * - Setup and hold in every mode at the slow, typical and fast corners,
       5% OCV, scaled extraction
     - func setup +0.424 ns (slow), hold +0.093 ns (fast); shift and capture
       hold +0.093 ns (fast), setup +6.971 ns
     - func setup +0.457 ns (slow), hold +0.092 ns (fast); shift and
       capture hold +0.092 ns (fast), setup +7.277 ns; as 2.0
     - sign-off timing
   * - Test clock balance: each domain's mean scan_clk arrival within its
       window of core_clk's (slow and fast corners)
     - every domain inside its 3.0 window at every corner; largest gap
       lane 1 -0.155 ns at slow
     - as 2.0 (run r2-2): every domain inside its 2.0 window at every
       corner; hclk +0.024 ns at fast (window -0.042 to +0.095)
     - ``make check-clocks``
   * - Insertion under 2.7 ns for core_clk and each rx_clk (slow corner,
       latest late arrival)
     - core_clk 2.574 ns (2.553 ns on the flow's Liberty), rx_clk0 to
       rx_clk3 1.087 to 1.482 ns
     - core_clk 2.503 ns, rx_clk0 to rx_clk3 0.715 to 1.059 ns, as 2.0
     - ``make check-clocks``
   * - Skew under 0.6 ns for core_clk and 0.5 ns for each rx_clk
     - core_clk 0.301 ns, rx clocks 0.050 to 0.088 ns (slow corner)
     - as 2.0 (run r2-2): core_clk 0.406 ns, rx clocks 0.011 to 0.018 ns
       (slow corner)
     - ``make check-clocks``
   * - Gray pointer buses: bit skew under 1.0 ns, arrival under 6.0 ns
     - worst skew 0.145 ns, worst arrival 2.201 ns
     - as 2.0 (run r2-2): worst skew 0.186 ns, worst arrival 1.732 ns
     - ``make check-gray``
   * - Timestamp within one 16 ns quantum
     - 12.80 ns (slow) and 12.30 ns (fast) with the layout's clock
       latencies; 11.80 ns with ideal clocks on the 3.0 sources
     - as 2.0 (run r2-2): 13.20 ns (slow) and 12.50 ns (fast) with the
       layout's clock latencies; 11.80 ns with ideal clocks on the 2.1
       sources
     - ``make check-timestamp-layout``, ``make check-timestamp``
   * - scan_en settled before the next scan_clk edge, within half a
       period
     - 7.4 ns at slow
     - 8.8 ns at slow, as 2.0
     - ``make check-scan-enable``
   * - Comma realignment within six idle code groups
     - 4 groups, on the 3.0 sources
     - 4 groups, on the 2.1 sources
     - ``make check-realign``
   * - Lane input to buffer write at most 5 rx_clk cycles
     - 4 cycles
     - 4 cycles
     - ``make check-realign``
   * - No slip and no preamble error counted between bursts with rx_lock
       held high (from release 1.1)
     - as 2.1, in sign-off's extra bench (test=lock_held) on the 3.0 sources
     - 0 slips and 0 preamble errors in every checked dark time, the late
       ends' included
     - ``make eco1-bench`` (test=lock_held)
   * - Stream drain of one 64-bit beat per core cycle (goal 1.0)
     - 1.000
     - 1.000, as 2.0
     - sign-off bench, test=workload
   * - Static IR drop under 3% per rail
     - 1.793 mV, 0.149%
     - 0.977 mV, 0.081%
     - sign-off ir
   * - Die area at most 3,095,000 um2 (outline fixed at RTL freeze)
     - 3021.12 x 1024.38 um, as release 1.0; placed utilization 53.6%
     - as 2.0 (runs r2-3 and r2-2): 3021.12 x 1024.38 um, as release 1.0;
       placed utilization 55.7%
     - sign-off goals, ``make check-floorplan``
   * - DRC and LVS clean, no waiver
     - clean
     - clean
     - sign-off drc, lvs
   * - ECO: no start cell moved, only the change's own cells and nets
     - not an ECO; ports, pins, pin order and outline frozen against 2.1
     - 0 cells added, moved, removed or resized; 43 nets rerouted (goals
       0 and 43); ports, pins, pin order, outline, clock tree and base
       layers frozen against 2.0
     - sign-off frozen, goals
   * - Mutants caught, 85% at least
     - not judged (tool row in signoff/pending); 18 of 22 stuck enables of
       the new gates caught, and the 4 survivors those the design review
       expects (``make r3-gate-mutants``)
     - 90.0% of 30 over all modules, 85.0% of 20 in control logic, the
       2.1 sources
     - sign-off mutants
   * - Full scan, eight chains, no unknown control output after reset
     - eight chains flushed, also with the lane and hclk trees 2 ns late; no
       control output unknown
     - eight chains flushed, also with the lane and hclk trees 2 ns late;
       no control output unknown
     - ``make check-scan``, ``make check-xprop``
   * - Hand-off LEF: supply pins open on TopMetal1, signal pins open on
       their layer to the outline
     - both (``make check-lef`` on the 3.0 views)
     - both (``make check-lef`` on the 2.1 views)
     - ``make check-lef``, ``make trial-top``
   * - Shift cycles a pattern (longest chain), at 25 MHz
     - 1,487, 59.5 us
     - 1,487, 59.5 us
     - ``make check-floorplan``, ``make check-scan``
   * - Spare cells for metal-only fixes
     - 114 groups with 1,767 cells, none used
     - 16 cells of five lane-band groups wired in; 1,751 left open
     - floorplan check of 2.0
   * - A signal-detect fall ends SYNC, and no group with a bit from after
       the fall is written good (from release 2.1)
     - as 2.1: the lane bench's falls on the 3.0 sources (``make r3-lane``)
       and the false offset stream in sign-off's extra bench
     - 120 falls in the lane bench, every write as the fall tables; the
       false offset stream counts nothing in the dark time
     - ``make eco3-bench``

Closed in each release
----------------------

Closed in release 2.1:

- The aligner leaves SYNC when the sigdet synchronizer shows rx_sigdet low,
  and the two groups then in decode and in the write register are written
  with code_err set, so a sync taken on noise just before the fall ends with
  it and the dark line counts nothing (specification, Signal detect in
  release 2.1). The fix uses the aligner's registers only and is made on
  release 2.0's layout in metal and via layers, with 16 spare gates, 43
  nets and no cell added, moved or resized (run eco-3).
- test=lock_held checks the dark time at every burst end whose guard time
  allows a counter reading, the late ends included, and is a run of
  ponrx_eco3's sign-off bench, with a second run that sends a valid stream
  at a false offset across the fall, which release 1.1 fails.
- The flow's stop check bounds core_clk's insertion with release 1.2's
  figure on its own cell Liberty (2.493 ns), where it had used the clock
  check's figure on the kit's (run clock-1).

Closed in release 2.0:

- Shift time is set by chains of 1,487 flops, balanced within one flop,
  instead of 3,653 (specification, Release 2.0 layout). Each chain ends in
  the domain that its scan_out is timed on, and no synchronizer stage
  begins or ends a segment. ``make check-scan`` flushes the eight chains
  through the lockup latches, and ``make check-scan-skew`` does so again
  with the lane and hclk trees 2 ns late, which fails without the latches.
- Spare cells for metal-only fixes: 114 groups with inverters, NAND2,
  NOR2, AND2, OR2, NAND3B, AOI21, a 2-input mux, a buffer, and a scan
  flip-flop with reset in every other group, tied through their own tie
  cells, outputs open, fixed before placement. The floorplan check of 2.0
  holds count, mix, ties, open outputs, clocks and spread, and each of its
  rules is seen failing on release 1.0's placement or a planted fault.
- The test clock balance is met by the tree stage, with windows derived
  from the 2.0 layout at all three corners.

Closed in release 1.2:

- The scan capture mode (test_mode high, scan_en low, one scan_clk pulse)
  has its own constraints, sdc/ponrx_capture.sdc, and is timed by sign-off
  at the slow, typical and fast corners with the functional and shift
  modes. The crossings between domains are paths of scan_clk there, with no
  exception between domains (runs capture-1 and eco-2).
- scan_clk's arrival at each domain is held to a window derived from the
  domain's shortest crossing (specification, Test clock balance) by ``make
  check-clocks``, which fails on the 1.1 layout for lane 3 at the fast
  corner. One buffer on lane 3's branch brings it inside.
- The tester gets scan_en's settle time from the layout (8.1 ns at the
  slow corner, ``make check-scan-enable``) and the pattern generator's pin
  constraints (integration notes, Test).
- The hand-off LEF opens every signal pin on its own layer, Metal2 or
  Metal3, with a channel to the outline. The LEF check fails on release
  1.1's LEF, and the trial top routes nets onto pins on all four edges with
  no router violation (run handoff-3).

Closed in release 1.1:

- An empty elastic buffer behind an errored code group is the end of a
  burst and counts no underflow slip, so rx_lock may stay high between
  bursts (specification, Underflow between bursts; run eco-1).
- The aligner takes no comma while rx_sigdet is low, so a dark line
  between bursts gives no false sync and no preamble error (specification,
  Signal detect in release 1.1).
- The LEF abstract leaves every supply pin open on TopMetal1, checked by a
  read-back and by a trial top that straps the pins on TopMetal2 with
  TopVia2 (run handoff-2).
- Lane 1's early release from the lock reset is caught by the lane reset
  run, which now also sweeps lock against the last comma and holds the
  lock_at_once case (run bench-3).
- The README picture shows cells, SRAMs and pin sides.

Release notes 4.1
-----------------

Not signed off: release 4.1's sign-off (run r41-6) ended SIGNOFF OPEN on
the tool rows of signoff/pending, all on test=reset_lane, where sign-off's
Verilator builds put the lane triggers in the upper half of a 64-bit
trigger word and test the wrong bit (runs r4-2 and r41-4). Every run passes
in the four-state simulator on the RTL and on the routed netlist. Its first
sign-off (run r41-4, on run r41-3's layout) failed on power, 53.997 mW
against the goal of 53.3 mW, because the tree builder drove most sink
clusters with sg13g2_buf_4 on the 4.1 netlist. The final layout keeps 4.0's
leaf sizes.

Every other check of run r41-6 passed: timing in every mode at every corner
(setup +0.380 ns at slow, hold +0.087 ns at fast), DRC and LVS clean,
static IR drop 1.20 mV (0.10%), frozen against 4.0's DEF, and the goals of
die area, power (50.46 mW) and capture hold.

Own checks: ``make r41-checks`` and ``make r41-negative`` pass on the final
layout (run r41-5). The clock check now reads a falling-edge sink at the
transition that carries the source's rising edge.

Changed:

- Lane: the buffer's write enable is the entry flag entry_valid, cleared
  by rx_core_rst_n only, AND the lock sample, which takes rx_lock on rx_clk's
  falling edge (rising edge in test mode, through an XNOR with test_mode).
  A lock fall in the first half of a cycle stops the next write, one in the
  second half lets that write through and stops the one after, and the
  write side steps as a whole either way. rx_lock's path to the sample is
  bounded to 2 ns in the functional constraints.
- Buffer entry: 12 bits, with an early bit set when /S/'s first bit sits
  at a bit offset below TS_EARLY (5). The parser takes one more core cycle
  off such a stamp.
- Register bridge: request_wdata loads under a flop of its own, and the
  busy and ack that hclk samples are registered once more, which adds one
  core_clk cycle to every access. The context's host read data has no
  reset.
- Timestamp check: judged at both ends of rx_code's 0 to 3.2 ns launch
  window against MPCP time counted from core_clk's mean arrival at the
  registers. Releases 3.0 and 4.0 miss 16 ns under it (18.48 ns at slow for
  3.0's RTL on 4.0's layout).
- Layout: the lock sample never ends a scan segment (1,495 flops a chain),
  the tree's sink clusters are driven by sg13g2_buf_1 and sg13g2_buf_2, the
  clock step after global routing keeps 60 ps in hand, and the ECO stage
  sizes up the drivers of clock nets that routing takes over the 0.220 ns
  limit (one, in run r41-5).
- New checks: the reset-domain crossing check, the lock split bench, the
  timestamp negative runs on the capture reading, and sign-off's crossing
  entries for the lock sample (``other`` in func, ``static`` in capture).

Not changed: outline, pin shapes, pin order, supply pins, LEF, modes and
budgets but the lock bound, the spare grid and the power grid.

Release notes 4.0
-----------------

Not signed off: release 4.0's sign-off in the release run (signoff-8), as
its first whole sign-off (run r4-8) before it, ended SIGNOFF OPEN on the
four tool rows that it shares with release 3.0, all on test=reset_lane. Every other check passed: timing in
the functional, shift and capture modes at the slow, typical and fast
corners (setup +0.458 ns at slow, hold +0.089 ns at fast in every mode),
DRC and LVS clean, static IR drop 1.49 mV (0.125%), and 4.0's goals of die
area, power and capture hold. The final layout, run r4-9's (DEF eec5e30d),
differs from r4-7's by 74 hold buffers on hclk's AHB outputs, and sign-off
has not yet run on it.

Own checks: ``make r4-checks`` and ``make r4-negative`` pass on the final
layout, with every domain inside its test clock balance window at every
corner (run r4-9). On r4-7's layout they failed on hclk's window at the
fast corner, which came out empty (run r4-8). Their loader read the
constraints before the wires, so the tester ports' budgets counted from a
register that arrives 0.157 ns after the mean clock arrival, and hclk's
output to ahb_readyout read -0.011 ns of capture hold. 4.0's loader reads
the constraints again once the wires are loaded (+0.024 ns), and the layout
flow gives hclk's AHB outputs 0.12 ns of capture hold beyond their budget
with the 74 hold buffers. hclk's gap at fast is now -0.020 ns in a window
of -0.081 to 0.018 ns. Lane 1 has the least room, 0.041 ns of capture hold
at fast on its crossing into core_clk against the windows' 0.03 ns
(integration notes, Test).

Changed: the block is placed and routed again in an outline for the next
chip's slot, 2866.56 by 948.78 um (2,719,734 um2 against a goal of at most
2,720,000 um2), 12% less than release 3.0's 3,094,775 um2. The core is
5,930 sites by 245 rows (2846.40 by 926.10 um), with a lane band of 47 rows,
macro row gaps of about 246.5 um and a spine of 365.76 um, and it is placed
at 4.0's own utilization target and density (specification, Release 4.0
outline; runs r4-4 and r4-7). Every pin keeps its edge, layer, shape and
order along its edge from release 3.0. The pins move by group, by whole
tracks, and the REPORT group is spread over the east gap of macro row N in
the same order (integration notes, Pins). 4.0's constraints add a clock
transition limit, ``set_max_transition -clock_path 0.220`` on every clock
in every mode, and the trees are built to meet it at the slow corner. A
clock slew repair step after global routing gives the clock nets that the
global route puts within 40 ps of the limit a larger driver or a buffer
halfway to their loads (59 drivers resized and 19 buffers, run r4-7), and
the project's clock transition check reads every pin of every tree at each
corner and mode on the final layout (worst 0.216 ns at slow, run r4-9).
Ties are shared in 100 um squares, and the spare grid keeps its pitch and
mix with 96 groups instead of 114. Power on the sign-off workload is
52.49 mW against 4.0's goal of 53.3 mW (run signoff-8) and release 3.0's
52.29 mW (run signoff-7). ``make signoff`` keeps the verdicts of releases
1.0 to 2.1 from run signoff-7 only while every input that the sign-off
command read for them is identical, and runs the command on 3.0 and 4.0.

Not changed: RTL, testbench and synthesized netlist (release 3.0's), net
names and directions of the pins, the modes and their budgets, the eight
chains' domains and lengths, the power grid's layers, strap widths and
pitches, and the spare cell mix. Every cell is placed anew, so the pin
positions, supply pin count, clock latencies, chain order and scan_en
settle time are the 4.0 layout's own (integration notes).

Release notes 2.1
-----------------

Signed off: release 2.1 at 125 MHz in the functional, shift and capture
modes at the slow, typical and fast corners, with DRC and LVS clean, by run
signoff-6 at commit 2755c1a, together with releases 1.0 to 2.0 from the
same sources.

Changed: the lane's signal-detect rule. The aligner leaves SYNC in the
first cycle in which the sigdet synchronizer's second stage shows rx_sigdet
low. The two groups then in decode and in the write register are written
with code_err set, and nothing more until the next rise, so no group with a
bit from after the fall is written as a good group (specification, Signal
detect in release 2.1). A frame still open at the fall, or whose /T/ is in
the last three groups before it, is discarded as code_err, and a preamble
still open counts one crc8_err. rx_sigdet must stay low for at least three
rx_clk cycles once it falls (integration notes, SerDes lanes).
STATUS.in_sync falls with the fall.

Made in metal and via layers alone on release 2.0's routed layout: 16 spare
gates in the lane band (an inverter, the state gate and two marks a lane),
43 nets with new wires on Metal1 to Metal4 and Via1 to Via3, and no cell
added, moved, resized or removed, fill included (specification, Release
2.1 layout; run eco-3). The hand-off's spare list marks the 16 spares.

Not changed: ports, pin shapes, pin order, outline, cells and their
places, clock tree, scan chains, constraints and modes, so clock
latencies, chain order and scan_en settle time are release 2.0's.

Release notes 2.0
-----------------

Signed off: release 2.0 at 125 MHz in the functional, shift and capture
modes at the slow, typical and fast corners, with DRC and LVS clean, by run
signoff-5 at commit 6bd6c5c, together with releases 1.0 to 1.2 from the
same sources.

Changed: the block is placed and routed again from release 1.1's
synthesized netlist (runs r2-1 and r2-2). The eight scan chains are
balanced across the domains at 1,487 flops each, with a lockup latch where
a chain passes from core_clk into a lane or hclk, so a pattern shifts in
1,487 scan_clk cycles instead of 3,653 (59.5 us instead of 146.1 us at 25
MHz). 114 groups of spare cells on a 150 um grid, 1.61% of the cell area,
let a later fix change the logic in metal and via layers alone
(integration notes, Spare cells). The tree stage gives scan_clk's branches
their delay, ten buffers in all, and stops unless capture hold is at least
0.03 ns between every pair of domains and at every tester pin at all three
corners. The test clock balance has windows derived from the 2.0 layout.
The functional constraints bound the lockup latches like the other
crossings, which changes nothing in releases 1.0 to 1.2. The hand-off is
built from the 2.0 database and carries the chain list and the spare cell
list.

Not changed: RTL and synthesized netlist (release 1.1's), ports, pin
shapes, pin order, outline, macro placement, keep-outs and power grid, so
the chip takes the block as a drop-in. Every standard cell is placed anew,
so the clock latencies, the chain order and the scan_en settle time are
the 2.0 layout's own (integration notes).

Release notes 1.2
-----------------

Signed off: release 1.2 at 125 MHz in the functional, shift and capture
modes at the slow, typical and fast corners, with DRC and LVS clean, by run
signoff-4 at commit 1305b32, together with releases 1.0 and 1.1 from
the same sources.

Changed: sign-off times the scan capture mode, whose constraints are new
(sdc/ponrx_capture.sdc), and the hand-off carries them. One buffer on
scan_clk's branch into lane 3's clock mux, placed on a free site of the
routed 1.1 layout, lets lane 3's crossings into core_clk keep their hold in
capture (run eco-2). The LEF abstract opens the signal pins on Metal2 and
Metal3 with a channel to the outline. The integration notes give the
capture protocol, scan_en's settle time, scan_clk's arrival at each domain
and the pattern generator's pin constraints.

Not changed: RTL, netlist logic, ports, pins, outline, the functional clock
trees with their insertion and skew, placement of every 1.1 cell, scan
chains, the Gray buses, the timestamp, and the functional and shift modes'
timing, IR and power figures.

Release notes 1.1
-----------------

Signed off: release 1.1 at 125 MHz in the functional and shift modes at
the slow, typical and fast corners, with DRC and LVS clean, by run signoff-3
at commit 179dcbf, together with release 1.0 from the same sources.

Changed: an underflow slip is counted only behind a good code group, and
the aligner takes no comma while rx_sigdet is low, so rx_lock may stay high
through the guard time between bursts. Both changes are 12 gates added on
free sites of the routed 1.0 layout (run eco-1). The LEF abstract now
leaves the supply pins open on TopMetal1, the pin table of the integration
notes is regenerated from it, and the hand-off package is built from the
1.1 database.

Not changed: ports, pins, outline, clock trees, placement of every 1.0
cell, scan chains, timing and IR figures, and every other behaviour at the
ports. Release 1.0's rule that rx_lock falls with each burst still holds
for 1.0 parts.

Release notes 1.0
-----------------

Signed off: the whole block at 125 MHz in the functional and shift modes
at the slow, typical and fast corners, with DRC and LVS clean, by run signoff-2
at commit 46659c3. Known limits are those listed under Open or known
limits in the README, and in 1.0 an empty buffer between bursts with
rx_lock high counts a slip.

Known limits
------------

The limits below were listed for releases up to 3.0 and stay open. Release
4.0 keeps them, with those of its own in the README.

- Release 3.0 is not signed off: bench, gatesim, coverage and mutants
  fail on test=reset_lane in the sign-off command's Verilator builds,
  where the lane driver of the locked bench misses a clock edge (tool rows
  in signoff/pending, runs r3-4, r3-5 and signoff-7). The four-state simulator and the
  project's own Verilator build stand in. Coverage of 3.0 was not measured
  and sign-off drew no mutant of it.
- Of 3.0's proofs, the lists, pool and stamp tasks end undecided at their
  40-minute limit, as on release 1.0, so ``make r3-proof`` fails; the
  output proof and the bounded pool run pass.
- At the slow corner three gate outputs of 3.0 read over 150 ps (0.203 and
  0.150 ns at two of 2.1's REPORT table gates, 0.158 ns at port 2's ingress
  start gate), each driving one large buffer placed up to 81 um away. The
  clock check holds gate outputs to 150 ps at the typical corner only.
- 3.0's core_clk latest sink reads 2.553 ns in the flow's stop check
  against its bound of 2.558 ns, 5 ps of margin, and routing added 83 ps
  over the tree stage's estimate.
- Holding the enable of 3.0's SRAM read registers, search stage or header
  word high changes no output, as in 2.1, so those mutants survive.
- In the two random-start runs, ``make r3-compare`` accepts differences
  before the first reset and in a payload whose valid is low, since
  unreset storage is seeded by variable name and 3.0 renames some of it.
- The flow's power estimate reads 59.39 mW on 2.1's routed database where
  sign-off reads 66.57 mW, so it serves only to compare layouts.
- Two drawn mutants survive (the write buffer's lowest free slot and port
  0's closing stamp), and one proof holds only with resets that span a
  clock edge (runs bench-2, bench-3). Both need a write-behind pool of 31
  or 32 words. The queue manager's unit testbench drives the pool to 29
  words, one over the yield level, from legal port traffic, and no run of
  31,480 drawn rounds went past 29 (run bench-4). A formal proof of the
  bound was tried and stayed undecided. It did prove that the stream never
  reads a bank at the yield level and that header reads are at least six
  cycles apart (run proof-1, ``make proof-pool``, which fails while the
  bound is undecided). That the pool cannot reach 31 rests on reasoning
  only.
- A real underflow directly behind an errored group is not counted from
  1.1 on, and noise that arrives before rx_sigdet falls can still give a
  false sync and a preamble error (design review, Review of release 1.1).
  In 2.1 such a sync ends at the fall.
- Release 2.1 needs rx_sigdet to stay low for at least three rx_clk cycles
  once it falls. A shorter low can be missed by the synchronizer or show for
  one cycle, and then a comma pattern in a dark word can be taken as it
  ends (design review, Review of release 2.1). A frame whose /T/ is in the
  last three groups before the fall is discarded as code_err.
- In releases 1.1 to 2.0, test=lock_held is an extra bench and a step of
  ``make eco1-checks``, not a run of the sign-off bench, whose twelve runs
  are release 1.0's; release 2.1's configuration runs it.
- Drain below 1.0 with one or two ports backlogged, and one closing slot
  per port (design review).
- Capture with the functional clocks running is not timed. Shift and
  capture run on scan_clk alone.
- In the test modes, the AHB pins' hold into hclk (+0.078 ns at the fast
  corner) and the worst crossing into core_clk (+0.05 ns by our own timing)
  leave less room than the functional mode's +0.084 ns. The reset pins'
  release is timed in no mode, and the patterns must hold them (integration
  notes, Test).
- IR drop is fed at all TopMetal1 pin shapes of the block, which holds only
  with the TopMetal2 straps the integration notes ask of the chip.
- Release 2.0's Gray pointer skew is 0.186 ns at worst (lane 3, slow),
  against 0.020 ns in releases 1.0 to 1.2, well inside the 1.0 ns bound.
  Chain 3 ends on lane 3's pointer bit 4, whose output also drives the
  3.3 mm route to scan_out[3], so that bit reaches its synchronizer 0.18 ns
  after the others (0.550 against 0.368 ns from the clock pin). The stitch
  does not keep Gray pointer flops off chain ends.
- Release 2.0's tree stage searches its branch buffers without the tester
  inputs, and stops only after repair if a pair or pin keeps less than
  0.03 ns, not when no buffer count fits (run r2-2).
- The own checks and synthesis read the kit's cell Liberty (0.1.4), and the
  layout flow and sign-off's timing the flow's copy (0.1.3), whose pins have
  no capacitance range. Release 2.0's core_clk insertion is 2.503 ns in
  ``make check-clocks`` and 2.461 ns in the flow's stop check for that
  reason alone (run clock-1); the stop check's bound is release 1.2's
  figure on the flow's Liberty, 2.493 ns.
- A core_clk fix in the lane band finds its nearest core_clk spare
  flip-flop in the spine, since the lane band's spare flip-flops are on the
  rx clocks.
- Release 2.1's lane 0 uses its group's mux2 as the AND, because a Metal2
  wire of another net runs over the and2's output, and lane 1 a mux2 for
  its decode mark, because a nand3b would put its synchronizer net over the
  fanout limit. Each synchronizer net now drives exactly 8 pins, the
  limit, so a later fix there must buffer it first.
- The limit count of the ECO stages of releases 1.0 and 2.0 (flow/eco.tcl,
  flow/r2/eco.tcl) reads 0 whatever the design, since the timer prints
  report_check_types's report instead of returning it. 2.1's script counts
  from the printed report. The 1.0 and 2.0 scripts are left as they are;
  sign-off's electrical check holds every limit in all releases.
- The floorplan check, run on a routed database for 2.1, leaves out the
  rules that read fill or clock nets before the tree (utilization, lockup
  latch clocks, segment ends, spare flop clocks). Those hold from 2.0's
  placement, and sign-off's frozen check holds 2.1's cells and tree to
  2.0's.
- The locked cell cap of 62,000 is twice the 31,000 estimate; the
  requirements give about 31,000, and the specification corrects it to
  about 47,000 (47,180 synthesized).
