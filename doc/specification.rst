=====================
ponrx specification
=====================

ponrx is the upstream frame receiver of a four-port 1G-EPON OLT line card,
built flat in IHP SG13G2 with a 125 MHz core clock at the slow corner
(1.08 V, 125 C). Four burst-mode SerDes lanes deliver 10-bit code groups on
their recovered clocks. Each lane is aligned on commas, decoded from 8b/10b
and passed through an elastic buffer into core_clk. A parser per port checks
the EPON preamble with its LLID and CRC-8, checks the FCS, stamps the frame
with its arrival time and packs it into 64-bit words. Frames are queued per
LLID in SRAM cells and leave on one 64-bit AXI4-Stream. MPCP REPORT frames go
to the DBA engine on a port of their own. Statistics and configuration sit
behind an AHB-Lite slave. The top module is ``ponrx``, and the signals and
registers seen at its pins are given in the interface document.

Within one port a frame passes the lane front end (``ponrx_lane_rx``, on
rx_clk), which finds the comma, decodes each code group and writes one entry
per cycle into the elastic buffer (``ponrx_elastic_buf``). The buffer hands the
entries to core_clk at the same rate. The parser (``ponrx_port_parser``)
finds /S/, stamps it, checks the preamble, the FCS and the length and packs
the bytes. The queue manager (``ponrx_queue_mgr``) writes the words into the
port's data bank and commits the frame to its LLID queue, and the output
(``ponrx_out_arb``) sends it on the stream. A REPORT frame is copied by the
REPORT extractor (``ponrx_report_extract``) and sent on the REPORT port
instead.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - Clock (SDC name)
     - Port
     - Period
     - Logic
   * - core_clk
     - core_clk
     - 8.0 ns
     - parsers, REPORT path, queue manager, statistics, output, register
       bridge core side, all seven SRAMs, read side of the elastic buffers
   * - rx_clk0 to rx_clk3
     - rx_clk[3:0]
     - 8.0 ns
     - lane front end p and the write side of its elastic buffer
   * - hclk
     - hclk
     - 10.0 ns
     - AHB-Lite slave and the bus side of the register bridge
   * - scan_clk
     - scan_clk
     - 40.0 ns
     - every flip-flop and SRAM, in shift and capture modes

The rx clocks are frequency-locked to core_clk, but every burst can bring a
new phase, so all five functional clocks are timed as asynchronous to each
other. Setup uncertainty is 3% of the period (0.24 ns for core_clk and rx_clk,
0.30 ns for hclk, 1.20 ns for scan_clk) and hold uncertainty is 50 ps.
Sign-off derates are 5% early and late.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Mode
     - test_mode, scan_en
     - Clocks defined
   * - func
     - 0, 0
     - core_clk, rx_clk0 to rx_clk3, hclk
   * - shift
     - 1, 1
     - scan_clk only. A clock mux (``ponrx_clock_mux``) at the root of every
       domain selects scan_clk, and the reset synchronizers pass their input
       straight through, so the tester holds core_rst_n and hrst_n inactive.
       A lane also leaves reset with rx_lock low in this mode, so its chain
       shifts whatever the CDR reports.
   * - capture
     - 1, 0
     - scan_clk only, as in shift. Every scan flop takes its functional
       input and every clock gate follows its enable, so the paths between
       the functional domains are paths of one clock. The tester holds the
       reset pins inactive here too.

The design has full scan with eight chains. In releases 1.0 to 1.2 a chain
never mixes clock domains: one chain for each lane, one for hclk and three
balanced core chains. Release 2.0 balances all eight across the domains,
with lockup latches (Release 2.0 layout). Clock gates are ``sg13g2_slgcp_1`` behind ``ponrx_clock_gate``, with
their test enable on scan_en. They sit on register banks with a write enable
(packers, the write-behind buffer, the REPORT buffers, the port counters and
the configuration registers). A gate drives at most six flip-flops, or one
buffer, because with eight loads its output slew at the typical corner reaches
150 to 167 ps, above the 150 ps clock-pin limit.


Test clock balance
------------------

In test mode the six domain roots take scan_clk, and the tree builder gives
scan_clk a branch of its own to each root mux. The branches to the lane
muxes are longer than the one to the core_clk mux, so that the roots' later
functional trees are made up for, and scan_clk reaches every domain at about
the same time. The balance matters in capture mode only. There a crossing
between domains is a hold path of scan_clk, and its launch and capture flops
sit on different trees. Shift mode has no such path in releases 1.0 to
1.2, because no chain mixes domains. In release 2.0 a chain that changes
domain does so through a lockup latch, which gives the step half a
scan_clk cycle of hold.

We measure the balance as the gap between a domain's mean scan_clk arrival
(over its registers, midway between early and late) and the core_clk
domain's. A buffer on a branch moves the whole domain, so every crossing
from that domain into core_clk gains exactly what the gap gains, and every
pin of that domain's tester inputs loses it. The window for each domain
follows from the hold of its shortest crossing. The lower edge is the gap at
which the domain's worst crossing into core_clk would keep only 0.03 ns of
hold, the margin that the flow keeps at the fast corner for the difference
between its own timing and sign-off's. The upper edge is where its worst
path from core_clk (hclk only) or from the tester's pins would keep 0.03 ns.
The windows were derived from run capture-1 on the 1.1 layout, one corner
at a time, since buffer delays and the hold they protect scale differently
between corners.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Domain
     - Fast window (ns)
     - Fast gap, 1.1 / 1.2
     - Slow window (ns)
     - Slow gap, 1.1 / 1.2
   * - lane 0
     - -0.067 to +0.060
     - -0.041 / -0.041
     - -0.291 to +0.398
     - -0.081 / -0.081
   * - lane 1
     - -0.021 to +0.233
     - +0.015 / +0.015
     - -0.220 to +0.775
     - -0.051 / -0.051
   * - lane 2
     - -0.043 to +0.376
     - -0.001 / -0.002
     - -0.262 to +1.026
     - -0.024 / -0.024
   * - lane 3
     - -0.029 to +0.318
     - -0.043 / -0.004
     - -0.237 to +1.078
     - -0.092 / +0.003
   * - hclk
     - -0.099 to -0.012
     - -0.075 / -0.075
     - -0.359 to +0.156
     - -0.165 / -0.165

Release 1.1 left lane 3 outside its window at the fast corner. Its Gray
pointer flops sit 0.074 ns before lane 3's mean and their synchronizer flops
0.082 ns after core_clk's, and the pointer's Q is wired straight to the
synchronizer, so 16 ps of hold were left in our own timing and 44 ps in
sign-off's. Release 1.2 puts one buffer on scan_clk's branch into lane 3's
mux (run eco-2), which moves lane 3 by 39 ps at fast and 95 ps at slow. The
other domains are inside their windows. hclk cannot move later, because the
AHB pins' hold into it would fall below 0.03 ns, and it need not move
earlier. ``make check-clocks`` holds every domain to its window at the slow
and fast corners. The gaps at the typical corner are reported only.


Release 2.0 layout
==================

Release 2.0 is a new place and route of release 1.2's design. The RTL and
the synthesized netlist are release 1.1's, the constraints are release
1.2's in all three modes with one added bound for the lockup latches
(below), and ports, pin shapes, pin order, outline,
macro placement, keep-outs and power grid are those of release 1.0, so the
chip takes the block as a drop-in. What changes is inside the core: the
scan chains are balanced across the domains with lockup latches, spare
cells are placed for later metal-only fixes, and the test clock balance is
met by the clock tree stage instead of an ECO.

Scan chains
-----------

In releases 1.0 to 1.2 no chain mixes domains, so the longest core chain
(3,653 flops) sets the shift time. Release 2.0 spreads the 11,896 scan
flops of the 1.1 netlist (212 in each lane, 90 on hclk and 10,958 on
core_clk) evenly over the eight chains.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 30

   * - Chain
     - Segments, scan_in to scan_out
     - Flops
     - Latches
     - Ends at scan_out[k] timed on
   * - 0 to 3
     - core_clk (1,275), then lane k (212)
     - 1,487
     - 1
     - rx_clk k
   * - 4
     - core_clk (1,397), then hclk (90)
     - 1,487
     - 1
     - hclk
   * - 5 to 7
     - core_clk
     - 1,487
     - 0
     - core_clk

Every chain ends in the domain that the functional constraints time its
scan_out on, because the last flop drives scan_out through one buffer, and a
core flop at scan_out[4] would miss func setup by about 4 ns at the slow
corner against hclk's output budget. The core segment therefore always
comes first. A chain shifts in 1,487 scan_clk cycles instead of 3,653, which
at 25 MHz is 59.5 us a pattern instead of 146.1 us, 2.46 times fewer tester
cycles. The lockup latches do not add a cycle.

The stitch orders each domain by placement, in 40 um columns walked north
and south in turn, as in release 1.0. The core order is then cut into eight
segments in this order from west to east: chain 4, 0, 5, 1, 6, 2, 7, 3. The
test pins sit on the west edge and hclk's logic at the west end of the
spine, while lane k lies around x = (2k + 1) W / 8 in the lane band, so
chain 4's core segment ends next to hclk and every lane chain's core
segment ends within about one eighth of the core width of its lane. Each
lane segment is then walked from its east end to its west end, so that it
starts near the latch and ends as near the west pins as the lane allows. A
chain's scan_in wire runs from the west edge to its first flop, and its
last flop drives scan_out at the pin through a buffer, as before.

A synchronizer's first stage (``*.stage1*``) may sit at no segment's end,
neither at a chain's end, where it would drive the scan_out buffer, nor at
a core segment's end, where it would drive a lockup latch. Both break the
synchronizer rule of sign-off's crossing check. With scan_en held at 0 a
flop's scan input reads nothing, so a first stage may feed the next flop of
its chain, but a latch or the scan_out buffer is a load of its own. Every
synchronizer in the RTL has two stages, so ``*.stage1*`` names every stage
but the last. To keep the junctions simple, no synchronizer stage of either
kind begins or ends a segment, and a core segment ends on a flop that is
clocked straight from the core_clk root, not behind a clock gate, since a
gate drives at most six flops. Where the placement order breaks one of
these rules, the nearest flop that keeps it is moved to the segment's end
(or start).

Lockup latches
--------------

Each change of domain has one ``sg13g2_dllrq_1`` between the last flop of
the core segment and the first flop of the next segment. Its GATE_N takes
the same clock net as the core segment's last flop, so it is open while
that clock is low and sits on the launching domain's tree. RESET_B is tied
high. The latch is placed beside the segment's last flop, before clock tree
synthesis, so the tree builder puts it on that flop's leaf.

In shift mode all six domains run on scan_clk, but through different
trees, and the arrival at a lane's or hclk's flops can be earlier or later
than at core's by up to a few hundred picoseconds. Without the latch, the
first lane flop would capture the core flop's new value whenever its
clock arrives later than the core flop's clock plus clock-to-output. With
the latch, the core flop's new value passes the latch only at the falling
edge of core's clock, half a scan_clk cycle (20 ns) later, so the hold
across the domain change is about 20 ns less the skew, and setup into the
next flop still has about half a cycle. The latch's own input is checked
against the closing (rising) edge of the same leaf as the flop that drives
it, which is an ordinary hold path of one tree.

In functional and capture mode scan_en is 0, so no flop reads its scan
input and the latches carry nothing that is captured. The kit's scan flops
carry no condition on SCE in their scan-input checks, though, so in the
functional mode a latch's path to the next flop is timed on the other
clock. From core_clk to hclk the nearest edges are 2 ns apart (the latch
opens at 28 ns and hclk captures at 30 ns), which the latch's delay and the
difference in insertion would miss. The functional constraints therefore
bound every ``sg13g2_dllrq_1`` like the other crossings, with a maximum
delay of one core period that ignores clock latency and no hold check. The
block finds no such cell in releases 1.0 to 1.2, so their timing is
unchanged. In capture mode the latch is a scan_clk path that opens half a
cycle after its data leaves.

Spare cells
-----------

Spare cells let a later fix change the logic in metal and via layers only.
They are placed in groups on a regular grid over the standard-cell area
(lane band, spine and the gaps of both macro rows), fixed before global
placement, so the placer spreads the logic round them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Cell
     - Per group
     - Use
   * - sg13g2_inv_1
     - 2
     - inversion, or a pair as a delay
   * - sg13g2_buf_2
     - 1
     - a buffer or a delay on a branch (the 1.2 change used one)
   * - sg13g2_nand2_1
     - 2
     - the 1.1 change used one in each lane
   * - sg13g2_nor2_1
     - 1
     -
   * - sg13g2_and2_1
     - 1
     - the 1.1 change used one in each lane
   * - sg13g2_or2_1
     - 1
     -
   * - sg13g2_nand3b_1
     - 1
     - the 1.1 change used one in each lane
   * - sg13g2_a21oi_1
     - 1
     - an and-or gate for an enable or a qualifier
   * - sg13g2_mux2_1
     - 1
     - a select or a hold loop
   * - sg13g2_tielo
     - 3, or 4 with the flip-flop
     - ties every input of the group's gates, at most eight each
   * - sg13g2_sdfrbp_1, with sg13g2_tiehi
     - 1 in every other group
     - a register, with its reset tied inactive

The group's 11 gates have 22 inputs and the flip-flop 4 more, and the kit's
fanout limit of 8 holds on tie nets too, so one tie cell would not do. A
group without a flip-flop is 14 cells, 32.2 um of row and 121 um2. The
flip-flop and its two ties add 83 um2. A metal fix needs a spare within reach of
the nets it changes, and a new wire of 150 um at the slow corner costs a
``_1`` driver about 0.3 ns, which a fix on a path with a few hundred
picoseconds of slack can afford. On a grid of pitch P the farthest point
lies P away in Manhattan distance from the nearest group, so we take
P = 150 um. The flip-flops sit in every other group in a checkerboard, whose
farthest point is also P away, so half the flops cost no reach. The lane
band takes two grid rows, the spine three and each macro-row gap two, with
columns every 150 um, which gives about 114 groups and 57 flip-flops,
about 18,500 um2 or 1.6% of the 1.14 mm2 of cells. Utilization rises by
about 0.9 points from release 1.0's 54.8%, inside the floorplan check's
57%. A denser grid of 100 um would take about 42,000 um2 and bring
placement close to that bound once repair has added its cells. The layout of run r2-2 has 114 groups with 57 flip-flops, 1,767
cells and 18,616 um2, 1.61% of its placed cell area, and places at 55.7%.

Every input of a spare gate is tied to one of the group's own tie cells,
which are placed and fixed with the group and never shared with the logic, so a fix
can take one input off the tie and onto a net by metal alone. Outputs are
left open. The spare flip-flop's D, SCD and SCE are tied low and RESET_B high.
A flip-flop with its clock on a tie cell is an unclocked register to the
timer, so each spare flip-flop's clock pin is connected, before the tree is
built, to the output of its region's root clock mux (rx_clk k in lane k's
part of the lane band, core_clk elsewhere), and the tree builder hangs it
on the nearest leaf. A fix on core_clk logic in the lane band must
therefore take its register from the spine. No spare is in a chain. The floorplan check of release 2.0
counts the groups by region and checks the mix, the ties and that no spare
output drives a net.

Test clock balance in release 2.0
---------------------------------

