route-9: the core_clk mux at the spine's centre, and the technology's vias
==========================================================================

``make all`` at commit 0201d0a. Against route-8 three things changed: the
core_clk mux is placed at the centre of the spine before the tree builder
runs, every input that still reaches logic after buffer_ports gets a buffer
(rx_lock[3] had none), and the shift-mode hold exception starts at
registers only, so that the ports keep their hold check. The flow, the views
and the own checks now also extract with the technology LEF's via
resistance (20 ohm a cut on Via1 to Via4) instead of the platform's 2 ohm,
as sign-off does.

Before the routed run, the mux's place was judged at the tree stage on
route-8's placement (trial t-1): core_clk's latest late arrival at the slow
corner fell from 2.697 to 2.396 ns on placement estimates, skew from 0.228
to 0.183 ns, while scan_clk's spread in shift mode grew from 0.229 to
0.435 ns (sign-off allows 2% of its 40 ns period from the mean at port
registers).

A placed trunk along the spine was tried as well (trial t-2): a fishbone of
sg13g2_buf_16 column drivers every 375 um with sg13g2_buf_8 taps into every
band of the floorplan, a double-width rule on Metal4 and Metal5, and the
tree builder only below the taps. It brought core_clk to 1.97 ns on
placement estimates, but the builder then balances nothing behind the 125
clock gates, whose registers spread over up to 1 mm, so gated registers
came about 1 ns late (skew 1.8 ns). Copying every gate down to six
registers within 50 um brought skew to 0.52 ns at the cost of 2,300 gate
copies (about 71,000 um2), and eight tap nets still drove up to 33 loads,
over the kit's fanout limit of 8, which repair does not mend on clock
nets. scan_clk's spread in shift mode rose to 1.11 ns. The trunk was not
adopted: the mux at the centre meets the 2.7 ns target with 0.25 ns to
spare and keeps the builder's balancing of the gated trees.

The own checks on the routed database, on sign-off's extraction with its
derates::

    core_clk 10965 sinks (7 macro), late insertion min 2.142 mean 2.288 max 2.449 ns, skew 0.307 ns, mean midpoint 2.156 ns
    scan_clk 11899 sinks (7 macro), late insertion min 2.714 mean 2.865 max 3.139 ns, skew 0.425 ns, mean midpoint 2.702 ns
    slow: 40 runs, error window -13.10 to 10.80 ns, worst 13.10 ns in slow_lane1_core_late_1.6
    fast: 40 runs, error window -12.50 to 11.00 ns, worst 12.50 ns in fast_lane1_core_late_1.5

Why the skews differ
--------------------

The own check's core_clk skew of 0.307 ns in route-7 and sign-off's
clock_skew_ns of 0.585 ns measured different things. The own figure was
core_clk alone in functional mode at the slow corner, on nominal wires
without derates, over its 10,965 sinks with the seven SRAM clock pins (the
earliest sink was the statistics SRAM). Sign-off's figure is scan_clk in
shift mode at the slow corner, with 1.12 times the capacitance, each sink
read at the midpoint of its early and late arrival (so the 5% derates
cancel), over all 11,892 registers of the six domains behind the clock
muxes, SRAMs left out. It ran from a lane 2 elastic buffer register
(2.446 ns) to a write buffer register (3.032 ns), so most of it was the
difference between domains. Sign-off's own core_clk spread in functional
mode at slow was 0.303 ns, about the own figure. Likewise sign-off's
clock_latency_ns (2.811 ns in signoff-1) is scan_clk's mean arrival in
shift mode, not core_clk's; core_clk's was 2.583 ns there
(clock_arrival_core_clk_func_slow).
