proof-1: the write-behind pool bound, undecided
================================================

Mutants 20 (word 0 of the lowest free search inverted) and 99 (port 0's
closing stamp loaded in every cycle but pk_end) change an output only once
the write-behind pool has held all 32 words. Run bench-3 argued that it
stops near 28, the yield level. This run tried to prove a bound of 31 in
SymbiYosys from reset, for any input at the lanes. The bound was not
decided, so both mutants stay survivors. The RTL is unchanged.

Scope and assumptions
---------------------

The proof is split over three harnesses in tests/formal. Each holds the
core reset low in its first cycle. The output harness leaves it free after
that, and the other two keep it high.

The output harness (``ponrx_output_proof``) holds the output arbiter and the
context pipeline with every other input free, the read data of the
context, link and data memories included. It proves that the stream never
reads a bank whose list holds the yield level (``stream_yield``) and that
two header reads are at least six cycles apart (``header_gap``).

The pool harness (``ponrx_pool_proof``) holds four parsers, four frame
writers and the write-behind buffer. The lanes' entries, the parsers' data
outputs (LLID, stamp, data, length, error, REPORT flag) and every context
side input of the frame writers are free. The bank reads are free but for
the two properties above, which are assumed. The bank urgency is free. The
clock gates pass the clock (tests/formal/ponrx_formal_gate.v), which touches
only the staging and pool words, and those reach no property. The cut task
also frees each frame writer's ``candidate_ok``, which can only drop words,
and replaces ``free_slot_ok`` with "fewer than 32 words on the lists", which
the lists task is meant to prove. Properties:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Name
     - Property
   * - pool_bound
     - the four bank lists hold at most 31 words together
   * - stage_kept
     - no packer word is written into full staging unless that port's word
       moves out in the same cycle
   * - closing_stamp
     - at every header push of port 0 a shadow register updated as mutant 99
       updates closing_stamp equals closing_stamp, so the header word is the
       same with the mutant
   * - lists (write buffer alone, all inputs free)
     - the free map counts as many words in use as the lists hold, a move
       writes a free word, a take reads a word in use, and free_slot_ok is
       set exactly while a word is free. A record of each word's list and
       place from the list head serves the induction.

Results
-------

``make -j4 proof-pool`` runs the first five tasks below and
``make -j4 proof-pool-negative`` the last two, one core each. The lists task
has no sum wider than eight bits in its cone, so yices was run beside z3
there to try for a faster answer.

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 36

   * - Task
     - Engine
     - Depth or time
     - Result
   * - output_proof prove
     - abc pdr
     - 5 s
     - PASS, both properties
   * - pool_proof lists
     - smtbmc z3, smtbmc yices
     - depth 3, stopped after 9 min each; yices on a copy with the checks
       made combinational, depth 1, stopped after 24 min
     - undecided, every run still in its first induction step
   * - pool_proof pool (cut, bound 31)
     - abc pdr
     - stopped after 35 min
     - undecided, frames up to 21 with the two outputs taking turns,
       24,699 clauses in the top frame at the end
   * - pool_proof stamp (no cut)
     - abc pdr
     - stopped after 8 min
     - undecided, frames up to 29, on the harness's first revision, whose
       reset was free after the first cycle
   * - pool_proof bmc (no cut, all properties)
     - smtbmc z3
     - depth 20, 88 s
     - PASS, bounded only
   * - output_proof negative (HEADER_GAP 7)
     - abc pdr
     - 549 s
     - FAIL as intended, header_gap in frame 532, after the 512-cycle
       context sweep
   * - pool_proof negative (YIELD_LEVEL 4, bound 4)
     - abc bmc3
     - 9 s
     - FAIL as intended, pool_bound in step 26

``make -j2 proof-pool-negative`` exited 0. From the runs::

    SBY  4:47:51 [build/proof/output_proof-prove] summary: engine_0 (abc pdr) returned PASS
    SBY  4:51:17 [build/proof/output_proof-negative] engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 532.  Time =   544.41 sec
    SBY  4:42:17 [build/proof/pool_proof-negative] summary:   failed assertion ponrx_pool_proof.pool_bound at ponrx_pool_proof.sv:218.17-218.61 step 26
    SBY  4:51:55 [build/proof/pool_proof-bmc] summary: engine_0 (smtbmc z3) returned pass
    SBY  4:54:28 [build/proof/pool] engine_0: 15 : ... 8 14 12 13 10 12 32 74 312 1465 5288 11231 11881 24699 ~313   4139   113    694.40 sec  T/O =  0  PRV =  0

The pool holds more than the yield level
----------------------------------------

The negative run is also a finding. With the yield level lowered to 4 the
lists hold five words in step 26 of its trace: the stream reads bank 0,
which holds three, a header read takes bank 1, which holds the one word
that port 1 moved in the cycle before, and port 2 moves a word into the
empty bank 2. No bank is free to drain, so the pool grows past the yield
level. The same pattern at a yield level of 28 would give 29 words, so the
argument of bench-3 undercounts, although its stress runs never showed it.
That case is too deep for a bounded run and was not run.

By the same count the pool can grow by one word at each header read while
the stream's bank sits just under the yield level, and it shrinks in every
other cycle in which no word moves. In the design what limits this is the
descriptor FIFO, which lets at most three picks, and so three header reads,
follow while a long frame is streamed, and the minimum frame of eight words,
which keeps later picks at least eight cycles apart. That points to a peak
near 31 words, one short of a full pool. This is reasoning and was not
checked. The pool harness does not hold either limit, since its header
reads may come every six cycles without end, so it may well admit a full
pool. That would explain why PDR did not converge, and a bound of 31 can
only be proved with the real arbiter and the frame length carried in each
header, which means the data banks' header words in the model.

Outcome
-------

Neither mutant is proved equivalent, and neither is caught. Only the output
side's two properties are proved, and both negative runs fail as they
should. ``make proof-pool`` fails until the lists, pool and stamp tasks are
decided, and each of them stops at a limit of 40 minutes. It was not run as a
whole. Its tasks were run one at a time from the same harnesses, the output
and bmc tasks through make.

Not run
-------

No proof was tried with the full queue manager, and the data banks and the
descriptor FIFO's effect on header reads are not modelled in the pool
harness. Test mode is outside every harness, and the pool and lists harnesses
hold no reset after the first cycle. No directed test for a pool of 29 or more words was written.
