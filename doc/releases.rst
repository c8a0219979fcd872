ponrx releases
==============

Sign-off of each release
------------------------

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
