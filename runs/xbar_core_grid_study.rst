==============================================================================
Grid and bump study of the top's static drop
==============================================================================

The release run left the top's static drop at 2.71% on VDD, 2.41% on VSS
and 2.24% on VDD_SW, against 1.8% on each rail. This study weighs the two
levers that the three earlier reworks had not used, the density of M8 and
M9 and the bump assignment, before any layout is made. Its figures come
from a resistor model, not from sign-off.

1 Model
=======

``scripts/grid_study.py`` solves the final database of the release run (the
copy that sign-off's layout check exports) once for each net and plan. It
takes sign-off's resistances for ASAP7 (M7 to M9 0.401 ohm a square, M5
0.463, V5 11.8 ohm a cut, V6 and V7 8.2, V8 6.3), each cell's power from the
release run's power check (``power/instances.tsv``), 12.54 mW for each tile,
and feed points every 2 um on each M9 strap of the net under a 16 um pad.
A plan is a bump map and, where the grid changes, a script of edits to the
database (``scripts/grid_study/``). The edits model conductance, not design
rules: they widen or add straps and vias and do not move what they would
collide with.

On the release grid the model gives 2.66%, 2.41% and 2.23% where sign-off
gave 2.71%, 2.41% and 2.24%, at the same worst nodes. The script stops with
status 1 on a missing input, on a net that it could not solve and on a bump
that meets no strap of its net, and was seen to stop on a missing power file.

2 Results
=========

The next table gives the worst drop of each rail for each plan, in the order
in which they were weighed, as the script printed it on the release run's
database.

==  ==================================  ======  ======  ======  ==============================
#   Plan                                VDD     VSS     VDD_SW  Worst node of the worst rail
==  ==================================  ======  ======  ======  ==============================
1   release grid and bumps              2.66%   2.41%   2.23%   VDD, clamp strip under
                                                                ``u_tile6`` (514, 1)
2   M9 at half resistance               2.20%   1.97%   1.94%   VDD, same place
3   M8 at half resistance               2.10%   1.94%   1.94%   VDD, west column (11, 80)
4   M7 at half resistance               2.60%   2.29%   1.91%   VDD, clamp strip
5   M5 (tile pins) at half              2.64%   2.36%   1.86%   VDD, clamp strip
6   V5 to V7 at half                    2.61%   2.36%   2.10%   VDD, clamp strip
7   M1 to V4 at half                    2.40%   2.26%   2.23%   VDD, clamp strip
8   pads of 30 um                       2.34%   1.89%   1.60%   VDD, clamp strip
9   both switched columns VDD_SW        2.66%   10.73%  1.46%   VSS, ``u_tile6`` pins
10  VDD over the switched tiles         2.41%   10.73%  2.23%   VSS, ``u_tile6`` pins
11  M8 over the tiles at the kit's      2.44%   1.96%   2.10%   VDD, clamp strip
    density
12  M8 x0.5 and M9 x0.75, a bound       1.86%   1.74%   1.84%   VDD, west column
13  M8 across the whole core            1.47%   1.35%   1.84%   VDD_SW, ``u_tile7`` pins
14  plan 13, two VDD_SW bumps on        1.47%   2.03%   1.59%   VSS, ``u_tile7`` pins
    ``u_tile7``
15  plan 13, two on each switched tile  1.47%   2.89%   1.23%   VSS, ``u_tile6`` pins
==  ==================================  ======  ======  ======  ==============================

Rows 2 to 8 halve one part of the path at a time. No single part holds the
drop: M8 and M9 take about a fifth each, the tiles' M5 pins and the M7
straps most of the rest on VDD_SW, and the pad's width matters as much as
either metal. The pads stay at 16 um, the landing size that the
integration notes give the chip, since a larger pad is the package's choice.

3 Causes
========

The kit limits M8 and M9 to straps of 2 um with 1 um gaps (67% of the
layer). Outside the switched tiles M9 already has that density, VSS and VDD
2 um in every 6 um. M8 lies only over the tiles and in two bridge bands,
because every rail rises to M9 in a stack, and the kit wants 1 um between a
long M8 strap and another net's stack. Raising M8 over the tiles to the
kit's density (row 11) takes VSS below 2% and leaves VDD at 2.44% in the
clamp strip under the switched tiles, far from any VDD bump. Even M8 and M9
at resistances that the kit cannot reach (row 12) stop at 1.86%.

