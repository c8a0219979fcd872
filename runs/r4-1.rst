r4-1: where release 3.0's area goes
===================================

Release 4.0 must fit a die of 2,720,000 um2, 12% under release 3.0's. Before
the outline was chosen we grouped the cells of 3.0's routed database
(build/r3/eco, DEF 6a3f2bd2) by class with ``make r4-breakdown``, which runs
``flow/r4/breakdown.tcl`` and ``flow/r4/gap_wires.py`` on it. A repair
buffer's cause is read from the name that repair gives it, and each one is
charged to the net that it splits, traced upstream to the first cell that
repair did not add. Hold buffers are split by the pins they reach.

::

    class                                              cells   area_um2    pct
    clock tree buffer                                   6057      62985    5.2
    combinational                                      27103     252022   20.9
    flip-flop, u_queue_mgr                              5401     343119   28.5
    repair, setup                                       8096      58609    4.9
    repair, fanout                                      1439      11200    0.9
    spare                                               1767      18616    1.5
    tie                                                 2659      19298    1.6
    total                                              61363    1204901  100.0

    buffers  area_um2  net (cause)
       2064     13730  net23752 (setup)        scan_en behind its port buffer
        746      5977  _06047_ (setup)         core reset behind its test mux
        415      3616  _06047_ (fanout)

    row gap x0 x1 width_um tracks_per_layer nets_by_layer nets
    S 794.56 1118.40 323.84 674 Metal2:222,Metal4:408 626
    S 1902.88 2226.56 323.68 674 Metal2:226,Metal3:3,Metal4:326 554
    N 794.56 1118.40 323.84 674 Metal2:122,Metal3:1,Metal4:113 233
    N 1902.88 2226.56 323.68 674 Metal1:1,Metal2:148,Metal3:2,Metal4:149 295

The flip-flops (11,896, 755,792 um2) and the combinational logic take 84%
and come from the netlist, which 4.0 keeps. The layout adds about 190,000
um2: repair buffers (72,525), the clock trees (63,072), ties (19,298),
spares (18,616), hold buffers (14,318) and port buffers. Three causes
stand out. scan_en and the core reset get 2,110 and 1,209 buffers where the
fanout limit of 8 needs about 1,710 and 700. Of the 2,659 ties, 1,148 are
added by repair after tie sharing, one for each tied pin of an SRAM (bit
mask and BIST inputs), and the shared ones sit in 40 um squares. The
clock tree's leaves drive 2.5 sinks on average against a cluster size of
8. The specification (Release 4.0 outline) lists the candidate cuts with
their estimates.

The pins: 52 on the south edge (Metal2, four lane groups, 0.96 um pitch),
194 on the north edge (Metal2, 125 and 69 in row N's gaps), 111 on the west
edge (Metal3, 0.84 um) and 32 on the east edge (Metal3). The lane band
holds 334,434 um2 of cells, the spine 726,029 and the gaps of rows S and N
74,401 and 70,038.

Not measured here: the power of each class (run r3-1 and signoff-7 give
3.0's), and the nets that cross the lane band east to west.
