r3-5: sign-off's bench on release 3.0, tried again
==================================================

``signoff run signoff/ponrx_r3.toml --only bench`` ran again at commit
846316c with the same sign-off version (1.6d), in 84 s. Run
test=reset_lane still fails as in run r3-4, and the other 19 items pass::

    OPEN  bench        19 of 20 items passed, 82 s
            fail run/test=reset_lane: BENCH FAIL port 3 LLID 4192 serial 262 was lost: a later
            frame of its queue came first (7 errors)

We then rebuilt that bench by hand from sign-off's own command line
(bench/build.log.cmd), changing one thing at a time, and ran
test=reset_lane with seed 1 in each build. The copies lived in a scratch
folder outside the repository.

.. list-table::
   :header-rows: 1

   * - build
     - reset_lane
   * - sign-off's command as logged
     - fails, 7 errors
   * - without ``--output-groups`` and ``--output-split-cfuncs``
     - fails, 7 errors
   * - C++ at the default optimization in place of -O1
     - fails, 7 errors
   * - without ``--x-initial unique --x-assign unique``
     - fails, 7 errors
   * - without sign-off's clock probe
     - fails, 7 errors
   * - without ``--timescale 1ns/1ps``
     - fails, 7 errors
   * - with the port trace of make r3-compare bound in
     - fails, 7 errors
   * - sign-off's clock gate model with nonblocking assignments
     - fails, 7 errors
   * - the clock gate as a plain latch in an always block
     - fails, 7 errors
   * - the kit's cell models in place of sign-off's models.sv
     - passes
   * - sign-off's models with the kit's sg13g2_mux2_2 only
     - passes
   * - sign-off's models with the kit's sg13g2_slgcp_1 only
     - fails, 7 errors
   * - sign-off's sg13g2_mux2_2 rewritten as ``S ? A1 : A0``
     - fails, 7 errors

The one cell that decides the result is the mux at each clock root
(ponrx_clock_mux, scan_clk in test mode). Sign-off models it as a
continuous assignment and the kit as a UDP table. Both are the same
function, and with either one the driver's ``always @(posedge rx_clk)``
should run at every edge of rx_clk, so we read this as the simulator's
scheduling of that build and keep the items as tool rows in
signoff/pending, now with this finding in their reasons.

The gate-level build (sign-off's gatesim/final command of run r3-4,
``+verilator+rand+reset+1``) still fails with the kit's mux model put in
place of sign-off's, with the same errors as before (port 2 LLID 0e0d
serial 516 never came out). There every clock also runs through
sign-off's models of the tree buffers, which were not swapped, so this
run says nothing further about the gate-level case.

Not done: no smaller testcase was cut from the bench, and coverage and
mutants of 3.0 remain unmeasured, since both stop on the same run.
