route-3: slew margin, and the tie trees
=======================================

route-2 with slew and load repaired with 20% in hand, at the clock tree
and at global route. Sign-off's timing group was run on the result.

The margin did not reach the failing pins, and the slew misses grew from
7 to 45, all on RESET_B of SRAM read registers::

    fail slew/func/slow_1p08V_125C: 45 pins over; worst u_queue_mgr.g_bank[3].u_bank.read_q[57]$_DFFE_PP_/RESET_B 3.251 ns (at most 2.507)
    fail setup/func/slow_1p08V_125C: -0.15932 ns (at least 0), u_queue_mgr.u_out_arb.stream_port[1]$_DFFE_PP0P_/Q to u_queue_mgr.g_bank[1].u_bank.u_macro/A_DIN[13]; 10 of 24186 endpoints miss, by 0.9012 ns in all

The read registers have no reset, so their RESET_B is tied high. Tracing
one of these nets back from the pin gave a tree of 13 levels of
sg13g2_buf_1 and sg13g2_inv_1 under one sg13g2_tiehi. Placement repair
builds such trees on every shared tie net, 1,225 buffers in all under 408
tiehi and 907 tielo cells that hold about 6,800 reset pins. The flow
treats the constant nets as settled and never repairs their slew, while
sign-off times them like any other net. The placement stage now gives
every tied pin a tie cell of its own before global placement
(repair_tie_fanout), which removes the trees.

Setup lost 0.2 ns against route-2 at the same place. The flow read
+0.420 ns at global route and +0.164 ns after extraction of the detailed
route, so detailed routing cost the write data nets into banks 0 and 1
about 0.26 ns. These paths leave the write buffer near the middle of the
spine and cross about 1 mm to the west banks through six repeaters, after
some 30 logic levels from ``u_out_arb.stream_port`` and the write
buffer's select. Repair now keeps 0.6 ns of setup in hand before routing,
and a round of repair runs on the extracted detailed route.

================================  ===============  ===============
Figure                            route-2          route-3
================================  ===============  ===============
setup WNS, flow after extraction  +0.365 ns        +0.164 ns
setup WNS, sign-off               +0.281 ns        -0.159 ns
hold WNS, sign-off                +0.042 ns        +0.060 ns
slew misses, sign-off             7 pins           45 pins
cells (no fill)                   64,352           64,984
cell area                         1,216,047 um2    1,218,956 um2
================================  ===============  ===============

Only the timing group was run on this layout.
