bench-1: mutants and the drain of short frames
==============================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. With the first bench it caught 25 of 30 (83.3%, the bar is
85%) and 16 of 20 (80%, the bar is 70%). The bench then gained three
directed cases and now catches 26 of 30 (86.7%) and 16 of 20, with all
twelve runs passing in 9.1 s of simulation
(``signoff run signoff/ponrx.toml --only mutants -j 4``).

Added cases
-----------

* test=phase re-hunts lane 2 between frames with lock held (six to eight
  invalid code groups), then loses four write cycles, which at depth 12
  must cost no slip, and wins them back. A wrong read decision at a burst
  start then shows as 2 to 8 slips on port 2. This catches the mutant that
  inverts the read state of lane 2's buffer.
* test=workload sends 24 frames a lane at the shortest legal gap (three
  idles after /T/ /R/) and checks every stamp.
* test=workload drains four ports backlogged with 64-byte frames on two
  LLIDs each and prints ``FIGURE short_drain_beats_per_cycle``.

Survivors
---------

Each survivor was tried against the bench with the mutant switched on
alone. None changes an output under a legal input sequence, for these
reasons:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no test at the ports shows it
   * - output arbiter, port_busy never reset
     - It reloads from the non-empty bits on every edge, also in reset,
       and those bits are reset, so it is 0 from the first edge of any
       core reset of the minimum 16 cycles.
   * - REPORT extractor, word_count of port 1 never reset
     - It matters only with capture, which is reset and set only at a
       frame start, which also clears word_count.
   * - time base, time_reg never reset
     - It reloads mpcp_time every cycle. No /S/ can be read in the first
       two cycles after a reset, since the lanes hunt and the buffer fills
       to half first.
   * - output arbiter, link_wait_pick[1] stuck at 1
     - It loads pick_next only at the end of a pick, which always comes
       after the later of header and link, and the link never arrives
       before the header.
   * - output arbiter, bit 1 of group_all_first stuck at 0
     - The wrong index is always below the lowest non-empty one, so the
       pick aborts and the retry finds the right LLID. In the short-frame
       drain all 48 frames left in the same cycles with and without it.
   * - ingress, open_stamp of port 2 loaded while no frame starts
     - It differs only if a frame's stamp changed between its start and
       end at the queue, which needs the next /S/ before that end. It
       passed with the gap cut to one idle, below the legal minimum.
   * - write buffer, lowest free slot search; ingress, closing_stamp of
       port 0
     - Reasoned, not proved. The first needs 31 of the 32 pool words in
       use, and the yield keeps the bank being read under 28 words while
       other banks drain at once. The second needs the header held back
       eight cycles or more, which happens only with the pool full. A
       stress run of back-to-back 1,518-byte frames on all lanes at the
       shortest gap did not reach either.

The short-frame drain
---------------------

With four ports backlogged by 64-byte frames, 359 beats left in 481 cycles
(0.746 beat per cycle) against the specification's 1.0. The workload's mix
of lengths measured 1.000, which is the locked figure. The
output prefetched one frame at a time into two descriptor slots. Each pick
took about eleven serial cycles (port choice, LLID search, context read,
header and link reads), so eight-beat frames left a gap of two to three
cycles each.

We split the prefetch into a search stage and a collect stage, so the next
pick searches while the previous one waits for its header and link. The
header is now read in the cycle the head cell returns from the context, and
the header and link go into the descriptor as they arrive, which gives one
finished pick every six cycles. The ready FIFO grew from two descriptors to
three. With two, the unit bench's 64-byte case with the four lanes ending
frames together still measured 0.9948, because every port then waits for
its header to leave the write-behind buffer.

The workload run now fails when the short-frame figure is below 1.0. Built
with the output arbiter from before the change, it ends with::

    FIGURE short_drain_beats_per_cycle 0.746
    BENCH FAIL short frame drain of 359 transfers in 481 cycles is below one beat per cycle (1 errors)

The workload run (``signoff run signoff/ponrx.toml --only design,bench -j 4``)
prints::

    short frame drain window 359 cycles, 359 transfers
    FIGURE short_drain_beats_per_cycle 1.000
    BENCH PASS

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - short_drain_beats_per_cycle, bench run test=workload
     - 0.746
     - 1.000
   * - drain_beats_per_cycle, bench run test=workload
     - 1.000
     - 1.000
   * - 64-byte drain in ``make test-queue``, six runs
     - not measured
     - 1.0000
   * - Yield cycles, single port with two 1,518-byte frames
     - 7
     - 9
   * - Queue manager cells in ``make synth-queue``
     - 26,687
     - 27,378
   * - Queue manager registers
     - 6,745
     - 6,839
   * - Worst setup slack in ``make synth-queue``
     - 0.89 ns
     - 0.88 ns

The worst path is still an SRAM read into its wrapper register, and hold
without the flow's SRAM delay cells stays at -0.68 ns. Paths that start in
the output arbiter keep at least 2.5 ns of slack. The single-port case still
loses nothing, with a pool peak of 28 of 32 words.

The mutant check was run again on the new RTL
(``signoff run signoff/ponrx.toml --only mutants -j 4``). It catches 26 of
30 (86.7%) and 17 of 20 in control logic (85%). The draw moved with the
edits, so the link-wait mutant of the survivors table is no longer drawn,
and the other survivors are the same. Coverage, gate-level simulation and
the layout flow were not run on this change. The short-frame row was
removed from signoff/pending.