The windows in Test clock balance were derived from the 1.1 layout's
crossings and tester pins. Release 2.0 places every cell and builds every
tree again, so its windows are derived in the same way from its own worst
crossing of each domain pair and its own tester pins, one corner a session
at the slow, typical and fast corners, since buffer delay and the hold it
protects scale differently between corners. The clock tree stage builds
the trees with capture mode loaded beside func and shift. Right after the
tree is built, and before any hold repair, it gives the scan_clk branches
into the root muxes their buffers, searching the counts on all six
branches (core_clk's too, which moves every other domain the other way)
against every corner at once, so that a crossing is cured by the branch
and not by delay cells that would also slow its functional path. Repair
then mends what is left in all three modes. The stage stops if no count
fits, and unless capture hold is at least 0.03 ns on every domain pair and
every tester pin at all three corners, each timed in a session of its own.
core_clk's latest arrival at the slow corner must stay at or under release
1.2's, on placement estimates after the tree and on the extracted wires
after routing. The stage reads the flow's cell Liberty, on which release
1.2's latest sink arrives at 2.493 ns (run clock-1).

The tree stage of run r2-2 put ten buffers on the branches: three on lane
1, two on lane 2, four on lane 3, one on hclk and none on lane 0 or core.
Release 2.0's windows and gaps in ns, from its routed database one corner a
session (``make r2-balance-windows``, run r2-2), are:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Domain
     - Slow: window (gap)
     - Typical: window (gap)
     - Fast: window (gap)
   * - lane 0
     - -0.411 to +1.135 (-0.142)
     - -0.200 to +0.606 (-0.074)
     - -0.091 to +0.381 (-0.030)
   * - lane 1
     - -0.283 to +0.682 (+0.103)
     - -0.137 to +0.330 (+0.051)
     - -0.046 to +0.205 (+0.027)
   * - lane 2
     - -0.278 to +1.090 (+0.195)
     - -0.123 to +0.579 (+0.108)
     - -0.027 to +0.363 (+0.055)
   * - lane 3
     - -0.268 to +1.086 (+0.183)
     - -0.114 to +0.579 (+0.103)
     - -0.020 to +0.367 (+0.061)
   * - hclk
     - -0.248 to +0.461 (+0.072)
     - -0.123 to +0.189 (+0.037)
     - -0.042 to +0.095 (+0.024)

The tree stage searched its buffer counts without the tester inputs, whose
hold before repair lacks the delay that shift mode needs, so they are held
only by the stage's stop check after repair. hclk took one buffer for its
hold into the AHB outputs, and its window at fast is the narrowest, 0.137 ns wide,
with the AHB inputs setting its upper edge. core_clk's latest arrival at
slow is 2.461 ns in the flow's stop check and 2.503 ns in ``make
check-clocks``, on the same sink, corner and wires. The 42 ps are the two
cell Liberty files that they read. The clock check reads the kit's newer
one, in which an input pin's capacitance is a range and the late path takes
its upper end, and the layout flow and sign-off's timing read the flow's
copy, which gives one value (run clock-1). The README gives the clock
check's figure, as for releases 1.0 to 1.2.


Release 2.1 layout
==================

Release 2.1 is release 2.0's routed layout with the signal-detect change
(`Signal detect in release 2.1`_) made in metal and via layers alone. Cells,
their places, fill, the clock tree, ports, pins and the scan chains stay as
they are, and so do the three modes and their constraints. Each lane takes
four spare cells from the spare group beside its aligner. In every lane the
state gate cuts the D net that ``hunt`` and ``group_valid`` share (synthesis
keeps ``hunt`` as its complement, so both take the same net), the decode
mark cuts the D net of ``wr_entry[9]`` at its D pin, and the output mark
takes ``wr_entry[9]``'s functional loads off its Q, where the next flop's
scan input stays, so the chains keep their order.

.. list-table::
   :header-rows: 1
   :widths: 8 26 18 48

   * - Lane
     - Instance
     - Cell
     - Function
   * - 0
     - spare_g000_mux2_0
     - sg13g2_mux2_1
     - state gate: old D AND ``sigdet_sync`` (select on ``sigdet_sync``, A0 on its tie)
   * - 0
     - spare_g000_nand3b_0
     - sg13g2_nand3b_1
     - decode mark: old D OR NOT ``sigdet_sync`` (A_N on old D, B and C on ``sigdet_sync``)
   * - 0
     - spare_g000_inv_0
     - sg13g2_inv_1
     - ``sigdet_low`` = NOT ``sigdet_sync``
   * - 0
     - spare_g000_or2_0
     - sg13g2_or2_1
     - output mark: ``wr_entry[9]`` OR ``sigdet_low``
   * - 1
     - spare_g006_and2_0
     - sg13g2_and2_1
     - state gate
   * - 1
     - spare_g007_mux2_0
     - sg13g2_mux2_1
     - decode mark (select on ``sigdet_sync``, A1 on old D, A0 on ``sigdet_low``)
   * - 1
     - spare_g007_inv_0
     - sg13g2_inv_1
     - ``sigdet_low``
   * - 1
     - spare_g007_or2_0
     - sg13g2_or2_1
     - output mark
   * - 2
     - spare_g014_and2_0
     - sg13g2_and2_1
     - state gate
   * - 2
     - spare_g014_nand3b_0
     - sg13g2_nand3b_1
     - decode mark
   * - 2
     - spare_g014_inv_0
     - sg13g2_inv_1
     - ``sigdet_low``
   * - 2
     - spare_g014_or2_0
     - sg13g2_or2_1
     - output mark
   * - 3
     - spare_g017_and2_0
     - sg13g2_and2_1
     - state gate
   * - 3
     - spare_g017_nand3b_0
     - sg13g2_nand3b_1
     - decode mark
   * - 3
     - spare_g017_inv_0
     - sg13g2_inv_1
     - ``sigdet_low``
   * - 3
     - spare_g017_or2_0
     - sg13g2_or2_1
     - output mark

The second stage of the sigdet synchronizer drives four pins in lanes 0, 2
and 3 and five in lane 1, and the fanout limit is 8. A nand3b_1 for a mark
takes it on two pins, so lane 1's decode mark is its group's mux2_1, which
selects ``sigdet_low`` while ``sigdet_sync`` is low, and every lane ends at
8. Lane 0's and2_1 cannot be reached for its output without breaking a
Metal2 spacing to a wire of another net, so its group's mux2_1 with A0 on
its tie does the AND. Lane 1's aligner and write register lie 65 um apart
and take a group each. Lane 2's front end was placed in the band's lane 3
quarter, and its group is the one beside it there.

Forty-three nets get new wires: in each lane the three cut nets, the
``sigdet_sync`` net, which gains pins, and four new nets, and the eleven
tie nets that lose spare inputs (the tie cells stay). The spares were chosen
from the slack and the wire lengths read on release 2.0's routed database
at the slow corner (run eco-3). The touched nets are routed in a session
of their own from release 2.0's DEF with every other net held as special
wiring, and their wires are copied into release 2.0's database, so every
other wire, the fill and the cells stay as released. An antenna fault on a
new wire would be mended with a layer jumper, never with a diode. The fix
must keep setup and hold in all three modes at the three corners, with
capture hold at least 0.03 ns at fast.

Release 3.0 power
=================

Release 3.0 is release 2.1's design laid out again with less clock power.
Ports, pins, pin order, outline, macro placement, power grid, the 150 um
spare grid, the three modes and the eight scan chains stay as in release
2.0, so the chip takes it as a drop-in. The function seen at the ports is
that of release 2.1 in every cycle.

Where the power goes
--------------------

Release 2.1 draws 66.57 mW on the sign-off workload at the typical corner
(run signoff-6). The table groups that run's power report by class, with
the routed netlist's clock network traced from each clock pin through the
root muxes, buffers and gates (run r3-1).

.. list-table::
   :header-rows: 1
   :widths: 52 14 14 14

   * - Class
     - Cells
     - 2.1 (mW)
     - 1.2 (mW)
   * - flip-flops on a free-running clock
     - 6,374
     - 32.37
     - 32.41
   * - core_clk tree above the gates
     - 1,526
     - 12.75
     - 10.93
   * - SRAM macros
     - 7
     - 7.53
     - 7.53
   * - flip-flops behind a clock gate
     - 5,522
     - 3.74
     - 3.72
   * - repair buffers
     - 9,831
     - 3.37
     - 3.11
   * - combinational logic
     - 32,359
     - 2.37
     - 2.45
   * - rx_clk and hclk trees
     - 254
     - 3.41
     - 3.39
   * - spare cells
     - 1,767
     - 0.31
     - 0
   * - clock gates and the tree below them
     - 3,509
     - 0.43
     - 0.45
   * - lockup latches, port buffers, ties and fill
     - 3,398
     - 0.26
     - 0.25
   * - hold buffers (314 on functional paths, 467 on shift paths)
     - 781
     - 0.06
     - 0.06

A flip-flop on a free-running clock draws 5.1 uW on average in the
sign-off report, almost all of it internal power at its clock pin. The
typical Liberty gives about 0.0105 pJ an edge for the matching condition
of sg13g2_sdfrbpq_1, and the report adds the pin's unconditioned group as
well, so an idle flip-flop reads about 5.5 uW (lane 0's slot 0 bit 9,
which holds 0 through the workload). Behind a gate that is mostly closed
a flip-flop draws 0.36 uW (the REPORT extractor's table). The 1,226 leaf
buffers of the core_clk tree draw 7.83 mW for 5,606 sinks (flip-flops,
gates and macros), 1.40 uW a sink. The seven macros draw 7.53 mW. The
counter table forwards none of its reads in the workload, and the link
table reads a link at every dequeue, which is used only when the queue
holds more frames (166 of the workload's 257 dequeue reads, about 16% of
its reads, are unused, in a macro that draws 0.24 mW in all). The hold
buffers draw almost nothing, because their paths toggle rarely.

Release 2.0 drew 2.26 mW more than release 1.2. Its core_clk tree has 70
more cells and larger ones between root and leaves (198 sg13g2_buf_8 and
33 sg13g2_buf_16 where release 1.2 has 171 sg13g2_buf_2 and 45
sg13g2_buf_16), which gives 1.82 mW. The spare cells add 0.31 mW, mostly
the clock pins of the spare flip-flops, and repair buffers 0.25 mW.

Cuts
----

We gate registers that load under an enable that is rarely true. A new
gate is a ``ponrx_clock_gate`` whose test enable is ``scan_en``, and a
register behind it loads only through the gate. Its next value uses no
term of the gate's enable, so holding the enable high changes what it
holds. Each estimate below takes each register's own power in the sign-off
report less the 0.36 uW of a closed gate's flip-flop, and 1.40 uW of leaf
tree, times the share of cycles in which the enable is false in the
workload, less 4 uW for each gate with its buffer. The estimates are in
the sign-off report's terms, which count both internal power groups of a
clock pin. On the Liberty's matching condition alone they would be about
half.

.. list-table::
   :header-rows: 1
   :widths: 32 12 8 30 18

   * - Registers
     - Flip-flops
     - Gates
     - Enable (share of cycles in the workload)
     - Estimate (mW)
   * - elastic buffer slots, 12 per lane
     - 528
     - 48
     - write of that slot (under 0.08)
     - 2.8
   * - SRAM read registers of the six 512x64 wrappers and the link table
     - 390
     - 7
     - read in the cycle before (0.02 to 0.08)
     - 2.3
   * - output FIFO words and byte counts
     - 268
     - 4
     - write of that entry (0.07)
     - 1.4
   * - descriptor FIFO entries
     - 246
     - 3
     - pick written to that entry (under 0.01)
     - 1.3
   * - user field slots
     - 100
     - 2
     - descriptor loaded into that slot (0.01)
     - 0.5
   * - collected header word
     - 59
     - 1
     - header arrives (0.01)
     - 0.3
   * - LLID search stage
     - 80
     - 1
     - search in its scan cycle (0.03)
     - 0.5
   * - ingress open frame fields, each port
     - 220
     - 4
     - frame start (under 0.01)
     - 1.1
   * - ingress closing frame fields, each port
     - 308
     - 4
     - frame end (under 0.01)
     - 1.6
   * - ingress closing cell mask, each port
     - 256
     - 4
     - frame end or close done (under 0.01)
     - 1.6
   * - all cuts
     - 2,455
     - 78
     -
     - 13.5

The sum is about twice the 6.7 mW that the goal of 59.9 mW needs. The
elastic buffer slots are on the rx clocks, so the core_clk tree loses
about 1,930 sinks to the gates. Three rows gate a register whose enable
in release 2.1 could already be held high without changing an output
(the SRAM read registers, whose macro output changes only on a read, the
search stage, which is read only in the next state, and the header word,
whose bank nothing else reads while a pick is collected). Their gates add
no new case of that kind, and without them the cuts still give about
10.4 mW.

We leave these alone. The non-empty bits of the output arbiter (512) change
one bit a write, so a register behind a gate would keep a bit select, and
only a gate per bit would load without one. The open frame's cell mask
accumulates the cells of a frame, so it would keep its own value as an
input and a forced enable could not be seen. The parser, the queue
context, the statistics and the register bridge keep their registers: their
enables are true in many cycles, and the bridge's registers capture AHB
pins, where a gate would take test-mode hold below zero. The spare
flip-flops stay on their clocks, so that an ECO can use them.

Gates and the tree
------------------

An sg13g2_slgcp_1 driving six flip-flops and 5 to 10 fF of wire reaches 152
to 184 ps at the slow corner, and four with 10 fF about 148 ps, so a new
gate drives one buffer or at most four flip-flops, and the tree builder
puts a tree below each gate. In 3.0 every gate drives one buffer. Each gate is placed at its registers. The 3.0
clock check reads the slew at every gate output with the rest of the tree,
at every corner and mode, and holds it to 150 ps at the typical corner,
where sign-off holds the registers' clock pins to that figure. A gate adds
0.22 to 0.34 ns of insertion at slow, so the tree stage bounds core_clk's
latest sink at 2.7 ns, less the difference between the flow's reading and
the clock check's (42 ps in run clock-1) and a margin of 0.1 ns, which
gives 2.558 ns. The difference comes from the kit Liberty's pin capacitance
ranges and can grow with the new gates, so it is measured again on the 3.0
tree, where it is 21 ps (2.574 ns in the clock check, 2.553 ns in the stop
check).

The elastic buffer's slots now take their clock a gate and a buffer after
the Gray pointer's. The slot bound of 8.0 ns ignores clock latency, and an
entry is read only two or more core_clk cycles after the pointer shows it,
so the later write clock takes a fraction of a cycle from a margin of more
than one. The clock check reads, per lane at slow, the slots' latest clock
arrival less the pointer's earliest, with rx_clk's insertion and skew.

Result
------

Release 3.0 draws 52.29 mW on the workload at the typical corner, 14.29 mW
(21%) less than release 2.1 (sign-off power of run r3-4). The table
compares the two runs' power reports, grouped in the same way.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - 2.1 (mW)
     - 3.0 (mW)
     - Change
   * - flip-flops on a free-running clock (6,374 in 2.1, 3,919 in 3.0)
     - 32.37
     - 20.92
     - -11.45
   * - core_clk tree above the gates
     - 12.75
     - 8.43
     - -4.32
   * - flip-flops behind a gate (5,522 and 7,977)
     - 3.74
     - 5.78
     - +2.04
   * - clock gates (125 and 203) and the trees below them
     - 0.43
     - 1.01
     - +0.58
   * - rx_clk and hclk trees above the gates
     - 3.41
     - 2.61
     - -0.80
   * - SRAM macros
     - 7.53
     - 7.53
     - 0
   * - repair buffers
     - 3.37
     - 3.02
     - -0.35
   * - combinational logic
     - 2.37
     - 2.28
     - -0.09
   * - spare cells, latches, port buffers, hold buffers, ties and fill
     - 0.62
     - 0.71
     - +0.09
   * - total
     - 66.57
     - 52.29
     - -14.29

The cuts gave about what the plan's table estimated (13.5 mW) and the
core_clk tree shrank with its sinks. The tree builder kept to buffers on
3.0's placement, as on 1.0's, so 2.0's larger second level did not return.

Function
--------

A script runs every run of the sign-off bench and of release 2.1's extra
benches on release 2.1's RTL and on 3.0's and compares the stream, REPORT
and AHB outputs in every cycle. It must fail on a planted change that opens
one gate a cycle late. The lane bench at depths 12, 16 and 32, the reset
tests, realignment, the proofs, equivalence and the mutants run on the 3.0
sources.


Release 4.0 outline
===================

Release 4.0 is release 3.0's design placed and routed again for the next
chip, which gives the block a slot of at most 2.72 mm2. The RTL, the
testbench and the synthesized netlist are release 3.0's, and the ports,
their edges and their order along each edge, the three modes, the eight
scan chains, the power grid and the 150 um spare grid keep 3.0's rules.
The die shrinks from 3,094,775 um2 to 2,719,734 um2, 12% less.

Where the area goes
-------------------

Release 3.0's routed cells take 1,204,901 um2, 58.0% of its 2.077 mm2 of
core outside the macros. The table groups them by class (run r4-1, on 3.0's
routed database). About 190,000 um2 of it is added by the layout flow.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - Cells
     - Area (um2)
     - Share
   * - flip-flops: queue manager (6,833), REPORT extractor (1,710),
       statistics (1,289), lanes (456 each), register bridge (174), time
       base (64), core reset (2)
     - 11,896
     - 755,792
     - 62.7%
   * - combinational logic
     - 27,103
     - 252,022
     - 20.9%
   * - repair buffers: setup 8,096, fanout 1,439, slew 237, capacitance 5
     - 9,777
     - 72,525
     - 6.0%
   * - clock tree buffers (6,057) and scan_clk branch buffers (12)
     - 6,069
     - 63,072
     - 5.2%
   * - tie cells
     - 2,659
     - 19,298
     - 1.6%
   * - spare cells (114 groups)
     - 1,767
     - 18,616
     - 1.5%
   * - hold buffers: SRAM inputs 375, data inputs 568, scan inputs 558
     - 1,501
     - 14,318
     - 1.2%
   * - clock gates (203) and root muxes (6)
     - 209
     - 6,377
     - 0.5%
   * - port buffers, lockup latches and antenna diodes
     - 382
     - 2,879
     - 0.2%

Each repair buffer is charged to the net that it splits, traced upstream
to the first cell that repair did not add. Two nets hold a third of them.
scan_en has 2,110 buffers (14,064 um2) for its 11,944 SCE pins, where the
kit's fanout limit of 8 needs about 1,710, and the core reset behind its
test mux has 1,209 (10,192 um2) for 4,828 RESET_B pins, where about 700
would do. The rest lie on about 2,700 nets, most with one to a few
buffers and 52 with 15 or more (up to 30), which are long wires, such as
those between a lane's parser and the spine. The tie cells are the shared ties of about 8,200 tied
pins (1,511 after sharing in 40 um squares) and 1,148 that repair adds
after sharing, one for each tied pin of an SRAM (the bit mask and BIST
inputs, 207 on each 512x64 and 72 on the link table). Repair gives every
tied pin of a macro a tie cell of its own, whatever the sharing does. The
clock tree's leaf buffers drive 2.5 sinks on average (975 drive one, 1,789
two), far under the cluster size of 8, because each leaf cluster is held
to 50 um across and its slew to 150 ps at the slow corner.

The macro rows' gaps carry the north-south wires on Metal2 and Metal4.
In 3.0 each gap of row S is 323.8 um wide, 674 tracks a layer, and 626
(west) and 554 (east) routed nets cross it; each gap of row N carries 233
and 295. The south edge holds 52 pins on Metal2 in four lane groups at
0.96 um pitch, the north edge 194 on Metal2 (125 in the west gap of row N,
69 in the east gap), the west edge 111 on Metal3 at 0.84 um and the east
edge 32 on Metal3.

Candidate cuts
--------------

Each cut was estimated on the breakdown before the outline was chosen, and
is measured on 4.0's layout further below.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Cut
     - Estimate (um2)
     - Cause and action
   * - tie sharing in 100 um squares instead of 40
     - -2,900
     - about 390 fewer shared ties; the tie nets stay within the fanout
       limit and are constants, so their length costs no timing
   * - one tie for several tied SRAM pins
     - -8,300
     - not possible in the flow: repair splits every tied macro pin off
       again, also when the pins are grouped by their own positions
       (tried in run r4-4, 1,158 ties added back)
   * - spare grid on the smaller outline
     - -2,900
     - 96 groups instead of 114, the same mix and pitch
   * - clock leaf clusters nearer the fanout limit
     - up to -20,000
     - the denser placement puts more sinks within 50 um; a higher slew
       aim is not taken (below)
   * - scan_en and core reset trees at the fanout limit
     - -7,000
     - about 400 and 500 buffers over the least tree; left to repair
   * - shorter wires across the die
     - -10,000
     - the core is 154.6 um narrower and 75.6 um lower, which shortens
       the lane-to-spine and spine-to-bank nets that repair buffers

Outline
-------

The slot fixes the die, and the macro rows fix the least core. Three
512x64 macros in a row take 2,353.44 um and the floorplan check wants gaps
of at least 140 um, and two macro rows (382.68 um) with a lane band and a
spine of at least 180 um set the height. We keep release 2.0's arrangement,
because the data flow is unchanged: lanes at the south edge, row S with
data banks 0 and 3 and the counters with pins to the north, the spine with
the queue manager, statistics, REPORT buffers and arbiter, row N with data
banks 1 and 2 and the context with pins to the south, and the link table
in the lane band under the counters.

The core is 5,930 sites by 245 rows, 2846.40 um by 926.10 um (aspect
3.07). With the 10 um margins rounded up to a site (10.08 um) and a row
(11.34 um), the die is 2866.56 um by 948.78 um, 2,719,734 um2 (aspect
3.02), 266 um2 under the limit. A core of 2.84 mm by 0.93 mm would round up
to 2,735,438 um2 and miss it. The core less the macros is 1,707,309 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Band (south to north)
     - 3.0 (um)
     - 4.0 (um)
     - Why
   * - lane band
     - 200.34
     - 177.66 (47 rows)
     - 3.0's lane band held 334,434 um2 of cells in 573,085 um2 outside the
       link table; 47 rows keep it at the spine's density
   * - macro row S, gaps
     - 323.84
     - 246.56 and 246.40
     - 1,180 crossing nets in 513 tracks a layer a gap on Metal2 and
       Metal4; see below
   * - spine
     - 418.68
     - 365.76
     - the rest of the height
   * - macro row N, gaps
     - 323.84
     - 246.56 and 246.40
     - 528 crossing nets and the 194 north pins

The narrower gaps are the tightest part of the plan. The global router
sees only 35% of Metal2's tracks and 85% of Metal4's (the routing
adjustments that keep detailed routing fast), so a 246.5 um gap offers it
about 616 vertical tracks. 3.0's 626 and 554 nets across row S would fill
the two gaps to 96%, and 259 and 309 of them have pins on both sides of the
row and must cross it wherever the cells go. The first global route is
therefore read for overflow in the gaps before detailed routing (run r4-5),
and detailed routing must leave no violation there.

Pins
----

Every signal pin keeps its edge, layer, shape and place in the order along
its edge. The pins of a group move together by a whole number of tracks:
each lane's 13 pins keep their offsets from the centre of the lane's
quarter of the south edge, the stream pins theirs from the west end of row
N's west gap, and the west and east pins theirs from the south end of the
spine. The REPORT group with core_clk and core_rst_n spans 286.08 um in 3.0
and does not fit the 226.4 um between the 10 um insets of row N's east gap,
so it is spread over that window in the same order, at least two tracks
apart. The floorplan check compares each edge's order and layers with 3.0's
floorplan.

Utilization and placement
-------------------------

Release 3.0's cells would fill 70.6% of the new core outside the macros.
The placed figure (after repair, before the trees) is held to 66% within 5
points by 4.0's floorplan check, and global placement runs at a target
density of 0.76, since the 0.60 of release 2.0 is under the utilization
itself. The check's window is 4.0's own: 3.0's placed database (53.6%)
fails it, as it fails the die area.

Clock plan and transition limit
-------------------------------

The trees are built again on the new placement, with every clock gate at
the centre of its registers, as in 3.0. Sign-off holds every register's
clock pin to 150 ps at the typical corner. The kit's clock buffers, gates
and muxes (sg13g2_buf_1 to sg13g2_buf_16, sg13g2_slgcp_1, sg13g2_mux2_2)
rise 1.53 to 1.55 times slower at the slow corner than at typical into the
same load (their Liberty tables at input transitions of 0.0966 and 0.174
ns and the second to fifth load points; sg13g2_buf_1 into 0.039 pF rises
in 0.257 ns at slow and 0.167 ns at typical), so 150 ps at typical is about
231 ps at slow. 4.0's constraints set ``set_max_transition -clock_path
0.220`` on every clock in every mode. The limit binds at every pin of a
tree, not only at the registers. On the long nets of a tree's upper levels
the wire's resistance adds the same slew at both corners, so there 0.220 ns
at slow stands for about 165 to 185 ps at typical (run r4-5). Sign-off's
150 ps holds only the registers' clock pins, where the cells' ratio
applies.

The tree builder aims at 150 ps at the slow corner as in 3.0, with 50 um
leaf clusters. Its upper levels are timed on estimated wires, and after
routing a few long nets below the older gates and at core_clk's upper
levels missed the limit (run r4-5). Most of them have loads on both sides
of row S's east macro, which is flush with the core's east edge, so their
wire goes round the macro. Bounding the builder's hops at 250 um made
core_clk's latest sink 3.01 ns, and a wider-wire rule on the upper levels
changed nothing. A step after global routing therefore mends the clock
nets that the global route's wires put within 40 ps of the limit, in up to
four rounds: a net's driver takes the next size of its kind, and where the
net misses by more than 30 ps, or its driver has no larger size, its loads
in another band than the driver, or else its far loads on each side, get
an sg13g2_buf_16 halfway to them (moved to the end of a macro that lies in
the way). A clock port's wire gets one at its pin. Detailed routing then
routes the changed nets with the rest (run r4-7). Done after detailed
routing, the same step left shorts where the larger cells met the old
wires (run r4-6). 4.0's clock transition check then reads every pin of
every tree (tree cells' inputs and outputs, gates, root muxes and the
clock pins of registers, latches and macros), at each corner and mode on
the final layout, in a session each, and holds the worse of rise and fall
to the limit that each mode's constraints set.

core_clk's latest sink is bound at the tree stage by 2.7 ns less the
difference between the clock check's reading and the flow's, and a margin
of 0.1 ns, as in 3.0. On 4.0's final layout the clock check reads 2.487 ns
on the kit's Liberty and 2.376 ns on the flow's, and the flow's stop check
2.376 ns, so the difference is 111 ps (21 ps in 3.0), where the larger
drivers of the clock slew step load the tree more in the kit's pin
capacitance ranges. The bound is therefore 2.489 ns. The tree stage reads
2.190 ns, and routing adds 0.19 ns to it (run r4-9).

Test clock balance
------------------

4.0's own checks derive the test clock windows from the 4.0 database
(signoff/scripts/balance_windows_r4.txt), as in 3.0. On the first 4.0
layout hclk's window at the fast corner came out empty: hclk's output to
ahb_readyout kept 0.119 ns of capture hold in the flow's reading but
-0.011 ns in the own check's (run r4-8). The tester outputs' budget counts
from the register nearest the mean clock arrival, which the constraints
pick when they are read, and the own checks' loader read them before the
wires, so it picked a register that arrives 0.16 ns after the mean.
4.0's loader (signoff/scripts/load_layout_r4.tcl) reads the constraints
again once the wires are loaded, which brings that reading to 0.024 ns,
still under the 0.03 ns that the windows keep. A step after global
routing therefore gives hclk's AHB outputs 0.12 ns of capture hold beyond
their budget in the flow's reading (74 hold buffers), and hclk's window at
fast becomes -0.081 to 0.018 ns around its gap of -0.020 ns (run r4-9).
The constraints themselves are unchanged.

Result
------

The final 4.0 layout routes at 69.4% of its core outside the macros, with
no violation after detailed routing and no limit miss in the ECO stage
(run r4-9, DEF eec5e30d). Its sign-off in the release run (signoff-8)
met the die, power and capture hold goals: 2,719,735 um2, 52.49 mW against
53.3, and +0.090 ns, with setup +0.481 ns at slow. The first whole
sign-off (run r4-8, on run r4-7's layout, which lacks only the hold delay
of hclk's outputs) gave 52.51 mW and +0.089 ns. The table compares the routed cells with 3.0's (runs r4-1
and r4-9, the same breakdown script on both databases).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - 3.0 cells
     - 3.0 (um2)
     - 4.0 cells
     - 4.0 (um2)
   * - flip-flops
     - 11,896
     - 755,792
     - 11,896
     - 755,834
   * - combinational logic
     - 27,103
     - 252,022
     - 27,078
     - 252,245
   * - repair buffers
     - 9,777
     - 72,525
     - 9,766
     - 72,187
   * - clock tree and scan_clk branch buffers
     - 6,069
     - 63,072
     - 5,758
     - 51,765
   * - tie cells
     - 2,659
     - 19,298
     - 2,268
     - 16,460
   * - spare cells
     - 1,767
     - 18,616
     - 1,488
     - 15,676
   * - hold buffers
     - 1,501
     - 14,318
     - 1,014
     - 10,977
   * - clock gates, root muxes, port buffers, lockup latches, diodes
     - 591
     - 9,256
     - 590
     - 9,494
   * - total
     - 61,363
     - 1,204,901
     - 59,858
     - 1,184,640

The layout adds 20,261 um2 less than in 3.0. The clock trees lose 11,307
um2, with the leaf clusters fuller on the denser placement, and 19
buffers and 59 larger drivers of the clock slew step included. The ties
shared in 100 um squares save 2,838 um2, the smaller spare grid 2,940 and
the hold buffers 3,341. Repair stays where it was: the scan_en and core
reset trees (2,081 and 1,104 buffers) and the long nets did not shrink
with the outline, and the 1,150 ties of the SRAM pins remain. No
synthesis change was made, so the netlist is 3.0's. The row S gaps carry
629 and 523 routed nets in 513 tracks a layer, and row N's 229 and 294.

Release 4.1
===========

Release 4.1 places and routes the 4.1 sources in release 4.0's outline,
with 4.0's pins, bands, power grid, spare grid, settings and stages. Its
RTL differs from 3.0's in three places. The lane gates the buffer's write
with two flops outside the lane reset (Lane front end), the buffer entry
carries an early bit for the stamp (Arrival timestamp), and the register
bridge loads its write data and answers into hclk without a path that a
reset can split (Reset-domain crossings). Synthesis gives 11,959 registers
against 3.0's 11,896, and the routed cells take 1,192,919 um2 against
4.0's 1,184,640 um2 (69.9% of the core less the macros, run r41-5).

Its own settings are in flow/r41/settings.tcl and the functional
constraints:

* The lock sample never ends a scan segment, and rx_lock's path to it is
  bounded to 2 ns.
* The tree's sink clusters are driven by sg13g2_buf_1 and sg13g2_buf_2, as
  the tree builder chose on 4.0. On the 4.1 netlist it took sg13g2_buf_4
  for 720 of them, and sign-off's power rose 1.5 mW over 4.0's, all of it
  in the clock trees (run r41-4).
* The clock step after global routing keeps 60 ps below the 0.220 ns clock
  transition limit instead of 40 ps, since one branch gained 50 ps in
  detailed routing (run r41-2). A larger margin inserted so many buffers
  that core_clk's latest sink passed the tree's bound of 2.489 ns, so the
  ECO stage sizes up the drivers of the few clock nets that routing still
  takes over the limit, on the routed wires (flow/r41/clock_resize.tcl,
  run r41-5).

Sign-off's frozen check holds the ports, pin shapes, pin order and outline
to 4.0's DEF.


Resets
======

Every reset is active low and asserted asynchronously. core_rst_n and
rx_lock are released through a two-flop reset synchronizer
(``ponrx_reset_sync``) in each domain that they reach. hrst_n comes from the
AHB fabric already released on an hclk edge and is used directly.

.. list-table::
   :header-rows: 1
   :widths: 18 12 26 14 30

   * - Internal reset
     - Domain
     - Made from
     - Minimum length at the pin
     - Resets
   * - core_rst_sync_n
     - core_clk
     - core_rst_n
     - 16 core_clk cycles
     - all core logic, including the stream and REPORT outputs
   * - rx_core_rst_n[p]
     - rx_clk p
     - core_rst_n
     - (as core_rst_n)
     - the write side of elastic buffer p (position, slot address and Gray
       code), and the entry flag and the lock sample of front end p
   * - rx_lane_rst_n[p]
     - rx_clk p
     - core_rst_n and rx_lock[p]
     - rx_lock[p] low for 4 rx_clk cycles
     - lane front end p: aligner and decoder
   * - hrst_n (used directly)
     - hclk
     - hrst_n, released on an hclk edge by the AHB fabric
     - 4 hclk cycles
     - bus side of the register bridge

rx_lock[p] also goes, without a synchronizer, to the lock sample of front
end p, a flop on the falling edge of rx_clk that gates the buffer's write
(see `Lane front end`_). It is not a reset.

lane_up[p] is not a reset. It is rx_lane_rst_n[p] taken into core_clk by a
two-flop synchronizer (``ponrx_sync``), so the core logic sees the lane going
down and coming up as a level that is synchronous on both edges. Core logic
never uses an asynchronous lane reset.

The minimum lengths are derived from what each reset must reach:

* core_rst_n: the bus side of the bridge must see the core in reset to end an
  open access with ERROR. The core's reset reaches it through a two-flop
  synchronizer and one state register, three hclk cycles, plus up to one
  cycle of sampling phase, which makes 40 ns or five core_clk cycles. We ask
  for 16 cycles (128 ns), three times that.
* rx_lock[p]: the lane must be seen down in core_clk. rx_lane_rst_n[p] stays
  low for the time rx_lock[p] is low plus the two edges of its release, at
  least 6 rx_clk cycles (48 ns), where the lane_up synchronizer needs one core
  cycle plus its setup and hold window to be sure to catch it. The write
  gate needs less. The lock sample must see the low at one falling edge, and
  the entry flag, which can settle late at the fall, must be clear before
  the sample rises again. A low of one rx_clk cycle gives both, and the
  lane reset then holds group_valid low until two rising edges after lock
  returns.
* hrst_n: the bus side resets at once and its status synchronizers come out
  of reset at the busy value. A request withdrawn by the reset can still be
  taken by the core for about two core cycles, so the bus side is held for
  four hclk cycles to see the core's busy line before it starts again. The
  AHB fabric releases hrst_n on an hclk edge, so the bridge takes it without
  a synchronizer and a transfer in the first cycle after release is served.

Reset-domain crossings
----------------------

A reset that is asserted asynchronously reaches its flops at slightly
different times, and any of them can take it inside a clock edge's setup
window. So a register that the reset does not clear must never load, from a
flop that it does clear, a value that is still used after the assertion.
Release 4.1 holds this everywhere:

* In the lane, the buffer's write enable is made of two flops outside the
  lane reset (`Lane front end`_), so a lock loss stops the write side as a
  whole.
* In the bridge, request_wdata loads under a flop of its own
  (``wdata_open``), which is low whenever the core can take a request, so
  hrst_n cannot open its enable under an abandoned request.
* The busy and ack that hclk samples are registered once more after the
  core's ``serving`` and ``served``. A core reset that meets the finishing
  edge can split the load of response_data, but it holds core_ack low by
  the next edge, so the split answer never leaves. The context's host read
  data has no reset, like the statistics' read data.

Every other such path loads a value that is dead until it is written again
(a datapath register whose reader the same reset clears, or a table that
the init sweep rewrites) or enters the first stage of a synchronizer. The
reset-domain crossing check (``make reset-paths``) elaborates the RTL in
functional mode, finds every path from a flop that core_rst_n, rx_lock[p]
or hrst_n clears into a register, clock gate or macro pin that it does not
clear (1,962 on 4.1), and holds each to an entry with its class and reason
in tests/reset/crossings.toml. Its negative run on release 3.0's tree fails
on the lane write path, the bridge's write data and the context's read
data. The reasons come from reading the RTL. Only the lane's are also
simulated (the lock split bench).

Reset of one domain alone
-------------------------

Each domain can be reset while the others run. The table gives the outcome at
every crossing. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset alone
     - Crossing
     - Outcome
   * - core_rst_n
     - stream and REPORT outputs
     - m_axis_tvalid and rpt_valid fall at once, without TLAST or rpt_last.
       Their receivers are reset with core_rst_n, so no abort marker is sent.
   * - core_rst_n
     - elastic buffer pointers (rx to core)
     - Both sides reset together, the write side through rx_core_rst_n[p] and
       the read side through core_rst_sync_n, so the pointers restart equal.
       The front end is reset too, because rx_lane_rst_n[p] includes
       core_rst_n, and every lane hunts again after release.
   * - core_rst_n
     - register bridge (hclk to core)
     - An access that finds the core in reset waits 4 hclk cycles and ends
       with ERROR. One cut before the core answered ends with ERROR, and one
       cut after the answer may end OKAY or ERROR. The SRAM contents survive,
       so the init sweep rewrites every context and counter entry after
       release.
   * - rx_lock[p] low
     - elastic buffer p (rx to core)
     - The write side stops at one rising edge of rx_clk, as a whole. A fall
       in the first half of a cycle stops the write at the next rising edge.
       A fall in the second half lets that edge write one more entry, decoded
       before the fall, with its pointer step, and stops the edge after. The
       pointers then stay as they are, and are not reset. The read side keeps
       reading every entry already written,
       counts no slip while lane_up[p] is low and closes an open frame as a
       lane-reset discard only once the buffer is drained, also when lock
       has returned before that. Other lanes are not affected.
   * - rx_lock[p] low
     - lane_up[p], in_sync[p] (rx to core)
     - lane_up[p] falls two to three core_clk edges later. in_sync[p] reads 0
       while the aligner is in reset.
   * - hrst_n
     - register bridge (hclk to core)
     - The request drops. A core access already issued completes (a write
       lands) and the core drops its acknowledge when it sees the request
       gone. The bus side waits for the core to be idle before its next
       request, because its acknowledge and busy synchronizers reset to 1.
   * - hrst_n
     - anything else
     - No effect on the datapath, the queues or the counters.


Lane front end
==============

The front end has a fixed pipeline on rx_clk. The input register and the
previous-word register run without reset. E0 is the rx_clk edge that captures
word n, and n+1 is the next word.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - E0
     - input register ``code_q`` takes word n
   * - E1
     - ``code_prev`` takes word n and ``code_q`` word n+1. The window is
       {code_q, code_prev}, 20 bits in time order, with bit 0 of code_prev
       the earliest.
   * - E1 to E2
     - comma search at all ten offsets k and selection of window[k+9:k]. The
       seven bits a to f and i (window[k+6:k], bit a in window[k]) must equal
       0011111 or 1100000 in wire order. While hunting, a comma found in this
       window sets the offset in the same cycle.
   * - E2 to E3
     - 8b/10b decode with running disparity
   * - E3
     - the write register takes the decoded entry, and entry_valid takes
       group_valid
   * - E4
     - the entry is written into the elastic buffer when the entry flag and
       the lock sample, taken at the falling edge half a cycle before E4,
       are both set

A selected group always starts in the older word, whatever its offset, so a
code group whose first bit is in word n is written at E4, four rx_clk cycles
after the edge that captured word n, for all ten offsets. Word n is sent
with the edge before E0 and reaches the pins 0 to 3.2 ns after it, so 8.0 to
4.8 ns before E0. The time from the lane input to the buffer write is
therefore 4.6 to 5.0 cycles. With the earliest launch (input delay 0) it is
5.0 cycles, exactly at the limit of five, with no margin.
``make check-realign`` measures it as 4 whole rx_clk cycles
(``FIGURE lane_to_buffer_cycles 4``, limit 5).

An entry is {early, burst_start, code_err, k_flag, data[7:0]}. code_err
marks an invalid code group or a running-disparity error. burst_start marks
the first entry written after the aligner enters SYNC. early is set when the
group's first bit sits at a bit offset below TS_EARLY, and the parser uses it
only on /S/ (Arrival timestamp). Releases before 4.1 have no early bit and
11-bit entries.

The buffer's write enable is the entry flag ``entry_valid`` AND the lock
sample ``lock_sample``. It drives the write position, the slot address, the
Gray code and the clock gate of every slot.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Register
     - Edge
     - Reset
     - Takes
   * - entry_valid
     - rising
     - rx_core_rst_n[p]
     - group_valid, which the lane reset clears
   * - lock_sample
     - falling
     - rx_core_rst_n[p]
     - rx_lock[p] at the pin, with no synchronizer

A lock loss is asynchronous to rx_clk, and we let exactly these two flops
take it. The lane reset can clear group_valid inside the setup window of a
rising edge, so entry_valid may settle late there, but the lock sample is
low by the next rising edge and blocks the write that entry_valid would
enable. The lock sample itself may go metastable at a falling edge, and it
has half a cycle, less the enable logic, to settle before the rising edge
that uses it. Every register that the lane reset still clears (aligner,
decoder and group_valid) reaches, besides entry_valid and the in_sync
synchronizer into core_clk, only the group register and the write
register, whose contents go into a slot only while the enable is high.
The reset-domain crossing check (Resets) lists these loads with their
reasons.
So at each edge after a lock loss the write side has either written an
entry and stepped its position, slot address and Gray code together, or
done none of this. For example, take the group that the write register
takes at E3, with times at the flops. With rx_lock falling 1 ns after E3,
the sample 4 ns after E3 is low and E4 writes nothing. With rx_lock
falling 6 ns after E3, the sample is still high, so E4 writes that group,
which was decoded before the fall, and the edge after E4 writes nothing.
The functional constraints bound rx_lock's path to the sample to 2 ns, so a
fall up to 2 ns after an rx_clk edge at the pins always stops the next
write.

The sample's clock is rx_clk through an XNOR with test_mode: the inverted
clock in functional mode and rx_clk itself in test mode, where the sample
shifts as an ordinary rising-edge stage of its chain. In capture it takes
the rx_lock pin, which the tester drives. It never ends a scan segment,
since in functional mode it would drive scan_out half a cycle early.

The aligner is in HUNT after reset release. In HUNT the first comma at any
offset sets the offset and the state becomes SYNC, and that group is written.
Its running disparity is taken from that comma. In SYNC, four code groups in a
row with code_err return it to HUNT, and the group selected in the cycle of
the fourth error is not written. A rising edge of rx_sigdet, taken from the
second stage of its synchronizer in rx_clk, also returns it to HUNT.

The sigdet synchronizer and the two flops behind it run outside the lock
reset, as the input register does, so at reset release the lane knows how
long ago signal detect rose. The aligner takes no comma in the cycle in which
the second stage shows the rise, nor in the next one. In those two windows
the older word can be the word that was on the pins when rx_sigdet rose or
the one after it, and the first idle can start at any bit of either, with
line noise below it. Take rx_lock rising with rx_sigdet and the idles
starting at bit 8 of the first word after the rise. Without the rule, a comma
pattern in the eight noise bits, or in the previous burst's idles at their
old offset, set a false offset. The aligner then needed four errored groups
in a row to hunt again, and by that time /S/ had passed. With rx_lock 2
cycles after rx_sigdet the release comes after both windows, so the rule
costs nothing there.

A rise that the second stage shows while the lane is in reset, or in the
first cycle after release, starts nothing new. One that it shows later
restarts the hunt and throws away an alignment found before it, which was
taken from a window that could hold noise. This happens when the lane leaves
reset before the sigdet synchronizer shows the rise, for example when
rx_lock rises first or the lock synchronizer resolves one edge earlier. The
lane then writes a short burst ahead of the real one. The new hunt still
takes the first comma two cycles after the rise, so realignment stays
within the figures below.

Realignment
-----------

Realignment is the 1-based position, among the idle code groups that reach
the pins after rx_sigdet rises, of the first comma group written into the
buffer. The limit is six. The first comma can be taken once the lane is out
of reset, after rx_lock has passed the two-stage reset synchronizer, and two
cycles after the sigdet synchronizer shows the rise. The integration rule is
that rx_lock rises at most 2 rx_clk cycles after rx_sigdet.

``make check-realign`` raises rx_sigdet in 32 steps of 0.5 ns over two rx_clk
cycles, so that the first idle bit reaches the pins in the cycle of the rise
or in the next one. It runs each step at all ten bit offsets and with both
orders of the idle pair, with rx_lock 0, 1 and 2 rx_clk cycles after
rx_sigdet (1,920 trials). A lock time between two of these is captured at the
same edges as one of them, so the three cover every allowed time. A trial
fails unless every write from the first burst start up to the first data
byte is an aligned idle, which catches a false alignment even when it
recovers in time. The negative run ``make check-realign-late`` delays lock
by 6 cycles and must fail. The 3 and 4 cycle rows come from the same bench
with ``+lock_delay=3`` and ``+lock_delay=4``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - rx_lock after rx_sigdet
     - Worst realignment
     - Result
   * - 0, 1 or 2 rx_clk cycles (``make check-realign``)
     - 4 idle groups
     - pass, limit 6
   * - 3 rx_clk cycles, outside the rule
     - 5 idle groups
     - pass
   * - 4 rx_clk cycles, outside the rule
     - 6 idle groups
     - pass
   * - 6 rx_clk cycles (``make check-realign-late``)
     - 8 idle groups
     - CHECK FAIL, as intended

Both synchronizers are simulated at two edges. A lock synchronizer that
resolves on its third edge releases the lane as lock one cycle later does,
which the 3 cycle row covers (5 groups). A sigdet synchronizer that resolves
one edge late delays the first comma by at most one group, to 5 at worst, by
the rule above. That case has not been simulated.

A sigdet rise in a lane that is already out of reset restarts the hunt in
the same way. ``make test-lane`` runs that case 640 times with line noise up
to the first idle (32 rounds, ten bit offsets, both idle orders, the first
idle bit in the cycle of the rise or the next one), with at most 4 idle
groups.


Signal detect in release 1.1
----------------------------

Release 1.1 takes a comma only while the sigdet synchronizer's second stage
is high and not in the two cycles after it shows a rise, so a lane that
hunts on a dark line (rx_sigdet low, rx_lock high) never syncs on its noise.
Release 1.0 took commas whenever that stage was low. With rx_lock held high
through a dark guard time, the 1.0 aligner syncs on comma patterns in the
noise, decodes /S/ groups out of it, and the parser counts a preamble error
(crc8_err) for a preamble that nobody sent. Realignment is unchanged,
because the first idle comes after the rise in either release. A lane that
leaves reset before the synchronizer shows the rise now writes one burst,
not the short burst ahead of the real one described above.

The rule leaves two gaps. The second stage shows a fall two to three rx_clk
edges after rx_sigdet falls at the pins, so a comma in noise that reaches the
pins before the fall, or up to two cycles after it, can still be taken. And
a sync taken then is kept into the dark time until four errored groups come
in a row. Noise does not always give those quickly: a repeating pattern read
at a false offset can decode as valid data for the whole guard time. Such a
false sync can count crc8_err, once for each /S/ decoded. It cannot count a
slip, because the sync ends with four errored entries (see `Underflow
between bursts`_), and it cannot open a frame unless the decoded preamble
has its SLD and a correct CRC-8.

Random words in place of the bench's noise patterns show both effects. With
one guard time of 100,000 random groups a lane (``test=lock_held
+inject=random_noise +dark=100000``, Verilator), release 1.0 counts 44 to 49
crc8_err and about 1,700 slips a port, and release 1.1 counts none. With two
burst ends a lane at which 50,000 random groups arrive before rx_sigdet
falls (``test=lock_held +late=50000``), release 1.1 counts 42 to 45 crc8_err
a port and no slip. That is about one preamble error per 2,300 groups of
noise while rx_sigdet is high, the rate that release 1.0 shows on a dark
line.

``test=lock_held`` checks the rule in every guard time of 40 groups or more.
It reads counters 0 to 9 of the port after the fall has settled (24 groups),
puts a comma, an idle and /S/ with a preamble lacking its SLD on the dark
line, and reads them again before the next burst. Release 1.0 takes the
false start and fails there. At two burst ends of each lane the bench keeps
rx_sigdet high over 40 random words first, and the model allows up to two
preamble errors there. Those dark times are not checked in release 1.1,
because of the second gap above. Release 2.1 closes that gap and checks
them (below).


Signal detect in release 2.1
----------------------------

Release 2.1 closes the second gap. The aligner leaves SYNC in the first
cycle in which the second stage of the sigdet synchronizer shows rx_sigdet
low, and no group that holds a bit which reached the pins after rx_sigdet
fell is written as a good group. A sync taken on noise just before the
fall therefore ends with the fall, and the dark line counts nothing.

The second stage shows the fall two or three rx_clk edges after the pins.
By then the select stage has passed up to two groups that can hold such
bits, one in decode and one in the write register. Both are written with
code_err set, and nothing is written after them until the next rise. The
change needs no new register. It reuses the aligner's state, the write
register and the synchronizer's second stage (``sigdet_sync`` below):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Signal
     - Release 1.1
     - Release 2.1
   * - ``hunt`` (next)
     - as before
     - also set while ``sigdet_sync`` is low
   * - ``group_valid`` (next)
     - as before
     - also cleared while ``sigdet_sync`` is low
   * - ``wr_entry[9]`` (next)
     - code_err of the decoded group
     - code_err, or ``sigdet_sync`` low
   * - code_err of the entry written into the buffer
     - ``wr_entry[9]``
     - ``wr_entry[9]``, or ``sigdet_sync`` low

While hunting, ``comma_take`` is already low with ``sigdet_sync`` low
(release 1.1), so the first two rows only matter in SYNC. The last row is
logic after the write register, so the group that sits there when the
second stage first shows the fall is marked as it is written.

Cycle by cycle
~~~~~~~~~~~~~~

Let rx_sigdet fall at the pins between rx edges E\ :sub:`f-1` and
E\ :sub:`f`, so that the first stage can take the fall at E\ :sub:`f`. It
does so at a fast resolution; at a slow one it resolves to the old level
there and takes the fall at E\ :sub:`f+1`. Word n is on the pins from 3.2 ns
after E\ :sub:`n-1`, 4.8 ns before E\ :sub:`n`. A fall in the first 3.2 ns
of the cycle comes ahead of word f, which is then the first word after the
fall (an early fall). A fall in the last 4.8 ns comes after word f has
arrived, and word f+1 is the first after it (a late fall). We call g\
:sub:`n` the group whose first bit is in word n. At offset 0 it lies in
word n alone, and at offsets 1 to 9 it takes its last bits from word n+1. It
is selected after E\ :sub:`n+1`, decoded after E\ :sub:`n+2`, sits in the
write register after E\ :sub:`n+3` and is written at E\ :sub:`n+4`.

.. list-table:: Edges after a fall, written entries
   :header-rows: 1
   :widths: 12 22 33 33

   * - Edge
     - ``sigdet_sync`` after the edge
     - Fast resolution
     - Slow resolution
   * - E\ :sub:`f`
     - high
     - g\ :sub:`f-4` written good
     - g\ :sub:`f-4` written good
   * - E\ :sub:`f+1`
     - low (fast), high (slow)
     - g\ :sub:`f-3` written good, the last good one
     - g\ :sub:`f-3` written good
   * - E\ :sub:`f+2`
     - low
     - g\ :sub:`f-2` written errored (write register); ``hunt`` set, g\
       :sub:`f` not valid
     - g\ :sub:`f-2` written good, the last good one
   * - E\ :sub:`f+3`
     - low
     - g\ :sub:`f-1` written errored (was in decode), the last write
     - g\ :sub:`f-1` written errored (write register); ``hunt`` set, g\
       :sub:`f+1` not valid
   * - E\ :sub:`f+4`
     - low
     - nothing
     - g\ :sub:`f` written errored (was in decode), the last write

The last write is four or five edges after the fall. Which groups hold bits
from after the fall depends on the fall's place in the cycle and on the
offset. Every one of them is written errored or not written at all, and up
to three groups from before the fall are lost with them:

.. list-table:: Groups after a fall
   :header-rows: 1
   :widths: 14 12 10 22 20 22

   * - Resolution
     - Fall
     - Offset
     - First group with bits after the fall
     - Written errored
     - Groups from before the fall lost
   * - fast
     - early
     - 0
     - g\ :sub:`f`
     - g\ :sub:`f-2`, g\ :sub:`f-1`
     - 2
   * - fast
     - early
     - 1 to 9
     - g\ :sub:`f-1`
     - g\ :sub:`f-2`, g\ :sub:`f-1`
     - 1
   * - fast
     - late
     - 0
     - g\ :sub:`f+1`
     - g\ :sub:`f-2`, g\ :sub:`f-1`
     - 3 (g\ :sub:`f` not written)
   * - fast
     - late
     - 1 to 9
     - g\ :sub:`f`
     - g\ :sub:`f-2`, g\ :sub:`f-1`
     - 2
   * - slow
     - early
     - 0
     - g\ :sub:`f`
     - g\ :sub:`f-1`, g\ :sub:`f`
     - 1
   * - slow
     - early
     - 1 to 9
     - g\ :sub:`f-1`
     - g\ :sub:`f-1`, g\ :sub:`f`
     - 0
   * - slow
     - late
     - 0
     - g\ :sub:`f+1`
     - g\ :sub:`f-1`, g\ :sub:`f`
     - 2
   * - slow
     - late
     - 1 to 9
     - g\ :sub:`f`
     - g\ :sub:`f-1`, g\ :sub:`f`
     - 1

The rule holds for a rx_sigdet that stays low for at least three rx_clk
cycles once it falls, which the integration notes require. The second stage
then shows the fall for at least two cycles, the groups in decode and in the
write register are marked, and no comma is taken until two cycles after the
second stage shows the rise. A shorter low can show for only one cycle at
the second stage, or not at all. With one cycle, ``sigdet_age[1]`` still
looks past the low, so a comma pattern in a dark word can be taken in the
cycle that shows the rise. Worked through with the idles at offset 0, that
writes a K28.1 with burst_start from the noise word and puts the first real
comma at the seventh idle, against the realignment limit of six. Release
1.1 behaves the same way.

Read side, parser and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With rx_lock held high, the last entry written at every burst end is
errored, so the buffer runs empty behind an errored entry and no slip is
counted at any seen fill (`Underflow between bursts`_). When rx_lock falls
with rx_sigdet or within about three cycles after it, the lane reset stops
the writes first, possibly behind a good group, and the rx_lock table of
that section applies as in release 1.1. What the rest of the port sees:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case at the fall
     - Outcome
   * - No frame or preamble open, rx_lock held high
     - The errored entries are read outside any frame and skipped. Counters
       0 to 9 are unchanged over the dark time.
   * - A preamble open (a /S/ written good in the last few groups, usually
       decoded from noise)
     - The errored entry ends the preamble, which counts one crc8_err when
       the read side reaches it. A burst of fewer than EB_DEPTH/2 entries
       waits in IDLE, so the count comes when the next burst's writes bring
       the fill up, or in the dark time if rx_lock falls there and the
       buffer drains.
   * - A frame still open
     - The first errored entry closes it as a code error. It is counted
       once in code_err, and the second errored entry falls in the skip to
       the next /S/.
   * - /T/ in one of the last three groups before the fall
     - The /T/ is written errored or not written, so its frame is
       discarded as code_err. A burst ends with /T/, /R/ and idles, so this
       takes a rx_sigdet that falls before the burst's last idles.
   * - A sync on the last comma before the fall (a burst of two entries)
     - At most two entries, both errored, the first with burst_start. The
       read side, in IDLE below a seen fill of EB_DEPTH/2, keeps them
       until the next burst's writes bring the fill up. They are read
       ahead of it outside any frame, and the next burst's burst_start
       centres the buffer again. No slip and no count. A short burst with
       more entries holds good groups first, and a /S/ among them counts
       as in the row above.
   * - Noise while rx_sigdet is still high
     - Unchanged. The aligner can still take a false sync there, and a /S/
       decoded from it counts one crc8_err. The false sync ends at the
       fall.
   * - rx_sigdet rising
     - Unchanged, with the same realignment figures (`Realignment`_).

Lock loss and reset are unchanged. The sigdet synchronizer runs outside the
lock reset, so a lane that leaves reset on a dark line stays in HUNT.
STATUS.in_sync falls with the fall, two to three core_clk edges after
``hunt`` is set, where release 1.1 could show SYNC over a dark line.

Tests
~~~~~

``test=lock_held`` checks the dark time at every burst end whose guard
time is long enough to read the counters in (40 groups or more, three a
lane), the two late ends a lane among them, and release 2.1 must count
nothing there; a preamble error from the noise ahead of a late fall is
allowed at the next burst. With ``+false_offset`` the late ends carry four
invalid groups and then a valid code stream slipped by 1 to 9 bits, with
idles and /S/ and a preamble that lacks its SLD, from before the fall to the
next burst. The aligner takes the false offset while rx_sigdet is still
high. Release 1.1 keeps it into the dark time and counts crc8_err there, so
the run fails; release 2.1 must not. The lane unit bench drops rx_sigdet
with a frame open at both fall places and both resolutions, at every
offset, with /S/ and a preamble, or /T/ and /R/, decoded behind the fall,
and with /T/ among the last groups before it (120 falls). It holds the
second table as data and checks every write against it, and that no group
with a bit from after the fall is written good. The bench takes each entry
as the buffer does, with the top's OR of ``sigdet_low``. The elastic buffer
bench runs at depths 12, 16 and 32 on the 2.1 sources.


Elastic buffer
==============

The buffer has EB_DEPTH entries of 11 bits in flip-flops, with EB_DEPTH set to
12 (see `Sizes`_). It is written every rx_clk cycle while the front end is in
SYNC and read at most once per core_clk cycle. The write pointer is kept in
binary and as a cyclic Gray code of length 2 x EB_DEPTH (EB_DEPTH even),
registered in rx_clk and taken into core_clk through a two-stage synchronizer.
The Gray pointer changes on the same edge that writes the entry, so every
entry is captured by the read side at least two core cycles after its write.
This makes the array read a qualified crossing, and the unit bench asserts the
two cycles.

The read side computes the seen fill as the synchronized write position less
the read position, modulo 2 x EB_DEPTH. The seen fill lags the true fill by
two to three entries, so rd_fill lies between the true fill less 3 and the
true fill, and every limit below allows for that lag.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Action
   * - IDLE
     - No read. The state becomes RUN when the seen fill reaches EB_DEPTH/2
       and lane_up is high.
   * - RUN
     - One read per cycle while the seen fill is at least one. A seen fill of
       0 with lane_up high returns to IDLE. In release 1.1 it is an
       underflow slip only when the last entry read was a good group
       (code_err clear). Release 1.0 counts a slip there whatever the last
       entry was. A seen fill above EB_DEPTH - 3 is an overflow slip. No entry is read in that
       cycle, and the read position is set back to the write position less
       EB_DEPTH/2. When the next entry carries burst_start and the seen fill
       is below EB_DEPTH/2, reading holds until it reaches EB_DEPTH/2, which
       centres the buffer once per burst.
   * - drain
     - With lane_up low, reading continues while the seen fill is at least
       one, and no slip is counted. After the seen fill has been 0 for four
       consecutive cycles, ``drained`` is raised and the state becomes IDLE.
       The pointers keep their values.

A slip is a one-cycle pulse (rd_slip) to the parser and the port's slip
counter. rd_fill, given with each entry, is the seen fill in the cycle that
entry was read, counting the entry itself.

Fill window and depth
---------------------

At the centre the seen fill is EB_DEPTH/2 and the true fill EB_DEPTH/2 + 2 to
3. The overflow limit trips at a seen fill of EB_DEPTH - 2, where the true fill
is EB_DEPTH or EB_DEPTH + 1. At EB_DEPTH + 1 one entry is already lost, which
is why a slip inside a frame marks it as a code error.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 34

   * - EB_DEPTH
     - Centre (seen)
     - Headroom up
     - Headroom down
     - Latency (true fill)
   * - 12
     - 6
     - 4 entries, 32 ns
     - 6 entries, 48 ns
     - 8 to 9 entries, 64 to 72 ns
   * - 16
     - 8
     - 6 entries, 48 ns
     - 8 entries, 64 ns
     - 10 to 11 entries, 80 to 88 ns
   * - 32
     - 16
     - 14 entries, 112 ns
     - 16 entries, 128 ns
     - 18 to 19 entries, 144 to 152 ns

Because the clocks are frequency-locked the fill does not drift within a
burst. It moves by one entry when the sampling edge of the synchronizer
crosses the rx edge, and by the wander that the CDR follows. Every depth from
12 to 32 keeps at least four entries above the centre for that, so the depth
sets the latency and the instance count, not correctness. The unit bench
passes at all three depths (8,448, 9,024 and 11,316 checks at 12, 16 and 32),
and the Gray pointer moves one bit per step across the wrap at each of them.

Lock loss
---------

When rx_lock[p] falls, the write side stops at the first or second rising
edge of rx_clk, as `Lane front end`_ gives, with its position, slot address
and Gray code in step, and the write pointer stays where it is. lane_up[p]
falls two to three core edges after the lane reset. The read side keeps
reading what was written, so a frame whose /T/ reached the buffer before
lock loss is delivered normally. Only when the buffer is drained does the
parser close a frame that is still open, with the lane-reset discard
reason. After lock returns, the front end writes from the frozen pointer,
and the read side, which is in IDLE, centres on the new burst.

A lock loss can be shorter than the drain. Lock low for the minimum of 4
rx_clk cycles keeps lane_up low for only about five core cycles. The buffer
then stays in drain mode and reads only up to the last write position seen
while the lane was down, so entries of the next burst wait. ``drained`` is
then a one-cycle pulse with lane_up already high, and the parser takes it as
the lane-reset close of the open frame, as for a long lock loss.

Nothing needs rx_clk after the fall. If rx_clk stops there, the write side
holds, and at the first rising edge when it returns it writes at most the
one entry that was decoded before the fall, with its pointer step. The lane
reset, which stays asserted for two rising edges after lock returns, then
stops the writes. When rx_clk returns only after the buffer has drained,
that entry is read ahead of the next burst, outside any frame. The parser
ignores it, unless it is /S/, whose preamble the next burst's first entry
then rejects as one crc8_err.

The lock split bench (``make r41-split``) runs three copies of the top on
one lane at depths 12, 16 and 32. Lock falls just before a rising edge in
one copy and just after it in another, and the third takes every
write-side register outside the lane reset bit by bit from either of them,
at the steps 7 to 8, 15 to 16, the address wrap and the position wrap, and
in the same way at the falling edge. Its reads must be those of one of the
two copies, cycle for cycle, with its position, slot address and Gray code
in step. It also stops rx_clk at the fall for 400 ns and allows one write
when the clock returns. On release 3.0's tree every named split fails it
(``make r41-split-r3``).

Underflow between bursts
------------------------

Between bursts the writes stop and the buffer runs empty. In release 1.0 an
empty buffer with lane_up high is always an underflow slip, so a lane whose
rx_lock stays high over the guard time counts one at every burst end, and
one more each time the aligner takes a false sync on the noise. Release 1.0
keeps that behaviour and its rule that rx_lock falls with the end of each
burst.

Release 1.1 counts the slip only when the last entry read was a good group.
The aligner leaves SYNC only after four errored groups in a row, and it
writes all four, so the last entry before a sync loss is always errored.
The parser has already closed any open frame on the first of them. A slip
behind a good group therefore still means that writing stopped inside a
burst.

The tables below follow one burst end with EB_DEPTH = 12, where the seen
fill is 5 to 7 in a steady burst. The Gray pointer of the last write is seen
in core_clk two core edges after that write at the fast clock phase and three
at the slow one. From then on the read side reads one entry per cycle and
runs empty F cycles later, where F is the seen fill at that edge. The burst's
last valid group is written at rx edge 0 and the four errored groups that
follow at edges 1 to 4, so writes stop at edge 4 at the earliest. Noise that
decodes as valid groups only delays this, and the last entry is still the
fourth errored group.

.. list-table:: rx_lock held high, core cycles from the last write (rx edge 4)
   :header-rows: 1
   :widths: 14 22 22 21 21

   * - Seen fill F
     - Empty, fast phase
     - Empty, slow phase
     - Release 1.0
     - Release 1.1
   * - 1
     - 3
     - 4
     - slip
     - no slip
   * - 2
     - 4
     - 5
     - slip
     - no slip
   * - 3
     - 5
     - 6
     - slip
     - no slip
   * - 4
     - 6
     - 7
     - slip
     - no slip
   * - 5
     - 7
     - 8
     - slip
     - no slip
   * - 6
     - 8
     - 9
     - slip
     - no slip
   * - 7
     - 9
     - 10
     - slip
     - no slip
   * - 8
     - 10
     - 11
     - slip
     - no slip
   * - 9
     - 11
     - 12
     - slip
     - no slip

A seen fill of 10 or more is an overflow slip, which re-centres the buffer
first, so 9 is the largest fill at which it can run empty.

When rx_lock falls, the front end stops writing at the next rising edge,
or at the one after for a fall in the second half of a cycle (Lane front
end), possibly behind a good group, and lane_up falls two to three core
edges after rx_lock. The pointer of the last write is seen two to three
core edges after that write, which comes less than one rx_clk cycle before
the fall, or in release 4.1 up to half a cycle after it. A later last write
only makes lane_up fall earlier against it, which moves the read side into
DRAIN sooner, where no slip is counted, so the figures below still apply.
That rests on this reasoning alone. The locked bench drops rx_lock in the
first half of a cycle only, and the lock split bench, which also drops it
just before an edge, compares the slip pulses of its copies but does not
require them to be absent. lane_up is therefore
low at most one core edge after the last pointer update is seen when both
synchronizers take the same number of edges, and at most two edges after
when the pointer takes two and lane_up three. The empty buffer is seen in
the cycle after the F-th read, and DRAIN is chosen ahead of it, so no slip
is counted at a seen fill of 2 or more, nor at 1 unless lane_up is two edges
behind.

.. list-table:: Burst ends by rx_lock
   :header-rows: 1
   :widths: 30 40 15 15

   * - rx_lock
     - Seen at the read side
     - Release 1.0
     - Release 1.1
   * - Held high over the guard time
     - empty with lane_up high behind the fourth errored group
     - slip
     - no slip
   * - Falls with the burst, seen fill 2 to 9 at the last update
     - lane_up low before the buffer is empty, DRAIN
     - no slip
     - no slip
   * - Falls with the burst, seen fill 1, lane_up synchronizer slow
     - empty with lane_up still high, behind a good group
     - slip
     - slip
   * - Falls later in the guard time
     - empty behind the errored groups first, then DRAIN
     - slip
     - no slip

A steady burst keeps the seen fill at 5 to 7, so the fill of 1 in the third
row needs a fill that has already wandered far below the centre.

With a short guard time the next burst is written before the buffer runs
empty. The next burst's first comma is the r-th of its idles, with r at most
4 (see `Realignment`_), so with G noise groups between the two bursts its
first write comes G + r - 4 rx edges after the last errored write. Both
pointers cross with the same delay, and the buffer runs empty only when that
gap reaches the seen fill F. With F = 6 and r from 1 to 4, guard times of up
to 5 to 8 groups keep the buffer from running empty, and the errored entries
are read ahead of the new burst outside any frame. The new burst's first
entry carries burst_start, which holds the read side until the seen fill
reaches EB_DEPTH/2 again. With fewer than four noise groups the aligner is
still in SYNC when the next sigdet rise restarts the hunt, as below.

A sigdet rise while the aligner is in SYNC starts a new hunt, and no comma
is taken in the cycle of the rise or the next one. The writes then stop for
2 to 3 groups behind whatever group came last, which may be good, while the
next burst's idles bring a comma every second group. Against a seen fill of
5 to 7 the buffer does not run empty, in either release. If more than about
four groups pass without a comma after such a rise, which the interface
rule that sigdet rises with the idles excludes, the buffer can run empty
behind a good group and a false slip is counted.

Inside a burst nothing changes. A real underflow (the write clock slower than
the read clock for a while) runs the buffer empty behind good groups, is
counted and closes an open frame as a code error, as in release 1.0. An
overflow is counted and re-centred as before. The one slip that release 1.1
no longer counts is a real underflow directly behind an errored group, and
that group has already closed the frame.

``test=lock_held`` sends ten bursts of two frames on each lane with noise in
every guard time (1 to 250 groups) and rx_lock held high, dropping lock
after the noise at every fifth burst end. It must count no slip and no
error at any burst end. In ``make eco1-bench`` release 1.0 fails it, with 3
to 27 slips a port in the simulator and 4 to 30 in Verilator and a preamble
error in a checked dark time, and release 1.1 passes with none.
``make test-lane`` counts exactly one slip for an underflow inside a burst
and for a long gap behind good groups at depths 12, 16 and 32. The 1.1 tree
adds a long gap behind four errored groups, which must count none.

Parser
======

Frame format on the lane
------------------------

The preamble follows IEEE 802.3, clause 65. Bytes are listed in the order
received.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Field
     - Code group
     - Note
   * - idle /I2/
     - K28.5 D16.2
     - repeated between frames
   * - /S/
     - K27.7 (0xFB)
     - replaces the first preamble byte
   * - preamble
     - 0x55
     -
   * - SLD
     - 0xD5
     -
   * - preamble
     - 0x55, 0x55
     -
   * - LLID field
     - two bytes
     - {LLIDhi, LLIDlo}: bit 15 is the mode bit, bits 14:0 the LLID
   * - CRC-8
     - one byte
     - over SLD, 0x55, 0x55, LLIDhi, LLIDlo
   * - MAC frame
     - DA to FCS
     - 64 to 1,518 bytes
   * - /T/
     - K29.7 (0xFD)
     -
   * - /R/
     - K23.7 (0xF7)
     - one or more, then idles

CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07) with an initial value of
0, over the five bytes named above. Each byte enters least significant bit
first, as on the wire, and the register shifts the same way, so the value is
that of a reflected CRC-8/0x07 with zero initial value. Bit 0 of the register
is compared with bit 0 of the received byte. The FCS is the Ethernet CRC-32 of
IEEE 802.3, clause 3.2.9 (reflected, initial value 0xFFFFFFFF, final
inversion, sent least significant byte first). The parser runs it over DA to
FCS and checks for the residue 0xDEBB20E3. The byte-wide CRC-32 is a one-cycle
loop.

Checks and errors
-----------------

A frame's length counts the bytes from DA to FCS. A runt has fewer than 64
and a giant more than 1,518. A giant runs until its /T/, with no byte beyond
the 1,518th passed on and its length held at 1,519. A code error is an invalid
group, a K character other than /T/, a slip or a burst_start entry inside a
frame. It closes the frame at once with the byte count so far as its length,
and the rest of the frame is skipped up to the next /S/. A bad preamble (no
0x55 0xD5 0x55 0x55 after /S/, or a bad CRC-8) opens no frame. It is counted
as a CRC-8 error, no word is sent and the parser waits for the next /S/. A
lane loss during the preamble returns the parser to hunting with no event.
When several errors apply to one frame, the reason given is the first in this
order: lane reset, code, giant, runt, FCS.

A frame is a REPORT when bytes 12 and 13 hold the EtherType 0x8808 and bytes
14 and 15 the opcode 0x0003. The REPORT flag is set whatever the error code.

Packer output
-------------

The parser gives the queue manager and the REPORT extractor one registered
stream per port:

* pk_start with the LLID field and the stamp, after a good preamble.
* pk_valid with 8 bytes of DA to FCS, byte 0 in bits 7:0. The last partial
  word has its unused bytes at zero. A frame has at most 190 words, at most
  one per cycle and normally one every eight cycles.
* pk_end with the length, the error code (0 good, 1 code, 2 FCS, 3 runt,
  4 giant, 5 lane reset) and the REPORT flag. It may share a cycle with the
  last pk_valid.

pk_start and pk_end of one frame are at least 8 cycles apart, and the next
pk_start follows pk_end by at least 8 cycles. For frames under about 7 bytes
the parser holds pk_end back to keep the first rule. An /S/ that arrives
while such an end is pending is counted as a CRC-8 error and not started,
which cannot happen at any legal inter-frame gap.


Arrival timestamp
=================

Every frame is stamped with the MPCP time at which the first bit of its /S/
code group reached the block's pins. The error is the stamp less the MPCP
time at that arrival, so a positive error is a late stamp. Two instants
define it:

- Arrival. The first bit of /S/ reaches the pins at L + d + 0.8k ns, where L
  is the rx_clk edge at the pin that its word is sent with, d is the input
  delay (anywhere from 0 to 3.2 ns) and k is the bit offset of that bit in
  its word.
- MPCP time. A mpcp_time value counts from the core_clk edge at the block's
  registers, the edge from which the chip launches it and from which the
  constraints count its 4.4 ns input delay. With ideal clocks that is the
  edge at the pin. On a layout it is the pin edge plus core_clk's mean
  arrival at the registers at that corner, taken as the constraints take it:
  midway between the early and the late arrival at each register of
  core_clk, macros and clock gates left out, averaged over all of them. The
  layout check reads it with the helper that the constraints call.

mpcp_time steps once every two core_clk cycles, so every core cycle is one
half quantum (8 ns). The parser keeps H = {time_q, time_phase}, a count of
core cycles, where time_q is mpcp_time registered once and time_phase is 1
in the second cycle of a quantum. In the cycle in which /S/ appears on the
read side with the seen fill f and its entry's early bit e, it computes::

    stamp_half = H - f - TS_OFFSET - e
    stamp      = (stamp_half + 1) >> 1        (32 bits, modulo 2^32)

The fill f counts the entries from /S/ to the newest one that the read side
sees, so subtracting it removes the buffer's latency at any fill. The lane
sets e when the first bit of the group sits at a bit offset k below
TS_EARLY. Both constants are set at the top level: TS_OFFSET is 5 core
cycles and TS_EARLY is 5 bit offsets.

Derivation
----------

The stamp does not depend on k, since every offset is written at the same
edge (Lane front end), nor on d while setup and hold are met. Without the
early bit and with TS_OFFSET 5, the error at k = 0 and d = 0 spans 16 ns
with ideal clocks, 8 ns from the core edge that first samples the write
pointer and 8 ns from the rounding to a whole quantum. The bit offset takes
up to 7.2 ns off and the input delay up to 3.2 ns, so the window is
16 + 7.2 + 3.2 = 26.4 ns wide (26.3 ns on a 0.1 ns grid of phase) and runs
from -10.30 to +16.00 ns. Only its position can move. TS_OFFSET moves it in
8 ns steps, which is too coarse: 5 gives the window above and 6 gives
-18.30 to +8.00 ns.

The early bit takes 8 ns off the frames with k < T, where T is TS_EARLY.
Their offset term then spans -7.2 - 0.8T to -8 ns and that of the others
-7.2 to -0.8T ns, so together they span -7.2 - 0.8T to -0.8T ns. The whole
window moves by -0.8T ns in 0.8 ns steps and keeps its width. On a layout the
window is wider and later, because the clock latencies add the crossing
shift and move the MPCP instant by core_clk's mean arrival (2.08 ns at the
slow corner and 0.93 ns at the fast one on the 4.0 layout). A single T must
centre all three windows.

