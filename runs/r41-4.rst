r41-4: first whole sign-off of release 4.1
==========================================

``signoff run signoff/ponrx_r41.toml --record`` on run r41-3's layout
ended in SIGNOFF FAIL after 79 minutes (DRC took 4,705 s), with 24 checks
passed::

    FAIL  crossings    14 of 15 items passed
            fail unlisted/capture: 4 crossings with no [[crossing]] entry: rx_lock[3] (asynchronous) to g_lane[3].u_lane_rx.lock_sample (scan_clk)
    FAIL  bench        19 of 20 items passed
    FAIL  gatesim      22 of 24 items passed
    FAIL  goals        4 of 5 items passed
            fail power_mw: 53.997 (at most 53.3)
    SIGNOFF FAIL ponrx_r41 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, crossings, goals

Setup +0.608 ns, hold +0.088 ns, IR 0.09% on VDD and 0.07% on VSS, DRC and
LVS clean, frozen kept ports, pin shapes, pin order and outline against
4.0's DEF.

The capture-mode crossing got a static entry (the tester holds rx_lock
through the capture pulse), and a crossings-only run then passed its 15
items.

bench, gatesim, coverage and mutants fail on test=reset_lane. In the
generated C++ of the bench build the four lane triggers sit at bits 32 to
35 of trigger word 2 and are tested with the masks 1, 2, 4 and 8, the
wrong test of run r4-2::

    __VTmp[2U] = ((QData)((IData)(... u_lane0.rx_clk ...)) << 0x00000020U);
    if ((1ULL & __VTmp[2U])) {

In the gate-level builds lane 1's trigger sits at bit 35 and is tested
with mask 8, and lane 2's at bit 32. The tool rows of signoff/pending name
this.

Power is 1.51 mW above 4.0's 52.49 mW. By class (flow/r3/power_breakdown.py
on this run), the flip-flops draw 26.90 mW against 4.0's 26.98, the SRAMs
7.35, logic and repair buffers 5.2, and the clock trees and gates 14.09 mW
against 4.0's 12.34, with 11.48 mW in core_clk's tree above the gates. On
the same activity the flow's tree-stage estimate gives 48.47 mW for 4.0
and 50.21 mW for 4.1, while placement gives 38.64 and 38.48 mW, so the tree
builder's tree is the difference. It drove 720 sink clusters with
sg13g2_buf_4, where 4.0's tree took sg13g2_buf_1 (689) and sg13g2_buf_2
(219) for the same clusters.
