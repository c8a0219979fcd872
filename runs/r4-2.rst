r4-2: the missed lane edge in sign-off's bench build
====================================================

Release 3.0's sign-off bench fails test=reset_lane because the lane
driver's ``always @(posedge rx_clk)`` does not run at rx_clk[3]'s edge at
63,156.1 ns (runs r3-2, r3-4 and r3-5). We traced it at commit c4f9f8d to
the C++ that Verilator 5.046 writes for that build, not to the design. The
search stayed inside its two-hour box.

What was run. Sign-off's own bench command line of run signoff-7
(``bench/build.log.cmd`` and ``compile.log.cmd`` of that run) was
repeated by hand in a scratch folder, with the same Verilator (5.046
2026-02-28), the same options and sign-off's own model file. We bound
probes into the lane driver and the DUT, and then added prints to the
generated C++ of one build and to a copy of Verilator's run-time library,
to see which process reacts to the edge and when. Nothing of this is in
the repository. A fresh ``signoff run --only bench`` was not needed, since
the logged command reproduces the failure exactly (7 errors, first at
cycle 8,192, as in run r3-5).

What happens at 63,156.1 ns. Verilator turns the driver's always block
into a suspended process, because of its delayed assignment to rx_code,
and the process waits on the trigger of ``posedge u_lane3.rx_clk``. Two
processes resume from the delay queue at 63,156.1 ns. First the driver's
clock process raises rx_clk. Then the bench's ``lock_down_at`` resumes
from its ``#(0.1)``, which it started at the core_clk edge at
63,156.0 ns where ``wait_frame_start`` returned, and begins to wait for
``@(posedge rx_clk)`` (ponrx_lane_driver.sv line 355). Before a process
waits on an event, Verilator 5.046 evaluates that event once more, takes
its previous value to the present one and, if the event fired, should wake
the processes that were already waiting. Here it sees the edge and takes
the previous value to 1, but it tests the wrong bit of its result, so the
driver is not woken. The trigger evaluation of the active region that
follows sees no edge, because the previous value is already 1. The DUT's
registers still take the edge, because the fired bit is also merged into
the active region's triggers, and so does any always block that Verilator
keeps as plain logic. Only suspended processes miss it. The driver then
sends every code group one edge late, and its frame records no longer
match the line.

::

    DBG gen3 rise t=63156100
    DBG beforeTrig t=63156100 rx_clk=1 prev=0 empty=0
    DBG act phase t=63156100 rx_clk=1 prev=1
    DBG   triggers lane3=0 acc=1
    TS move fired=0 toResume=0 awaiting=2
    PROBE drv ponrx_tb.u_lane3.probe_driver 63148.100 seen=7891 count=7891
    PROBE drv ponrx_tb.u_lane3.probe_driver 63156.100 seen=7892 count=7891
    PROBE drv ponrx_tb.u_lane3.probe_driver 63164.100 seen=7893 count=7892