The windows per T below come from ``make r41-timestamp-layout`` on the 4.0
routed layout of run r4-9 (DEF eec5e30d), with TS_OFFSET 5 (run r41-1). The bench
recomputes every frame's stamp for each T from the time and fill taken with
/S/, so one sweep gives the whole table. The row for T = 0 is what release
3.0's RTL, which has no early bit, gives (``make r41-timestamp-r3`` gives the
same figures from that RTL).

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - T
     - Ideal clocks
     - 4.0 latencies, slow
     - 4.0 latencies, fast
   * - 0
     - -10.30 to +16.00 ns
     - -8.82 to +18.48 ns
     - -9.67 to +17.03 ns
   * - 3
     - -12.70 to +13.60 ns
     - -11.22 to +16.08 ns
     - -12.07 to +14.63 ns
   * - 4
     - -13.50 to +12.80 ns
     - -12.02 to +15.28 ns
     - -12.87 to +13.83 ns
   * - 5 (chosen)
     - -14.30 to +12.00 ns
     - -12.82 to +14.48 ns
     - -13.67 to +13.03 ns
   * - 6
     - -15.10 to +11.20 ns
     - -13.62 to +13.68 ns
     - -14.47 to +12.23 ns
   * - 7
     - -15.90 to +10.40 ns
     - -14.42 to +12.88 ns
     - -15.27 to +11.43 ns
   * - 8
     - -16.70 to +9.60 ns
     - -15.22 to +12.08 ns
     - -16.07 to +10.63 ns

