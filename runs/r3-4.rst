r3-4: release 3.0's first whole sign-off
========================================

``signoff run signoff/ponrx_r3.toml -j 8 --record`` ran on its own at
commit 47a4b1b on the database of run r3-3, in 63 min 42 s. It ended in
SIGNOFF FAIL: 26 checks passed, and bench, coverage, mutants and gatesim
failed, all on the same run, test=reset_lane. Power is 52.29 mW against
the goal of 59.9 mW (66.57 mW for release 2.1), and every timing, layout,
deck, crossing and equivalence check passed.

::

    FAIL  bench        19 of 20 items passed, 336 s
            fail run/test=reset_lane: BENCH FAIL port 3 LLID 4192 serial 262 was lost: a later
            frame of its queue came first (7 errors)
    ERROR coverage     1 of 2 items passed, 480 s
    PASS  power        8 of 8 items passed, 881 s
    ERROR mutants      0 of 1 items passed, 953 s
            error run: with no mutant on, run test=reset_lane of ponrx_tb does not pass on the RTL
            as Yosys reads it
    FAIL  gatesim      22 of 24 items passed, 1076 s
            fail synth/test=reset_lane, fail final/test=reset_lane: fails from seed1, seed2,
            seed3, ones: BENCH FAIL port 2 LLID 0e0d serial 516 (103 bytes) never came out
    PASS  drc          3 of 3 items passed, 3802 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL ponrx_r3 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0
     - 2.1 (signoff-6)
   * - power_mw (typical)
     - 52.29
     - 66.57
   * - setup slack, func slow
     - +0.424 ns
     - +0.457 ns
   * - hold slack, fast (func, shift, capture)
     - +0.093 ns
     - +0.092 ns
   * - clock slew at register clock pins, typical
     - 96.0 ps
     - 102.3 ps
   * - static IR drop
     - 1.79 mV (0.149%)
     - 0.977 mV (0.081%)
   * - synthesized cells
     - 41,763
     - 47,176

Why reset_lane fails. The sign-off command builds the locked bench in
Verilator with its own cell models and ``--x-initial unique``. In that
build of the 3.0 RTL, the lane driver's ``always @(posedge rx_clk)`` does
not run at rx_clk[3]'s rising edge at 63,156.1 ns, although the DUT's
registers take that edge and the clock keeps its 8 ns cadence (probes
bound into the driver, the lane front end and the elastic buffer of both
builds, run r3-2). From there the driver sends its code groups one cycle
late and its records of where frames start and end no longer match the
line, so the model misses a frame. In the gate-level build the same
driver skips lane 1's edge at 75,108.1 ns. The run fails for every seed
from 1 to 16 on 3.0 and passes on 2.1; with only the SRAM gates, only the
ingress gates or only the output arbiter's gates added to 2.1 it passes,
and with all of them it fails, so it follows the build's scheduling and
not one part of the design. No step of the design can make an always
block miss an edge of its own clock, so the items stand in signoff/pending
as tool rows.

What stands in. The same run passes on the 3.0 RTL in the four-state
simulator (``make r3-bench``, all twelve runs and 2.1's extra runs, 32 s)
and in the project's own Verilator build, where the port traces equal
2.1's in every cycle (``make r3-compare``, run r3-2), and on the routed
netlist in the four-state simulator (``make r3-bench-netlist``, the twelve
runs and both lock_held runs, 2 min 27 s). For the
mutants, ``make r3-gate-mutants`` holds each of the 11 enable expressions
that 3.0 adds at 0 and at 1 against the benches: 18 of the 22 are caught
and the 4 survivors are the stuck-at-1 cases that the design review
expects (the SRAM read registers of both wrappers, the search stage and
the header word). Coverage of 3.0 was not measured.

The record wrote 18 figures of ponrx_r3 to runs/signoff.csv. The figures
of the own checks on the same database are those of ``make r3-checks``
(CHECK PASS): core_clk latest sink 2.574 ns at slow on the kit's Liberty
and 2.553 ns on the flow's (21 ps apart), core_clk skew 0.301 ns, rx
clocks 1.087 to 1.482 ns, Gray skew at most 0.145 ns, timestamp 12.80 ns
at slow with the layout's latencies, scan shift through eight chains of
1,487, slot clock lag 0.175 to 0.212 ns. At slow three gate outputs read
over 150 ps (0.203 ns and 0.150 ns at two of release 2.1's REPORT table
gates, 0.158 ns at port 2's ingress start gate), each driving one large
buffer placed up to 81 um away; the check holds gate outputs to 150 ps at
the typical corner, where the worst is 0.130 ns, and reports the others.
