place-3: first placement of the full netlist
============================================

This is the reference placement: the netlist of place-1 (47,296 cells,
11,974 flops, sha256 prefix e53c5dbf) through floorplan, scan
replacement, power grid, placement with chain stitching, and the
placement report, all with the flow of this commit (``make place-report
check-floorplan``, with NETLIST pointing at a copy of that netlist).

The functional SDC as it stands stops the flow at its coverage check,
because the first stage of each lane's signal-detect synchronizer has no
timed path (``build/place/reports/unconstrained.txt`` lists four, one a
lane)::

    g_lane[0].u_lane_rx.u_sigdet_sync.stage1$_DFF_PP1_/D

The set_max_delay on rx_sigdet does not constrain a path from an input
that has no input delay. For this run a copy of the SDC was used with one
added line per lane, ``set_input_delay 0 -clock rx_clkP [get_ports
rx_sigdet[P]]``, which the SDC needs in some form before the flow can run
from the committed files.

Outline
-------

The netlist is about 1.5 times the specification's estimate of 31,000
instances, so the derived core is larger than the 2.7 x 0.9 mm planned:

=======================================  =======================
Figure                                   Value
=======================================  =======================
cell area with scan flops                1,083,964 um2
macro area                               928,742 um2
core at 52%, aspect 3.0                  3006.72 x 1005.48 um
lane band, macro rows, spine             200.34, 191.34, 422.46 um
gaps of rows S and N                     326.72 and 326.56 um
=======================================  =======================

Results
-------

=====================================  ===========
Figure                                 place-3
=====================================  ===========
cells after repair                     55,896
cell area                              1,142,256 um2
utilization (core less macros)         54.5%
utilisation_pct (macros counted)       68.5%
WNS core_clk                           0.355 ns
WNS rx_clk0 / 1 / 2 / 3                3.529 / 3.326 / 3.253 / 3.439 ns
WNS hclk                               2.660 ns
WNS reset recovery (asynchronous)      1.164 ns
TNS                                    0.000 ns
global route overflow                  24 tracks
=====================================  ===========

Setup is at the slow corner with estimated wires, ideal clocks, 5% OCV and
the SDC's uncertainty, with scan flops and clock gates in. The goal for
this stage, no worse than -0.4 ns on core_clk and every rx_clk, is met.
The 20 worst paths are all SRAM reads into the wrappers' read registers,
as the specification expects (about 0.6 ns left in the cycle)::

    0.355 core_clk   u_queue_mgr.g_bank[2].u_bank.u_macro/A_DOUT[53]   u_queue_mgr.g_bank[2].u_bank.read_q[53]$_DFFE_PP_/D
    0.381 core_clk   u_stats.u_table.u_macro/A_DOUT[50]                u_stats.u_table.read_q[50]$_DFFE_PP_/D

The floorplan check met every figure: macros in their rows, orientations
and sides, gaps, halos, pin sides, layers, and eight chains (255 flops in
each lane chain, 90 in the hclk chain, 3,621, 3,621 and 3,622 in the core
chains), with no plain flop left.

Checks seen to fail
-------------------

Each check of the flow was run once on a bad input and stopped it, with
NETLIST and FUNC_SDC set as for the run itself.

The context SRAM was turned to R180 in a copy of the placed DEF::

    $ CHECK_DEF=build/place/negative/rotated.def make check-floorplan
    MISS macro context orientation          R180 (wants R0)
    floorplan check: 1 misses

The functional SDC as committed leaves four endpoints untimed (above), and
``make place`` stops with ``4 unconstrained endpoints, listed in
reports/unconstrained.txt``.

A copy of the SDC with a false path from a register that does not exist::

    $ make place FUNC_SDC=build/place/negative/unmatched.sdc
    build/place/negative/unmatched.sdc: a constraint matches nothing, see build/place/place.log

The grid script without the rule that joins VDDARRAY! to VDD::

    7 supply pins on no net, first u_queue_mgr.g_bank\[0\].u_bank.u_macro/VDDARRAY!

A core of 2000 x 1000 um (``CORE_SIZE="2000 1000"``) cannot hold a macro
row, and the floorplan stops where the counters SRAM would overlap bank 0.

Not run or not checked
----------------------

* Hold: not judged at placement. Repair added 13 hold buffers at SRAM
  inputs while repairing setup.
* Timing with the committed SDC: blocked by the signal-detect constraint
  above.
* The lane slices of the specification are not kept (see place-2).
* Static IR drop, clock trees and routing are later stages.
