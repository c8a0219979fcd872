route-1: first clock trees, routing and sign-off
================================================

The first pass from the place-4 database to GDS, with the clock tree,
global route, detailed route, GDS and views stages as first written. The
tree was built and repaired with the functional constraints alone, at the
slow and fast corners, with 0.05 ns of setup and 0.1 ns of hold margin.
The whole sign-off then ran once on the routed DEF and its GDS.

The layout itself came out clean. The trees met their targets, global
routing left 262 tracks over the adjusted capacity of 124 gcell edges and
none over the real one, and detailed routing went from 23,888 violations
after its first pass to none after its second, in 25 s on 8 threads, with
no antenna violation left. The routed report read::

    setup_wns_ns_slow 0.085
    hold_wns_ns_fast 0.031
    setup_wns_ns_core_clk 0.085
    cells 58082
    cell_area_um2 1166906

Sign-off failed on timing and on the ports::

    fail setup/func/slow_1p08V_125C: -0.23748 ns (at least 0), u_queue_mgr.u_write_buffer.list_count[0][2]$_DFF_PP0_/Q to u_queue_mgr.g_bank[1].u_bank.u_macro/A_DIN[62]; 2 of 24187 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.007712 ns (at least 0), mpcp_time[31] to u_time_base.time_reg[31]$_DFF_PP0_/D; 9 of 24141 endpoints miss
    fail hold/shift/slow_1p08V_125C: -4.4934 ns (at least 0), u_ahb_regs.request_addr[14]$_DFFE_PP_/Q to u_ahb_regs.access_addr[14]$_DFFE_PP_/D; 151 of 24176 endpoints miss
    fail output_hold/shift/slow_1p08V_125C: -3.4949 ns (at least 0), u_ahb_regs.host_state[1]$_DFFE_PN0P_/Q to ahb_resp; 36 of 231 endpoints miss
    fail slew/func/typ_1p20V_25C: 348.26 ps (at most 150), u_queue_mgr.g_bank[0].u_bank.read_q[0]$_DFFE_PP_/CLK; 2 of 11798 pins over
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 4.8987 ns (at most 1.2), u_ahb_regs.request_wdata[11]$_DFFE_PP_/CLK at 0.269, mean 5.168; 93 of 625 port registers over
    fail port_buffers: 255 ports meet logic with no buffer or pad between: ahb_addr[0], ahb_addr[10], ahb_addr[11], ahb_addr[12], ahb_addr[13] and 250 more

Causes
------

Shift mode was never seen by the flow. With only the functional SDC
loaded, scan_clk was a plain input, so repair buffered it like data with
a chain of sg13g2_buf_1 that reached the core_clk mux at 3.9 ns and the
hclk mux at 0.26 ns. In shift mode the core registers then saw scan_clk
more than 5 ns after the AHB registers, which broke hold on every
functional path from the hclk and rx domains into core_clk (the D pin's
hold check has no condition on SCE, so it stands in shift mode), the hold
of the AHB outputs and the shift port skew. The fix loads both modes in
every stage from the clock tree on. The tree builder then builds scan_clk
as a tree of its own that ends at the six clock muxes, with the branches
to the short trees delayed by up to 1.1 ns, and repair mends hold in all
four scenes.

The setup miss is the write buffer's data into the banks, 36 logic levels
from ``list_count`` through the entry select, ending in a hold delay cell
(sg13g2_dlygate4sd3_1, 1.23 ns) that drives the wire to two banks. The
flow saw +0.085 ns on nominal wires, and sign-off takes 1.12 times their
capacitance at the slow corner. Repair now keeps 0.35 ns of setup and
0.15 ns of hold in hand. The path itself is long in the RTL and is left as
it is here.

The two slow clock pins hang on a leaf net whose cluster took the bank 0
read registers together with lane 0's ``in_sync`` synchronizer and the
register bridge's core synchronizer, on both sides of the macro row. Its
wire goes round the macro, far longer than the builder's estimate. Leaf
clusters are now held to 50 um across.

No port had a buffer of its own, so the clock tree stage now puts one on
every port that switches (buffer_ports).

Two other failures do not come from the layout: ``structure`` lists
m_axis_tkeep[0] as a constant output and ahb_trans[0] as an unread input,
and ``mutants`` is open on surviving mutants. Both are left to the RTL and
the testbench.

Figures
-------

The flow's figures are on the kit's nominal wires, sign-off's on its own
extraction. Latencies are at the slow corner with derates and without
common-path credit, so the spread counts the derates too.

===============================  ==============  ==============
Figure                           place-4         route-1
===============================  ==============  ==============
cells (no fill)                  55,055          58,082
cell area                        1,124,141 um2   1,166,906 um2
utilization (core less macros)   54.7%           56.8%
core_clk latency at registers    ideal           1.540 to 2.086 ns
rx_clk0..3 latency               ideal           0.57 to 0.94 ns
hold buffers                     none            866
setup WNS, flow, slow            +0.375 ns       +0.085 ns
hold WNS, flow, fast             not run         +0.031 ns
setup WNS, sign-off, func slow   not run         -0.237 ns
hold WNS, sign-off, func fast    not run         -0.008 ns
hold WNS, sign-off, shift slow   not run         -4.493 ns
global route overflow            165             0 (262 over
                                                 adjusted)
router violations                not run         0
===============================  ==============  ==============

Sign-off passed placement, grid, antenna, routing, ir, lvs, drc,
equivalence, crossings, sdc, constrained, exceptions, macros, power and
the benches. drc ran the main and the extra rules on the GDS and found no
marker, in 3,151 s of the run's 54 minutes. Static IR drop read 0.088%
(1.06 mV), with every TopMetal1 pin shape taken as a feed point, which is
not the specification's placement of feed points. ``record`` failed
because runs/signoff.csv has no row for ponrx yet (the run was not made
with --record).