T from 4 to 7 meets 16 ns at every corner. T = 5 gives the smallest worst
error over the three, 14.48 ns at the slow corner, so 1.52 ns is left for a
later layout whose latencies differ from 4.0's.

Check
-----

``make check-timestamp`` runs one lane of the top from its pins to the stamp
with both time-base parities, all ten bit offsets, every fill from 1 to the
re-centre limit and 16 rx phases, with ideal clocks.
``make check-timestamp-layout`` runs the same sweep on 0.1 ns of phase with
the routed layout's clock latencies at the slow and fast corners. The bench
drives each word at d = 3.2 ns. The stamp does not depend on d while setup
and hold are met at both ends of the input delay, and the error falls
linearly with d, so each frame is judged at d = 0 and at d = 3.2 ns. The
bench prints the error window at each end and over the whole launch window,
and holds the worst error to 16 ns (``FIGURE timestamp_worst_error_ns`` and
``FIGURE timestamp_layout_worst_error_ns_slow`` and ``_fast``). It also
prints the error against the capture edge less 3.2 ns for comparison only,
since no legal input arrives that late.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run r41-5 (release 4.1 RTL unless named)
     - Error window
     - Worst error (limit 16 ns)
   * - ``make r41-timestamp``, ideal clocks, 0.5 ns of phase
     - -14.20 to +11.70 ns
     - 14.20 ns
   * - ``make r41-timestamp-layout``, ideal clocks, 0.1 ns of phase
     - -14.30 to +12.00 ns
     - 14.30 ns
   * - ``make r41-timestamp-layout``, 4.1 latencies, slow
     - -12.73 to +14.37 ns
     - 14.37 ns
   * - ``make r41-timestamp-layout``, 4.1 latencies, fast
     - -13.70 to +12.90 ns
     - 13.70 ns
   * - release 3.0 RTL, ideal clocks, 0.1 ns of phase
     - -10.30 to +16.00 ns
     - 16.00 ns, at the limit
   * - release 3.0 RTL, 4.0 latencies, slow
     - -8.82 to +18.48 ns
     - 18.48 ns, CHECK FAIL
   * - release 3.0 RTL, 4.0 latencies, fast
     - -9.67 to +17.03 ns
     - 17.03 ns, CHECK FAIL

