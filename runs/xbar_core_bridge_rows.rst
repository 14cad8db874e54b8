==============================================================================
Rows under the supply bridges
==============================================================================

The placement check's legality item runs the open placer's
``check_placement`` on the final top. On the release run (4969043) it stopped
with ``vector::_M_range_check: __n (which is 330) >= this->size() (which is
328)`` and gave no verdict, while the router's own check found no violation.
The runs below were made with ``make core-eco FC_CORES=4`` on the synthesized
netlist and tile views of the release run. The flow at be6680c, run that way,
gave the release run's figures to the tenth of a ps, so every difference in
the table of section 2 comes from the change named there.

1 Cause
=======

The floorplan takes out the rows under the M8 bridges in every channel, the
scheduler column and both end strips. The bands of all nine spans lie at the
same heights and the tiles cover the rest of each line, so at each bridge
level 21 row heights hold no row at all (39.15 to 44.82 um and 69.39 to
75.06 um). The core is 367 row heights tall. The open placer's grid holds one
row for each height that has a row, one for each gap and one more (328), but
a cell's row is found from its height at the row pitch, so a cell above the
gaps lands past the last row.

The next table gives the check's result on copies of the final database of
the release run, with rows put back or left out as stated.

============================================  ==============================================
Rows on the copy                              ``check_placement -verbose``
============================================  ==============================================
As built, two gaps of 21 heights              range error, 330 of 328
Both gaps filled in all spans                 clean
One row piece at each empty height            clean (west strip alone, or scheduler column
                                              alone)
Lower gap filled, upper gap left              range error, 367 of 348
Upper gap filled, lower gap left              range error, 367 of 348
All filled but one height                     clean
All filled but two adjacent heights           DPL-0008 region check fails on 281 cells that
                                              are inside their regions
All filled but three or four heights          range error, 367 of 366 and of 365
============================================  ==============================================

A gap of two heights therefore shifts every cell above it by one row, and a
longer gap runs past the end. Rows that are missing only in some spans do no
harm. On the copy with both gaps filled, a cell moved into a band under a
hard placement blockage is reported (DPL-0004, placed in rows), so the check
also covers the bands.

2 Change
========

Three ways of giving the check a row at every height were run through the
routed ECO. The next table compares them with the flow as it was.

==========================  ========  ==========================  =================  ==============
Rows under the bridges      Commit    Placement                   func setup / hold  Legality item
                                                                  (flow, ECO final)
==========================  ========  ==========================  =================  ==============
Taken out (release flow)    be6680c   release run                 +56.3 / +7.1 ps    range error
Kept under hard blockages   a79b29d   global placement the same,  -39.5 / -27.9 ps   pass
                                      detailed placement moves
                                      40,861 of 72,890 cells by
                                      up to 2.97 um
Taken out, blockages in     8e6db43   detailed placement differs  run stopped in     not reached
the bands                             again                       the port clock
                                                                  step of the tree
Put back under hard         b986f13   release run                 +56.3 / +7.1 ps    pass
blockages after the hold
ECO
==========================  ========  ==========================  =================  ==============

With the rows kept, the legality item passed (``check_placement: clean``),
but the setup miss lies in the scheduler (``u_sched.report_dest[47]`` to the
VOQ counters) and the hold miss on the lane inputs of ``u_tile1``, where
the tree and the tile clock moves came out otherwise. The rows are now
taken out at the floorplan as before, and the hold ECO's last step, after
its fill, puts exactly the 483 rows of the floorplan back in 18 bands, each
under a hard placement blockage. No placement step runs after it.

3 Checks on the final database
==============================

The next lines are those of ``signoff run --only placement`` (version 1.6d)
on the final database of b986f13.

::

   PASS  placement    4 of 4 items passed, 22 s
     legal  check_placement: clean
     taps   24.894 um (at most 30), from FILLER_224_5612 at (304.128, 66.96) to a tap

The router's own ``check_placement -verbose`` on the same database reports
no violation. Every one of its 143,217 instances has the place and
orientation that it has in the flow at be6680c, and its DEF differs from
that flow's only in 483 more rows and the 18 placement blockages. No cell,
tap, filler or decap lies in a band. The supply shapes and taps of the
whole block (139,120) are those of the release run, and none of the 50 M8
bridges has a rail or stack of another net within 1 um below it (the
nearest, a VSS cut beside the VDD_SW bridge, is 1.0 um away). The routed
ECO's timing is that of the release run in every mode (shift +242.3 ps
setup).

The layout of a79b29d, with the rows kept throughout, also went through
``signoff run --only drc``: it passed, with 114,048 markers in the 16 rules
that stock blocks break too (109,372 on the release run) and none judged.

4 One row piece a height
=======================

Release 1.1 (run record Release 1.1 run) put the rows back in every span,
483 rows under 18 blockages. The whole run's placement check passed on it,
but the early run on its final DEF, whose placement check also judges the
rows, failed one item, since the rows put back carry no tap.

::

   fail tapped_rows: 12.489 % (at most 2), of the rows lie over 30 um from a tap, as a
     row at (1.08, 37.26)

The check of section 1 needs a row at every height, not in every span. The
step now puts back only the heights that no row holds, 21 at each bridge
level, and each in the first column that has the gap, the west strip. The
top was laid out again at the flow of this change from the netlist of
release 1.1 with ``make core-eco`` on four threads. The step put back 42
rows under 2 blockages, and the final DEF's components and nets are those of
release 1.1 exactly, so only its rows and blockages differ. The next table
compares the placement items of both sign-off runs on the two DEFs.

==============================  ======================  ======================
Item                            Release 1.1             One piece a height
==============================  ======================  ======================
Rows put back, blockages        483, 18                 42, 2
Whole run, legal                clean                   clean
Whole run, taps (cells)         24.9 um                 24.9 um
Early run, tapped rows          12.489% (FAIL)          0.749%
Early run, taps (cells)         0 too far               0 too far
Early run, sdc, constrained,    pass                    pass
exceptions
==============================  ======================  ======================

5 Not run
=========

The drc check was not run on b986f13, whose routed layout is that of the
release run, and no whole sign-off run was made on it. The range error
stays a fault of the open placer's grid, which any layout with a full-width
gap of three or more row heights would meet again.

On the layout with one piece a height, the placement check of the whole
run and the early run were made first. ``make signoff`` from a clean clone at
6f866ca then ran every step on it in 103 minutes, with the verdicts and
figures of release 1.1 but for the early run, which passes.
