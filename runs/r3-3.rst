r3-3: release 3.0's layout
==========================

``make r3`` laid out the 3.0 netlist (41,770 cells, 203 clock gates of
which 78 are new) in build/r3 at commit 47a4b1b, with release 2.0's
floorplan, pins, macros, power grid, spare grid and eight balanced chains,
in 7 min 25 s at eight threads. A second run from the same inputs gave the
same routed DEF (6a3f2bd2...). Release 2.1's synthesized netlist went
through the same stages first as a stand-in, to set the stages up and to
give the figures beside which 3.0's are read.

Placement puts every clock gate at the centre of its registers: before
the move the gates lay 273 um from it on average, after legalization
5.4 um. On 2.0's layout the tree builder had moved them 250 um on
average. After the tree each of the 203 gates drives exactly one buffer,
and the gate check passes at slow and typical (new gates' output slew at
most 0.143 ns at slow and 0.095 ns at typical). No chain starts or ends on
a Gray pointer flop; 2.0's placed DEF fails that rule twice (chain 2
starts on lane 2's ``wr_gray[4]``, chain 3 ends on lane 3's). On 3.0,
chain 3's core segment held no flop on the core_clk root, so the nearest
one (``g_lane[2].u_elastic_buf.rd_addr[1]``) was swapped in, and its
lockup latch lies 368 um from lane 3's first flop.

.. list-table::
   :header-rows: 1

   * - Stage
     - 3.0
     - 2.1 stand-in
   * - tree, func setup slow / hold fast (ns)
     - +0.351 / +0.100
     - +0.284 / +0.094
   * - global route, func setup slow / hold fast
     - +0.171 / +0.100
     - +0.171 / +0.100
   * - routed, func setup slow / hold fast
     - +0.341 / +0.094
     - +0.298 / +0.090
   * - routed, shift and capture setup slow / hold fast
     - +6.963 / +0.094
     - +7.343 / +0.090
   * - core_clk latest sink at slow (bound 2.558 ns)
     - 2.470 at the tree, 2.553 routed
     - 2.419 at the tree, 2.506 routed
   * - core_clk skew, largest register clock slew at slow
     - 167 ps, 154 ps
     - 164 ps, 152 ps
   * - Gray skew per lane, routed, slow
     - 0.039, 0.085, 0.118, 0.145 ns
     - 0.097, 0.038, 0.080, 0.086 ns
   * - utilization, cells
     - 58.0%, 61,363
     - 59.7%
   * - power estimate after the tree (typical, mW)
     - 50.45
     - 59.33

Global routing ended with 321 gcell edges over their adjusted capacity by
583 tracks, all with free tracks, and detailed routing with 0 violations
and 0 antenna faults. The ECO stage found no slew, capacitance or fanout
miss and left the database as it was. Its negative run, with a 1 ps
transition limit planted on ``m_axis_tdata[0]``, fails on that miss.

The power estimate is the flow's own (flow/r3/power.tcl, ``make
r3-power``): the timer with the activity of release 2.1's sign-off run on
the pins that it names. It reads 59.39 mW on 2.1's routed database, where
sign-off reads 66.57 mW, mostly because it counts the flip-flops' clock
pins at 19.3 mW against 32.4 mW, so only differences between its figures
mean something. By it, 3.0 draws about 9 mW less than 2.1. The 12,275
pins of the renamed registers behind the new gates and the 156 pins of the
new gates have no activity in the file and are left to the timer.

Release 2.0's tree cost 1.82 mW over 1.2's. The tree builder had built it
with inverters and more large buffers, where on 1.0's layout, the
stand-in and 3.0 it kept to buffers (CTS-0934). An explicit buffer list
saved 1.6 mW on the stand-in but added 36 ps of skew and 47 ps of
insertion, and on 3.0 it cost 0.26 mW more and put the routed latest sink
at 2.588 ns, over the bound, so it was not taken.

Weak points: the latest sink has 5 ps to its bound after routing, which
added 83 ps over the tree's estimate, and release 2.1's own gates reach
0.179 ns at their outputs at slow (0.115 ns at typical), which no stage
rule holds.