On 4.1's layout core_clk's mean arrival is 2.07 ns at slow and 0.90 ns at
fast, and TS_EARLY 6 would give 13.57 ns at slow there against 5's 14.37 ns,
but 15.10 ns with ideal clocks, so 5 stays.

Release 3.0's RTL, and so release 4.0, misses the limit on its own layout
under these instants. Its published figure of 11.60 ns at the slow corner
(run r4-9) took the arrival at the capture edge less 3.2 ns and MPCP time at
the core_clk pin, which hid 4.8 ns and 2.08 ns of late error.

The negative runs (``make r41-timestamp-negative``) must each fail: TS_OFFSET
4, whose stamps are one core cycle late and which the capture reading passes
at 14.90 ns, fails at 19.70 ns. TS_OFFSET 8 fails at 38.20 ns. core_clk 5 ns
late at the synchronizers fails at both corners, and release 3.0's RTL on
the 4.0 latencies fails at both corners while the capture reading passes it
(13.68 ns at slow and 12.23 ns at fast).

The sign-off bench takes a frame's arrival at the capture edge, without the
bit offset, and holds the stamp within one quantum of it. It sees a frame
marked early 8 ns earlier than the others, so on 4.1's RTL its window is
-0.99 to +0.50 quanta in test=reset_lane and -0.94 to +0.39 in
test=workload (``make r41-bench``, four-state simulator, run r41-3), with
0.01 quanta (0.16 ns) left at the early end.


