place-1: power grid against north-south routing
================================================

The first placement of the full netlist (47,296 cells, synthesis output
with sha256 prefix e53c5dbf, EB_DEPTH 16) met setup at the slow corner
but its global route overflowed by 39,035 tracks. The overflow was spread
over the whole die and almost all of it was on the vertical layers, which
pointed at the grid rather than at the placement.

The grid then had Metal5 straps over the rows, 2 um wide at a 75.6 um
pitch, each lying over a rail of its own net. To reach the rails they were
joined to Metal1, and a Metal1 rail and a Metal5 strap overlap along their
whole length, so each strap became a continuous via array. Every 37.8 um a
wall of vias blocked Metal2 to Metal4 across the full width, and
north-south wires had nowhere to cross.

The core grid now has Metal1 rails joined straight to the TopMetal1
straps, and Metal5 straps only over the SRAMs, where they cross the
macros' Metal4 supply pins. The placement is the same in both runs, since
global placement does not see the grid, so timing does not change.

Congestion map before (overflow in tracks by tile of 250 x 100 um, from
``build/place/reports/congestion_map.txt``)::

     700   366   389   435   564   480   420   368   494   704   477   420   286    82
     500   542   517   680   562   604   438   525   725   774   732   655   439   108
     100   382   632   708   629   450   171   343   506   569   327   356   287    64

After, the whole map is zero but for 24 tracks in five tiles at the inner
corners of row S.

=================  =======================  ==================
Figure             Metal5 over the rows     Metal5 over SRAMs
=================  =======================  ==================
overflow (tracks)  39,035                   24
WNS core_clk (ns)  0.355                    0.355
TNS (ns)           0.000                    0.000
=================  =======================  ==================

Not checked here: the static IR drop of the new grid. Each rail is fed
from TopMetal1 every 37.8 um, and the drop is left to sign-off's power
analysis once the design is routed.
