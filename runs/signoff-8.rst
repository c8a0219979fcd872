signoff-8: release run of 4.0
=============================

``make signoff`` ran once from a clean clone of commit ce42c00 with an
empty build folder. It rebuilt releases 1.0 to 4.0 in 37 min, beside a
fresh-clone CI run, checked that every file the sign-off command reads for
1.0 to 2.1 and the command's version are those of run signoff-7, saw that
check fail on its three planted inputs, ran the command on ponrx_r3 and
ponrx_r4 at the same time (seven threads each) and the own checks on all
seven databases. Peak memory was 40.7 GB of 47.

::

    CHECK PASS kept verdicts: 207 inputs of ponrx, ponrx_eco1, ponrx_eco2, ponrx_r2, ponrx_eco3 identical to signoff/kept_verdicts.sha256
    SIGNOFF OPEN ponrx_r3 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN ponrx_r4 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ponrx (1.0), ponrx_eco1 (1.1), ponrx_eco2 (1.2), ponrx_r2 (2.0),
       ponrx_eco3 (2.1)
     - SIGNOFF PASS kept from run signoff-7, every input identical
   * - ponrx_r3 (3.0)
     - SIGNOFF OPEN, 27 passed; bench, coverage, mutants and gatesim open
       on the tool rows of run r4-2's Verilator fault; 52.29 mW, setup
       +0.424 ns, hold +0.093 ns as in signoff-7
   * - ponrx_r4 (4.0)
     - SIGNOFF OPEN, 27 passed; the same four open on the same fault;
       goals 5 of 5 (die 2,719,735 um2, 52.49 mW against 53.3, capture
       hold +0.090 ns at fast); record within its 2% of run r4-8; setup
       +0.481 ns slow, hold +0.090 ns fast, IR 0.125%, DRC 0

The routed DEFs of 1.0 to 3.0 came out identical to run signoff-7's
(c51749bc, 569f3330, ee271609, 417c3074, 5f5acaf9, 6a3f2bd2) and 4.0's is
eec5e30d, that of run r4-9. Every own check passed on all seven
databases (1.0's checks and own checks, then ``make eco1-checks``,
``eco2-checks``, ``r2-checks``, ``eco3-checks``, ``r3-checks`` and
``r4-checks``). The run took 2 h 16 min 33 s in all.

::

    make signoff: verdicts kept from run signoff-7 with identical inputs: ponrx ponrx_eco1 ponrx_eco2 ponrx_r2 ponrx_eco3
    make signoff: sign-off run now on ponrx_r3 ponrx_r4
    make signoff failed: ponrx_r3-not-pass ponrx_r4-not-pass

It ended so, with exit 2, as it must while 3.0 and 4.0 are not signed off.

After the record commit (11a4eff, which changes no build input), ``make
handoff HANDOFF_RUN=signoff-8`` in the same clone built 4.0's package from
the release run's databases in 4 min: 14 views and 18 reports, with the
LEF, SDC and trial top checks passing, and a manifest naming run
signoff-8 and commit 11a4eff.
