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

With four ports backlogged by 64-byte frames, 359 beats left in 481
cycles: 0.746 beat per cycle, against the specification's 1.0. The
workload's mix of lengths still measures 1.000, which is the locked
figure. The output keeps two prefetched frames, and each needs its
context, header and link reads, about ten cycles, so eight-beat frames
leave a gap of two to three cycles each. The figure stands in
signoff/pending as ``short_drain_beats_per_cycle``.
