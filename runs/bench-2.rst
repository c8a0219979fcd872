bench-2: reset runs and the mutant survivors
============================================

The four reset runs of the top-level testbench were held against the
specification's Resets section, its Lock loss section and the interface
document's Resets seen at the ports. They covered each reset alone in
mid-traffic and together, but the core reset met the register bridge at only
one phase per hclk cycle, no reset met a table access or the elastic buffer's
pointer crossing, the lock-loss outcomes were checked as ranges of eight
edges, and every run started from the initial values that the simulator
gives. We added the cases below and left the design unchanged.

Added reset cases
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Added
   * - every run
     - m_axis_tvalid and rpt_valid are checked 0.2 ns after core_rst_n falls,
       not one edge later, and ahb_readyout and ahb_resp at every hclk edge
       while hrst_n is low.
   * - reset_core
     - A core reset of 16 cycles asserted and released at each eighth of
       the core period while all lanes stream, so that it meets every
       buffer's Gray pointer crossing at every phase. After each one the next
       frame of every lane must leave and the slip counters must read 0.
       Then a core reset of 16 cycles in each of 28 core cycles counted from
       the address phase of an ID read and of a register write, each followed
       by an access in the first hclk cycle after the release, and in every
       third of 30 cycles of a table read (broadcast entry) or a counter
       table write, which the init sweep must leave at 0.
   * - reset_lane
     - Lock and signal detect lost for the minimum four edges at exact edges
       counted from the capture of /S/: edges 2 to 14 and length + 8 to
       length + 16, on all four lanes at a phase that moves 1.1 ns per burst.
       The outcome is exact: a frame cut before edge 11 (the write of its
       CRC-8 byte) vanishes uncounted, one cut before edge length + 12 (the
       write of /T/) is a lane_reset discard, and a later one is delivered.
       Signal detect returns two edges before lock, the latest that the
       integration rule allows, and the next frame follows six idles. A frame
       sent while lock is low must vanish.
   * - reset_ahb
     - hrst_n in each of 18 hclk cycles of a counter or context table write,
       then a write of another value to the same entry in the first cycle
       after the release, which must be the value read back. A write
       presented only while hrst_n is low must leave its entry unchanged.
   * - reset_all
     - The run starts with lock already high and applies all four resets at
       their minimum lengths together as its first reset. Sign-off's
       coverage and mutant checks also run it from random register, memory
       and variable values (two extra bench runs), and ``make bench`` from
       random two-state values of the design (two runs).
   * - lock_at_once (``make bench`` only)
     - The reset_lane sweep with lock rising together with signal detect.
       It fails, see below.

Each new check was seen to fail on a bad input, with a copy of one file
changed in the build folder and the run repeated in the four-state simulator:

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Bad input
     - Run
     - First failure
   * - reset synchronizer asserting on the clock edge
     - reset_core
     - tvalid or rpt_valid did not fall with core_rst_n
   * - write pointer not reset by core_rst_n
     - reset_core
     - serial 46 not delivered within 3000 cycles
   * - bus side reset to its wait state
     - reset_ahb
     - ahb_readyout or ahb_resp not at their reset values while hrst_n is low
   * - bench expects delivery from edge length + 11
     - reset_lane
     - a later frame of its queue came first
   * - bench expects an open frame from edge 12
     - reset_lane
     - port 0 counter 8 moved by 11, expected 7 to 10
   * - first-cycle write sends the abandoned value
     - reset_ahb
     - read a5c30000 from 22d0, expected 3c5a0100
   * - write held two edges past the release
     - reset_ahb
     - entry after a write presented during AHB reset: read 00000000

Listed miss: lock rising with signal detect
-------------------------------------------

With rx_lock rising in the same cycle as rx_sigdet after a lock loss, the
first frame after six idles is sometimes lost, and no counter shows it. The
input register and comma window run outside the lock reset, and the aligner
leaves reset two edges after lock, so with lock at once the first search
window still holds the line noise ahead of the first idle. A comma pattern
in that noise sets a false offset, and the aligner needs four errored groups
to hunt again, by which time /S/ has passed. The specification's worst case
assumes lock at its latest, and ``make check-realign`` runs only that case.
The same check with ``+lock_delay=0`` fails 6 of 320 trials with "no aligned
write traced". The run stays in ``make bench`` and fails there, and
tb/pending lists it. It is not among sign-off's runs, because a failing run
stops the mutant check. From ``make bench``::

    ERROR at cycle 1617: port 1 LLID 6509 serial 51 was lost: a later frame of its queue came first
    ERROR at cycle 1850: port 2 LLID 660e serial 71 was lost: a later frame of its queue came first
    ERROR at cycle 4418: port 1 LLID 6509 serial 51 (64 bytes) never came out (cut 0, ended 1, at 11761.7 ns)
    BENCH FAIL port 1 LLID 6509 serial 51 was lost: a later frame of its queue came first (4 errors)

