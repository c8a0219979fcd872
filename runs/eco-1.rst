eco-1: release 1.1 as an ECO on the routed 1.0 database
========================================================

Release 1.0 counts an underflow slip whenever the elastic buffer reads
empty with lane_up high, so a SerDes that holds rx_lock through the guard
time gets a slip at every burst end and at every false sync on the noise.
The first version of the change only masked that slip. Its new top-level
run, ``test=lock_held``, then showed a second effect of lifting the rx_lock
rule: on a dark line the 1.0 aligner syncs on comma patterns in the noise,
decodes /S/ out of it, and the parser counts preamble errors (crc8_err) for
preambles that nobody sent. Release 1.1 therefore changes two things in each
lane (specification, Underflow between bursts and Signal detect in release
1.1; design review, Review of release 1.1):

- rd_slip's input loses the underflow case when the last entry read was an
  errored group: ``D = D_1.0 & ~(rd_entry[9] & empty)``.
- The aligner takes a comma only while sigdet is high and not just after
  its rise: ``comma_take = comma_take_1.0 & sigdet_sync & sigdet_age[1]``.

Neither needs a register. The RTL change is eco/eco1/rtl.patch, and the
tests that need the new RTL are eco/eco1/tests.patch. ``make`` still builds
release 1.0 from the frozen rtl/ and flow scripts.

The gate change
---------------

Synthesis merged ``empty`` and ``comma_take`` into other gates, so no net
carries either name, and each lane's logic came out differently. We
evaluate the fan-in of rd_slip, hunt, group_valid and group_first from
32,768 random register states with the kit's cell functions and compare
every net with the RTL's value (eco/eco1/find_nets.py). One net per lane
matched each signal::

    lane 0: empty is net _018677_ (47 nets in the fan-in, 2643 of 32768 samples slip, 172 of them empty)
    lane 0: comma_take is net _035757_, inverted (285 nets in the fan-in, 3667 of 32768 samples take a comma)

The ECO script (eco/eco1/layout.tcl) reads the routed 1.0 database, takes
the nearest fill cell wide enough for each new gate, and connects a NAND2
and an AND2 at rd_slip and a NAND3B at the comma net, whose output takes
every load of that net. It routes again only the 36 nets that gained or lost
a pin (incremental global route, then detailed route), refills the sites
left over, extracts with sign-off's capacitance scale and via resistance,
and reports slack through every changed net. No repair was needed, and the
script stops rather than repair if a path through the change misses. The
stage takes 41 s.

::

    start setup_wns_ns 0.329 hold_wns_ns 0.087
    eco1: 12 gates added, 36 nets routed again
    after setup_wns_ns 0.329 hold_wns_ns 0.087
    through the changed nets: setup slack 1.027 ns, hold slack 0.146 ns
    repair: none needed

The first detailed-route pass left 8 Metal2 shorts at the new pins, and
the next pass cleared them. Antenna check: 0 net and 0 pin violations.

Sign-off of the ECO
-------------------

signoff/ponrx_eco1.toml includes the locked limits and the block settings
shared with release 1.0, reads the patched sources and their synthesis
(the equivalence reference), and freezes ports, pins, pin order, outline,
clock tree and placement against the 1.0 DEF. Its goals bound the change
from its own count: 12 cells added, none moved, 54 nets rerouted at most
(nine a lane, and half as many again for neighbours that the router moves).
The first whole run of it, on this layout with release 1.0's testbench,
passed every check but the record, which had no row for the new
configuration yet::

    PASS  frozen       6 of 6 items passed, 349 s
    PASS  equiv        6 of 6 items passed, 508 s
    PASS  rtl          6 of 6 items passed, 836 s
    PASS  drc          3 of 3 items passed, 2863 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ponrx_eco1 (not signed off): 30 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-2)
     - Release 1.1 (this run)
   * - cells added, removed, resized, moved
     - not applicable
     - 12, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - not applicable
     - 41
   * - setup slack, func slow
     - +0.327 ns
     - +0.327 ns
   * - hold slack, fast
     - +0.084 ns
     - +0.084 ns
   * - power on the workload
     - 64.31 mW
     - 64.31 mW
   * - synthesized cells (equivalence reference)
     - 47,180
     - 47,176
   * - mutants caught, all and control
     - 86.7%, 85.0%
     - 86.7%, 85.0%
   * - DRC, LVS
     - clean
     - clean

Frozen figures against the 1.0 DEF: ports, pins, pin order, outline, clock
tree and placement unchanged (fill cells are not counted as placed cells).
The layout checks of the project on the 1.1 database passed: clocks and
Gray buses at three corners, scan shift through the eight chains of release
1.0, the four-state reset, realignment, and the timestamp with the layout's
latencies (13.20 ns at the slow corner and 12.50 ns at the fast one, against 16 ns).
core_clk insertion stays 2.514 ns with 0.335 ns of skew.

The new run on both releases
----------------------------

``make eco1-bench`` runs ``test=lock_held`` on the 1.0 sources, where it
must fail, and on the 1.1 tree, where it must pass, in the four-state
simulator and in Verilator. On 1.0 (Verilator)::

    port 0: 12 slips over 10 burst ends, 2 preamble errors with 2 late sigdet falls, 2 dark times checked
    port 1: 30 slips over 10 burst ends, 3 preamble errors with 2 late sigdet falls, 3 dark times checked
    BENCH FAIL port 3 counter 1 moved by 1 over a dark guard time of 422 code groups (24 errors)

On 1.1 (Verilator, the four-state simulator alike)::

    port 0: 0 slips over 10 burst ends, 0 preamble errors with 2 late sigdet falls, 2 dark times checked
    BENCH PASS

The four-state simulator on 1.0 ends with ``BENCH FAIL port 2 counter 1
moved by 1 over a dark guard time of 423 code groups`` and 3 to 27 slips a
port. The elastic-buffer unit bench counts exactly one slip for a real
underflow inside a burst at depths 12, 16 and 32, and none for a buffer that
runs empty behind four errored groups on 1.1.

The run could not go into the sign-off bench's own list, which takes at
most twelve runs and holds release 1.0's twelve. Running it behind
lock_loss in one run lost two frames of port 0, so it is an extra bench of
the 1.1 configuration (coverage and mutants) and a step of ``make
eco1-checks``.

Not run or open
---------------

A real underflow directly behind an errored group is not counted in 1.1
(the error has closed the frame already). Noise that arrives before
rx_sigdet falls can still give a false sync, which can count crc8_err and
can last into the dark time on a repeating pattern; the bench allows two
such errors at each of its late sigdet falls. Both are in the design
review. The four-state and random-start runs of the whole bench were not
repeated on the 1.1 tree.
