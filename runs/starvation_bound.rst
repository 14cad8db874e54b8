==============================================================================
Starvation bound and the column wrap
==============================================================================

The specification bounded the wait of a VOQ by 4,416 cycles at two
iterations and left out the wrap of the token's column search, which it
called reachable. The bound has been derived again from the token logic and
the VOQ counters, the wrap has been reached at the core's ports, and the
starvation run now checks the wait of every VOQ.

1 Cause
=======

The old figure counted 64 returns of five cycles and 256 holders of 16
cycles each. Three cases of the hand-out rule were outside it:

* the wrap of step 3, which moves the last holder back within its row, so
  that VOQs of that row can hold the token again before a VOQ of a later row,
* the stall, a choice that finds no column because the VOQs that the row's
  older view saw were granted in the meantime, so that no token is handed out
  in that cycle,
* a holder of the same input or output, which withholds the waiting VOQ's
  requests while it collects its returns.

A stall and a wrap each need a VOQ saturated in h - 3 to be granted without
the token by h - 1. Such a VOQ saturates again after 64 more returns, so
nothing in the rule limits how often either case recurs. No count of them
gives a figure in cycles alone, and the case cannot be shown unreachable,
because it is reached at the ports (section 2).

The token logic was driven alone, as a copy of the token bench in the build
folder. VOQ (9, 0) took 64 returns and was never granted. Each of 27 VOQs in
rows 0 to 8 took 64 returns, saturated three cycles after the previous one
and was granted two cycles later, and took its turn again every 81 cycles.
Every choice then took a row before row 9 whose only saturated VOQ had just
been granted. The bench's reference of the specification's rule agreed with
the token logic in every cycle.

.. code-block:: text

   NOTE stall_hold: VOQ (9,0) saturated in cycle 64, held the token in 0 of 6000 cycles; token held in 0 cycles, free in 5930 after cycle 70
   NOTE 0 errors

2 Wrap at the ports
===================

The starvation run has a new first part. Port 12 reports single cells to
outputs 1, 2 and 0, five and four cycles apart, while ports 0 to 4, 5 to 9
and the other five keep outputs 0, 1 and 2 loaded. A copy of the bench in the
build folder with a monitor of ``u_sched.u_starvation`` traced the token.
(12, 1) held it from cycle 601 and was granted in 607. (12, 2), saturated
from 603, was granted without the token in 608, the cycle of the next choice,
whose row came from the view of 606. The column search found nothing after
column 1 and wrapped to (12, 0), saturated from 607.

.. code-block:: text

   PROBE trace 607 held 1 row 1000 col 0002 granted12 0002 sat12 0007
   PROBE trace 608 held 0 row 0000 col 0000 granted12 0004 sat12 0005
   PROBE wrap cycle 608 last (12,1) new (12,0)
   PROBE trace 609 held 1 row 1000 col 0001 granted12 0000 sat12 0001
   PROBE trace 616 held 1 row 1000 col 0001 granted12 0001 sat12 0001

Over the whole run the monitor counted 496 hand-outs, one wrap and 409
stall cycles, at most three in a row. The run on the bench before this
change had no wrap in 497 hand-outs. The three cells were granted 330, 326
and 330 cycles after their reports in both simulators.

3 Bound
=======

The specification (section 4.4) now gives the bound with the stalls and
wraps as terms. A holder is granted within 9 held cycles, because a request
that entered before the hand-out is back in the counter by the fifth held
cycle and the protected request after it is granted four cycles later, so
hand-outs follow each other within 10 cycles.
A cell withheld by a holder of its input or output enters in the cycle after
that holder's release, so a lone cell saturates its VOQ within 897 cycles.
At most 256 other VOQs then hold the token first, and each wrap in another
row adds up to 15 hand-outs. The figures are compared in the next table.

==============================  ======================  ===============================
Figure                          Before                  After
==============================  ======================  ===============================
Held cycles, most               16 (assumed)            9, 10 with planes 6 and 7 off
Saturation after the report     320                     897 with withholding counted
Other holders first             255                     256 + 15 per wrap
Bound, eight planes             4,416 cycles            3,465 + 150 per wrap + 1 per
                                                        stall cycle
Bound, six planes               4,480 cycles            3,210 + 11 per withholding
                                                        holder + 165 per wrap + 1 per
                                                        stall cycle
Checked in test=starvation      single cells only,      every VOQ against 3,465
                                some at 4,448
Longest wait seen               340 (single cells)      381, VOQ 14 to 0
==============================  ======================  ===============================

4 Check
=======

``test=starvation`` now fails when a VOQ with a reported cell has gone
longer than 3,465 cycles since that report or its last grant. The figure is
the one without stalls and wraps, stricter than the bound of the run itself.
``+starve_bound=N`` sets another figure. At 380, one below the longest wait,
the run fails, and at 381 it passes.

.. code-block:: text

   ERROR 22581.552 ns: cycle 19202: VOQ 14 to 0 has waited 381 cycles with a reported cell, bound 380
   NOTE 56685.552 ns: longest wait of any VOQ 381 cycles, VOQ 14 to 0, bound 380
   BENCH FAIL 29 errors

On the design the run passes in both simulators with the longest wait at
381 cycles, and the other eleven bench runs pass in Verilator.

5 Not checked
=============

The bench sees the ports only, so it counts neither wraps nor stalls, and the
wrap of its first part rests on the monitor copy, whose cycles hold only for a
run that starts with that part. The six-plane bound is not checked by any
run. No sequence at the ports was found that repeats the wrap or the stall,
and none was sought in the matcher's behaviour. The token bench's runs
``test=token_release`` and ``test=token_order`` did not change and still
pass. Sign-off's bench, coverage and mutants checks were not run on this
change.