``seen`` counts the edges in a probe bound into the driver, and ``count``
is the driver's own edge_count. The wrong bit is plain in the generated
code. The trigger is bit 35 of trigger word 2, and the test reads bit 3::

    __VTmp[2U] = ((QData)((IData)((((IData)(vlSymsp->TOP__ponrx_tb__DOT__u_lane3.rx_clk)
                  & (~ (IData)(vlSelfRef.__Vtrigprevexpr___TOP__ponrx_tb__DOT__u_lane3__rx_clk__0)))
                 << 3U))) << 0x00000020U);
    ...
    if ((8ULL & __VTmp[2U])) {
        vlSelfRef.__VtrigSched_h7d0c8c04__0.ready(__VeventDescription);

Every trigger that falls in the upper half of its 64-bit word gets this
test, and one in the lower half gets the right one. Where a trigger falls
depends on how many clock triggers come before it, which is why the
design and the cell models move the fault about without being its cause.

.. list-table:: Bench lane triggers in the generated C++
   :header-rows: 1

   * - build
     - lane 0 to 3 triggers
     - wrong test
     - reset_lane
   * - 3.0 RTL, sign-off's models (run signoff-7's bench)
     - word 2, bits 32 to 35
     - all four lanes
     - fails
   * - 3.0 RTL, the kit's mux model in place of sign-off's
     - word 4, bits 1 to 4
     - none
     - passes (run r3-5)
   * - 2.1 RTL, sign-off's models
     - word 2, bits 2 to 5
     - none
     - passes
   * - 3.0 synthesized and final netlists (run signoff-7's gatesim)
     - word 0 bits 17, 34 and 50, word 1 bit 2
     - lanes 1 and 2
     - fails on lane 1's edge at 75,108.1 ns (run r3-4)

With sign-off's models the mux is a continuous assignment, so every
rx_clk_root net folds into its rx_clk and the DUT's lane registers share
the driver's trigger, which comes after 160 others, most of them 3.0's
gated core clocks. The kit's UDP keeps rx_clk_root as a net with a trigger
of its own, which moves the driver's triggers further on. 2.1 has fewer
gated clocks, so its lane triggers come after 130. This also explains run
r3-4's partial builds, where 2.1 with only some of 3.0's gates passed.

Check on sign-off's build. In a copy of the C++ of sign-off's bench
command, only the four lane tests were corrected (for lane 3,
``0x0000000800000000ULL`` in place of ``8ULL``) and the copy was compiled
as sign-off compiles it (``OPT_FAST=-O1``). All twelve runs of the bench
and the four runs of ponrx_r3's first extra bench pass, reset_lane among
them (15,890 cycles, 351 stamps within -0.49 to 0.50 quanta), where the
unchanged build fails reset_lane alone. The close bench of ponrx_r3 was
not run on either::

    obj_so exit 1 +test=reset_lane: BENCH FAIL port 3 LLID 4192 serial 262 was lost: a later frame of its queue came first (7 errors)
    obj_so_fixed exit 0 +test=reset_lane: BENCH PASS

The small case. tests/cases/missed_edge holds a testbench of a few
modules of its own: four lane sources, each a clock process with a driver
``always`` block that uses a delayed assignment, a DUT with a bank of
gated core clocks and a lane register behind a clock root mux, and a
process that waits 0.1 ns after a core_clk edge and then for the lane
edge, which falls at that very time. The mux is a continuous assignment
in root_mux_assign.v and a UDP in root_mux_udp.v. ``run.sh BUILD_DIR``
builds it three times with the options of sign-off's bench command and
compiles at ``-O1``. With 60 gated clocks and the assignment, the lane
triggers fall at bits 60 to 63 of word 0, and the driver runs at 20 of the
40 edges that the DUT takes. With the UDP they fall at bits 0 to 4 of word
1, and with only 20 gated clocks at bits 20 to 23 of word 0, and the driver
runs at all 40. The script passes only when all three come out so::

    Verilator 5.046 2026-02-28 rev conda-forge build 0
      assign_60: lane 0: driver edges 20, DUT edges 40, late waits 20, last code 13, gated registers high 0
    pass assign_60: MISSED EDGE: the driver ran at 20 of 40 rx_clk edges
    pass udp_60: EDGES SEEN
    pass assign_20: EDGES SEEN
    CHECK PASS the assign mux misses lane edges with 60 gated clocks and sees them with 20, the UDP mux sees them

It was also seen to fail. In a copy of the case whose late process waits
0.3 ns after the core edge, clear of the lane edge, assign_60 sees every
edge and the script ends in ``CHECK FAIL the missed edge does not show as
recorded in run r4-2`` with exit 1. A later Verilator that tests the right
bit will fail the script in the same way, which is the signal to try the
sign-off bench again.

The design is not the cause. rx_clk[3] and rx_clk_root[3] each change once
at 63,156.1 ns, with no glitch, and the DUT's registers take that edge in
sign-off's build as in the others. The RTL only sets how many triggers
come before the lanes'.

Reading the bench we noted one weakness of its own. ``lock_down_at`` waits
0.1 ns after a core_clk edge so as to read edge_count clear of the rx
edge, but lane 3's phase puts its edge at exactly that time, so the count
read there depends on the order of two processes in one time step. Both
orders are legal, and the bench passes in the simulator, in the project's
own Verilator build and in the corrected build. The bench is locked, so
this stays as a listed weakness.

Other Verilator. The machine also has Verilator 5.032 outside the path.
It writes no such wake-up test before a wait, and with it the small case's
assign_60 build sees all 40 edges, so the script fails there as it should
(its UDP build does not compile in 5.032). Sign-off's bench command built
with 5.032 did not finish compiling at ``-O1`` within the time box (one
generated file took over 49 minutes) and was stopped, so whether the full
bench passes with 5.032 is not known.

Not done. The gate-level builds were only read, not corrected and run,
so the lane 1 failure there rests on the trigger table above. The fault
was not reported upstream from here. The hand-corrected C++ is a
diagnosis, not a stand-in for the sign-off bench, and release 4.0's
sign-off was not run.
