handoff-3: signal pins left open in the LEF abstract, and routed in the trial top
=================================================================================

The LEF abstract of release 1.1 opened TopMetal1 round the supply pins, but
still obstructed Metal1 to Metal5 over the whole outline. Every signal pin
(246 on Metal2 at the long edges, 143 on Metal3 at the short ones) lay
under its own layer's obstruction::

    LAYER Metal2 ;
     RECT  0 0 3021.12 1024.38 ;
    LAYER Metal3 ;
     RECT  0 0 3021.12 1024.38 ;

A chip router that honours the abstract cannot bring a wire onto such a pin
on its own layer without entering the obstruction.

The typical view session now redraws the obstruction of each layer that
carries pins. On Metal2 and Metal3 it is the outline less every signal pin
shape, drawn out to the nearest edge of the outline and grown by the
layer's spacing from the technology LEF (0.21 um on both). TopMetal1 is
redrawn as before, and Metal1, Metal4 and Metal5 keep the writer's single
rectangle. Every signal pin lies on the outline, so each opening is 0.62 um
by 0.93 um, and none merges with its neighbour (the closest pins are 0.84 um
apart on Metal3 and 0.96 um on Metal2). The session ran on release 1.1's
routed database, linked read only from the 1.1 build, and printed::

    ponrx.lef: Metal3 obstruction of 267 rectangles, 143 signal pin shapes left open to the edge with 0.21 um clearance
    ponrx.lef: Metal2 obstruction of 249 rectangles, 246 signal pin shapes left open to the edge with 0.21 um clearance
    ponrx.lef: TopMetal1 obstruction of 129 rectangles, 80 supply pin shapes left open with 1.64 um clearance

The typical Liberty model, SPEF, netlist and the writer's own abstract came
out byte for byte equal to release 1.1's. The new ponrx.lef differs from
1.1's only in the Metal2 and Metal3 obstructions and its second comment
line.

Check of the abstract
---------------------

flow/lef_check.py now reads every routing layer's width and spacing from
the technology LEF, the first entry of a spacing table included. Besides
the supply pin test it fails where a signal pin lies under its layer's
obstruction, where the obstruction lies between the pin and the edge, where
it comes within one spacing of the pin or its channel, and where any of
Metal1 to TopMetal1 is left open beyond those openings. On release 1.1's
LEF, as the 1.1 flow wrote it::

    Metal2 signal pins: 246 shapes, 246 under the obstruction, 0 with it between pin and edge, 0 with it closer than 0.21 um, opening 173.9 um2
    Metal3 signal pins: 143 shapes, 143 under the obstruction, 0 with it between pin and edge, 0 with it closer than 0.21 um, opening 101.1 um2
    MISS 246 signal pin shapes lie under the Metal2 obstruction, first core_clk
    MISS 143 signal pin shapes lie under the Metal3 obstruction, first ahb_addr[0]
    CHECK FAIL LEF abstract: 2 misses in .../eco1/views/ponrx.lef

On the new LEF (``make check-lef``)::

    Metal2 signal pins: 246 shapes, 0 under the obstruction, 0 with it between pin and edge, 0 with it closer than 0.21 um, opening 173.9 um2
    Metal3 signal pins: 143 shapes, 0 under the obstruction, 0 with it between pin and edge, 0 with it closer than 0.21 um, opening 101.1 um2
    CHECK PASS LEF abstract: every supply pin of build/eco1/views/ponrx.lef open on TopMetal1, every signal pin open to the edge on its own layer, the rest of the outline blocked

``make check-lef-negative`` keeps the run on the writer's abstract, which
must fail for the covered supply pins, and adds one on a copy of the new
LEF whose obstructions below TopMetal1 are set back to one rectangle over
the outline. That copy equals release 1.1's LEF but for the comment line.
It must fail for the covered signal pins and for nothing else::

    CHECK PASS LEF check negative run abstract: the check rejects build/eco1/views/ponrx_abstract.lef
    CHECK PASS LEF check negative run uncut: the check rejects build/lef_negative/ponrx_uncut.lef

We also ran the check once by hand on four edited copies of the new LEF,
and each failed with the miss it was made for. With one Metal2 rectangle
widened 0.1 um towards a pin it reported ``1 signal pins have the Metal2
obstruction closer than 0.21 um to them or their channel``, with one Metal3
rectangle deleted ``1231136.611 um2 of Metal3 left open``, with one pin
moved 2 um into the block ``1 signal pin shapes lie under the Metal2
obstruction``, and with that pin opened round itself but not to the edge
``1 signal pins have the Metal2 obstruction between them and the edge``.

Trial top
---------