REPORT extraction
=================

The extractor watches the four packer streams and has one record buffer of
seven 64-bit words per port, clock-gated per word. At pk_start of a port whose
buffer is free, it keeps the stamp and LLID field and captures words 2 to 7 of
the frame (bytes 16 to 63). At pk_end the buffer is kept as a record if the
frame is a REPORT with no error, and freed otherwise. Records leave
round-robin over the ports, seven beats each, and the buffer is freed when
the record's sixth beat is accepted, while the seventh waits in the output
register. A good REPORT whose port buffer was still busy at
pk_start is dropped and counted. A pk_start in the very cycle in which the
buffer frees also finds it busy. REPORT frames never enter the stream, and the
record format is given in the interface document.


Queue manager
=============

Cells and the header word
-------------------------

Data bank p holds 64 cells of 64 bytes (eight 64-bit words) for port p, at
address {cell[5:0], word[2:0]}. Each port has a free list (a 64-bit map) and
every LLID a linked list of cells. The link table holds, at {port, cell}, the
next cell of the chain. Word 0 of a frame's first cell is a header with the
stamp in bits 31:0, the LLID field in 47:32 and the length in bytes in 58:48.
The frame's bytes follow from word 1, so a frame of L bytes takes
ceil((L + 8) / 64) cells: a 64-byte frame takes two and a 1,518-byte frame 24.

