r4-3: coverage of releases 3.0 and 2.1 in the project's own bench build
=======================================================================

Sign-off's coverage check stops on release 3.0 at the failing
test=reset_lane run (run r4-2), so 3.0's coverage had not been measured.
``make coverage-own`` now measures it with the project's own Verilator
build of the locked bench, the build that ``make r3-compare`` uses (the
bench Verilator command of tools/bench.mk with the kit's cell models),
with ``--coverage-line --coverage-toggle`` added. It ran at commit c4f9f8d
with this run's changes in the working tree, on release 3.0's tree and,
for comparison, on release 2.1's.

How it runs. The target finds the sign-off configuration whose design
description sits beside the tree (ponrx_r3 and ponrx_r4 for 3.0, which
list the same benches, and ponrx_eco3 for 2.1) and runs what sign-off's
bench list runs: the twelve runs of design.json and every extra bench,
each with ``+period_ns=8.0`` added last. For 3.0 that is 17 runs on two
builds (the sign-off bench and the close bench), and for 2.1 it is 16 runs
on one build. Every run must end in BENCH PASS and write its coverage
file, or the target fails. The points of all runs are then merged, only
points in the RTL files of design.json count, and a point counts once for
all instances of its module.

What is counted. Sign-off's coverage check holds lines and branches to
90% (both arms of each if and ``?:``, and each case item). We count the
same two kinds from Verilator's points, and toggles beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - counted from Verilator's points
   * - lines
     - source lines of the statement blocks; a line is reached when a block that holds it ran
   * - branch arms
     - the if, else and else-if arms, the implicit else of an if without one, each case item and both arms of ``?:``
   * - toggle bits
     - named bits that both rose and fell, as sign-off counts toggles for emitted RTL

An else-if chain gives one arm for each condition and one for the final
else. Sign-off's definition counts the else arm of every if in the chain,
but each of those is taken whenever a later arm of the chain is, so the
figure should not read higher for it.

.. list-table:: Coverage in the project's own Verilator build
   :header-rows: 1

   * - figure
     - 3.0 (17 runs)
     - 2.1 (16 runs)
   * - lines
     - 99.69% (1,298 of 1,302)
     - 99.69% (1,289 of 1,293)
   * - branch arms
     - 99.49% (591 of 594)
     - 99.50% (593 of 596)
   * - toggle bits
     - 93.04% (17,273 of 18,566)
     - 92.70% (16,489 of 17,787)

::

    $ make coverage-own COVERAGE_TREE=build/r3/tree COVERAGE_BUILD=build/r4-bench/cov30
    tree build/r3/tree, configuration signoff/ponrx_r3.toml, 17 runs on 2 benches
    build ponrx_tb in 382 s
    build ponrx_close_tb in 27 s
    pass 08_ponrx_tb_reset_lane (+test=reset_lane +period_ns=8.0)
    pass 17_ponrx_close_tb_default (+period_ns=8.0)
    FIGURE coverage_line_pct 99.69 (1298 of 1302)
    FIGURE coverage_branch_pct 99.49 (591 of 594)
    FIGURE coverage_toggle_pct 93.04 (17273 of 18566)
    CHECK PASS 17 runs passed and their coverage was read (build/r3/tree, 444 s, ...)

The 2.1 run (``make coverage-own COVERAGE_TREE=build/eco3/tree
COVERAGE_BUILD=build/r4-bench/cov21``) took 469 s, 444 s of it for the
build. Both were started with ``-o`` on the trees' design.json, so that
make did not look at the release trees again. On 3.0's sixteen runs alone,
without the close bench, the figures are 99.69%, 99.49% and 92.98%, so the
close bench adds ten toggle bits and no line or arm. 3.0 has two arms fewer
than 2.1. The SRAM wrappers, the elastic buffer and the output arbiter
lose eight arms, because their registers behind a new clock gate load with
no enable branch, and the queue ingress gains six. The nine more lines are
in the queue ingress (seven) and the output arbiter (two).

What is missed is the same in both trees:

* In ponrx_out_arb.v, the arm in which the link of the next cell arrives
  before the pick is done (lines 389 to 391 in 3.0, 374 to 376 in 2.1)
  never runs, and neither does the stall of the stream at a cell end whose
  next link is not yet there (line 511 in 3.0, 467 in 2.1). No run of the
  bench reaches either case.
* In ponrx_reset_sync.v, the ``test_mode`` arm of the output mux is never
  taken, because the functional bench keeps test_mode low. The scan shift
  simulation is the check that uses it.
* Most missed toggle bits are in the write-behind buffer (753) and the
  statistics (292), with the scan pins, test_mode, the test enables of the
  clock gates and some high address and data bits.

These are holes in the locked bench, listed here as such. They do not
touch the 90% bars.

Negative. ``make coverage-own-negative`` runs the same builds with one more
run, the workload with a late time base (``+inject=time``), which the bench
must fail. The check fails on that run and prints no figure, and the
target passes only so::

    FAIL 17_ponrx_tb_workload (+test=workload +inject=time +period_ns=8.0): exit 1, last line 'Aborting...'
    CHECK FAIL 1 of 18 runs failed: 17_ponrx_tb_workload
    CHECK PASS coverage-own-negative: the coverage check fails on the failing run

Not done. These are the project's own figures, not sign-off's, and the
two may count differently (for example lines outside any procedure, or a
constant function). Expression coverage was not measured. Only one bad
input was shown, a failing run; the failures on a missing or unreadable
coverage file, and on an RTL file without points, are in the script but
were not seen to fire. Release 4.0 has 3.0's RTL and benches, so its
figures are 3.0's, and it was not run on its own.
