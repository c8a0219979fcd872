route-2: both modes in every stage, port buffers
=================================================

The fixes of route-1, run from the same placement: the clock tree,
global route and detailed route stages load the functional and the shift
SDC as two modes with two corners each, buffer_ports runs after the tree,
leaf clusters are held to 50 um across, the tree's skew bound is 0.2 ns,
and repair keeps 0.35 ns of setup and 0.15 ns of hold in hand. Sign-off
ran its timing group alone on the result.

With scan_clk in view, the tree builder built it as a tree of its own
from the west edge to the six clock muxes, 0.60 ns to the core_clk mux and
1.63 ns to the slowest, so that every domain sees scan_clk at about the
same time. The clock tree stage's latency reports at the slow corner, with
derates, read::

    core_clk   2.032 to 2.431 ns
    hclk       0.915 to 1.019 ns
    scan_clk   2.241 to 2.738 ns (shift mode, every register)

buffer_ports was first put in ahead of the tree. The builder then kept
the whole core_clk tree to the sg13g2_buf_1 family of the port buffers,
and core_clk came out at 2.42 to 2.71 ns at the tree against
1.77 to 2.10 ns without them. The port buffers now go in after the tree.

The first try stopped at the global route gate with 0.880 ns of hold
missed in shift mode, on the time base inputs. The stage had read the
shift SDC before it defined the shift scenes, so the port budgets found
no scan_clk arrival to count from and the inputs were timed against an
ideal clock. The scenes are now defined first, and hold at global route
was then -0.062 ns before repair and +0.137 ns after it.

Sign-off's timing group then passed slack, clocks, sdc, constrained and
exceptions in both modes at all three corners, with 0.281 ns of setup and
0.042 ns of hold to spare. It failed only on slew, at seven reset pins
of the bank 2 read registers::

    PASS  slack        36 of 36 items passed, 224 s
    PASS  clocks       25 of 25 items passed, 455 s
    fail slew/func/slow_1p08V_125C: 7 pins over; worst u_queue_mgr.g_bank[2].u_bank.read_q[33]$_DFFE_PP_/RESET_B 2.755 ns (at most 2.507)
    figures: period_ns=8 setup_slack_ns=0.28116 hold_slack_ns=0.042428

These pins met their limit on the flow's nominal wires. Sign-off's slow
corner takes 1.12 times their capacitance, so the next run repairs slew
and load with 20% in hand.

=================================  ===============  ===============
Figure                             route-1          route-2
=================================  ===============  ===============
cells (no fill)                    58,082           64,352
cell area                          1,166,906 um2    1,216,047 um2
utilization (core less macros)     56.8%            59.2%
hold buffers                       866              3,357
port buffers                       0                374
core_clk latency, slow             1.540 to 2.086   1.897 to 2.419 ns
setup WNS, sign-off                -0.237 ns        +0.281 ns
hold WNS, sign-off                 -4.493 ns        +0.042 ns
slew misses, sign-off              2 clock pins     7 reset pins
global route over adjusted cap.    262 tracks       173 tracks
router violations                  0                0
=================================  ===============  ===============

The hold buffers tripled because the shift mode's functional paths
between domains are now repaired as well. Only the timing group was run
on this layout.