The trial top now also routes signal nets. For each edge of the block, and
each layer with signal pins on it, the three pins at the middle of the
edge's pin row are joined to ports on the facing die edge, 10 um along it,
and routed with global and detailed routing on Metal2 to Metal5. The
trial top's Metal1 to Metal5 tracks are put in step with the block's grid,
so the pins lie on tracks.

The router reported no violation on the new LEF, but also none on the
uncut copy, where every wire crosses the obstruction to reach its pin. It lets a wire into a macro's obstruction where it joins one of that
macro's pins. During development we also copied the block's obstructions
into the top as routing blockages, and it still routed into the pins with
no violation, so that copy was dropped. The trial top therefore measures
every wire and via shape of its nets against the block's obstruction on
the shape's layer, and fails a net that comes closer than the layer's
spacing, that has no shape on its pin, or where the router's reports show
any violation. On the new LEF (build/trial_top/trial_top.rpt)::

    signal east   Metal3 trial_east_0     mpcp_time[9]                8      1         0      0.21
    signal north  Metal2 trial_north_3    m_axis_tuser[49]            9      1         0      0.21
    signal south  Metal2 trial_south_6    rx_clk[1]                   9      1         0      0.21
    signal west   Metal3 trial_west_9     ahb_size[1]                 8      1         0      0.21
    router violations after detailed routing: 0, after its own check: 0
    signal nets: 12 on 4 edge and layer pairs, 4 pairs reached on the pin's own layer clear of the obstruction
    CHECK PASS trial top: every block supply pin has TopVia2 cuts, none under an obstruction, TM2.bR kept, signal pins reached on every edge and pin layer without violations

The columns are the shapes of the net, those on the pin, those closer than
the spacing to the obstruction, and the nearest distance (um). All twelve
nets read alike. The router laid 720 um of wire with 24 vias, and every net
comes in on its pin's layer, turning outside the block on Metal3 or Metal4.
The supply figures are those of handoff-2 (4040 and 4000 TopVia2 cuts,
none under the TopMetal1 obstruction, closest straps 30 um apart).

``make trial-top-negative`` keeps its three runs and adds one on the uncut
copy::

    CHECK PASS trial top negative run uncut: 16 misses, first: MISS signal east   Metal3 trial_east_0     mpcp_time[9]                8      1         1   overlap

The spacing run did not name its LEF and read release 1.0's views folder,
which this build folder does not have. It now reads the hand-off's.

Before and after
----------------

===============================================  ============  ============
Figure                                           1.1 LEF       new LEF
===============================================  ============  ============
Metal2 obstruction rectangles                    1             249
Metal3 obstruction rectangles                    1             267
Metal2 signal pin shapes under the obstruction   246 of 246    0 of 246
Metal3 signal pin shapes under the obstruction   143 of 143    0 of 143
Metal1 to TopMetal1 open beyond the openings     0 um2         0 um2
LEF check                                        FAIL          PASS
trial top nets clear of the obstruction          0 of 12       12 of 12
router violations, route and its own check       0 and 0       0 and 0
trial top                                        FAIL          PASS
===============================================  ============  ============

Commands
--------

Release 1.1's routed database was linked into build/eco1/eco of a new build
folder, read only, and each step ran from commit 7a5f3ca::

    make -o build/eco1/eco/ponrx.odb build/eco1/views/ponrx_typical.lib
    make -o build/eco1/eco/ponrx.odb check-lef check-lef-negative
    make -o build/eco1/eco/ponrx.odb trial-top trial-top-negative
    $PYTHON_EXE flow/lef_check.py <1.1 build>/eco1/views/ponrx.lef --tech $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

The ``-o`` keeps make from rebuilding the ECO, whose stamps this folder does
not hold. The view session took 11 s and each check or trial top a second
or less. Release 1.0's and 1.1's databases and views were not written.
HANDOFF_BUILD (or HANDOFF_VIEWS) points the checks and the trial top at
another release's views folder.

Not checked
-----------

* The router's own checks do not test a wire against a macro's obstruction
  at that macro's pins, so the trial top's clean routes rest on its own
  measurement of the shapes. No other DRC deck ran on the trial top.
* Only 12 of the 389 signal pins were routed in the trial top. The others
  are covered by the LEF check's geometry alone.
* Only the typical views were written. The slow and fast sessions write
  no LEF. ``make handoff`` was not run, since this folder holds no GDS or
  own check reports of the database.
* The openings use the minimum spacing. Where a wire runs beside the
  obstruction for 1 um or more the spacing table asks 0.24 um, and a wire
  wider than the pin does not fit an opening. Inside an opening the run is
  at most 0.93 um, so a wire of the pin's width (0.2 um) fits.
* The trial top's tracks were put in step with the block. A chip whose
  grid is offset from the block's was not tried.
