eco-3: release 2.1, the signal-detect fix in metal on release 2.0
=================================================================

Slack reading
-------------

Before any spare was chosen, release 2.0's routed database (run signoff-5's
DEF, rebuilt by ``make r2``) was timed one corner a session on its own
extraction, func mode. Every lane has ``hunt`` (held as its complement) and
``group_valid`` on one D net, and ``wr_entry[9]``'s Q drives its
functional loads and one scan input. Slack in ns:

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup at the state D (slow)
     - Setup at wr_entry[9] D (slow)
     - Setup from wr_entry[9] Q (slow)
     - Hold at wr_entry[9] D (fast)
   * - 0
     - 4.131
     - 4.431
     - 6.035
     - 0.430
   * - 1
     - 3.906
     - 4.078
     - 5.950
     - 0.446
   * - 2
     - 4.305
     - 4.584
     - 6.065
     - 0.415
   * - 3
     - 3.491
     - 3.865
     - 6.208
     - 0.399

With at least 3.49 ns at slow, a gate at about 0.5 ns with its wires fits in
every lane. The nearest groups lie 20 to 105 um from the pins they join.
The choice took four cells from the group beside each aligner (two groups
in lane 1, whose aligner and write register lie 65 um apart; lane 2's front
end sits in the band's lane 3 quarter, so its group is the one there).
Estimated on placement parasitics after an in-memory rewire, the gates cost
0.18 to 0.55 ns at slow and hold into ``wr_entry[9]`` falls by about 0.17 ns
at fast.

ECO attempts
------------

The script routes the touched nets in a session of its own, read from
release 2.0's DEF with every other net made special, and copies their
wires into release 2.0's database. Two first choices did not hold:

* Lane 0's and2 could not be routed. A Metal2 wire of another net runs over
  its output on the only track, and the via on the next track came 0.115 um
  from the or2 next door's Metal1 (rule 0.18 um), with router seeds 0 to 3
  alike. The group's mux2 with A0 left on its tie does the AND, and routes
  clean.
* Lane 1's nand3b put its synchronizer net at a fanout of 9 (limit 8),
  which every mode and corner reported. The group's mux2, with select on
  ``sigdet_sync``, A1 on the old D and A0 on ``sigdet_low``, gives the same
  function with one pin on the net. Every lane's synchronizer net now
  drives 8 pins.

The final script (``make eco3``, 155 s at four threads) touches the 43 nets
that the plan names, and reports for them::

    scratch nets held 64540
    scratch nets routed 43
    scratch router violations 0
    scratch antenna faults 0
    extraction of release 2.0 here: the same as its own
    wires copied: 43 nets, 2545.2 um
    cells added, removed, resized or moved: 0 of 147449
    rule violations: 0
    antenna faults: 0
    nets with new wires: 43, planned 43

The new wires use Metal1 to Metal4 and Via1 to Via3. The DEF (sha256
5f5acaf9...) came out the same in two runs of the script. Slack in ns,
release 2.0 against 2.1, from the script's one-corner sessions:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at slow
     - Hold at fast
   * - Whole design, func
     - 0.452, unchanged
     - 0.095, unchanged
   * - Whole design, shift and capture
     - 7.264, unchanged
     - 0.095, unchanged
   * - State D, worst lane (3)
     - 3.491 to 3.247
     - 0.273 to 0.309
   * - wr_entry[9] D, worst lane
     - 3.865 to 3.580 (lane 3)
     - 0.399 to 0.241 (lane 3)
   * - From wr_entry[9] Q, worst lane
     - 5.950 to 5.745 (lane 1)
     - 0.188 to 0.183 (lane 3 after)

The capture stop check passes at all three corners (capture hold +0.263,
+0.165 and +0.095 ns), with core_clk at 2.461 ns at slow. No slew,
capacitance or fanout limit is missed in any mode or corner.

Checks on the 2.1 database
--------------------------

``make eco3-checks`` ran the clock, Gray, scan_en, scan shift (eight chains,
also with late lane and hclk trees), four-state reset, timestamp (layout
latencies and ideal clocks) and realignment checks on 2.1 and passed them
all. Its first run failed the floorplan check, whose placement rules read
fill as cells and expect clock pins on the roots; on a routed database those
rules now say that they are left out, and a used spare may keep an input
on its tie. The check then passed (16 spares wired in as listed; unused
spares lane0 111, lane1 100, lane2 103, lane3 107, spine 690, gap 184), and
refused 2.0's DEF with the 2.1 list and 2.1's DEF without it. The rewired
netlist matches release 2.0's pin for pin except the moved pins, and no
scan pin moved. ``make eco3-bench`` passed: the false offset stream failed
on the 1.1 sources (counter 1 moved by 24 over a dark time) and passed on
2.1 in both simulators, lock_held checked three dark times a port with no
count, and the lane bench checked 120 falls (24,005 checks, failing on the
1.1 lane). ``make eco3-equivalence`` found the routed netlist equivalent to the
2.1 RTL with scan_en held at 0.

First sign-off
--------------

The first whole run of ponrx_eco3 with ``--record`` was killed by the kernel
for want of memory after 44 minutes, with every check but drc, goals and
record passed. A ``make -n signoff``, run to list the target's commands, had started the
sign-off runs of releases 1.0 and 1.1 beside it, since a recipe that calls
make runs under ``-n`` too, and the three runs took the machine to 48 GB.
Those two runs were ended and the run was started again on its own.

The second run, on its own with ``--record``, took 54 minutes and ended in
SIGNOFF PASS (rows in runs/signoff.csv)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        51 of 51 items passed
    PASS  bench        20 of 20 items passed
    PASS  mutants      2 of 2 items passed, 1818 s
    PASS  drc          3 of 3 items passed, 3205 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ponrx_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are release 2.0's wherever the fix does not reach: func setup
+0.457 ns at slow, hold +0.092 ns at fast, capture hold +0.267 / +0.168 /
+0.092 ns (goal at fast at least 0.03 ns), shift and capture setup +7.277
ns, IR drop 0.977 mV (0.081%), no DRC violation, LVS clean. The frozen
figures are 0 cells added, removed, resized or moved and 43 nets rerouted,
the plan's count. 90.0% of mutants were caught (85.0% in control logic);
the six survivors are release 2.0's (output arbiter port_busy, time base
and REPORT word count never reset, the write buffer's lowest free slot, and
ingress open and closing stamps), whose status is in runs bench-2 to
bench-4. Run alone, the machine's memory in use peaked at 20.0 GB, with
the CI run of the same commit beside it for its first 11 minutes.
