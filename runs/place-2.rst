place-2: lane slices as placement regions
=========================================

Without constraints the placer keeps each lane's input register near its
pins but spreads the rest of the lane over the lane band. In place-3, for
example, lane 0's front end sits at x = 75 um and its elastic buffer at
x = 1105 um, and lane 2's front end is 600 um east of its own pins. The
specification's floorplan (section Floorplan) puts each lane in a slice of
the lane band at its pins, so we tried to hold the lanes there with
inclusive placement regions, one quarter of the lane band each.

Synthesis names only registers and a few cells after their module. The
combinational cells carry numbers, so a region can hold a unit's registers
but not its logic. Four variants were tried on the same netlist as place-1:

* front end, elastic buffer and parser in the slices
* front end and elastic buffer only
* the same, with soft blockages over the two gaps of row S and 40 um below
  them
* the same, with every unnamed cell joining a slice when all the grouped
  cells that it touches belong to that slice (three rounds)

========================  ========  =========  ========  ========  =========
Variant                   WNS core  WNS reset  TNS (ns)  overflow  rx worst
========================  ========  =========  ========  ========  =========
no regions (place-3)      0.355     1.164      0.000     24        3.253
with parser               -2.166    -4.839     -349.8    74,613    0.724
front end and buffer      -2.387    -0.836     -14.9     22,989    0.170
plus gap keep-outs        -1.252    -1.304     -17.1     59,230    0.193
plus joined logic         -8.700    -4.339     -882.6    56,787    1.726
========================  ========  =========  ========  ========  =========

The reset column is the worst recovery slack. Every variant was worse on
each figure. With only registers in a region, their read logic stays with
its loads in the spine, so wide buses (the elastic buffer's slots, 176 bits
a lane) cross the gaps of row S instead of a few result bits, and the gaps
overflowed. Soft blockages in the gaps only moved that traffic. Joining
logic by its neighbours pulled half of each parser into the lane band and
split its CRC loop across row S::

    -8.700 core_clk   g_lane[0].u_elastic_buf.rd_entry[0]$_DFFE_PP0P_/Q   g_lane[0].u_parser.crc8[4]$_DFFE_PP0P_/D

The flow places without regions. The lanes' rx clock trees will therefore
span more than their slices, and the Gray pointer paths are longer than
planned, which the clock tree stage must check against the insertion,
skew and 6.0 ns arrival limits. Regions become worth another try once
synthesis keeps the module path in the names of combinational cells, so
that whole units can be assigned.
