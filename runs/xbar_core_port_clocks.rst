==============================================================================
Port clocks of the final top against the clocks bounds
==============================================================================

A whole sign-off run of ``xbar_core`` cannot end, because the timer's port
audit takes about 15 hours a mode, so ``make clock-report`` stands in for the
clocks check at the top. It read the final top of 904fd7f with every tile's
final netlist and the flow's extraction, in the func mode.

1 Change
========

The report printed each port group's spread and the worst distance of a
port register from its clock's mean arrival, and passed whatever it found.
It now holds every group at every corner to the clocks check's ASAP7 bound,
the larger of 5% of the clock's period and 30 ps, and fails on a group that
lies farther out. The period is that of the constraints as the session
reads them, which gives 58.8 ps for ``clk`` and 500 ps for ``ring_clk``. The
smaller reading, 30 ps, is shown as a goal and does not fail the report.

A third session at the typical corner (the kit's typical Liberty with the
same extraction) was added. It gives the worst slew at any clock pin of each
clock and level, the clock gates' pins included, against the 60 ps bound of
the check.

2 Results
=========

The report's verdict on the final top reads as follows.

::

   CLOCK REPORT FAIL: 3 figures over the bound
     core slow: lanes in (clk) 60.3 ps from the mean arrival at u_tile5/g_lane_in[14].u_lane_in.valid$_SDFF_PP0_, bound 58.8 ps
     core fast: scan out (clk) 62.4 ps from the mean arrival at u_errors.held_counts[40]$_DFF_P_, bound 58.8 ps
     core typical: scan out (clk) 61.3 ps from the mean arrival at u_errors.held_counts[40]$_DFF_P_, bound 58.8 ps
   7 port groups within their bound lie farther from the mean than the goal.

The next table compares the report before and after the change on the same
databases. Distances are the worst of any ``clk`` port register of the top.

==========================  ==================  ==================
Figure                      Before              After
==========================  ==================  ==================
Slow corner                 60.3 ps, passed     60.3 ps, FAIL
Fast corner                 62.4 ps, passed     62.4 ps, FAIL
Typical corner              not run             61.3 ps, FAIL
Clock-pin slew at typical   not run             37.2 ps, pass
Tile, worst corner          18.4 ps, passed     18.4 ps, pass
Exit status                 0                   1
==========================  ==================  ==================

The slew is worst at a clock gate of the request counters on ``clk``
(37.2 ps), at 27.0 ps on ``ring_clk`` and at 32.7 ps in the tile. Every
``ring_clk`` port register lies within 2.7 ps of its mean.

3 Causes
========

At the slow corner the tile clock pins arrive between 300.1 ps
(``u_tile5``) and 378.6 ps (``u_tile4``). The lane registers of ``u_tile5``
sit 49.8 ps ahead of the mean on average, and its earliest lane input
register 60.3 ps ahead. At the fast corner the same pins lie within 14 ps of
each other. The tile clock pins are placed to centre each tile's lane hold
windows, and that placement does not yet weigh the distance from the mean.

The 176 held counter registers of ``u_errors`` hang behind the clock gate
``u_errors.u_held_gate`` and two buffer levels of their own. They arrive on
average 61.7 ps after the mean at the fast corner, 60.6 ps at typical and
49.3 ps at slow. One of them, ``held_counts[40]``, drives a scan output,
which puts it on a port path.

4 Bad input
===========

The report was run on copies of the tile's three clocks files with the
arrival of one lane output register
(``g_lane_out[15].u_lane_out.out_data[63]``) moved 80 ps late at the slow
corner, and the slew of one clock gate pin set to 75 ps at typical. It
exited with status 1 and these lines.

::

   CLOCK REPORT FAIL: 2 figures over the bound
     tile slow: lanes out (clk) 84.9 ps from the mean arrival at g_lane_out[15].u_lane_out.out_data[63]$_DFF_P_, bound 58.8 ps
     tile typical: clock-pin slew of clk 75.0 ps at g_lane_in[0].u_lane_in.u_beat_gate.u_icg, bound 60 ps

The unchanged copies passed with status 0.

5 Not checked
=============

Only the func mode is reported. The typical session reads the flow's
extraction, as do the other two, because no sign-off extraction of both
levels is newer than the final databases. Sign-off's own reading of its
rule, whether the larger or the smaller of the two figures binds, was not
seen, since its audit of the top does not finish.

6 Alignment of the tiles and the port registers
===============================================

The tile clock step now weighs each tile's distance from the top's mean
(its pin arrival plus the tile's own mean insertion, which the timing views
write at each corner) beside its lane hold slacks, and a new step after it
moves the top's own port register leaves: an early leaf gets one more
clock buffer, a late one has its driving buffer moved onto an earlier net.
The next table compares the worst distance from the mean on the final top of
904fd7f with that of the release run (4969043).

==========================  ==================  ==================
Group, slow corner          904fd7f             4969043
==========================  ==================  ==================
Lanes in                    60.3 ps             44.3 ps
Lanes out                   56.6 ps             38.5 ps
Requests in, out            30.0, 21.4 ps       35.7, 32.3 ps
Scan in, out                57.0, 49.7 ps       45.9, 33.2 ps
Pass-through, second stage  42.6 ps             109.3 ps, FAIL
Fast corner, worst          62.4 ps, FAIL       136.2 ps, FAIL
                            (scan out)          (pass-through)
==========================  ==================  ==================

Every group but the pass-through's second stage now lies within the bound
at every corner. The tiles' registers lie within 35 ps of the mean at the
slow corner. The pass-through's second stage in the east column is reached
by a branch of the tree that runs from x = 347 um to 529 um and back before
it goes east, and came 175 ps late in the flow's estimate; moving its leaf
buffers onto earlier nets brought it to about 110 ps. A feed of its own
from the clock root, with delay cells, put it within 20 ps in the flow, but
the hold repair then put 4,717 buffers under ``u_tile7`` and global routing
failed, so the feed was not kept. The miss stays listed in
``signoff/pending``.
