r4-5: clock trees against 4.0's clock transition limit
======================================================

4.0's constraints hold every clock pin to 0.220 ns (specification, Release
4.0 outline). Four trees were built on the r4-4 placement and taken through
global and detailed routing and the ECO stage, which counts the limit
misses from the timer's printed report and fails on any.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree setting
     - Result
   * - r4-5a
     - builder aims at 180 ps at slow
     - 5,486 tree buffers (65,591 um2); global route 0.501 ns setup,
       0.100 ns hold, 826 gcell edges over the adjusted capacity by 1,428
       tracks, all with free tracks; detailed route clean; 15 clock pins
       over the limit, worst 0.33 ns
   * - r4-5b
     - 150 ps as in 3.0
     - 23 clock pins over, worst 0.39 ns (clkbuf_4_2__f__00903_/A)
   * - r4-5c
     - 150 ps, hops at most 250 um
     - core_clk's latest sink at 3.010 ns against the bound of 2.558 ns;
       the tree stage's capture check stopped it
   * - r4-5d
     - 150 ps, wider wires on the upper half of the levels
     - the same tree and the same 23 misses as r4-5b

The misses sit on two kinds of net. A few upper-level nets of the older
gates' trees and of core_clk have loads on both sides of row S's east
macro, which is flush with the core's east edge, so the routed wire goes
round the macro: net clknet_3_2_0__00903_ reached 2,011 um for three loads
that lie within 400 um of its driver. The others are nets of a few hundred
microns driven by an sg13g2_inv_2, which miss by 10 to 20 ps. The builder
places its upper levels on estimated wires across the macros, and none of
its settings moved these nets. The fix is a step after detailed routing
(run r4-6). The slower builder aim (r4-5a) also cost more tree area than
3.0's tree, so 150 ps stays.
