==============================================================================
Release of an empty starvation token holder
==============================================================================

The specification gave the empty holder's release as 2 x ITERATIONS + 1
cycles without a cell, while the scheduler releases six cycles after a
hand-out and seven after the holder's last cell, at two iterations. The
runs below settled which figure is right.

1 Cause
=======

A request of the holder that entered in the cycle before the hand-out (h - 1)
leaves the matcher in h + 3. If it was not granted, its cell is back in the
counter in h + 4, the fifth held cycle. The holder's pending state reaches
the idle count through a register, so that return shows only in h + 5, and
the first registered value after a hand-out still belongs to the cycle
before it. The earliest safe release is therefore the end of h + 5, which is
what the scheduler does. After a last cell in cycle t the count restarts one
cycle late, and the release comes at the end of t + 7. That is one cycle
later than needed, but this case is not reached from the ports, because a
saturated VOQ always has a cell in its counter or in flight.

A copy of the token logic in the build folder, with the idle count compared
against 2 x ITERATIONS instead of 2 x ITERATIONS + 1, releases after five
held cycles. In ``test=starvation`` it made 280 early releases out of 585
hand-outs, against none in 481 with the design, and the bench still passed.
Each early release came in h + 4, the cycle in which the returned cell made
its protected request, and the token went straight back to the same VOQ. A
frame cycle in h + 4 with no matching entering, or a cancel of that matching,
would instead leave the cell unprotected against the VOQs that starved it,
and another starved VOQ could take the token first.

2 Fix
=====

No change to the RTL was needed. The specification now gives the release
cycles of the scheduler (Specification, section 4.4), and the bench run
``test=token_release`` of ``xbar_tb_token`` measures them on the VOQ
counters and token logic, because no sequence at the core's ports leaves a
holder empty.

The next table gives the figures of that run at two iterations, on the
design and on the copy with a release at five.

====================================  ==========  ==================
Check                                 Design      Release at five
====================================  ==========  ==================
Held cycles from the hand-out         6           5 (fail)
Held cycles after the last cell       7           6 (fail)
Token in the cycle after a return     kept        released (fail)
in held cycle 5
Rival request in that cycle           withheld    issued (fail)
Verdict, both simulators              BENCH PASS  BENCH FAIL
====================================  ==========  ==================

::

   NOTE empty holder released after 5 cycles from the hand-out, 6 expected
   ERROR cycle 78: empty holder kept the token 5 cycles from the hand-out, 6 expected
   NOTE token held 0, holder request 1, rival request 1 in the cycle after the return
   ERROR cycle 93: token released while a request of its holder was still returning

3 Not checked
=============

The release is not checked at the core's ports, and the new bench is not
part of the sign-off bench, so its lines do not count for coverage or
mutants there. Three iterations were not run.
