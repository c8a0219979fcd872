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
     - open
     - queue path, not yet worked
   * - output arbiter, bit 1 of group_all_first stuck at 0
     - open
     - queue path, not yet worked
   * - write buffer, lowest free slot search
     - open
     - queue path, not yet worked
   * - ingress, open_stamp of port 2 loaded while no frame starts
     - open
     - queue path, not yet worked
   * - ingress, closing_stamp of port 0 loaded while no frame ends
     - open
     - queue path, not yet worked

Not run
-------

Gate-level simulation, ``make bench-random`` and the layout checks were not
run on this change. The test-mode case of the time base proof is undecided.
