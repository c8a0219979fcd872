bench-3: the lane lock release at one edge, and two queue survivors
===================================================================

Run bench-2 left three drawn mutants with no test at the ports. This run
adds a test for the lane reset synchronizer mutant and shows why the two
queue manager mutants are out of reach of any test. The RTL and the draw
are unchanged.

Lane 1 lock reset released one edge early
-----------------------------------------

Mutant 10 drops the reset of ``g_lane[1].u_rx_lane_rst_sync.stage1``, so
stage1 stays 1 while lock is low and lane 1 leaves the lock reset one
rx_clk edge after lock rises instead of two. Every earlier run raised lock
with signal detect or soon after it, and then the aligner takes no comma
until two cycles after the synchronized sigdet rise, which comes later than
either release. A lane that finds a comma one edge sooner centres its
buffer on the earlier group, and as we read the buffer it then reads /S/ in
the same core cycle, so the frame and its stamp do not move.

The release shows when lock rises alone, with signal detect already high,
close to the end of the idles ahead of a frame. With lock raised after edge
X the lane runs from edge X + 3, and the first comma it can select is the
one in the word captured at edge X + 1, because a group is selected two
edges after its word is captured (specification, Resets and Lane front end).
The interface document has the first frame taken be the one whose /S/
follows the comma. The new sweep in the reset_lane run keeps the lane
sending while lock is low, queues one 64-byte frame behind three idle pairs,
and raises lock a given number of edges (the lead) before the edge that
captures the last comma ahead of /S/. Each lane runs 12 trials with leads
of -1, 0, 1 and 2. The frame must leave for a lead of 1 or 2, and must
vanish uncounted for -1 and 0, since its preamble holds no comma. The bench
also fails if /S/ or the lock rise misses its planned edge.

The bench built with sign-off's mutated netlist, run with
``+test=reset_lane +signoff_mutant=10``, fails on the three trials at lead
0 of lane 1::

    ERROR at cycle 12083: stream frame on port 1 LLID 7388 of 64 bytes matches no expected frame
    ERROR at cycle 15560: entry 136 counted 28 frames committed, expected 25
    BENCH FAIL stream frame on port 1 LLID 7388 of 64 bytes matches no expected frame (5 errors)

The same binary without a mutant, and the bench built on the RTL, pass. A
copy of the RTL with the mutant applied by ``tests/mutants/apply.py
lane_rst_stage1`` fails the run with the same lines. Mutants 20 and 99 pass
the run, as every other run.

Twelve runs at most
-------------------

The lock-at-once sweep passes since run realign-1, but sign-off's design
check refuses a thirteenth run (``fail bench/runs: 13 runs (at most 12)``).
The reset_lane run therefore runs that sweep as well, after its sweep with
lock at its latest, and design.json keeps its twelve runs. ``make bench``
still runs lock_at_once alone. reset_lane grows from 10,965 to 15,890 core
cycles.

Queue manager survivors
-----------------------

Mutant 20 inverts ``pool_free_next[0]`` in the write-behind buffer's lowest
free word search. While word 0 is free the search skips it, and once word 0
is in use the search returns 0 whether it is free or not. The pool therefore
differs only after words 1 to 31 have all been in use at once, and only
then is word 0 written over while it is still full. Mutant 99 keeps loading
port 0's closing stamp from the open stamp in every cycle except that of
pk_end. A good frame's header then takes the next frame's stamp only when
it waits for staging space until two cycles after the next pk_start, which
is at least ten cycles after pk_end, and staging of one port stays full
that long only while the pool has no free word.

Both need a pool that is full, or nearly so, and we think none can be
reached from the pins. Each port writes only its own bank, the staging
moves at most one word per cycle into the pool, and the pool drains one word
per cycle into any bank with words that neither the stream nor a header read
is using. The pool can therefore grow only in cycles in which every word
it holds belongs to a busy bank. The stream's bank yields once it holds 28
words, and a header read keeps its bank for one cycle per pick, so the pool
stops near 28 words plus the few of the other banks that wait one or two
cycles. The stress runs of bench-2 peaked at 28 words. This argument is
reasoning and has not been proved. A proof needs the write-behind buffer
with the output arbiter's stream and header reads, which we did not try.
Mutants 20 and 99 stay survivors.

Results
-------

``signoff run signoff/ponrx.toml --only design,bench,mutants,coverage -j 4``
was run at 5bf4ef0 before the change (output folder so-0) and at 60ab467 after
it (so-1).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - mutants caught, all
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - mutants caught, control
     - 17 of 20 (85.0%)
     - 17 of 20 (85.0%)
   * - coverage, lines and branches, all runs
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - coverage, lines and branches, design.json runs alone
     - 99.6%, 99.5%
     - 99.6%, 99.3%
   * - sign-off bench check, with the build
     - 252 s
     - 287 s
   * - sign-off mutant check
     - 655 s
     - 582 s
   * - reset_lane, core cycles in Verilator
     - 10,965
     - 15,890
   * - the twelve runs in Verilator, sum of walltimes
     - 12.3 s
     - 12.6 s

The draw did not move. Mutant 10 is now caught by test=reset_lane, and the
survivors are mutants 0, 19 and 20 among all modules and 97, 99 and 103 in
control logic. The branch coverage of the design's own runs fell from 99.5%
to 99.3%, with all runs together unchanged and the same three lines listed
as uncovered. We take it to come from the random draws that reset_lane's
later traffic now gets, and have not found which branch it is.

Not run
-------

The new sweep was run in Verilator only. The four-state simulator, gate
level simulation, ``make bench`` and ``make bench-random`` were not run on
this change. The checks that /S/ and the lock rise meet their planned edges
have not been seen to fail on a bad input. Mutants 20 and 99 are neither
caught nor proved.