The aligner fix of run realign-1 mended it. lock_at_once now passes in both
simulators, and tb/pending is gone.

The simulator of the sign-off bench loses 5 of the 88 frames.

Results
-------

``signoff run signoff/ponrx.toml --only design,bench,mutants,coverage -j 4``
passes design, bench (the twelve runs), coverage (99.6% of lines and 99.5%
of branches) and mutants. ``make bench`` passes every run except
lock_at_once, and the two random-start runs pass.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - reset_core cycles, four-state run
     - 10,879
     - 27,581
   * - reset_lane cycles, four-state run
     - 6,434
     - 10,309
   * - reset_ahb cycles, four-state run
     - 4,829
     - 5,714
   * - reset_all cycles, four-state run
     - 8,851
     - 8,879
   * - ``make bench-verilator``, thirteen runs
     - not run
     - 11.9 s
   * - sign-off bench check, with the build
     - 167 s
     - 258 s
   * - sign-off mutant check
     - 504 s
     - 586 s
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

Mutant survivors
----------------

The mutant check leaves the seven survivors of bench-1. Two are outside the
queue manager, and both change no output, which ``make mutant-proofs``
proves. tests/mutants/apply.py applies the mutant to a copy of the RTL, the
copy is synthesized, and the equivalence checker proves the synthesized
mutant equal after reset to the original RTL and to its own RTL. The
REPORT extractor's mutant is proved on that unit alone. The time base feeds
only the parsers, and its register differs only while the core is in reset
and one cycle after, so its proof takes one lane from the pins to the
parser's outputs with the time base and core reset synchronizer
(tests/mutants/ponrx_time_slice.v). ``make mutant-proofs-negative`` runs a
mutant that starts port 1's word count at 1, and the proof reports the
difference.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Mutant
     - Outcome
     - Command and result
   * - REPORT extractor, word_count of port 1 never reset
     - equivalent
     - ``make mutant-proofs``: EQUIVALENT against the original and the
       mutated RTL, in mode reset, in 2 s
   * - time base, time_reg never reset
     - equivalent with test_mode at 0
     - ``make mutant-proofs``: EQUIVALENT in mode reset with test_mode held
       at 0, in 80 s. With test_mode free the proof ended undecided after
       76 s (no relation between the registers found), which is not a pass.
   * - output arbiter, port_busy never reset
     - equivalent when every core reset spans a clock edge
     - ``make mutant-proofs`` (target mutant-induction-arb_port_busy): all
       2,140 matched points proved by induction in Yosys, in 6 s. The
       equivalence checker on the same slice with test_mode held at 0
       ended undecided after 629 s (no relation between the registers
       found), which is not a pass.
   * - output arbiter, bit 1 of group_all_first stuck at 0
     - caught
     - test=workload, drain at LLID indices 94 and 95: 351 transfers in 376
       cycles with the mutant, so the run fails
   * - write buffer, lowest free slot search
     - open
     - not caught and not proved, see below
   * - ingress, open_stamp of port 2 loaded while no frame starts
     - equivalent
     - ``make mutant-proofs``: EQUIVALENT against the original and the
       mutated RTL, in mode reset with no input held, in 39 s
   * - ingress, closing_stamp of port 0 loaded while no frame ends
     - open
     - not caught and not proved, see below

Queue path survivors
--------------------

The mutant of ``group_all_first`` clears bit 1 of the first-bit index that
the search of group 5 (indices 80 to 95) carries past index 13. It shows only
when the wrap round a port's LLIDs finds index 94 or 95 as the lowest
non-empty one, and the 64-byte drain used indices 2 and 6. We now run that
drain a second time at indices 94 and 95. The wrap then picks the empty
index 92 or 93, the head read returns no frame, and the retry comes too late
to keep the stream full. With the mutant applied to a copy of the RTL the
run ends with::

    short frame drain at indices 94 and 95: window 376 cycles, 351 transfers
    FIGURE short_drain_group5_beats_per_cycle 0.934
    BENCH FAIL short frame drain at indices 94 and 95 of 351 transfers in 376 cycles is below one beat per cycle (1 errors)

The design gives 359 transfers in 359 cycles at both pairs of indices, and
the workload run grows from 19,971 to 22,870 core cycles.

