r4-4: first placement in the 4.0 outline
========================================

``make r4-place-report r4-check-floorplan`` placed release 3.0's netlist in
the 4.0 outline (5,930 sites by 245 rows, 47-row lane band, density 0.76,
ties shared in 100 um squares). A second placement tried tie sharing by
each tied pin's own position instead of its cell's origin, so that the
tied pins of an SRAM would share ties by where they sit on the macro's
edge.

.. list-table::
   :header-rows: 1

   * - Placement
     - Ties after sharing
     - Ties added by repair
     - Cell area (um2)
     - Utilization
     - Overflow
     - WNS (ns)
   * - 3.0 (run r3-3)
     - 1,511
     - 1,148
     - 1,114,205
     - 53.6%
     - 704
     - 0.052
   * - 4.0, shared by cell origin
     - 1,118
     - 1,150
     - 1,105,137
     - 64.7%
     - 1,268
     - -0.061
   * - 4.0, shared by pin position
     - 1,156
     - 1,158
     - 1,104,400
     - 64.7%
     - 1,425
     - -0.156

Repair gives every tied pin of a macro a tie cell of its own whatever the
sharing does (``Tie cells held too many pins or too much wire: added
1158``), so grouping by pin position saves nothing and was dropped; the
flow keeps release 2.0's tie sharing with 4.0's 100 um square. The larger
square saves 393 ties. The floorplan check passed with 4.0's rules (die
2,719,735 um2, aspect 3.07, 389 pins in 3.0's order on every edge, 96 spare
groups). The worst path at placement runs from lane 2's parser to the
port 2 ingress, across the gap of row S, and the congestion estimate sits
in row S's west gap (the port 0 and 1 ingress masks and the counters'
read register), as the plan expected.
