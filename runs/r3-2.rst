r3-2: release 3.0's function against release 2.1
================================================

The 3.0 sources (release 2.1's with flow/r3/rtl.patch) were checked
against release 2.1's before any layout, at commit 7333660 with the checks
of the following commits.

Port traces. ``make r3-compare`` ran the twelve runs of the sign-off bench
and release 2.1's four extra runs on both RTL trees in the simulator, with
a module bound into ponrx that writes the stream, REPORT and AHB outputs
at every core_clk and hclk edge. All 16 runs pass with equal traces, 16,094
to 72,461 lines each. The two runs from a random start differ in 874 and
873 lines, all of them before the first frame: ``m_axis_tdata`` and
``m_axis_tuser`` while ``m_axis_tvalid`` is low, and every field at edge 0
before the reset. These come from the FIFO words and user slots, which
have no reset and which the simulator seeds from each variable's name, and
3.0 renames them. The compare accepts exactly these two kinds of
difference in a run from a random start, and none in the others. With the
header word's gate opened a cycle late (tests/r3/late_gate.patch), 11 of
the 16 runs fail with a trace difference, the random-start runs among
them (``make r3-compare-negative``).

::

    pass 08_reset_lane (+test=reset_lane +period_ns=8.0): 28604 lines identical
    pass 13_reset_all (+test=reset_all +seed=2 +verilator+rand+reset+2 ...): 15220 of 16094
        lines identical, 874 differ only before the first reset or in a payload with its valid low
    CHECK PASS 16 of 16 runs with identical port traces (build/eco3/tree against build/r3/tree, 690 s)

Close bench. ``make r3-close-bench`` runs tests/r3/ponrx_close_tb.sv, which
backs up all four ports and releases them together, so that port 3's
close waits up to 12 cycles and 24 frames start while their port's
previous close is still waiting. Every frame, counter and timestamp is
checked at the ports. It passes on 3.0 and on 2.1, and with the end gate's
enable tied high it fails on the octet counters (entry 398 counted 2,644
octets, expected 4,096). The stream alone cannot show that mutant, since
the fields pick up the next frame's values two cycles after its start and
the header has been pushed by then.

Lane bench and proofs. ``make r3-lane`` passes at depths 12, 16 and 32 in
both simulators, with realignment in 4 idle groups at worst. Of ``make
r3-proof``, the output proof passes in 6 s and the bounded pool run in
94 s; the lists, pool and stamp tasks reach the 40-minute limit undecided,
as they do on release 1.0 (run proof-1), so the target fails. The
negatives fail as they must.

Sign-off's bench build. The sign-off command builds the bench with its own
cell models, ``--x-initial unique`` and ``--x-assign unique``. There
``test=reset_lane`` fails on 3.0 for every seed from 1 to 16 and passes on
2.1 (a frame of port 3 never comes out). Probes bound into both builds
show that the DUT takes every rx_clk[3] edge in both, while in the 3.0 build
the lane driver's ``always @(posedge rx_clk)`` and a probe bound into the
driver miss the edge at 63,156.1 ns, so the driver sends one code group
late from there on and its frame records no longer match the line. The
DUT's outputs are equal to 2.1's until the stream carries that frame. The
same run passes with equal traces in the project's own build of the bench.
