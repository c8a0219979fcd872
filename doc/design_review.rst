===================
ponrx design review
===================

The specification was reviewed against the requirements before design work
began, by working concrete cases through it, and the second review of the
plan followed. Every fault that either review showed with a failing
case is listed here with its fix and the test or run that covers it. Unit
bench targets are run with make, and bench runs are the testbench's plusargs
(``test=NAME``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - All four lanes at line rate, every port backlogged with 1,518-byte
       frames. The output reads bank p for 190 cycles while packer p
       delivers 24 words for the same single-port bank. Writes first gives
       190 / 214 = 0.89 beats per cycle against 1.0, and reads first needs
       24 words held somewhere.
     - serious
     - Write-behind buffer shared by the packers, written into each bank in
       its idle cycles: two staging words per port and a pool of 32 words
       with one list per bank. The output picks a port only once the port's
       last header has reached the bank.
     - ``test=workload`` (FIGURE drain_beats_per_cycle, limit 1.0, lanes
       receiving). ``make test-queue`` drains 1.0000 with four ports
       backlogged in all six runs and asserts that no word is dropped.
   * - R2
     - LLID 5 holds one frame. A dequeue reads its context in cycle 0 and a
       commit reads it in cycle 1, and the later write wins. A frame is lost
       with its cells, or a freed cell stays linked and is sent twice. An
       AHB clear between a counter's read and write is lost.
     - serious
     - One context pipeline for every access. An access to an entry whose
       write is in flight waits for it, and a same-cycle commit and dequeue
       run dequeue first. The counter table applies every event up to the
       AHB request's cycle before the AHB access.
     - ``test=collide`` (commit and dequeue at -12 to +12 cycles, depth 0, 1
       and the limit), ``test=ahb`` (counter clear in each cycle of an
       increment), ``make test-queue`` (offsets -3 to +3 at depth 1, 2 and
       the limit, cell conservation assertions)
   * - R3
     - rx edges at 6 and 14 ns, core edges at 0 and 8 ns. The stamp formula
       with 2.5 synchronizer cycles stamps /S/ 15 to 23 ns early, and the
       budget left out the rounding to whole quanta.
     - serious
     - The constant is derived from the exact pipeline and centred
       (TS_OFFSET 5), and the sum is kept in half quanta and rounded once.
       The 4.2 ns left to the limit must cover the rx_clk against core_clk
       insertion difference, not yet measured.
     - ``make check-timestamp`` (worst 11.80 ns with ideal clocks),
       ``test=phase``
   * - R4
     - rx_lock falls with the write pointer at 21 and the read pointer at 13
       (depth 16). The write side resets and the read side reads on,
       counting false slips and turning a lane-reset discard into a false
       giant or a false frame.
     - serious
     - The lane's state reaches core_clk as the level lane_up, and no slip
       is counted while it is low. The write pointer freezes on lock loss
       (see S2 and S3). The read side re-centres on each burst.
     - ``test=lock_loss`` (lock lost in every cycle of a frame and between
       bursts), ``make test-lane`` at depths 12, 16 and 32
   * - R5
     - rx_lock and rx_sigdet rise with the first idle. A sigdet rise seen
       just after reset release forces a new hunt and throws away the
       alignment, which ends at code group 6 to 8, over the limit of six.
     - serious
     - Input register and comma window run outside the lock reset. A sigdet
       rise restarts the hunt only in a lane already out of reset. rx_lock
       may rise at most 2 rx_clk cycles after rx_sigdet.
     - ``make check-realign`` (32 sigdet phases, ten bit offsets, lock 0,
       1 and 2 cycles after sigdet: 4 idle groups at each),
       ``make check-realign-late`` must fail. The later section on the
       aligner's start after signal detect changes the restart rule.
   * - R6
     - Row N held three 784.48 um macros and the 236.8 um link table, 2,590
       um on a 2,700 um core, leaving gaps of about 37 um for 194 north-edge
       signals.
     - serious
     - The link table moves to the lane band at the centre of the south
       edge. Each row holds 2,353 um and keeps two inner gaps, about 327 um
       on the core of run place-3.
     - floorplan check in CI (macro positions, gaps, pin sides), global
       route overflow
   * - R7
     - 52% of the core less the macros reads as 66% to 70% in signoff's
       utilisation_pct, which counts the macros. The specification did not
       say which base it used.
     - serious
     - Utilization is defined as cell area over core area less macro area,
       and signoff's figure is given beside it.
     - floorplan check in CI, printing both (54.5% and 68.5% in run
       place-3)
   * - M1
     - Hold into the SRAMs is 1.0 to 1.1 ns at the slow corner and about
       0.4 ns at the fast one.
     - minor
     - About 1,000 delay cells are budgeted at the macro inputs, and A_BM is
       tied high.
     - signoff's timing checks (hold at both corners)
   * - M2
     - A deliberate 0.3 ns delay on the read registers' clock would take half
       the core_clk skew budget.
     - minor
     - Dropped. The read path keeps about 0.5 ns without it.
     - signoff's timing checks (setup at the slow corner)
   * - M3
     - A clock gate driving eight flip-flops gives 150 to 167 ps of clock
       slew at the typical corner, over the 150 ps limit.
     - minor
     - A gate drives at most six flip-flops, or one buffer.
     - signoff's clocks check
   * - M4
     - The seen fill lags the true fill by two to three entries, so an upper
       slip limit two entries from the end is already overrun.
     - minor
     - The overflow limit trips at a seen fill above EB_DEPTH - 3.
     - ``make test-lane`` at depth 12
   * - M5
     - A core reset in mid-frame drops tvalid without TLAST.
     - minor
     - The stream and REPORT receivers are reset with core_rst_n, as the
       integration notes require.
     - ``test=reset_core``
   * - M6
     - Discovery frames carry the broadcast LLID 0x7FFF, which indexes entry
       127 and would be discarded on a mismatch.
     - minor
     - Entry 127 of each port is kept for the broadcast LLID and preset by
       the init sweep.
     - discovery frames in ``test=workload``
   * - M7
     - No memory held a 32-bit stamp per frame.
     - minor
     - A header word opens each frame's first cell, so a 64-byte frame takes
       two cells.
     - minimum-size frames in ``test=workload``
   * - M8
     - Setting EB_DEPTH to reach an instance count looks like padding.
     - minor
     - None. The requirements allow 12 to 32 entries, and every depth in
       that range serves the function. EB_DEPTH 12 gives the count nearest
       the estimate, and the estimate is corrected to about 47,000.
     - ``make synth`` at each depth, ``make test-lane`` at 12, 16 and 32

Second review
=============

All five cases of the second review held for the specification as it then
stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Port 0 holds two 1,518-byte frames after a stall on tready, and the
       other ports are empty. Round-robin picks port 0 twice, and 48 words
       arrive for bank 0 with no idle cycle of the bank in between. The
       32-word buffer overflows, and because the FCS was already checked the
       damaged frame leaves as good. The drain test did not show it, because
       with four ports queued each bank has time to empty.
     - serious
     - Each port has two staging words in front of a 32-word pool with one
       list per bank. When a bank holds 28 or more pool words, the output
       skips its read of that bank for one cycle so that one word drains, at
       the cost of a stream bubble.
     - ``make test-queue``, single-port case (two 1,518-byte frames, nothing
       lost, 9 yield cycles, peak 28 of 32 words), ``test=single_port``
   * - S2
     - rx_lock falls just before a core_clk edge while a frame is open. The
       core-side lane reset was asserted asynchronously but used to hold the
       read pointer and close the frame, which are synchronous functions.
       Flops see it on different edges, so the pointer can stop while the
       parser takes another byte, or the discard is lost and its cells leak.
     - serious
     - The core logic takes lane_up, rx_lane_rst_n through a two-flop
       synchronizer, as a level synchronous on both edges. On lock loss the
       write pointer freezes instead of being reset.
     - ``test=lock_loss``, ``test=reset_lane``, ``make test-lane``,
       signoff's clock-domain crossing check
   * - S3
     - Depth 16, true fill 10 to 11. The /T/ of a good frame is written at
       cycle 4 and would be read at cycle 14, but lock falls at cycle 8. The
       read side stopped reading and closed the frame as a lane-reset
       discard although all of it was in the buffer.
     - serious
     - On lock loss the read side reads every entry already written, and
       closes a frame that is still open only once the buffer has been empty
       for four cycles.
     - ``test=lock_loss`` (lock lost in each cycle after /T/), ``make
       test-lane`` at depths 12, 16 and 32
   * - S4
     - LLID 5 has two frames queued from cell 3 when core_rst_n pulses. The
       free lists restart full but the context SRAM keeps the old head, tail
       and depth, so cell 3 is linked twice and sent with stale data. At
       power-up the contents are random. No one was made responsible for
       clearing them.
     - serious
     - A hardware init sweep writes all 512 context and counter entries
       after every core reset, and init_done rises 512 core cycles after
       release. Until then frames are discarded as no_buffer and AHB table
       accesses wait. Software then programs the contexts again.
     - ``test=reset_core``, ``test=reset_all`` (from a random start state),
       ``make test-regs``
   * - S5
     - /S/ straddles two input words. Selected from the newer word it is
       written five cycles after its first bit arrived instead of four, and
       is stamped 8 ns late. With 4 ns of phase and 8 ns of rounding the
       error reaches 20 ns before any clock insertion difference. The
       timestamp check did not sweep the ten bit offsets.
     - serious
     - Groups are always selected from the older word, so all ten offsets
       have the same latency, and the constant counts it. The timestamp
       check sweeps all ten offsets.
     - ``make check-timestamp``, ``make check-realign``, ``test=phase``

Review of the built specification
=================================

The specification as built (hrst_n taken directly, EB_DEPTH 12, commit on
header entry, staging words, the test-mode lane reset, TS_OFFSET 5) was
given with the requirements alone to a reviewer who had no part in it. The
review was cut short after eight findings, so the later parts of the
specification (clock and power plans in full) were not reviewed in this
round.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - With clock insertion, the crossing shift between rx_clk and core_clk
       can use up the 4.2 ns left by the ideal-clock timestamp window while
       every stated clock and Gray target still passes (16.5 to 16.8 ns).
     - serious
     - Open. The timestamp error must be measured again with the clock
       latencies of the built trees, per lane and corner.
     - ``make check-timestamp`` (ideal clocks only, 11.80 ns). Listed in
       signoff/pending until a run with the layout's latencies exists.
   * - Four ports end frames of 8m+1 bytes in one cycle. The fourth port
       in the intake's turn would hold its last full word, its last partial
       word and its header in two staging words.
     - serious
     - Already handled. The header waits in the frame writer until its
       port has a free staging word, so staging holds at most the two data
       words, which the intake clears at one word per cycle.
     - staging overflow assertion in ``make test-queue``. No directed case
       with four aligned ends yet.
   * - hrst_n resets the bridge payload while the core may still take a
       withdrawn request.
     - serious
     - Already handled in the RTL. The payload registers have no reset and
       load only when the bus side accepts a new transfer, which hrst_n's
       minimum length of 4 hclk cycles keeps clear of the core's window.
       The specification now says so.
     - ``make test-regs`` (hrst_n in each cycle of an access)
   * - The rules for an access in the first hclk cycle after hrst_n
       differed between the specification and the interface.
     - minor
     - Wording. The core-state synchronizer resets to "core up", so the
       access goes ahead and completes. Both documents now say so.
     - ``test=reset_ahb``
   * - hrst_n, now used directly, needs a timing budget.
     - minor
     - Already handled. The functional constraints give hrst_n the AHB
       budget of 5.0 ns on hclk, with recovery and removal timed.
     - sign-off's sdc and constrained checks (early run)
   * - Two 1,518-byte frames of one port, lane receiving throughout: the
       hand count gives about 21 yields, against the 9 reported by the
       unit bench.
     - minor
     - Resolved. The unit bench's lane receives through both reads, and
       its count of 9 is right. The hand count took the reads as back to
       back and left out the 13 idle bank cycles between the frames. Done
       again, 49 words arrive, 13 drain in the idle cycles and 27 stay
       below the yield level, which leaves 9 yields. The specification's
       write-behind section gives the count.
     - ``make test-queue`` single-port case, ``test=single_port``
   * - A clock gate with six loads gives about 175 to 200 ps of slew at the
       slow corner, against the 150 ps limit derived at typical.
     - minor
     - Open. The clock tree must meet the limit at the slow corner, by
       buffering gate outputs.
     - the clock slew report on the built tree
   * - The test-mode lane reset was in neither document.
     - minor
     - Fixed in the specification's modes table.
     - scan shift simulation

Review of the overlapped output picks
=====================================

The output's change to overlapped picks with three prefetched frames
(made to drain 64-byte frames at 1.0 beat per cycle) was reviewed in the
same way, from the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Only one or two ports backlogged with 64-byte frames: a port stays
       reserved from its pick until its dequeue is written back, so the
       stream drains about 0.35 (one port) or 0.70 (two ports) beat per
       cycle. With 1,518-byte frames one port gives about 0.93.
     - serious
     - Not fixed. The drain target is stated, as in the plan, for all four
       ports holding frames. With fewer ports every port is drained far
       faster than its lane fills it (one port's lane brings 0.125 word a
       cycle), and one bank can never exceed 8/9 for 64-byte frames, which
       need nine words with their header. Listed as a known limit.
     - ``make drain-queue-ports`` (unit bench with +ports=N, bound and
       figures in the specification's section Drain with fewer ports). The
       top-level bench's drain still measures only windows in which all
       four ports have a frame queued.
   * - The write-behind section said two long frames of one port are read
       back to back, but the reservation leaves about 15 idle bank cycles
       between them.
     - minor
     - Wording. The gap is 14 cycles, one of which reads the next
       frame's header, and the yield count of the single-port case (9) now
       includes the 13 idle cycles. The worst case for the pool is one port
       of long frames among three of short ones.
     - ``make test-queue`` single-port case
   * - A commit to an empty LLID just after its port was chosen could let
       the pick read a header still in the buffer.
     - minor (open point)
     - Held. The header is pushed before the frame's close is requested, and
       the port's settled flag drops at the push. A pick whose port was
       chosen before the push snapshots the non-empty bits at least three
       cycles before the commit's write-back sets the new bit, and a later
       pick waits for the header to reach the bank.
     - drain and collision cases of ``make test-queue``

Review of the proposed bank input stage
=======================================

A register stage at every input of the data banks (enable, write, address
and write data) was proposed after RTL freeze, for the setup slack of
+0.005 ns on the banks' write data in run signoff-1. It was built and tested
and we worked the cases below through it. No reviewer without a part in the
change has reviewed it. It was not adopted, and the RTL stays frozen. For the
record, with the stage the unit bench passed all 60 runs of ``make
test-queue``, the top-level testbench 12 of 12 runs, mutants were caught at
86.7% (all) and 85.0% (control) as before, coverage passed and the
four-port drain stayed at 1.000.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The proposal took the +0.005 ns on the write data into the west
       banks as a matter of logic depth. But the flow had timed and
       repaired on nominal wires while sign-off takes 1.12 times the
       capacitance at the slow corner, it kept fixed setup margins of
       0.60 ns in placement and 0.30 ns after routing, and it repaired
       hold in shift mode on functional paths. In route-7 that path
       carried an a22oi_1 driving 173 fF (1.73 ns) and a 0.70 ns hold
       delay cell.
     - serious
     - Fixed in the flow, with no RTL change. The flow now times on
       sign-off's scaled wires and no longer pads functional paths for
       hold in shift mode. The same frozen netlist, routed and extracted
       with sign-off's scale, has +0.55, +0.58, +1.10 and +1.16 ns of setup
       slack on the write data into banks 0 to 3 at the slow corner. The
       worst path of the design is then the SRAM read into the read
       registers, at +0.36 ns.
     - trial exp-1 (the flow's own timing, not a sign-off run). Sign-off's
       setup check on the next whole run.
   * - The stage leaves the 30 logic levels from the output's read_valid_1
       to the bank write data in front of its flops. It moves only the
       long wire into the next cycle, and only if the flops are placed near
       the logic. The macro's A_DIN setup is -0.74 ns while a flop needs
       about +0.33 ns, so flops placed at the macro, as the read registers
       are, would make the path about 1 ns worse.
     - serious
     - Not adopted. The flow's fix above gains more, on every bank, with
       no placement rule to keep.
     - worked from the route-7 path and the macro's Liberty setup. No
       layout was built with the stage.
   * - The stage costs 300 flops and one cycle of read latency, so the gap
       between two frames of one port grows from 14 to 15 cycles. With
       64-byte frames the drain falls from 0.380 to 0.361 with one port
       backlogged, and with two from between 0.717 and 0.728 to between
       0.695 and 0.703.
     - minor
     - Counted against the stage. With four ports backlogged the drain is
       1.000 either way.
     - ``make drain-queue-ports``, seeds 1 to 3, with and without the
       stage

Review of the core_clk structure
================================

The plan gave core_clk a balanced trunk of placed buffers along the spine.
After routing, the own clock check on sign-off's extraction read core_clk's
latest late arrival at 2.990 ns on route-7 and 2.732 ns on route-8, over the
2.7 ns target. We worked the cases below through a placed trunk and through
the tree builder from a placed clock mux. No reviewer without a part in the
change has reviewed it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The clock mux stood at the south edge (1902, 15 um), 1 mm from the
       core_clk pin on the north edge, so the clock crossed the core once
       before the tree began.
     - serious
     - The mux is placed at the centre of the spine before the tree builder
       runs (flow/clock_root.tcl). core_clk then reads 2.449 to 2.552 ns at
       the slow corner, skew 0.31 to 0.40 ns.
     - ``make check-clocks``, runs route-9 to route-11
   * - A trunk with the builder only below its taps does not balance the
       trees behind the 125 clock gates, whose registers spread over up to
       1 mm: gated registers came about 1 ns late, skew 1.8 ns.
     - serious
     - Not adopted. Copying every gate down to six registers within 50 um
       brought skew to 0.52 ns at the cost of 2,300 gate copies (about
       71,000 um2) and an equivalence question for each.
     - trial t-2 (tree stage only, placement estimates)
   * - With gate copies hung on the taps, eight tap nets drove up to 33
       loads, over the kit's fanout limit of 8, and repair does not split
       clock nets.
     - serious
     - Not adopted, as above.
     - trial t-2
   * - scan_clk reaches every domain through the muxes. With the trunk its
       spread in shift mode rose from 0.64 to 1.11 ns; with the mux at the
       centre it is 0.43 ns.
     - moderate
     - The mux at the centre keeps the spread within sign-off's port
       register bound (2% of the 40 ns period from the mean).
     - sign-off clocks, ``make check-clocks`` in shift mode
   * - The earlier own check read insertion on nominal wires without
       derates (2.593 ns on route-7), while sign-off's clock_latency_ns of
       2.811 ns is scan_clk's mean arrival in shift mode, not core_clk's.
     - moderate
     - The own check extracts as sign-off does, keeps the derates and holds
       the latest late arrival against 2.7 ns. Its midpoint mean agrees
       with sign-off's clock arrivals within 0.7%.
     - ``make check-clocks``, run route-9's record of the difference

Review of the aligner's start after signal detect
=================================================

This change was made after RTL freeze for a failing run. With rx_lock rising
in the same rx_clk cycle as rx_sigdet after a lock loss, which the
integration rule allows, the first frame after the six idles was sometimes
lost and no counter showed it (``test=lock_at_once``). The aligner left
reset two edges after lock, and the older word of its first windows could
be the word on the pins while the signal arrived, or the word after it, with
line noise or the previous burst's idles below the first idle. A comma
pattern there set a false offset, and four errored groups in a row were
needed to hunt again, by which time /S/ had passed.

The sigdet synchronizer now runs outside the lock reset with two flops
behind it, and the aligner takes no comma in the cycle in which the
synchronizer shows a rise nor in the next one, whether the lane was in reset
or not. The pipeline, the offset select and the decode are unchanged. We
worked the cases below through the change ourselves. No reviewer outside
the change has reviewed it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - rx_lock rises with rx_sigdet and the idles start at bit 8 of the first
       word after the rise. The first windows after release hold eight noise
       bits below the first idle, and a comma pattern there sets a false
       offset. The first frame is lost uncounted.
     - serious
     - Fixed. No comma is taken from the two windows that can hold bits from
       before the first idle.
     - ``make check-realign``, 1,920 trials with the first idle bit in the
       cycle of the rise or the next one, all pass. ``test=lock_at_once`` in
       ``make bench`` and ``make bench-verilator``. The RTL before the
       change fails 57 of the 1,920 trials.
   * - A first fix skipped only the first window after reset release. It
       passed the old realignment check, which put the first idle bit only
       in the cycle of the rise, but lost frames in ``test=lock_at_once``
       under Verilator, where the lane driver puts it one word later.
     - serious
     - Replaced by the rule above, which counts from the rise as the
       synchronizer shows it rather than from the release.
     - ``make check-realign`` (that fix fails 6 of the 1,920 trials) and
       the sigdet case of ``make test-lane`` (8 of 640)
   * - The same noise reaches the window when rx_sigdet rises in a lane that
       is already out of reset.
     - serious
     - Fixed by the same rule.
     - new sigdet case of ``make test-lane``, 640 trials, at most 4 idle
       groups. The RTL before the change fails 55 of them.
   * - Skipping windows could cost realignment.
     - minor
     - Held. With lock 2 cycles after sigdet the release comes after both
       windows. The worst case stays at 4 idle groups at every allowed lock
       time, as before the change at lock 2.
     - ``make check-realign`` (4 groups at lock 0, 1 and 2). The same bench
       at ``+lock_delay=3`` and ``+lock_delay=4`` gives 5 and 6.
   * - A synchronizer that resolves on its third edge.
     - minor
     - A late lock synchronizer acts as lock one cycle later (5 groups). A
       late sigdet synchronizer delays the first comma by at most one group
       (5 at worst) and cannot let a noisy window through, since the
       windows are counted from the rise that it shows.
     - the 3 cycle row of the realignment table. A late sigdet
       synchronizer was reasoned through, not simulated.
   * - A sigdet rise seen after the aligner has found the idles now
       restarts the hunt, where before a rise up to the first cycle after
       release was ignored. In the unit bench, which releases the reset
       directly, a rise 1 cycle before release, with it, or 1 cycle after
       it now gives two bursts instead of one (compare R5).
     - minor
     - Accepted. The alignment thrown away came from a window that could
       hold noise, and the new hunt takes its comma two cycles after the
       rise, within the realignment figures. In the top level both
       synchronizers take the same number of edges, so with lock and sigdet
       together the rise is seen no later than the release.
     - sigdet cases of ``make test-lane`` (rise from 6 cycles before to 4
       after release, one burst when it comes 2 or more cycles before)
   * - The fixed lane-to-buffer latency of 4 rx_clk cycles, on which
       TS_OFFSET 5 depends, could move.
     - minor
     - Held. Only the start of the search changed, and every written group
       still takes four edges.
     - ``make test-lane`` (latency of every write), ``make check-realign``
       (FIGURE lane_to_buffer_cycles 4), ``make check-timestamp``
   * - Lock loss and sync loss must behave as before.
     - minor
     - Held. A sync loss does not involve the new flops, and a lock loss
       leaves them running.
     - ``make test-lane``, ``make test-parser``, ``test=lock_loss`` and
       ``test=reset_lane`` in ``make bench``
   * - The synchronizer and its two flops have no reset, so they start
       unknown in a four-state simulation.
     - minor
     - Held while rx_clk runs for four edges before the lane leaves reset,
       as it does with the reset synchronizer's two edges and the minimum
       lock-low time of 4 cycles.
     - four-state runs of ``make bench``. The project's four-state reset
       check was not rerun.
   * - Noise that lasts beyond the word after the sigdet rise could still
       hold a comma pattern.
     - minor (open point)
     - Not fixed. The realignment rule counts idles from the rise, and a
       SerDes that raises rx_sigdet more than a word before the noise ends
       is outside it.
     - not tested

Review of release 1.1
=====================

Release 1.1 makes two changes in each lane. The elastic buffer counts an
underflow slip only when the last entry read was a good group, and the
aligner takes a comma only while the synchronized rx_sigdet is high and not
in the two cycles after its rise. We worked the cases below through the
change with the specification's cycle tables (Underflow between bursts and
Signal detect in release 1.1). No reviewer without a part in the change has
reviewed it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Release 1.0 with rx_lock held high over a guard time of noise. The
       aligner writes four errored groups and loses sync, the buffer runs
       empty 3 to 12 core cycles later with lane_up high, and a slip is
       counted at every burst end and at every false sync on the noise.
     - serious
     - Fixed in 1.1. An empty buffer behind an errored group returns to
       IDLE without a slip. The last entry before any sync loss is the
       fourth errored group, and the parser has closed any open frame on
       the first one.
     - ``test=lock_held`` (fails on 1.0, passes on 1.1), the 1.1 unit
       bench's long gap behind four errored groups, both in ``make
       eco1-bench``
   * - Release 1.0, or 1.1 with the slip change alone, with rx_lock high
       and rx_sigdet low. The hunting aligner takes a comma pattern in the
       noise, decodes /S/ from it, and the parser counts crc8_err. One guard
       time of 100,000 random groups a lane gave 44 to 49 per port on 1.0
       (``+inject=random_noise +dark=100000``, Verilator).
     - serious
     - Fixed in 1.1. No comma is taken while the synchronized rx_sigdet is
       low.
     - ``test=lock_held``, whose guard times of 40 groups or more read
       counters 0 to 9 of their port around a false start on the dark
       line. Release 1.0 fails there. The random probe counts none on 1.1.
   * - Noise while rx_sigdet is still high, or up to two rx_clk cycles
       after it falls. The aligner can take a false sync, and each /S/
       decoded counts one crc8_err. A repeating noise pattern read at the
       false offset can decode as valid groups, so the sync was seen to
       last into the dark time and count a preamble error there (ports 0
       and 3, first version of the late ends in ``test=lock_held``).
     - minor
     - None in 1.1. Dropping sync when rx_sigdet falls would be a further
       RTL change. No slip is counted and no frame is lost. The
       integration notes ask that rx_sigdet falls as soon as the light
       goes.
     - the late ends of ``test=lock_held`` (up to two preamble errors
       allowed for each, dark time not checked). With ``+late=50000``
       1.1 counts 42 to 45 a port and no slip.
   * - A real underflow (write clock slower than the read clock) directly
       behind an errored group.
     - minor
     - None. The slip is not counted in 1.1, but the errored group has
       already closed the open frame, so no frame outcome changes.
     - not tested as such. ``make test-lane`` checks that an underflow
       behind good groups is still counted once.
   * - rx_lock falls with the burst at a seen fill of 1, with the pointer
       synchronizer taking two edges and the lane_up synchronizer three.
       The buffer is seen empty with lane_up still high, behind a good
       group.
     - minor
     - None. Both releases count a slip. A steady burst keeps the seen
       fill at 5 to 7.
     - not tested
   * - A sigdet rise while the aligner is in SYNC, followed by more than
       about four groups without a comma. Writes stop behind a possibly
       good group and the buffer runs empty with lane_up high.
     - minor
     - None. The interface requires idles from the sigdet rise, which
       bring a comma every second group, so writes stop for 2 to 3 groups
       against a seen fill of 5 to 7. Both releases behave alike.
     - ``test=lock_held`` (guard times of 1 to 3 groups), not tested
       beyond the rule
   * - The elastic buffer unit bench took bit 9 of each entry from a
       running count, so half its entries looked errored and 1.1 would
       have hidden some of its slips.
     - minor
     - Fixed in the bench. Its entries keep code_err clear, and an
       underflow inside a burst must count exactly one slip.
     - ``make test-lane`` at depths 12, 16 and 32, on both releases
   * - The lane unit bench expected two bursts when the lane left reset
       before the sigdet rise was seen, which 1.1 no longer writes.
     - minor
     - The 1.1 tree's bench expects one burst.
     - ``make eco1-bench`` (tb_lane_rx on the 1.1 tree)
   * - The 1.0 documents said that one slip is counted per burst. Release
       1.0 counts one at every false sync on the noise as well.
     - minor
     - Wording, corrected in the interface and integration notes.
     - ``test=lock_held`` on 1.0 in ``make eco1-bench`` (3 to 27 slips a
       port over 10 burst ends in the simulator, 4 to 30 in Verilator)

Review of release 1.2
=====================

Release 1.2 adds the scan capture mode to the timing sign-off and balances
scan_clk between the domains by an ECO on the routed 1.1 layout. Before the
ECO stage was written in its final form, its plan (the capture constraints,
the measurement of run capture-1, the fix and its bound, the ECO stage and
the sign-off configuration) was reviewed against the requirements by a
reviewer who had no part in it and was given only the requirements and the
plan with its figures. A first trial of the ECO, with buffers on lane 0,
lane 3 and hclk, had been run. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The planned hclk buffers. The AHB pins' hold into hclk is +0.093 ns
       at the fast corner in capture and shift, and their budgets count
       from the mean arrival, which the buffers hardly move. Two buffers of
       about 40 ps take it to about +0.013 ns, below the +0.016 ns of 1.1,
       while they only help hclk-to-core, which was not the tightest pair.
       The trial with one buffer on hclk gave +0.028 ns on those pins in
       both modes.
     - serious
     - hclk is not moved. Its window in the specification (Test clock
       balance) has an upper edge from the AHB pins, and 1.1's hclk lies
       inside it.
     - runs capture-1 and eco-2 (hold by pair), ``make check-clocks``
       (hclk window), and the goal on capture hold at the fast corner
   * - The plan's bound, one gap of +/-0.03 ns at fast and +/-0.07 ns at
       slow for every domain. It left out the clock reconvergence credit
       (0.031 ns on lane 3's pointer), scaled the fast figure to the slow
       corner by a ratio that neither the uncertainty nor the library hold
       follows (recomputed at slow, lane 3 may be 0.21 ns early), and a
       bound on means does not bound hold between two leaves at the edges
       of their trees.
     - serious
     - Each domain now has a window for its mean gap, taken from the
       measured slack of its worst crossing and of its tester pins, one
       corner at a time, so the credit and each corner's delays are in it.
       A buffer at a mux moves the whole domain, so the window is exact for
       the only change that the ECO makes. The margin of 0.03 ns is also a
       goal on sign-off's capture hold at fast.
     - ``make check-clocks`` (fails on 1.1 for lane 3 at fast, in ``make
       check-clocks-balance-negative``), run eco-2
   * - signoff/ponrx_eco2.toml as planned included only the limits and the
       block settings, so release 1.1's extra benches (the random-start
       reset runs and lock_held) would not run on 1.2.
     - serious
     - The same extra bench entry is in the 1.2 configuration.
     - run signoff-4 (bench, coverage and mutants of ponrx_eco2)
   * - The reset pins are held by case analysis in both test modes and
       have no hold on their path in func, so their release against
       scan_clk is timed in no mode. The chip drives core_rst_n and the AHB
       fabric drives hrst_n, so the tester cannot hold them unless the
       chip's test logic does. rx_sigdet is not under the tester's control
       either.
     - serious
     - The integration notes (Test) give the pattern generator pin
       constraints: test_mode, core_rst_n and hrst_n at 1 in every shift
       and capture cycle, no reset pulses, and the first stage of each
       signal-detect synchronizer masked.
     - none in the block, since it is a constraint on the chip and the
       patterns
   * - The frozen list and goals were loose: the RTL does not change, so
       the logic can be kept, and nothing may be resized or removed.
     - minor
     - keep has logic, and goals hold cells_removed and cells_resized at
       0. Sign-off does not count the branch buffer as a clock-tree change,
       so nothing is excepted.
     - run eco-2 (frozen)
   * - The worst setup quoted for the test modes (+7.37 ns at slow) is the
       8.0 ns bound on rx_lock, not a register path.
     - minor
     - The run records say so.
     - runs capture-1 and eco-2
   * - Our own extraction reads lane 3's crossing 28 ps worse than
       sign-off's at the fast corner (+0.016 against +0.044 ns), from clock
       arrivals up to 20 ps apart on the scan_clk branches.
     - minor
     - None. The windows use our own figures, which are the more
       pessimistic here. The margin of 0.03 ns covers a difference of this
       size.
     - run capture-1
   * - The ECO stage times its six scenes in one session, which read
       capture hold at fast 33 ps better than the one-corner sessions
       (+0.049 against +0.016 ns on 1.1). A miss that small would not stop
       it.
     - minor
     - None in the stage. The own checks and sign-off time one corner a
       session.
     - ``make eco2-checks`` and sign-off of ponrx_eco2

Review of release 2.0
=====================

Release 2.0 lays out release 1.2's design again with chains balanced across
the domains, lockup latches, spare cells and the test clock balance built
by the tree stage. The plan (specification, Release 2.0 layout) was
reviewed against the requirements by a reviewer who had no part in it and
was given only the requirements, the plan and the sections of the
specification and integration notes that it builds on, with the sign-off
command's help. No flow script had been changed. The plan was then
revised, and the layout scripts were written from the revised plan. The
first five rows are cases that the work order had already settled; the
others are the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A spare flip-flop with its clock on a tie cell is an unclocked
       register to the timer, which fails sign-off's constraint check.
     - serious
     - Each spare flip-flop's clock pin is on the output of its region's
       root clock mux before the tree is built, and the tree builder hangs
       it on a leaf. Only D, SCD, SCE and RESET_B are tied.
     - sign-off of ponrx_r2 (constrained, clocks), floorplan check of 2.0
       (spare rule)
   * - The windows of the test clock balance come from the 1.1 layout's
       crossings, and 2.0 places every cell and builds every tree again.
     - serious
     - 2.0 derives its own windows from its own worst crossing of each
       domain pair and its tester pins, one corner a session, and the tree
       stage stops on capture hold, not on the old windows.
     - ``make balance-windows`` on the 2.0 database, the tree stage's
       capture check, ``make r2-checks``
   * - A chain that ends on a core flop at scan_out[4] misses func setup
       by about 4 ns at slow, because the functional constraints time
       scan_out[k] on its chain's domain.
     - serious
     - The core segment comes first, so chain k ends in scan_out[k]'s
       domain.
     - floorplan check of 2.0 (chain rule), sign-off of ponrx_r2 (slack)
   * - A synchronizer's first stage at the end of a segment drives a
       lockup latch, which breaks the synchronizer rule of sign-off's
       crossing check just as a first stage at a chain's end does.
     - serious
     - No synchronizer stage begins or ends a segment.
     - floorplan check of 2.0 (chain rule, seen failing on a doctored
       database), sign-off of ponrx_r2 (crossings)
   * - CI checks release 1.0's placement with the floorplan check, whose
       chain rules 2.0 breaks on purpose.
     - serious
     - The 2.0 rules are selected by a setting that only 2.0's build
       reads. Each is seen failing once on release 1.0's placement.
     - ``make r2-check-floorplan-negative``, CI
   * - The SCD checks of the kit's scan flops carry no condition on SCE, so
       in func every latch-to-SCD path is live on the other clock. From
       core_clk to hclk the nearest edges are 2 ns apart, and chain 4's
       junction would miss setup unless hclk's insertion were above about
       1.7 ns.
     - serious
     - The functional constraints bound every sg13g2_dllrq_1 with a
       maximum delay of one core period that ignores latency, and no hold,
       with the reason in the SDC. Releases 1.0 to 1.2 have no such cell,
       and their synthesized netlists came out byte-identical.
     - sign-off of ponrx_r2 (sdc, constrained, exceptions, slack)
   * - scan_in[k] would move onto core_clk flops with the core-first order.
     - none
     - None. The functional constraints hold scan_in at 0 by case
       analysis, so it is untimed there.
     - sign-off of ponrx_r2 (slack, clocks)
   * - One tie cell per spare group would drive 22 to 25 inputs, over the
       kit's fanout limit of 8.
     - serious
     - Three or four tielo cells per group, at most eight loads each, and
       one tiehi for the flip-flop's reset.
     - floorplan check of 2.0 (tie loads, seen failing on a one-tie group),
       sign-off of ponrx_r2 (electrical)
   * - The capture bound and the windows left out the typical corner,
       which sign-off times and which slow and fast do not bound.
     - minor
     - The windows, the tree stage's check and the own checks run at all
       three corners.
     - the tree stage's capture check, ``make r2-checks``
   * - Buffers on a domain's own branch can only make it later. A late
       hclk needs core_clk's branch moved, which moves every lane.
     - minor
     - The branch step searches the counts on all six branches against
       every corner at once, and stops if none fits.
     - the tree stage's log
   * - If hold repair ran before the branch buffers, it would put delay
       cells on the Gray pointers and elastic buffer paths, which also slow
       them in func.
     - minor
     - The branch buffers are set right after the tree, before any repair.
     - ``make check-gray`` on the 2.0 database
   * - A core segment could end on a flop behind a clock gate, and the
       latch would be a seventh load on a gate built for six.
     - minor
     - A core segment ends on a flop clocked straight from the core_clk
       root.
     - floorplan check of 2.0, sign-off of ponrx_r2 (clocks, electrical)
   * - Only first stages were kept off segment ends, and a first stage at
       a segment's start would take its scan input from another domain's
       latch.
     - minor
     - Every synchronizer has two stages. No stage of either kind begins or
       ends a segment.
     - floorplan check of 2.0
   * - "Root net" for a spare flip-flop's clock was ambiguous, and a
       core_clk fix in the lane band finds no core_clk spare register
       nearby.
     - minor
     - The clock mux output is named. The lane band's spare flip-flops
       stay on rx_clk as the plan has them, and the limit is listed.
     - floorplan check of 2.0 (spare clocks)
   * - Lane segments walked from their far end make the junction hops
       1.2 to 1.3 mm long.
     - minor
     - Each lane segment starts near its latch and ends towards the west
       pins.
     - the stitch report of 2.0
   * - core_clk's bound of 2.514 ns is a sign-off figure, not a tree-stage
       estimate.
     - minor
     - The tree stage reports the estimate and stops above the bound, and
       the routed stage measures it again on the extracted wires.
     - the tree stage's log, sign-off of ponrx_r2 (clock_latency_ns)
   * - The group count, the latch entry for the logic check, the spare
       flip-flops in the chain check and the documents that the new chains
       change.
     - minor
     - The count is the layout's, the five latches have an allow entry,
       spares are left out of the chain count, and the documents are
       updated.
     - floorplan check of 2.0, sign-off of ponrx_r2 (logic)

Review of release 2.1
=====================

Release 2.1 makes the aligner leave SYNC when signal detect falls, as a
metal-only fix on release 2.0's layout (specification, Signal detect in
release 2.1 and Release 2.1 layout). The plan was reviewed against the
requirements by a reviewer who had no part in it and was given the
requirements, the plan, the sections of the specification and the RTL that
it builds on, and the counter table of the interface. The reviewer worked
the cases by hand and simulated one on a scratch copy of the lane. No patch
had been written. The plan was then revised, and the patches and the layout
script were written from the revised plan. The first five rows are cases
that the work order had already settled; the others are the review's
findings.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Groups decoded or waiting to be written when the synchronizer shows
       the fall hold post-fall noise. Marking only the group selected then
       lets a noise /S/ count crc8_err or a noise /T/ close a frame as
       fcs_err or runt, about once per few thousand burst ends.
     - serious
     - The groups in decode and in the write register are both written with
       code_err set, and nothing after them (the rule of the plan).
     - the lane bench's fall case at every offset, both fall places and
       both resolutions; ``test=lock_held`` with every dark time checked
   * - A new register for the mark would fail register-by-register
       equivalence if built from gates, and a spare sdfrbp_1 has RESET_B on
       a fixed tie and sits outside every chain.
     - serious
     - The change uses only existing registers (``hunt``, ``group_valid``,
       the write register and the synchronizer's second stage), and no
       spare flip-flop is used.
     - sign-off of ponrx_eco3 (equiv, rtl)
   * - Moving the scan_out[3] route off lane 3's Gray pointer bit 4 with a
       spare buffer would recover under 0.1 ns of a 0.186 ns skew that is
       inside its 1.0 ns bound.
     - minor
     - Not done; it stays a known limit.
     - ``make check-gray`` on 2.1
   * - A gate at a spare costs about 0.5 ns at slow with its two wires, two
       gates about 0.65 ns.
     - minor
     - The slack was read on 2.0's routed database before any choice: at
       least 3.49 ns at the state flops' D pins and 3.87 ns at the error
       bit's, so every lane meets timing in metal alone.
     - the slack reading of run eco-3, the ECO stage's timing
   * - make rebuilds 2.0 before the fix, so the frozen check would compare
       against a rebuilt layout.
     - minor
     - ``make eco3`` stops unless the rebuilt 2.0 DEF's COMPONENTS section,
       fill included, has the digest of the released 2.0 (run signoff-5),
       recorded in the repository.
     - ``make eco3-start-check``, ``make eco3-start-check-negative``
   * - rx_sigdet low for about one cycle shows at the second stage for one
       cycle or not at all. With one, ``sigdet_age[1]`` looks past the low
       and a comma in a dark word is taken in the rise cycle; simulated at
       offset 0, a K28.1 with burst_start is written from noise and the
       first real comma is the seventh idle (limit six). Release 1.1
       behaves the same.
     - minor
     - The integration notes require rx_sigdet to stay low for at least
       three rx_clk cycles once it falls, and the specification states the
       case. Adding ``sigdet_age[0]`` to the comma condition would take one
       more spare a lane; it was not done, since a shorter pulse can be
       missed by the synchronizer altogether.
     - the lane bench's fall case (three-cycle lows); the shorter pulse is
       a known limit
   * - X OR NOT sigdet_sync has no single spare cell with its other inputs
       on tie-low cells. nand3b_1 for both marks takes the second stage
       from 4 (lane 1: 5) to 9 or 10 loads, over the fanout limit of 8.
     - minor
     - An inverter makes ``sigdet_low`` for both marks: an or2_1 for the
       output mark and a nor2_1 with the group's second inverter for the
       decode mark. Five spares a lane; the second stage gains two loads.
     - sign-off of ponrx_eco3 (electrical), the ECO stage's report
   * - A preamble open at the fall still counts one crc8_err, and a burst
       shorter than EB_DEPTH/2 entries waits in IDLE, so the count comes at
       the next burst or, if rx_lock falls in the guard time, in the dark
       time by the drain.
     - minor
     - Both cases are in the specification's table. The bench's model
       allows one preamble error for the noise ahead of each late fall;
       ``test=lock_held`` drops rx_lock only after its dark-time reading.
     - ``test=lock_held``
   * - With rx_lock falling with rx_sigdet or within about three cycles
       after it, the lane reset stops the writes behind a good group, so
       "the last entry written is errored" does not hold and release 1.1's
       slip at a seen fill of 1 remains.
     - minor
     - The sentence is limited to rx_lock held high, and the rx_lock table
       of release 1.1 applies otherwise.
     - ``make test-lane`` (long gap behind good groups)

The review also worked these cases through the plan and found them to
hold: both cycle tables for both resolutions, both fall places and offsets
0 and 1 to 9; lows of two and three cycles at the second stage; a fall just
after a rise and a fall while hunting; bursts of one and two entries; a
frame open at the fall and a /T/ in the last three groups (code_err once);
/S/ and /T/ decoded from noise behind the fall; the read side with rx_lock
held at seen fills 1 to 9 for depths 12, 16 and 32; rx_lock falling before
rx_sigdet or four or more cycles after it; lane reset; STATUS.in_sync;
realignment after a normal rise; the shared D net of ``hunt`` and
``group_valid`` in all four lanes; and setup slack. It did not compute hold
after the change, which the ECO stage times in all three modes.

Review of release 3.0
=====================

Release 3.0 adds 78 clock gates to release 2.1's design and lays it out
again (specification, Release 3.0 power). The plan, with the power
breakdown of run r3-1, was reviewed by a reviewer who had no part in it
and was given the requirements, the original plan, the plan's sections of
the specification, the breakdown and its data, release 2.1's RTL and the
cell Liberty. The reviewer recomputed the estimates from the sign-off
report, read each gate's enable against the RTL and ran the twelve runs of
the sign-off bench on release 2.1's RTL and on seven modified copies of
it, each with one register group loading as a cut with its enable held
high or misplaced. The plan was then revised and the patch written from
it. The first five rows are cases that the work order had already
settled; the others are the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - About 3,000 free-running flip-flops load under an enable, about
       5 mW at their clock pins and up to 3 mW on their leaf nets, so the
       rest of 6.7 mW must come from the tree, the hold buffers and 2.0's
       rise.
     - serious
     - The breakdown came first (run r3-1). In the sign-off report a
       free-running flip-flop reads 5.1 uW, because it counts both internal
       power groups of the clock pin, so 2,455 flip-flops give about
       13.5 mW there (about 7 mW on the Liberty's matching condition
       alone). The hold buffers draw 0.06 mW, so there is nothing to take
       from them. 2.0's rise is its tree's second level, which the 3.0 tree
       stage judges.
     - power of ponrx_r3's sign-off run, and the breakdown on its netlist
   * - A mutant holding a new gate's enable high, where the register keeps
       its inner enable, changes no output, and its proof may not finish at
       this size.
     - serious
     - A register behind a new gate loads only through it and its next
       value uses no term of the gate's enable.
     - the RTL patch; the sign-off mutants of ponrx_r3
   * - sg13g2_slgcp_1 with six flip-flops and 5 to 10 fF of wire reaches
       152 to 184 ps at the slow corner.
     - serious
     - A new gate drives one buffer or at most four flip-flops (four with
       10 fF reach about 148 ps, against the 150 ps limit), and every gate
       of 3.0 drives one buffer. The 3.0 clock
       check reads every gate output at each corner and mode and holds it
       to 150 ps at the typical corner, where sign-off holds the registers'
       clock pins to it. At slow, three gate outputs read 0.150 to
       0.203 ns, two of them release 2.1's gates (run r3-4), and stay open.
     - the tree stage's gate check; the 3.0 clock check
   * - The tree stage's insertion bound is 1.2's 2.493 ns while a gate adds
       0.22 to 0.34 ns at slow.
     - minor
     - 3.0's bound is 2.7 ns less the flow-to-check difference (42 ps, run
       clock-1) and 0.1 ns of margin, 2.558 ns. The difference is measured
       again on the 3.0 tree.
     - the tree stage's stop check; the 3.0 clock check
   * - Gating hclk's bus registers takes test-mode hold at the AHB pins
       below zero.
     - minor
     - The register bridge stays ungated, and no cut register captures a
       port. The gated registers that drive the stream outputs had at least
       1.6 ns of output setup at slow in release 2.1, which covers a gate's
       0.34 ns.
     - capture and shift timing of ponrx_r3
   * - Counting register names by prefix put 312 flip-flops in the closing
       frame fields. ``closing_header``, ``closing_granted`` and
       ``closing`` also change at header push, grant and close done. Gated
       on the frame end alone, every port stops (all twelve runs failed on
       such a copy).
     - serious
     - Exactly nine fields are gated, 77 flip-flops a port (308).
     - the 2.1-against-3.0 output comparison
   * - The enables of the SRAM read registers, the search stage and the
       header word can be held high without changing any output, because
       the macro output changes only on a read, the search results are read
       only in the next state and the collected bank is reserved. Each such
       copy passed all twelve runs.
     - serious
     - The same holds for the enables of these registers in release 2.1, so
       the gates add no new case. They stay, for about 3.1 mW. A mutant of
       these enables is expected to survive or to be replaced as proved
       equivalent.
     - ``make r3-gate-mutants``: the four stuck-at-1 cases survive, every
       other stuck enable is caught
   * - With the closing frame fields' enable held high, the fields follow
       the open frame. This shows only when the next frame starts before
       the previous one's close is done, about 20 cycles, which no run of
       the bench reaches.
     - minor
     - A directed case that keeps a close waiting across the next start, in
       a new bench beside the sign-off bench. In the four-state simulator
       the workload run catches the same change too (a frame's last four
       bytes), where the review's copy had passed all twelve runs.
     - the close bench (``make r3-close-bench``, and its negative run with
       the end gate stuck open); ``make r3-gate-mutants``
   * - The plan gave 0.02 pJ an edge for the clock pin, where the Liberty
       gives 0.0105 pJ for the matching condition. The sign-off report
       adds the unconditioned group too.
     - serious
     - The estimates are derived from each register's own power in the
       report, and the plan says which terms they are in.
     - the specification's table
   * - The leaf tree figure (9.66 mW over about 6,400 sinks) does not
       reproduce. The leaf buffers are 1,226 cells with 7.83 mW for 5,606
       sinks, and 528 of the cut flip-flops are on the rx clocks.
     - minor
     - 1.40 uW a sink, and about 1,930 core_clk sinks move behind gates.
     - the specification's table
   * - The slot bound of the elastic buffer ignores clock latency, and the
       slots now take their clock a gate and a buffer after the Gray
       pointer's. rx_clk's insertion and skew were not bounded in the plan.
     - minor
     - The margin of more than one core_clk cycle covers it. The clock
       check reads the slots' clock against the pointer's per lane, with
       rx_clk's insertion and skew.
     - the 3.0 clock check
   * - The 42 ps flow-to-check difference comes from release 2.0 and grows
       with the new gates' pin capacitance ranges.
     - minor
     - Measured again on the 3.0 tree.
     - the 3.0 clock check against the tree stage's reading
   * - "Every SRAM access is used" is wrong for the link table: every
       dequeue reads a link, used only when the queue holds more frames
       (166 of 257 in the workload).
     - minor
     - The sentence is corrected. The macro draws 0.24 mW in all, so
       nothing is gated for it.
     - a probe in the workload run of the review

Review of release 4.0
=====================

Release 4.0 lays out release 3.0's design again in the next chip's smaller
slot, with a die of at most 2,720,000 um2 (specification, Release 4.0
outline). The review had no part in the plan and worked from the
requirements, the plan with its settings, floorplan script, floorplan
rules, constraints and sign-off configuration, the breakdown of 3.0's
routed layout (run r4-1) and the kit's LEF and Liberty. It recomputed the
die, core, bands, gaps, pin windows and spare grid from sites and rows,
counted the nets that cross each gap in 3.0's routed DEF by where their
pins sit, read the clock cells' transition tables at slow and typical and
the clock pin slews of run r4-5's routed database at both corners, and ran
4.0's floorplan check on 3.0's placed DEF and the kept-verdicts check on
the plan's tree. The die (2,719,734 um2 at aspect 3.02), the band heights,
the gaps of 246.56 and 246.40 um, the pin windows, the 96 spare groups, the
densities of the lane band (70.0%) and spine (70.8%) with 3.0's cells, the
insertion bound of 2.558 ns and the power margin of 1.01 mW hold. The first
seven rows are cases that the work order had already settled, and the
others are the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - On a core that fits the slot (about 1.707 mm2 outside the macros),
       3.0's cells sit at about 65% placed and 71% routed, more once the
       halos and pin bands are taken off. The floorplan check's window of
       52% within 5 points and the placement density of 0.60 would stop
       the first placement, and 3.0 at 58% already had 321 gcell edges
       over their adjusted capacity (run r3-3).
     - serious
     - The 52% stays with releases 1.0 to 3.0. 4.0 holds its placed
       figure to 66% within 5 points and places at a target density of
       0.76. Congestion is read on the first global route before the
       outline is fixed.
     - 4.0's floorplan check and its negative run on 3.0's placed DEF
       (53.6%); the density in 4.0's settings; the first global route of
       run r4-5a (826 gcell edges over their adjusted capacity by 1,428
       tracks, all with free tracks) and the clean detailed routes of
       runs r4-5a to r4-7
   * - A core of 2.84 x 0.93 mm rounds up to whole sites and rows and,
       with the margins, to a die of 2,735,438 um2, over the goal.
     - serious
     - The goal holds after rounding. 5,930 sites by 245 rows give a core
       of 2846.40 x 926.10 um and a die of 2866.56 x 948.78 um
       (2,719,734 um2, aspect 3.02).
     - the die area rule of 4.0's floorplan check; the die_area_um2 goal
       of ponrx_r4
   * - Keeping 1.0 to 2.1's verdicts because their DEFs are identical lets
       a stale pass stand when a shared constraint, configuration, source
       or the sign-off version changes.
     - serious
     - make signoff stops unless every file that the sign-off command
       reads for 1.0 to 2.1, their pending and record rows and the
       sign-off version are those of run signoff-7. make signoff-all runs
       the command on all seven.
     - ``make kept-verdicts`` (signoff/scripts/input_digests.py against
       signoff/kept_verdicts.sha256) and its negative runs (a functional
       SDC with a clock transition limit, an unknown key, a missing DEF)
   * - Figures taken from other layouts: 3.0 has 2.077 mm2 outside the
       macros and a spine of 418.68 um, and 9,831 repair buffers is 2.1's
       count.
     - minor
     - Taken from 3.0's routed layout: 9,777 repair buffers (setup 8,096,
       fanout 1,439, slew 237, capacitance 5).
     - the breakdown of run r4-1 (``make r4-breakdown``)
   * - The 2% power margin is about 1 mW, less than a tree's buffer choice
       has moved power before (2.0's cost 1.82 mW).
     - minor
     - The goal is 53.3 mW, 3.0's 52.29 mW plus 2%, and the plan no longer
       says that none of 3.0's saving is given back. The tree stage's
       estimate is read against 3.0's at the same stage before routing.
     - ``make r4-power``: 49.18 mW after 4.0's tree against 3.0's 50.45
       mW (runs r4-7 and r3-3); the power_mw goal of ponrx_r4
   * - The inherited bench fault may never reduce to a small case, or may
       be the design's.
     - minor
     - The search is time-boxed. A small case outside the design is kept
       in a run record, a cause in the design is fixed by a patch for 4.0
       with the port traces compared again, and otherwise 4.0 goes on
       with tool rows of its own.
     - the two-hour reduction of run r4-2 (tests/cases/missed_edge)
   * - Area cuts in the shared synthesis or tie scripts would change the
       older releases' DEFs.
     - minor
     - Every 4.0 change is in files of its own, and tie sharing and spares
       are settings read only by 4.0's build.
     - flow/r4/, signoff/ponrx_r4.toml, signoff/ponrx_r4_block.toml and
       sdc/ponrx_r4_clock_transition.sdc; ``make kept-verdicts``
   * - The specification is among the files that the sign-off command
       reads for every configuration (each design.json names it), and the
       4.0 outline is a new section of it. With the plan in the tree,
       ``make kept-verdicts`` reports the specification as changed for all
       five kept configurations, so make signoff stops at its first step,
       and every later edit of the specification does the same.
     - serious
     - The specification is left out of the digests. The command's own
       record of what it read (the inputs of report.json in runs r3-4 and
       signoff-7) does not list it, so it names the document without its
       content deciding a verdict. The list was written again from the
       working tree, and the only rows that changed were the
       specification's. The list writer still reads the working tree, so
       a later rewrite needs the same comparison.
     - ``make kept-verdicts``, which passes with the specification left
       out; that the command does not read it rests on its input record
       only
   * - ``make r4-check-floorplan-negative`` wants 3.0's placed DEF to miss
       the die area, aspect range and utilization rules. 3.0's core is
       3000.96 x 1001.70 um, aspect 3.00, inside 2.8 to 3.2, so only the
       die area (3,094,775 um2) and utilization (53.6%) miss, the negative
       run fails and make r4 stops. The aspect rule has no input on which
       it is seen to fail.
     - serious
     - The negative run expects the die area and utilization misses from
       3.0's DEF, and a second run narrows the aspect range to 3.1 to 3.2,
       where 3.0's aspect must miss.
     - ``make r4-check-floorplan-negative``, which passes
   * - The gaps of row S are budgeted on raw tracks (1,180 nets in 1,026
       tracks a layer, 58%). The global router gives Metal2 35% and Metal4
       85% of their tracks (the flow's layer adjustments), so a 246.5 um
       gap offers about 616 vertical tracks. 3.0's 1,180 crossing nets take
       96% of the two gaps' 1,231, and the west gap's 626 (run r4-1) are
       over its 616. Of these nets, 259 (west) and 309 (east) have pins on
       both sides of the row and must cross it in any placement. The rest
       have pins in the gap or on one side only, and scaled to the
       narrower gap they leave the west gap at about 87%, against 77% in
       3.0.
     - minor
     - The router has raw tracks left under the adjustments, and 3.0's
       overflow routed clean. The plan states the gap budget on adjusted
       tracks and reads the first global route's overflow gap by gap. If
       row S overflows, cells are kept out of its gaps or Metal2's
       adjustment is lowered over the gaps alone.
     - the first global route (run r4-5a), whose edges over the adjusted
       capacity all had free tracks, and the clean detailed routes of
       runs r4-5a to r4-7; 4.0's routed gaps carry 629 and 520 nets across
       row S (run r4-7)
   * - The clock transition limit is 150 ps at typical carried to slow by
       the cells' ratio (rise 1.53 to 1.55 near 150 ps, fall 1.60 to
       1.65). Sign-off's 150 ps applies at registers' clock pins, where
       that ratio holds (1.50 to 1.66 in run r4-5), but the limit binds on
       the long nets of the upper levels. There wire resistance is the
       same at both corners and capacitance differs by 1.12, and in run
       r4-5 the worst buffer inputs read 0.245 to 0.325 ns at slow and
       0.197 to 0.266 ns at typical, a ratio of 1.20 to 1.34. At such a
       pin 0.220 ns at slow stands for about 165 to 185 ps at typical, so
       the 11 ps under 231 ps are no room for the wires, and the limit is
       looser there than sign-off's figure would be.
     - minor
     - No sign-off figure moves, because register clock pins read at most
       0.117 ns at typical in run r4-5. The derivation keeps 0.220 ns
       from the cells' ratio as a bound on the tree, and the
       specification now says that at upper-level pins it stands for 165
       to 185 ps at typical and that sign-off's figure holds register
       pins only.
     - 4.0's clock transition check, every pin at each corner and mode;
       sign-off's clock slew at register pins
   * - Three of 3.0's figures in the plan differ from its layout. Row S
       starts at 211.68 um, so the lane band is 200.34 um and 573,085 um2
       lies outside the link table (58.4% of it held by cells), not 201.60
       um and 577,000 um2. The REPORT group spans 286.08 um (1930.08 to
       2216.16 um), not 303.7 um. The die is 3,094,775 um2, not 3,094,786.
     - minor
     - The plan takes the measured figures. None changes a conclusion, as
       the lane band stays at the spine's density and the REPORT group is
       still spread.
     - the breakdown of run r4-1; 3.0's floorplan DEF; die_area_um2 of
       run signoff-7

Known limits
============

These limits were found while the units were built and tested, by their
benches or by working through cases. They stay open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Outcome
     - Covered by
   * - Release 1.0 only: rx_lock stays high for more than about EB_DEPTH/2
       cycles after a burst while the aligner hunts on noise.
     - An underflow slip is counted at every burst end and at every false
       sync on the noise. No frame is affected. The integration notes
       require rx_lock to fall with the burst's end. Release 1.1 lifts the
       limit.
     - ``test=lock_held`` fails on 1.0 (``make eco1-bench``)
   * - One port with 1,518-byte frames and three with 64-byte frames over
       several rounds, or a port whose only frame still has its header in the
       write-behind buffer.
     - The pool can reach the yield level, and the drain falls slightly
       below 1.0 beat per cycle.
     - no directed case. The drain case of ``make test-queue`` uses random
       frame lengths on every port.
   * - A second frame end on a port while its previous frame is still
       closing.
     - That frame would be lost, since each port has one closing slot.
     - assertion in ``make test-queue``, never fired
   * - The timestamp margin of 4.2 ns against the rx_clk and core_clk
       insertion difference.
     - Unknown until the clock trees are built.
     - ``make check-timestamp`` with ideal clocks only
