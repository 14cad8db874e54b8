==============================================================================
Tile supply pins, M7 straps and the east bumps
==============================================================================

The static drop of the top stood at 8.71% on VDD, 6.33% on VSS and 6.25% on
VDD_SW at 904fd7f, against 1.8% on each rail. The run record "Top supply grid
and routed hold ECO" put what was left in the tiles' supply connection and in
the east end's VDD. This record follows the three layouts that took it on.
Figures are the sign-off ir check's, on the routed database, at the
workload's power.

1 Diagnosis
===========

The drop analysis draws each tile's 18 mA a net at the middle of each of its
supply pins. With six pairs of 0.12 um M5 straps, each strap carried 3 mA
through a stack of four cuts a via level from the top's M8, 7 ohms, and a
micron of strap. A resistor model of one tile, with the sign-off's layer and
cut resistances, split the 37 mV that it gave (44 mV measured) into about
20 mV in the tile's straps and stacks and 17 mV in the top's M9 and M8
between the bump, 25 um from the tile's middle, and the stacks.

The next table gives the model's drop at a tile middle for each change,
in the order in which they were weighed.

==============================================  ========  ======================
Change                                          Drop      Kept
==============================================  ========  ======================
Grid of 904fd7f                                 37.4 mV   
Twelve pairs of 0.36 um straps, 4 x 5 cuts      16.9 mV   as 0.216 um, 3 x 4 cuts
M9 2 um for the tile's nets                     12.2 mV   only away from the
                                                          switched tiles
M7 straps over the tile beside M9               9.8 mV    yes, 0.544 um, the
                                                          widest the kit allows
==============================================  ========  ======================

The tile routes its crossbar on M3 and M5 at 84% in global routing. Wider
straps cost it tracks: twelve pairs of 0.312 um left M3 and M5 at 96%, twelve
pairs of 0.216 um at 90%, and both routed with no violation. The narrower
straps were kept. Global routing of the top fills M7 to 10%, so four M7
straps of 0.544 um in each 3.8 um gap between the tile's pin pairs cost the
route vectors and the pass-through nothing they use.

2 Runs
======

Each run below is a full layout of both levels. The next table gives the
worst drop of each rail and where it lies.

========  ================================  ========  ========  ========  ==============================
Run       Change                            VDD       VSS       VDD_SW    Worst place
========  ================================  ========  ========  ========  ==============================
904fd7f   grid of the last record           8.71%     6.33%     6.25%     east strip; u_tile7, u_tile6
1         tile pins, M7 straps, four rows   7.32%     4.49%     1.89%     east strip; scheduler column's
          of cuts to the tile pins                                        east edge (31 mV); u_tile6
4         east bump column, bridges         2.71%     2.42%     2.24%     clamp strip under u_tile6;
          across the scheduler column                                     west column; u_tile7
release   the same grid, release run at     2.71%     2.41%     2.24%     clamp strip under u_tile6;
          4969043                                                         west column; u_tile7
========  ================================  ========  ========  ========  ==============================

Run 1 moved the drop out of the tiles. Its VSS map showed 28 to 31 mV along
the whole east half of the scheduler column at every height: that part lay
under no bump of VSS, and without M8 over the column only the rails carried
current sideways. Run 4 bridges the column with M8 at a third and two thirds
of its height, as the channels already were, with the rows under the bands
taken out. The east column was widened by 4.3 um so that the bump array,
still with a pad inside each switched tile, has a column past ``u_tile7``;
its VDD bump feeds the always-on cells at the east end, where VDD had come
over 130 um of M8.

Runs 1 and 4 took each tile's power as the 12.54 mW of the tile's own run
(``[power] macro_mw``), because no tile run lay beside them; the release run
reads it from the tile's whole run, 12.54 mW as well, and gives the same
figures. The tile's own drop fell from 0.39% and 0.42% to 0.12% and 0.14%
with its twelve strap pairs.

3 What is left
==============

The shift of the array that gives the east end its column moves the pad
over ``u_tile7`` 18 um off the tile's middle, and VDD_SW rose from 1.89% to
2.24%. The worst VDD now lies in the clamp strip under ``u_tile6``, fed by
1 um VDD straps on M9 over the switched tiles, and the worst VSS at the hold
buffers of the pass-through's first stage in the west column, 33 um from the
nearest VSS bump. Wider straps on M9 over the switched tiles need the VDD
slot there, which feeds the strips above and below them.
