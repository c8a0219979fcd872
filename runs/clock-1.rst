clock-1: core_clk insertion of release 2.0, read two ways
=========================================================

Release 2.0's core_clk insertion at the slow corner read 2.503 ns in ``make
check-clocks`` and 2.461 ns in the flow's stop check. Both were read again
on build/r2's routed database at commit 10ba693, one corner a session, with
two threads, by scripts that repeat each setup's commands. Both name the
same latest sink (``u_queue_mgr.u_write_buffer.g_stage[3].word[65]``), the
same 11,008 clock pins, the slow corner with the functional derates, and an
extraction of the same database scaled by 1.12, and both read the late
arrival at the clock pin.

Only the cell Liberty differs. The clock check reads the kit's own copy
(revision 0.1.4), whose input pins have a capacitance range; the timer
loads the late path with its upper end and the early path with its lower
end. The stop check, the layout flow and sign-off's timing read the flow's
copy (revision 0.1.3), with one value a pin. The delay tables on the path
are the same in both.

.. list-table::
   :header-rows: 1

   * - Cell Liberty
     - Parasitics
     - Latest late arrival
     - Early arrival, same sink
   * - kit, 0.1.4
     - own extraction x1.12
     - 2.5034 ns (``make check-clocks``)
     - 2.1823 ns
   * - kit, 0.1.4
     - stop check's SPEF x1.12
     - 2.5034 ns
     - 2.1823 ns
   * - flow, 0.1.3
     - stop check's SPEF x1.12
     - 2.4607 ns (stop check)
     - 2.2263 ns
   * - flow, 0.1.3
     - own extraction x1.12
     - 2.4607 ns
     - 2.2263 ns

The largest single step is 10 ps where the core_clk root inverter drives
the leaf inverter (an input range of 0.031 to 0.049 pF); the other 32 ps are
spread over 25 arcs. The two extractions split coupling capacitance
differently with equal net totals, which moves the arrival by under 0.1 ps.

This found one fault. The stop check held its reading on the flow's
Liberty to 2.514 ns, release 1.2's figure on the kit's Liberty. On the
flow's Liberty release 1.2's latest sink (``g_pool[23].word[25]``) arrives
at 2.4929 ns (2.5138 on the kit's), so the bound was 21 ps loose. The bound
in flow/r2/settings.tcl is now 2.493 ns. Release 2.0's 2.461 ns stays
within it, so its layout is unchanged.

The README keeps 2.503 ns, the clock check's figure, which is read as the
1.0 to 1.2 columns were and is the larger of the two against a maximum.
The own checks and synthesis read the kit's Liberty, and the layout flow
and sign-off the flow's; this is listed as a known limit.