The LLID context at {port, llid[6:0]} holds the expected LLID, an enable, a
depth limit in frames, and the queue's head, tail and depth. The OLT assigns
LLIDs so that their low seven bits index the context directly. Entry 127 of
each port is kept for the broadcast LLID 0x7FFF, which discovery frames use.

Commit and discard
------------------

A frame of port p with LLID field L is committed to entry {p, L[6:0]} when it
has no error, is not a REPORT, finds the entry enabled with the expected LLID
L[14:0], and the queue's depth is below its limit. Otherwise it is discarded
with the first reason that applies, in this order:

1. the parser's error code,
2. a REPORT with no error, which is dropped with no event at all,
3. no_buffer, when a cell was needed and none was free,
4. llid_miss,
5. depth_limit.

A discarded frame's cells return to the free list at once. The event sent to
the statistics unit carries the frame's length (pk_len) for a discard as for a
commit, and its match flag tells whether the entry was enabled and expected
that LLID. The flag is 0 for a frame that started before the init sweep ended.

A good frame's header is pushed into the write-behind buffer after the
frame's end, and the frame is appended to its queue at once. The output does
not pick a port until the last header pushed for that port has reached the
bank, so it never reads a frame before its data is there. A commit event, or
an AHB read of the queue's depth, can therefore come a few cycles before the
frame's data has landed in the bank.

Context pipeline
----------------

Commits, discards, dequeues and AHB accesses reach the LLID context through
one read-modify-write pipeline. An access reads the entry when it is accepted
and writes it back three cycles later. An access to an entry whose write is in
flight waits until the write has landed, and no new access starts in a
write-back cycle. When several requests wait, the order is:

1. dequeue,
2. the prefetch's read of a queue head,
3. frame closes of the four ports, round-robin,
4. the AHB host.

A commit and a dequeue on one LLID in the same cycle therefore run dequeue
first. With LLID 5 holding one frame, the dequeue leaves depth 0 and the
commit then sets the new frame as head with depth 1. A commit that finds the
queue empty sets the head and writes no link. Each port has one closing slot.
A second frame end while the previous frame is still closing would be lost,
and an assertion in the unit bench watches for it. It has never fired. In
every cycle each cell of a port is free, in an open frame or in exactly one
queue, 64 in all.

An AHB write to the low word of an entry keeps bits [22:0] and stores
[31:23] as 0. A write to the high word is answered and ignored.

Init sweep
----------

After core reset the queue manager writes all 512 context entries and the
statistics unit all 512 counter entries, one per cycle. init_done rises 512
core cycles (4.1 us) after the reset's release. Context entries are cleared to
0, except entry 127 of each port, which is set to expected LLID 0x7FFF,
enable 1 and limit 127. Until the sweep ends, frames are discarded and AHB
accesses to the tables wait, to be answered after it. Such a frame is
counted in the port's no_buffer counter, or under its parser error, but in
no LLID counter. A good REPORT is recorded and sent as at any other time,
since its path needs no table.
Software must then program the LLID contexts again.

Write-behind buffer
-------------------

While the output sends a frame it reads that port's bank every cycle, and the
port's packer still delivers a word every eight cycles. The write-behind
buffer (``ponrx_write_buffer``) holds those words, with their bank and
address, and writes each into its bank in a cycle when the output does not
read that bank.

Each port has two staging words in front of a shared pool, because the pool
takes one word per cycle. The staging cannot overflow, since a packer sends
at most one word every eight cycles, the last partial word aside. The pool is
32 words with one linked list per bank, which keeps each bank's order. It
writes one word per cycle into a bank that the output is not reading. A bank
that was just yielded goes first, and otherwise the banks take turns.

When one bank holds 28 or more pool words, the output skips its read of that
bank for one cycle so that one word drains (a yield, seen as a stream bubble).
The case that needs it is one port served alone, with two 1,518-byte frames
already in its bank and its lane still receiving at line rate. When tready
rises, four words of the first frame are already in the output FIFO, so the
output reads the bank for 186 more cycles. The second frame's first read
comes G = 14 cycles later, because the port stays reserved until the first
dequeue is written back (see `Drain with fewer ports`_). One of those cycles
reads the second frame's header, so the bank is idle for 13. Then come the
second frame's 190 reads. With the yields this takes 186 + 14 + 190 + 9 = 399
cycles, in which the packer sends 49 words for the bank. The 13 idle cycles
drain 13 of them and the pool holds 27 below the yield level, so
49 - 13 - 27 = 9 words need a yield each.

``make test-queue`` runs that case (test single) and loses nothing, with 9
yield cycles and a pool peak of 28 of 32 words, for all three seeds in both
simulators. An earlier hand count gave about 21, because it took the two
reads as back to back (48 words against the 27 that the pool holds) and left
out the idle cycles between the frames.

The write data into the banks ends a logic path of about 30 levels, from the
output's read_valid_1 through the output FIFO's room check, the choice
between read and write, the pool's list state and its 32-word data select.
A register stage at every bank input was tried after
RTL freeze and not adopted. It leaves those levels in place and only moves
the wire to the macro into the next cycle, and that only if its flops are
placed near the logic, because a flop needs about +0.33 ns of setup where
the macro's A_DIN needs -0.74 ns. It would also cost 300 flops and a cycle of
read latency. The +0.005 ns of run signoff-1 on this path came mostly from
the flow's settings, and with the flow timing on sign-off's scaled wires the
frozen netlist has +0.55 to +1.16 ns here (trial exp-1). The findings are in
the ponrx design review, section Review of the proposed bank input stage.


Output arbitration
==================

The output serves ports round-robin among those with a committed frame, and
within a port the non-empty LLIDs round-robin (128 per port). A frame is sent
contiguously, one beat per cycle while m_axis_tready is high. A port is
reserved from its pick until its dequeue is written back to the context, so
each port has at most one frame between pick and dequeue. A frame's last cell
is freed only then, and its other cells as the output leaves them.

Frames wait for the streamer as descriptors (port, LLID, head and next cell,
length and user field) in a ready FIFO of three. A pick runs in two stages.
The search stage takes a cycle each to choose the port, to scan the port's
non-empty bits in groups of 16 and to choose the LLID, and then asks the
context pipeline for the queue's head. The collect stage gets the head three
cycles after the request is granted. In that same cycle it reads the header
from the bank and asks the link table for the head cell's link, and it writes
the descriptor as soon as both have arrived, normally two cycles later. The
search stage works on the next pick while the collect stage waits, and it
asks for the context only once the collect stage is free, so a pick can
complete every six cycles. A pick starts only while the ready descriptors and
the pick in the collect stage number fewer than three, so a finished pick
always finds room.

Take four ports backlogged with 64-byte frames, eight beats each. The frame of
port 0 ends in cycle t, its dequeue is written back about five cycles later,
and port 0 can then be picked again. Its descriptor is ready about ten
cycles after that, while its next turn comes at t + 24, after ports 1, 2
and 3. The third descriptor covers the cycles in which no pick can start. When all
four lanes end frames together, every port waits for its header to reach the
bank, and the write-behind buffer drains only one word per cycle. Dequeues and
write-backs also take the context ahead of the head read.

With all four ports backlogged, bank p is read for its own frame and its next
header and is idle while the other three frames are sent. In a round of equal
frames of N beats, lane p delivers about N / 2 words for bank p against
3N - 1 idle cycles, so the pool stays well below the yield level.

The drain case of ``make test-queue`` measures the figure in two parts, with
every lane at line rate. Four ports backlogged with frames of random length
drain 1.0000 beat per cycle in all six runs, with a pool peak of 25 words.
Four ports backlogged with 64-byte frames on two LLIDs each then drain 1.0000
in all six runs, over windows of 575 to 591 cycles, with the lanes still
receiving. Seed 1 starts the four lanes together and the other seeds spread
them over a frame time. Here a frame counts as queued 200 cycles after its
commit, as in the top-level testbench, because a frame whose header is still
in the pool cannot be picked. Forcing a yield drops the two figures to 0.9971
and 0.9917, and both runs fail. With only two descriptors the 64-byte part of
seed 1 measured 0.9948.

The figure of 1.0 is not guaranteed for every mix, nor with fewer than four
ports backlogged (see `Drain with fewer ports`_). One port with 1,518-byte
frames and three with 64-byte frames gives rounds of 190 + 3 x 8 = 214
cycles, in which the long-frame bank takes about 26.4 words in 23 idle
cycles. Over several rounds its pool words can reach the yield level, and a
few bubbles follow. A port whose only queued frame still has its header in
the pool can also cost a bubble. Both are known limits of the 32-word pool.

The testbench's workload measures the figure at the top level with every lane
still receiving at line rate (``FIGURE drain_beats_per_cycle``), as stream
transfers divided by core cycles while all four ports have a complete frame
queued and tready is high. It then drains four ports backlogged with 64-byte
frames (``FIGURE short_drain_beats_per_cycle``) and fails below 1.0. That
figure is 1.000 in sign-off's bench run test=workload.

Drain with fewer ports
----------------------

A port stays reserved from its pick until its dequeue is written back, so two
frames of one port never follow each other directly. When the streamer reads
the last word of a frame in cycle t, the dequeue is written back about five
cycles later, and the search and the head read take six more. The next
frame's header is read from the bank at t + 11 and its first word at t + 15.
So G = 14 cycles pass between two frames of one port, and the test single
shows the same gap between its two long frames.

While one port waits, the streamer sends the frames of the other backlogged
ports. With k ports backlogged with frames of N beats, a round of kN beats
takes at least N + G cycles, and the drain is at most min(1, kN / (N + G)).
For 64-byte frames (N = 8) that gives 0.364 with one port, 0.727 with two and
1.0 with three or four. The unit bench's mixed lengths average about 121
beats, which gives 0.90 with one port and 1.0 with two or more.

``make drain-queue-ports`` runs the drain case of the unit bench with only the
first N lanes sending (+ports=N, N = 1 to 4), for seeds 1 to 3, and prints
both figures with no pass limit below four ports. The mixed part counts a
frame from its commit and the 64-byte part from 200 cycles after it, as in
the four-port case above. On the frozen RTL it gives:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Ports backlogged
     - 64-byte, bound
     - 64-byte, measured
     - mixed, bound
     - mixed, measured
   * - 1
     - 0.364
     - 0.380
     - 0.90
     - 0.849 to 0.878
   * - 2
     - 0.727
     - 0.717 to 0.728
     - 1.0
     - 0.993 to 0.994
   * - 3
     - 1.0
     - 0.985 to 1.000
     - 1.0
     - 1.000
   * - 4
     - 1.0
     - 1.000
     - 1.0
     - 1.000

A window holds one more frame than it holds gaps, so a short window reads a
little above the bound. The one-port window of 64-byte frames has 17 frames
in 358 cycles, close to 17 x 8 + 16 x 14 = 360, and cycles in which no frame
had yet been queued for 200 cycles are not counted. The one-port windows of
mixed frames hold only about ten frames each, shorter on average than the
bench's mean, and the 14-cycle gaps account for nearly all their lost
cycles (seed 1 also has 3 yields). With two ports a short frame of one port
cannot cover the other port's gap, so a few bubbles remain. With three
ports of 64-byte frames the bound leaves two cycles to spare per round, yet
seeds 1 and 2 lose 6 and 4 cycles. That loss has not been traced.

