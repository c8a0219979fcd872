r2-2: release 2.0 placed and routed
===================================

``make r2`` from release 1.1's synthesized netlist, at commit c1e1f2e. Two
builds of the same sources, in different folders, gave byte-identical
routed DEFs. The whole build from the floorplan took 5 min 16 s.

Placement
---------

The floorplan is release 1.0's, and the signal pins take release 1.0's
shapes and places (their DEF section equals release 1.2's routed DEF). The
spares are placed and fixed before global placement, and the chains are
stitched after it. From the floorplan check and the stitch report::

    ok   chain 0 (lane0)       1487 flops: core 1275 lane0 212, latches 1
    ok   chain 4 (hclk)        1487 flops: core 1397 hclk 90, latches 1
    ok   chain 5 (core)        1487 flops: core 1487, latches 0
    ok   lockup latches        5 latches at 5 changes of domain, open low on the launching clock
    ok   segment ends          no synchronizer stage, no gated junction
    ok   spare groups          114 groups (wants 114), 57 with a flip-flop, 1767 cells, 18616 um2
    ok   spare tie-offs        own ties only, at most 8 pins a tie
    ok   spares by region      lane0 10/10, lane1 9/9, lane2 9/9, lane3 10/10, spine 60/60, gap 16/16

The spares take 1.61% of the cell area. Placed utilization is 55.7% (1.0:
54.8%), global-route overflow at placement 427 tracks (1.0: 502) and setup
at the slow corner +0.377 ns (1.0: +0.385). The junction hops from a latch
to the next domain's first flop are 459 to 953 um, and the chain ends are
80 um (chain 4) to 3,279 um (chain 3, from lane 3's west end) from their
scan_out pins.

Trees and the test clock balance
--------------------------------

The bare trees left lanes 1 and 3 about 0.10 ns early against core at the
fast corner, and lane 3's Gray pointer into its synchronizer at -0.039 ns
of capture hold. Before any repair the stage searched buffer counts on the
six scan_clk branches and put in ten sg13g2_buf_1: three on lane 1, two on
lane 2, three on lane 3 in the first round and a fourth in the second,
and one on hclk, none on lane 0 or core. A buffer moves its domain by 0.090
to 0.104 ns at slow and 0.038 to 0.042 ns at fast.

.. list-table::
   :header-rows: 1

   * - Capture hold at fast, lane into core (ns)
     - lane 1
     - lane 2
     - lane 3
   * - bare tree
     - -0.016
     - +0.025
     - -0.039
   * - after the branch buffers
     - +0.092
     - +0.096
     - +0.106
   * - routed and extracted (stop check)
     - +0.138
     - +0.148
     - +0.143

The search leaves the tester inputs out, because before repair they have
none of the hold delay that shift needs and would block every count; they
are held to 0.03 ns by the stop check after repair. The hclk buffer takes
the AHB outputs' hold at fast to +0.184 ns (ahb_readyout), still well over
the bound.

Routed results
--------------

Own timing on the extracted wires, worst slack in ns (the ECO stage found no
miss and passed the database on):

.. list-table::
   :header-rows: 1

   * - Mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func
     - +0.452 / +2.102 / +2.596
     - +0.263 / +0.165 / +0.095
   * - shift and capture
     - +7.264 / +7.577 / +7.737
     - +0.263 / +0.165 / +0.095

The stop check, one corner a session, gives capture hold of +0.263 / +0.165
/ +0.095 ns, the worst pair being core to core at every corner. Lanes into
core keep +0.138 to +0.148 ns at fast, hclk into core +0.144 ns, core into
hclk +0.166 ns, and the tester pins +0.113 ns or more. core_clk's latest
sink arrival at slow is 2.461 ns (``make check-clocks`` reads 2.503 ns with
its own extraction), under release 1.2's 2.514 ns but only by 11 ps on the
second figure. Its skew is 0.406 ns, and the rx clocks have 0.715 to 1.059
ns of insertion and 0.011 to 0.018 ns of skew.

The routed block has 65,321 cells without fill and 1,230,163 um2 of cell
area (59.2% of the core less macros), against 63,431 cells in release 1.0.
The tree stage put in 514 hold cells, global route 499 more and detailed
routing 64. The router reported no violation and no antenna fault. Global
route left 107 gcell edges over their adjusted capacity by 203 tracks, all
with tracks free, as in release 1.0.

Windows
-------

``make r2-balance-windows`` derived release 2.0's windows from this
database, one corner a session (signoff/scripts/balance_windows_r2.txt).
Every domain lies inside its window at every corner, since the windows are
where its worst crossing or tester pin would keep 0.03 ns. The figures are
in the specification (Test clock balance in release 2.0).

Own checks
----------

``make r2-checks`` on this database passed: clocks in all three modes at
every corner against the 2.0 windows, Gray buses (worst skew 0.186 ns and
worst arrival 1.732 ns, both at slow), scan_en settle (11.0 ns to the last
scan flop at slow, 8.8 ns before the next scan_clk edge), the eight chains
flushed through the lockup latches at zero delay and again with the lane and
hclk trees 2 ns late, the four-state reset, the timestamp on the layout's
latencies (13.20 ns at slow, 12.50 ns at fast) and realignment on the 1.1
sources. The 1.2 database falls outside the 2.0 windows (hclk at fast, gap
-0.076 ns against -0.042 to +0.095 ns), which the negative case requires.
The first run of the checks failed the scan_en check on the 57 spare
flip-flops, whose SCE is tied low. The check now leaves spares out, and
says how many.
