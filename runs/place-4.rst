place-4: placement from the committed files at EB_DEPTH 12
==========================================================

The first run of ``make synth place-report check-floorplan`` from the
committed RTL, constraints and flow, at EB_DEPTH 12 (commit f5aff39). The
synthesized netlist has 46,426 cells (44,007 without buffers and ties) and
11,798 flops.

The run first stopped at the coverage check on the four rx_sigdet
synchronizer inputs, as in place-3. The timer does bound them: for lane 0
it reports the set_max_delay path from ``rx_sigdet[0]`` with 7.60 ns of
slack. ``check_setup -unconstrained_endpoints`` lists them all the same,
so the placement script now asks the timer for every listed endpoint and
stops only on one that has no bound, or on a line it cannot read.

=====================================  ===========  ===========
Figure                                 place-3      place-4
=====================================  ===========  ===========
EB_DEPTH                               16           12
cells after repair                     55,896       55,055
cell area                              1,142,256    1,124,141 um2
utilization (core less macros)         54.5%        54.7%
utilisation_pct (macros counted)       68.5%        68.8%
core                                   3006.72 x    2988.96 x
                                       1005.48 um   997.92 um
WNS core_clk                           0.355        0.375 ns
WNS rx_clk0 / 1 / 2 / 3                3.53 / 3.33  2.60 / 1.57
                                       / 3.25 /     / 1.34 /
                                       3.44         1.01 ns
WNS hclk                               2.660        2.592 ns
WNS reset recovery                     1.164        1.386 ns
TNS                                    0.000        0.000 ns
global route overflow                  24           165 tracks
=====================================  ===========  ===========

The worst paths are still the SRAM reads into the wrappers' read
registers (0.375 ns, bank 3, ``A_DOUT[6]`` into ``read_q[6]``). The rx
clocks lost 1 to 2.4 ns against place-3, since their logic now spreads
further along the lane band, which the clock tree stage must watch. The
floorplan check met every figure, with chains of 211 flops for each lane,
90 for hclk and 3,621, 3,621 and 3,622 for the core.

The equivalence checker proves the placed netlist, with scan flops and
repair buffers, equal to the RTL with scan_en held at 0 (``make equivalence
EQ_NETLIST=build/place/ponrx.v``, EQUIVALENT).

Not run: hold, clock trees, routing, IR drop.
