handoff-2: supply pins left open in the LEF abstract, and a trial top
=======================================================================

The LEF abstract of release 1.0 could not be strapped by the chip. The
view writer's abstract mode blocks every layer that the block uses over the
whole outline, and on TopMetal1 the block draws nothing but its VDD and VSS
straps, which are its supply pins. The 1.0 LEF therefore has one
obstruction rectangle over the outline on TopMetal1, lying over all 80 pin
shapes::

    LAYER TopMetal1 ;
     RECT  0 0 3021.12 1024.38 ;

A chip tool that reads it sees every TopVia2 landing on a pin overlap the
obstruction, so it can only call the strap a short or leave it off.

We now keep the writer's file as build/views/ponrx_abstract.lef and write
ponrx.lef from it in the same typical view session. Only the TopMetal1
layer of the OBS section changes. It becomes the outline less every supply
pin shape grown by the TopMetal1 minimum spacing (1.64 um), which is 129
rectangles. The pins, the other layers' obstructions and the other views
are left as they were. We rewrote the typical views of the routed database
that make builds from commit 5bf4ef0 (release 1.0 sources, ECO summary
``eco: no miss, nothing changed``). The Liberty model, SPEF and netlist came
out byte for byte equal to those written before the change, and the session
printed::

    ponrx.lef: TopMetal1 obstruction of 129 rectangles, 80 supply pin shapes left open with 1.64 um clearance

Check of the abstract
---------------------

flow/lef_check.py reads the abstract back (plain LEF parsing, KLayout's
region operations) and fails on a TopMetal1 obstruction over a supply pin,
an obstruction edge closer than the TopMetal1 spacing to one, any TopMetal1
left open farther than that from a supply pin, a missing pin or obstruction,
or a geometry line that it does not understand. On the new LEF::

    TopMetal1 obstruction: 129 rectangles, 2653897.7 um2 of 3094774.9 um2
    supply pin shapes overlapped by the obstruction: 0 of 80, 0.0 um2
    closest obstruction edge to a supply pin: 1.640 um (spacing 1.64 um), 0 edges closer than the spacing
    TopMetal1 open beyond one spacing from a supply pin: 0.000 um2 (minimum wire 1.64 um)
    CHECK PASS LEF abstract: every supply pin of build/views/ponrx.lef open on TopMetal1, the rest of the outline blocked

``make check-lef-negative`` runs it on ponrx_abstract.lef, the 1.0 form, and
passes only if the check fails there because the pins are covered::

    supply pin shapes overlapped by the obstruction: 80 of 80, 176417.2 um2
    MISS 80 supply pin shapes lie under the TopMetal1 obstruction
    CHECK FAIL LEF abstract: 1 misses in build/views/ponrx_abstract.lef

We also ran it once by hand on three edited copies of the new LEF, and each
failed as it should. With 58 of the 129 rectangles deleted it reported
``672112.510 um2 of TopMetal1 left open``, with one rectangle moved 1 um
towards a pin ``2 obstruction edges closer than 1.64 um to a supply pin``,
and with one pin RECT turned into a POLYGON ``1 geometry lines of ... not
understood``.

Trial top
---------

flow/trial_top.tcl (``make trial-top``) places the abstract as a macro
50 um inside a die of 3121.12 um by 1124.38 um and lets the power grid
generator draw TopMetal2 straps of VDD and VSS over it, 20 um wide at 100 um
per net with 30 um from each VDD strap to the next VSS strap, joined to the
block's TopMetal1 pins. It then counts the TopVia2 cuts inside each pin
shape, checks each via's TopMetal1 plate against the block's TopMetal1
obstruction, and checks TM2.bR on every TopMetal2 strap and via plate. On
the new LEF (build/trial_top/trial_top.rpt)::

    net    pins  straps crossings      cuts  min cuts
    VDD      40      11       440      4040       101
    VSS      40      10       400      4000       100
    VDD farthest point of a pin from a cut: 40.88 um
    VSS farthest point of a pin from a cut: 50.73 um
    TopVia2 arrays whose TopMetal1 plate overlaps the block's TopMetal1 obstruction: 0
    TM2.bR: 21 straps and 840 via plates on TopMetal2, 210 pairs side by side over 50 um with one wider than 5 um, closest 30.00 um
    CHECK PASS trial top: every block supply pin has TopVia2 cuts, none under an obstruction, TM2.bR kept

The generator placed the same 840 via arrays on the 1.0 LEF, because it
does not test a pin's own layer against the obstruction. The trial top's
own test does, and ``make trial-top-negative`` keeps that run with two
others. Each must fail with the miss it was made for::

    CHECK PASS trial top negative run abstract: 1 misses, first: MISS 840 TopVia2 arrays land under the block's TopMetal1 obstruction
    CHECK PASS trial top negative run spacing: 10 misses, first: MISS TM2.bR: VDD and VSS 3.00 um apart over 2912.80 um at y 960.71
    CHECK PASS trial top negative run short_pin: 1 misses, first: MISS VDD  pin x  3058.78 to  3060.98   0 crossings    0 cuts,  26.00 um from a cut at most

The spacing run draws the straps 3 um apart, and the short_pin run shortens
one VDD pin of the LEF to lie between the first VDD and VSS straps.

Before and after
----------------

=============================================  ============  ============
Figure                                         1.0 LEF       new LEF
=============================================  ============  ============
TopMetal1 obstruction rectangles               1             129
TopMetal1 obstruction area (um2)               3,094,774.9   2,653,897.7
supply pin shapes under the obstruction        80 of 80      0 of 80
closest obstruction edge to a supply pin       overlapping   1.640 um
TopMetal1 open beyond one spacing (um2)        0             0
LEF check                                      FAIL          PASS
trial top TopVia2 cuts, VDD / VSS              4040 / 4000   4040 / 4000
trial top via arrays under the obstruction     840 of 840    0 of 840
trial top                                      FAIL          PASS
=============================================  ============  ============

Commands
--------

The routed database and the model SDC were copied into build/eco and
build/views, and the typical view session was run on flow/views.tcl with
VIEW_CORNER=typical as the view_stage rule runs it. Then::

    make -o build/views/ponrx_typical.lib check-lef check-lef-negative
    make -o build/views/ponrx_typical.lib trial-top trial-top-negative

The ``-o`` keeps make from rebuilding the layout, whose content stamps this
folder did not hold. Each step takes a few seconds.

Not checked
-----------

* No router or DRC deck ran on the trial top. The layout tool has no DRC
  command, and the open detailed router's checker stopped with ``GCELLGRID
  is undefined`` on the trial top's DEF. The overlap and TM2.bR figures come
  from the trial top's own test of its shapes, and no other TopMetal2 rule
  (width, density) was checked.
* ``make handoff`` was not run, since it needs the GDS and the own checks'
  reports of the same database. The check that it now runs was run through
  ``make check-lef`` on the same file. The manifest does not list
  lef_check.log among its reports.
* Only the typical views were written again. The slow and fast sessions
  write no LEF.
* The Metal1 to Metal5 obstructions still cover the whole outline, the
  signal pins on Metal2 and Metal3 included. They were left as they are and
  not tried with a chip router.
* At a pitch of exactly 100 um the VSS pins get 10 crossings and the VDD
  pins 11, the eleventh with one cut, where the integration notes had
  counted 11 of each. The notes now give both counts.
* The pin table of the integration notes is that of route-7. Of its 48
  rows, 32 are not in the table that flow/pin_table.tcl makes from this LEF
  (lane 3 and the north, west and east edges). The table was left as it is.