Long frames on a single port add a second limit. The bank is idle for 13 of
the G cycles of every round while the packer sends (N + G) / 8 words, so
beyond N = 90 beats the pool gains words in every round, and once it reaches
the yield level each further word costs a bubble. One port cannot stay
backlogged with long frames for long, because its 64 cells hold only two of
them and its lane brings one about every 1,540 cycles. That is the case of
the yield count in `Write-behind buffer`_. The drain target is stated for
all four ports backlogged, and these figures are known limits.


Statistics and register bridge
==============================

Per-port counters are 16-bit flip-flop counters. Per-LLID counters are kept
in the counter SRAM and updated at each commit and at each discard whose LLID
matched an enabled entry. The SRAM is single-port, so one read-modify-write
takes two cycles. Events enter an 8-entry queue that drains one event every
second cycle. It absorbs 17 back-to-back events, one fewer for each AHB table
access among them, while the queue manager sends at most four events in 16
cycles. Events during the init sweep are counted in the port counters but not
in the table.

An AHB access to the counter table is applied after every event up to and
including its own request cycle, so a write and an event in the same cycle
take the event first. A clear of a port counter and an increment in the same
cycle leave it at 1. Counter indices 12 to 15 of each port read 0 and ignore
writes.

The AHB-Lite slave reaches the core through a request and acknowledge
handshake with a busy line, whose payload is held stable while it crosses.
The payload registers have no reset and load only while the bus side is
idle, so an hrst_n that withdraws a request leaves them unchanged, and a
withdrawn request that the core still takes is done with its original
payload or not at all.
The hclk side synchronizes {ack, busy, core reset}, all three resetting to 1,
and starts a request only when ack and busy are low and the core is out of
reset. Every register, ID included, is reached through the core. An access
that finds the core in reset waits 4 hclk cycles and ends with ERROR. An
access cut by a core reset before the core answered ends with ERROR, and one
cut after the answer may end OKAY with the right data or ERROR. Reads of SRAM
tables insert wait states. The register map and the outcome of every
collision are in the interface document.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 20 20

   * - Memory
     - Macro
     - Count
     - Address
     - Accessed by
   * - data bank p
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - cell[5:0], word[2:0]
     - write-behind buffer (write), output (read)
   * - LLID context
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - port[1:0], llid[6:0]
     - commit, dequeue, AHB, init sweep
   * - LLID counters
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - port[1:0], llid[6:0]
     - commit, discard, AHB, init sweep
   * - link table
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 1
     - port[1:0], cell[5:0]
     - enqueue (write), output (read)

All seven are single-port macros on core_clk, behind the wrappers
``ponrx_sram_512x64`` and ``ponrx_sram_256x16``. The wrappers tie the BIST
pins inactive, the bit mask A_BM high and A_DLY to 1. A request sampled at
edge E returns read data from edge E+2 on, and the data holds until the next
read's data arrives. A write and a read cannot share a cycle, and a write
takes effect for reads issued at a later edge.

SRAM timing
-----------

The 512x64 macro's clock-to-output at the slow corner is 6.42 to 6.67 ns over
the Liberty table's slew and load range. The read path is therefore held to
the macro, a short wire and the wrapper's read register, placed at the
macro's pins:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Read path, slow corner
     - ns
   * - clock period
     - 8.00
   * - setup uncertainty
     - -0.24
   * - clock-to-output, 6.6 ns with a 5% late derate
     - -6.93
   * - setup of the read register (scan flop, fast slew)
     - -0.32
   * - left for the wire and the clock difference
     - 0.51

Half a nanosecond leaves no room for a gate. The read register sits in the
macro's halo and shares the macro's clock branch, so the launch and capture
clocks have a common path to within the last buffer. The 256x16 macro's
clock-to-output is 5.0 ns, which leaves 1.9 ns.

The macros' hold times are long, and on the input side the flops that drive
them launch early:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Input pin (512x64)
     - Hold, slow
     - Hold, fast
     - Setup, slow
   * - A_DIN
     - 1.05 ns
     - 0.41 ns
     - -0.94 ns
   * - A_ADDR
     - 0.85 ns
     - 0.34 ns
     - -0.74 ns
   * - A_MEN, A_WEN
     - 0.37 ns
     - 0.18 ns
     - 0.32 ns

A flop's clock-to-output at the slow corner is about 0.3 ns, so each data
input needs about 0.8 ns of added delay at the slow corner (1.05 + 0.05 of
uncertainty - 0.3) and each address input about 0.6 ns. That is one or two
delay cells on each of the 6 x 64 data inputs, 16 link-table data inputs and
62 address inputs, about 1,000 in all, which the flow adds at the macros'
pins. The negative setup times leave room for them.


Sizes
=====

The first synthesis of the full RTL (``make synth EB_DEPTH=N``) gives these
cell counts, buffers and ties included:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - EB_DEPTH
     - Cells
     - EB_DEPTH
     - Cells
   * - 12
     - 47,108
     - 20
     - 49,085
   * - 14
     - 47,453
     - 24
     - 49,863
   * - 16
     - 47,303
     - 28
     - 50,622
   * - 18
     - 48,788
     - 32
     - 51,409

At EB_DEPTH 16 the netlist has 44,961 cells without buffers and ties, and
11,974 registers. The requirements' estimate is about 31,000 instances, and
EB_DEPTH is set to 12, the depth whose count comes nearest to it. The estimate
itself is corrected to about 47,000. Nothing was padded or cut to reach a
number.

The table compares the plan's estimate with each unit synthesized alone
(``make synth-lane``, ``synth-parser``, ``synth-queue`` and ``synth-regs``).
Unit counts do not add up exactly to the full netlist, whose optimization
crosses unit boundaries.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Unit
     - Plan
     - Synthesized
     - Main reason for the difference
   * - lane front end, each
     - 1,200
     - 436
     - smaller than planned
   * - elastic buffer, each
     - 900 at depth 16
     - 860 at 12, 1,019 at 16, 1,899 at 32
     -
   * - port parser, each
     - 1,500
     - 947
     - smaller than planned
   * - REPORT extractor
     - 3,000
     - 3,296
     - 1,710 flops in the four record buffers
   * - queue manager and output
     - 11,000
     - 26,687
     - write-behind buffer (7,683, with 2,900 flops and a 32-way read
       multiplexer), output (7,742, with the 512 non-empty bits and their
       round-robin search), four frame writers (2,130 each), context
       pipeline (1,375)
   * - statistics and AHB-Lite port
     - 4,500
     - 6,843
     - 48 16-bit port counters, each with its own incrementer (statistics
       6,206 with 1,289 flops and 56 clock gates, bridge 637)
   * - wrappers, synchronizers, clock muxes
     - 1,600
     -
     - not synthesized alone
   * - total
     - 31,000
     - 47,108 at depth 12
     -

About 1,000 hold delay cells at the SRAM inputs come on top of these counts
(see `SRAM timing`_). The layout added far more than that: 3,357 hold
buffers once the shift mode's paths between domains were repaired too, and
a tie cell for each of the 8,119 tied pins (runs route-2 and route-5).

RTL freeze
----------

The RTL is frozen at commit 24c2751, the change that overlapped the
output's picks. Its synthesized netlist has 47,204 cells and 11,892
registers at EB_DEPTH 12 (run route-7). From then on an RTL change needs a
reason from a report, a review or a failing test, and the coverage check
runs with every landing.

The outline that 52% utilization gives on that netlist is fixed in the
floorplan settings:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outline
     - Width x height
     - Area
   * - core
     - 3000.96 x 1001.70 um
     - 3.006 mm2
   * - die (10 um margin, rounded to rows and sites)
     - 3021.12 x 1024.38 um
     - 3.095 mm2


Floorplan
=========

The outline is long and narrow, with an aspect ratio of 3:1 and the long axis
east to west, and it is fixed at RTL freeze. Lanes enter on the south edge and
the stream and REPORT outputs leave on the north edge. The core is derived
from the synthesized cell area with scan flops at a utilization of 52%. The
figures below are from placement run place-3, on the first full netlist
(47,296 cells at EB_DEPTH 16). The netlist at EB_DEPTH 12 is 195 cells
smaller, which changes the derived core by well under 1%.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Band (south to north)
     - Contents
   * - lane band, 200.34 um
     - lane logic at its pins, west to east, with the link table at the
       centre between lanes 1 and 2
   * - macro row S, 191.34 um, flipped (MX) with pins to the north
     - data bank 0 (west), counters (centre), data bank 3 (east)
   * - spine, 422.46 um
     - queue manager, write-behind buffer, statistics, REPORT buffers, output
       arbiter, register bridge. Every macro's pins face it.
   * - macro row N, 191.34 um, R0 with pins to the south, flush with the north
       edge
     - data bank 1 (west), context (centre), data bank 2 (east)

The core is 3006.72 um by 1005.48 um. Each 512x64 macro is 784.48 um by
191.34 um, with all its signal pins on Metal2 along one long edge. A row of
three holds 2,353.44 um of macro, and with the outer macros flush with the
core's east and west edges the two inner gaps are 326.72 um in row S and
326.56 um in row N. The floorplan check requires at least 140 um. The macros
block Metal1 to Metal4, so north-south wires cross a row only in its gaps, on
Metal2 and Metal4 (vertical, 0.48 um pitch). The gaps of row N carry the 194
signals of the north edge (124 stream outputs and tready, 66 REPORT outputs
and rpt_ready, core_clk and core_rst_n). Each gap of row S carries the packer
streams and lane status of two lanes to the spine, 134 wires per lane, and
some of the link table's 43.

The link table (236.8 um by 118.78 um) does not fit in a row, because with it
a row would hold 2,590 um of macro. It sits in the lane band at the centre of
the south edge with its pins facing north into the channel under the
counters, which reaches the spine through the inner gaps of row S. Every macro
keeps a 4 um halo, deeper on its pin side for the read registers and the hold
delay cells.

The placer keeps each lane's input register at its pins but spreads the rest
of the lane over the lane band. Placement regions that held the lanes in
slices of the band broke timing and routing in every variant tried (run
place-2), so the lane slices are not kept.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Pins
   * - south (long)
     - rx_code, rx_clk, rx_sigdet and rx_lock of lane p, grouped around
       x = (2p + 1) W / 8, where W is the core width
   * - north (long)
     - m_axis_*, rpt_*, core_clk and core_rst_n, at the gaps of row N
   * - west (short)
     - ahb_*, hclk, hrst_n and the test pins
   * - east (short)
     - mpcp_time

Utilization
-----------

In this project utilization is the standard-cell area, scan flops included,
over the core area less the macro area. The sign-off report's
utilisation_pct counts the macros as used area too, so it reads higher. The
floorplan check prints both. The figures are from place-3, after timing
repair.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - core, 3006.72 um x 1005.48 um
     - 3.023 mm2
   * - six 512x64 macros and the link table
     - 0.929 mm2
   * - core less macros
     - 2.094 mm2
   * - cell area after repair (55,896 cells)
     - 1.142 mm2
   * - utilization, our definition
     - 54.5%
   * - utilisation_pct, macros counted
     - 68.5%

The core was sized for 52% on the synthesized cell area (1.084 mm2), and
repair then added cells. Global routing of place-3 overflows by 24 tracks, in
five tiles at the inner corners of row S.


Clock plan
==========

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Clock
     - Tree
     - Insertion
     - Skew
   * - core_clk
     - clock mux placed at the centre of the spine, and from there a tree
       of the tree builder over every sink, the gated registers and the
       seven macros included
     - under 2.7 ns
     - under 0.6 ns
   * - rx_clk p
     - local tree over the logic of lane p in the lane band
     - under 2.7 ns
     - under 0.5 ns
   * - hclk
     - local tree at the west end of the spine
     -
     -
   * - scan_clk
     - enters every root through the clock muxes
     -
     -

The plan gave core_clk a trunk of placed buffers along the spine. We built
one (a fishbone of strong column drivers every 375 um, a tap for every band
of the floorplan, a double-width rule on Metal4 and Metal5, the tree builder
only below the taps), and it brought core_clk to 1.97 ns on placement
estimates. But below its taps the builder no longer balances the trees
behind the 125 clock gates, whose registers spread over up to 1 mm, so the
gated registers came about 1 ns late. Copying the gates down to six
registers each cost 2,300 cells, still left tap nets over the fanout limit
of 8 and spread scan_clk by 1.11 ns in shift mode. What had made core_clk
late was simpler: the placer had left the clock mux at the south edge, 1 mm
from the core_clk pin on the north edge, so the clock crossed the core once
before its tree began. With the mux placed at the centre of the spine the
builder's tree reaches every sink within half the core, core_clk's latest
arrival at the slow corner is about 2.45 to 2.55 ns on sign-off's
extraction with derates, and the builder keeps balancing the gated trees
(runs route-9 to route-11). The design review holds the comparison.

The core-side synchronizers of each elastic buffer should sit next to its write
side. Since the lanes are not held in slices (run place-2), the Gray pointer's
length is set by the placer and checked against its bounds. Every Gray pointer
bus is bounded by set_max_delay of 6.0 ns with hold cut,
and its bit-to-bit skew must stay under 1.0 ns. The elastic buffer's array
and the register bridge's payload are qualified crossings, each bounded too.
The read registers of the SRAMs take the macro's own clock branch, with no
deliberate delay.


Power grid
==========

The grid uses Metal1 rails along the rows, joined directly to vertical
TopMetal1 straps (2.2 um wide, every 75.6 um), and the block's supply pins are
on TopMetal1. Metal5 straps (2.0 um, every 20 um) are placed over the SRAMs
only, where they cross the macros' supply pins on Metal4 (VDD!, VSS! and
VDDARRAY!, with VDDARRAY! joined to VDD). We keep Metal5 off the standard-cell
area because a Metal5 strap over a rail of its own net becomes a continuous
via stack down to Metal1, which blocks Metal2 to Metal4 across the whole core.
With Metal5 straps over every row, global routing overflowed by 39,035
tracks, and with straps over the SRAMs only by 24 (run place-1).

Signals use Metal1 to Metal5, and nothing is drawn on TopMetal2, which belongs
to the chip. Static IR drop must stay under 3% on each rail. Sign-off computes
it with every TopMetal1 pin shape of each rail held at the supply (0.077% in
run signoff-1), which holds only where the chip's TopMetal2 straps cross the
TopMetal1 straps often enough; the integration notes give the strap pitch and
crossings that the chip must provide.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - setup and hold, both modes, all corners
     - met
   * - core_clk insertion
     - under 2.7 ns
   * - rx_clk insertion, each lane
     - under 2.7 ns
   * - core_clk skew
     - under 0.6 ns
   * - rx_clk skew, each lane
     - under 0.5 ns
   * - Gray pointer bus, bit-to-bit skew
     - under 1.0 ns
   * - Gray pointer bus, arrival
     - under 6.0 ns
   * - static IR drop, each rail
     - under 3%
   * - arrival timestamp error, any lane phase and buffer fill
     - within one 16 ns quantum
   * - comma realignment after signal-detect
     - within six idle code groups
   * - lane input to elastic buffer write
     - at most 5 rx_clk cycles
   * - stream drain, all four ports backlogged
     - 1.0 beat per cycle
   * - utilization at the start (our definition)
     - 52%
