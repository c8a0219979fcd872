r3-1: where release 2.1's power goes
====================================

Release 2.1 draws 66.57 mW on the sign-off workload at the typical corner
(run signoff-6). We grouped that run's power report (power/instances.tsv
and the activity it was computed with) by class and by unit with
``flow/r3/power_breakdown.py``, on release 2.1's routed netlist. The script
traces each clock from its pin through the root muxes, buffers and gates,
so a tree cell is counted with its clock and marked above or below the
gates, and each flip-flop is marked gated or free-running. Hold buffers
are split by the pins they reach (scan input or functional). The same was
done on release 1.2's run (run signoff-6's ponrx_eco2) to find what
release 2.0 added.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells (2.1)
     - 2.1 (mW)
     - 1.2 (mW)
   * - flip-flops on a free-running clock
     - 6,374
     - 32.371
     - 32.410
   * - core_clk tree above the gates
     - 1,526
     - 12.750
     - 10.933
   * - SRAM macros
     - 7
     - 7.527
     - 7.526
   * - flip-flops behind a gate
     - 5,522
     - 3.737
     - 3.720
   * - repair buffers
     - 9,831
     - 3.367
     - 3.113
   * - combinational logic
     - 32,359
     - 2.366
     - 2.454
   * - rx_clk trees (four lanes)
     - 230
     - 3.088
     - 3.111
   * - hclk tree
     - 24
     - 0.317
     - 0.278
   * - spare cells
     - 1,767
     - 0.307
     - 0
   * - clock gates
     - 125
     - 0.243
     - 0.243
   * - core_clk tree below the gates
     - 3,384
     - 0.185
     - 0.209
   * - lockup latches
     - 320
     - 0.168
     - 0.188
   * - port buffers
     - 380
     - 0.095
     - 0.065
   * - hold buffers, functional paths
     - 314
     - 0.052
     - 0.059
   * - hold buffers, shift paths
     - 467
     - 0.003
     - 0.003
   * - total
     - 65,328
     - 66.574
     - 64.313

Units with the most free-running flip-flops (2.1, mW of their flip-flops):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops gated / free
     - mW
   * - output arbiter
     - 0 / 1,449
     - 6.918
   * - ingress, four ports
     - 0 / 1,432
     - 6.709
   * - parsers, four lanes
     - 0 / 768
     - 4.163
   * - elastic buffers, four lanes
     - 0 / 776
     - 4.218
   * - write-behind buffer
     - 2,920 / 310
     - 4.748
   * - queue context
     - 0 / 388
     - 1.858
   * - statistics, outside the counter banks
     - 0 / 288
     - 1.440
   * - SRAM read registers, seven wrappers
     - 0 / 397
     - 1.953

SRAM accesses per core_clk cycle (the wrapper drives A_REN with enable
and not write, so writes are the enable's duty less the read's):

.. list-table::
   :header-rows: 1

   * - Macro
     - Reads
     - Writes
     - mW
   * - data banks 0 to 3
     - 0.073 to 0.078
     - 0.074 to 0.080
     - 1.73 to 1.82
   * - queue context
     - 0.036
     - 0.048
     - 0.080
   * - link table
     - 0.045
     - 0.039
     - 0.243
   * - counter table
     - 0.016
     - 0.035
     - 0.030

Release 2.0's rise of 2.26 mW over 1.2 is its core_clk tree (+1.82 mW),
the spare cells (+0.31 mW, the spare flip-flops' clock pins), repair
buffers (+0.25 mW) and the rx and hclk trees (+0.04 mW), less 0.09 mW of
logic. The tree has 70 more cells, and the second level is larger: 198
sg13g2_buf_8 (2.77 mW) and 33 sg13g2_buf_16 (1.26 mW) in 2.0, where 1.2
has 171 sg13g2_buf_2 (1.43 mW), 354 sg13g2_buf_8 (0.18 mW, most of them
idle) and 45 sg13g2_buf_16 (1.05 mW).

A free-running flip-flop draws 5.08 uW on average (32.37 mW over 6,374),
and a gated one in the REPORT extractor's table, whose gates are mostly
closed, 0.36 uW. The core_clk leaf buffers draw 9.66 mW for about 6,400
free-running sinks, 1.5 uW each. These three figures give the estimates of
the cuts in the specification (Release 3.0 power).

The counter table's read is forwarded, and so unused, in the cycles where
``hit3`` or ``hit4`` is set. Both flops stay low through the whole
workload in the run's activity (0 toggles, duty 0), against 0.0159 reads
a cycle in ``stage1_valid``, so the workload has no forwarded read and
every SRAM access is used.
