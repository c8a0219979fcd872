bench-4: the write-behind pool one word past the yield level
=============================================================

Runs bench-3 and proof-1 left mutants 20 and 99 alive, because both need a
write-behind pool that is full or nearly so. This run adds a pool case to
the queue manager's unit testbench to find how far legal traffic at the
queue manager's ports can fill the pool. It reaches 29 words, one more than
the stress runs of bench-2 and the yield level of 28. No draw went past 29.
Mutant 20 needs 31 words and mutant 99 a full pool, so both stay survivors.
The RTL is unchanged.

The pool case
-------------

``+test=pool`` runs rounds of the same pattern. With tready low, port 0
queues two 1518-byte frames. tready then rises while port 0 receives its
third frame, so the stream reads bank 0 in nearly every cycle and bank 0
climbs to the yield level, where it stays for about 100 cycles. In that
window ports 1 to 3 end a short good frame within a few cycles of each
other, so that their picks queue behind one another. Each short frame is
followed by a runt and then a 400-byte frame. A runt pushes no header, so
its port stays settled while the runt's last two words reach the pool one
cycle apart. Each round draws the tready rise, the three start offsets, the
idle gaps and the runt lengths (9, 17 or 25 bytes). Round 0 replays a draw
that reaches 29 words. The case fails if no round reaches 29 words, and
``+inject=spread`` spreads the three ports apart to show that check firing.

A monitor in the testbench counts the words in use from
``u_write_buffer.pool_free`` at every falling edge and keeps each round's
peak, its cycle and the four bank lists at that moment. ``+trace=N`` prints
every cycle in which the pool holds N words or more. Round 0 with
``+trace=28`` shows the step past the yield level (the packer fields left
out)::

    POOL cycle 3999: 28 words, lists 27 0 0 1, busy 1001, header 1, stream 0, staged 1 0 0 0, move 1, take 0
    POOL cycle 4000: 29 words, lists 28 0 0 1, busy 0000, header 0, stream 0, staged 0 1 1 0, move 1, take 1
    POOL cycle 4001: 29 words, lists 27 1 0 1, busy 0001, header 0, stream 0, staged 0 0 1 0, move 1, take 1
    POOL cycle 4002: 29 words, lists 27 0 1 1, busy 0001, header 0, stream 0, staged 0 0 0 0, move 0, take 1
    POOL cycle 4003: 28 words, lists 27 0 0 1, busy 0001, header 0, stream 0, staged 0 0 0 0, move 0, take 1

In cycle 3999 the stream reads bank 0 (27 words), port 3's pick reads its
header from bank 3, which holds one word of port 3's next frame, and the
other banks are empty. No bank can take a word, and port 0's word moves in,
so the pool holds 29. This is the pattern of proof-1's negative run at the
full yield level.

Why the pool stops at 29
------------------------

The following is reasoning that the runs agree with, and it has not been
proved. The pool takes a word in every cycle in which some bank with words
is read neither by the stream nor by a header read, so it can grow only in
a cycle in which every bank that holds words is being read. The stream
reads its bank only while that bank holds fewer than 28 words. In such a
cycle the pool holds at most 27 words of the stream's bank plus h words of
the header read's bank, and it grows by the one word that moves, so the
peak is 28 + h. This also holds for every later header read, so growth at
several header reads does not add up, as proof-1 supposed it might.

h counts the words that the header read's port has pushed since its last
header, since the port is picked only once that header has reached its
bank. A port's data words come eight cycles apart, except the last partial
word of a frame, which can follow one cycle after the one before it. Two
words in the header bank therefore need a short frame's last two words to
arrive just before its port's header read, with the first of them kept out
of the bank for one cycle by a take elsewhere. A good frame is at least 64
bytes long, and its header makes the port unsettled, so only a runt or
another frame with an error can do this. The draws with runts put two words
in the header bank in no header read, and a peak of 30 was never seen. Three
words would need a frame's header word as well, so we think 31 words cannot
be reached from the ports, and a full pool even less.

Results
-------

``make test-queue`` passed at 92cbc84 (lint, the ten cases at seeds 1 to 3
in both simulators, and seven checks on bad input, bad_pool.log among them),
67 lines of pass and none of FAIL.
Each pool run in both simulators reached 29 words in round 0. The searches
below ran the Verilator build with ``+test=pool +seed=S +rounds=N``. The
rows marked exploratory used copies of the testbench with other draws in
the build folder, which were not committed.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Draw
     - Rounds
     - Rounds at 29
     - Peak
   * - short frames at spread offsets (exploratory)
     - 1,200
     - 0
     - 28
   * - as above with 1 to 4 frames a port and tready at 90% to 100%
       (exploratory)
     - 1,400
     - 6
     - 29
   * - short frames together, then 400 bytes (53882a6, seeds 110 to 140)
     - 1,200
     - 59
     - 29
   * - with a runt between them (92cbc84, seeds 210 to 240)
     - 1,200
     - 74
     - 29
   * - runts of 9 or 17 bytes, narrower start window (exploratory)
     - 6,080
     - 594
     - 29
   * - round 8 of seed 301 swept over one port's gap and start
       (exploratory)
     - 2,160
     - 192
     - 29
   * - runts of 9 bytes (exploratory)
     - 18,240
     - 2,430
     - 29

Mutants at the unit level
-------------------------

Each mutant was applied to a copy of rtl/ with
``python3 tests/mutants/apply.py NAME rtl DIR/rtl`` and the testbench was
built on that copy as ``make`` builds it. Both mutants pass the whole unit
suite (ten cases, seeds 1 to 3) and the pool case at seeds 21 and 22 with
300 rounds each. Neither is caught.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Build
     - Unit suite
     - Pool case, 300 rounds
     - Peak
   * - original
     - 30 of 30 pass
     - pass, 29 in 14 to 22 rounds (seeds 210 to 240)
     - 29
   * - mutant 20 (pool_lowest)
     - 30 of 30 pass
     - pass, 29 in 18 and 17 rounds (seeds 21, 22)
     - 29
   * - mutant 99 (ingress_closing_stamp)
     - 30 of 30 pass
     - pass, 29 in 18 and 17 rounds (seeds 21, 22)
     - 29

To see whether the testbench would notice mutant 20 once the pool gets
there, the copies were also built with the yield level raised to 31 and to
32. This is not the design and says nothing about reachability. With either
level the original passes with a peak of 32 words. Mutant 20 fails in
round 0, and the testbench stops at its limit of 21 errors. The first at a
yield level of 31 is::

    ERROR 43116000: entry 7 byte 208 differs

Mutant 99 passes even there, with a full pool. We did not look for the
reason, which is likely that no header of port 0 waited for staging space
until after the next frame's start. The pool case therefore tells nothing
about mutant 99 at any yield level.

Not run and open
----------------

The bound of 29 words rests on the reasoning above and on draws. It is not
proved, and a proof would need the output arbiter, the descriptor FIFO and
the frame writers' settle logic together. Mutants 20 and 99 remain
survivors. If the bound holds they cannot change an output, and only a proof
can settle that. The top-level bench and sign-off's mutant check were not
run, and the searches ran in Verilator only. Host accesses and
REPORT frames were not used to shape the pool. The pool case finds 29 in
round 0 and in about one round in twenty of the others, so its figure
depends on round 0's replay staying aligned after a change to the pick or
drain timing. A case that keeps port 0's staging full for ten cycles, which
mutant 99 needs, has not been found.