``port_busy`` reloads from the non-empty bits on every edge, so the mutant
differs from the design only while the arbiter's reset is low and no edge
has come yet, and only in the search's choice of port, which reaches no
output in that time. In functional mode the reset synchronizer holds the
arbiter in reset for at least two core_clk edges, and the first one already
loads 0. The proof takes the arbiter behind the clock mux and the reset
synchronizer (tests/mutants/ponrx_arb_slice.v) with every other input free.
tools/mutant_equiv.tcl reads the original and the mutated copy, maps the
asynchronous clears to the clock edge, matches every signal by name except
``port_busy`` and the port choice it feeds (tests/mutants/arb_port_busy.blacklist),
and proves every matched register and output by induction over three cycles.
That model cannot show a reset pulse between two edges. One can happen in
test mode, where the reset pin reaches the flops directly and the clock is
scan_clk, and there the mutant may leave a stale busy bit after the reset,
so the proof says nothing about test mode. ``make mutant-proofs-negative``
runs the ``group_all_first`` mutant through the same induction, which leaves
its first-bit index unproven and fails.

The open-stamp mutant of port 2 keeps loading pk_stamp except in the cycle
of pk_start. The parser changes pk_stamp only in HUNT at an /S/ and in the
three cycles after it, and it returns to HUNT in the cycle of pk_end, so in
the cycle before pk_end the stamp is still the frame's own. The proof holds
one parser and one frame writer with all their other inputs free
(tests/mutants/ponrx_ingress_slice.v), so it covers every lane input and
every state of the write path.

The closing-stamp mutant of port 0 keeps loading open_stamp except in the
cycle of pk_end. A good frame's header then carries the next frame's stamp
if the header waits for staging space until two cycles after that frame's
pk_start, at least ten cycles after pk_end. The lowest-free mutant takes pool
word 0 only when the other 31 words are in use, and then writes over it
while it is still full. Both need a full or nearly full pool. The same slice
with stage_space left free shows the closing-stamp difference
(``make mutant-proofs-negative``, NOT-EQUIVALENT on push_data), so neither
mutant can be proved without the packers' line rate and the output's yield,
which means the whole queue manager behind the four parsers. We did not try
that proof. A stress run in a scratch copy of the testbench, with a probe on
the pool that the committed bench may not have, served port 0 alone with
1,518-byte frames while its lane kept sending them at line rate, and lanes 1
to 3 sent frames to a disabled LLID (all 1,518 bytes, all 64 bytes, or 64 to
81 bytes). In all nine runs (three seeds each) the pool peaked at 28 of 32
words, the yield level, and no port's staging stayed full for more than
three cycles in a row. Neither mutant is reached by that, and both stay
survivors.

Results of the queue path work
------------------------------

``signoff run signoff/ponrx.toml --only design,bench,mutants,coverage -j 4``
was run on the committed state before the change and on the working tree
after it, which by then also held the lane front end's new aligner.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - mutants caught, all
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - mutants caught, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - short_drain_group5_beats_per_cycle, bench run test=workload
     - not measured
     - 1.000
   * - bench_cycles (test=workload)
     - 19,971
     - 22,870
   * - sign-off bench check, with the build
     - 248 s
     - 226 s
   * - sign-off mutant check
     - 547 s
     - 519 s
   * - coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%

The draw did not move. Mutant 23 (``group_all_first``) is now caught by
test=workload. Mutant 10, ``g_lane[1].u_rx_lane_rst_sync.stage1`` never
reset, was caught by test=phase before and survives after, with no change to
that run. The only other change between the two runs is the lane front end,
so the new aligner hides it. It is not worked here, so the overall count
stays at 26 of 30. The survivors after the change are mutants 0, 10, 19 and
20 among all modules and 97, 99 and 103 in control logic.

Not run
-------

Gate-level simulation, ``make bench-random`` and the layout checks were not
run on this change. The test-mode case of the time base proof is undecided,
and the port_busy proof does not cover test mode. Of ``make bench`` only the
workload run was repeated in the four-state simulator, where it passes with
the new drain at 1.000 (22,669 cycles).

Survivor after the aligner fix
------------------------------

The sign-off draw of the RTL with the aligner's noise fix (run realign-1)
left one survivor that test=phase had caught before: mutant 10,
``g_lane[1].u_rx_lane_rst_sync.stage1`` never reset. With it the lane
leaves the lock reset one rx_clk edge early, and stage1 stays 1 while lock
is low. Before the fix an early release changed which comma the aligner
took; now no comma is taken until two cycles after the synchronized sigdet
rise, and a lane that was never out of sync starts on the same group either
way. We have not found a test at the ports that shows it, nor tried a proof.
It is listed as open.