The bump map cannot make up for it. With two sites a column, the switched
tiles' columns carry VDD_SW and VSS. Giving either site to another net
(rows 9 and 10) takes VSS above 10% at the switched tiles, whose VSS then
comes 50 um and more over M8 of 1 um.

Only M8 across the whole core (row 13) takes VDD and VSS well under 1.8%,
with every tile's pins near 8 to 9 mV. It needs the rails to rise to M7
straps under the M9 slots instead of to M9, so that no stack passes an M8
strap of the other net. VDD_SW then stays at 1.84% at ``u_tile7``, whose
only pad lies 18 um from its middle. Two VDD_SW pads on ``u_tile7`` (row
14) take VDD_SW to 1.59% and VSS to 2.03%.

4 What was tried
================

A grid with M7 straps under the M9 slots, M8 across the core and the
switched tiles' own M8 was written for the floorplan stage. The router's
grid generator built the core and tile grids, but stopped on the channel
above the tiles in the north strip, where the M7 straps of VSS could not be
placed: the strip holds the lanes' input pins on M5 and M7 every few
tracks, placed between the stacks of the release grid. Placing those pins
and the strips' rails for M7 straps is a floorplan change of its own, and
was not made in this release.

No plan that the study found reaches 1.8% with margin on all three rails,
so none was laid out, and the release grid stands. The top's drop stays
open at its sign-off figures, with the cause above.

5 The buildable grid of release 1.2
===================================

Release 1.2 builds plan 13 with the lane pins kept off the M7 straps' tracks
(*Top layout flow*, sections 3 and 5). The model was run again on the grid
that the floorplan stage builds: ``make grid-plan`` writes that grid's DEF,
puts its supply nets into the layout of the last whole sign-off run
(``scripts/grid_plan/merge_grid.py``), and solves it for each bump map of
the plan (``scripts/grid_study.py --plan``), with the cell powers of that
run. The figures below were made so on the layout and powers of the release
1.1 run (make signoff at 6f866ca, run table C26), before the new grid was
laid out; cells sit where release 1.1 placed them.

The first buildable form of the grid had no VDD strap across the switched
tiles. It gave VDD 3.24%, at a repeater in the channel between the switched
tiles, with VSS and VDD_SW at 1.91%: the always-on cells between, under and
over those tiles drew VDD only through the strips' straps. M8 rows of VDD
across the switched tiles in place of VDD_SW were then weighed with the
release bumps.

================================================  ======  ======  ======
VDD rows over the switched tiles                  VDD     VSS     VDD_SW
================================================  ======  ======  ======
none                                              3.24%   1.91%   1.91%
every third over both tiles                       1.41%   1.91%   2.13%
every fourth over both tiles                      1.41%   1.91%   2.24%
every third over ``u_tile6`` alone                1.60%   1.91%   1.94%
================================================  ======  ======  ======

Rows over ``u_tile7`` raise its VDD_SW, whose pad lies 18 um from its middle,
the more the nearer they come to the middle, where the analysis draws the
tile's current; every fourth row has one there and every third row does not.
Rows over ``u_tile6`` alone reach the channel between the switched tiles
from the west and leave ``u_tile7`` all its VDD_SW straps, so they were
kept. With them, the bump maps of the plan gave the table below, as the
script printed it.

==  ====================================  ======  ======  ======  ===========================
#   Plan                                  VDD     VSS     VDD_SW  Worst node of the worst rail
==  ====================================  ======  ======  ======  ===========================
1   release bumps                         1.60%   1.91%   1.94%   VDD_SW, ``u_tile7`` pins
2   two VDD_SW bumps on ``u_tile7``       1.60%   6.33%   1.71%   VSS, ``u_tile7`` pins
3   array on ``u_tile7``'s middle         6.36%   1.73%   1.86%   VDD, east column (592, 79)
4   same, two VDD_SW on ``u_tile7``       6.36%   11.80%  1.83%   VSS, ``u_tile7`` pins
5   both switched columns VDD_SW          1.60%   10.16%  1.31%   VSS, ``u_tile7`` pins
==  ====================================  ======  ======  ======  ===========================

The release bumps rank best: every rail lies under the top's limit of 2.1%,
VSS and VDD_SW above the aim of 1.8%. A second VDD_SW pad on ``u_tile7``
takes VSS there to 6.3%, and an array with a column over the middle of
``u_tile7`` leaves no column past it, so the east end's VDD rises to 6.4%.
The layout was therefore made with the release bumps. The model's figures
beside sign-off's for the routed grid are given in the run record Release
1.2 run.

