==============================================================================
Hand-out order of the starvation token
==============================================================================

The scheduler chooses the next token holder round-robin from the last
holder, with the row taken over two registered cycles and the column at the
hand-out (Specification, section 4.4). When a new holder was granted in its
first held cycle, the row choice read the saturation of the previous
holder's row, and a saturated VOQ later in the new holder's row was passed
over until the token came round again. Commit 257d613 fixed the token logic,
and the specification now states the rule that the scheduler follows.

1 Cause
=======

In the cycle after a hand-out, ``last_row`` and ``last_col`` already name
the new holder, but ``last_row_saturated`` still held the saturated VOQs of
the previous holder's row. If the new holder was granted in its first held
cycle, the token was free in the next cycle and the row choice made from
that stale row was used. When the previous holder's row had no saturated VOQ
after the new holder's column, the next row was taken.

A copy of the token logic in the build folder was driven directly. VOQs
(1, 2) and (1, 5) and eight VOQs from (2, 8) to (9, 15), one in each of rows
2 to 9, request in every cycle and are returned whenever they are neither
granted nor withheld. (1, 2) is granted in its first held cycle and every
other holder in its tenth. The next table gives the first hand-outs before
the fix, with the cycle in which each VOQ holds the token.

=====  ==========  ===========  =======================  =============  ============================
Cycle  Holder      Last         Saturated in             Candidate row  Event
                                ``last_row_saturated``
=====  ==========  ===========  =======================  =============  ============================
65     none        (15, 15)     none                     15             all ten saturated
67     none        (15, 15)     none                     1              (1, 2) chosen
68     (1, 2)      (1, 2)       none (row 15)            1              (1, 2) granted, row 2 taken
69     none        (1, 2)       2, 5 (row 1)             2              (2, 8) chosen
70     (2, 8)      (2, 8)       5 (row 1)                1              (1, 5) passed over
=====  ==========  ===========  =======================  =============  ============================

The pattern repeated every 90 cycles, because (1, 2) saturated again while
the eight others held the token.

.. code-block:: text

   cycle 70: token (2,8) after (1,2), saturated (1,5) passed over (1 times)
   cycle 160: token (2,8) after (1,2), saturated (1,5) passed over (2 times)
   RESULT cycles 20000 hand-outs 1994 passes of (1,5) 222, (1,5) got the token in cycle 0

2 Fix
=====

In the cycle of a hand-out, ``last_row_saturated`` is now loaded from the
chosen row instead of from ``last_row`` (257d613). The row choice then always
reads the last holder's own row, as the saturation of two cycles before the
choice. The same stimulus on main hands (1, 5) the token in cycle 70, two
cycles after (1, 2).

.. code-block:: text

   TRACE cycle 68 holder 18 held 1 cand_row 1 last 1,2 lrs 0024 sat_row1 0024 chosen 1
   TRACE cycle 69 holder -1 held 1 cand_row 1 last 1,2 lrs 0024 sat_row1 0020 chosen 1
   RESULT cycles 70 hand-outs 2 passes of (1,5) 0, (1,5) got the token in cycle 70

The specification now gives the rule in full: the row from the VOQs
saturated in cycle h - 3, the column from those saturated and not granted
in h - 1, and the first held cycle four cycles after a VOQ's last return,
or two in row 15. The first holder after an idle period, which rests on row
15, is part of that rule.

3 Check
=======

The bench run ``test=token_order`` of ``xbar_tb_token`` drives a second
token logic and compares its holder in every cycle with a reference of the
specification's rule. It has three parts:

* the case above, which must hand (1, 5) the token two cycles after (1, 2),
* a sweep in which every VOQ in index order saturates alone with the token
  free, each holder granted in its first, second or third held cycle, which
  must take the token four cycles after its last return (two in row 15),
* 6,000 random cycles on three whole rows and 32 more VOQs, with saturated
  VOQs often granted without the token.

The results on the token logic before and after the fix are given in the
next table.

======================================  =======================  ========================
Check                                   Before 257d613           Main
======================================  =======================  ========================
Probe, (1, 5) behind (1, 2)             passed over 222 times    token in cycle 70
Bench case, holder of cycle 79          (2, 8), 323 errors       (1, 5), no error
Bench sweep                             no error                 no error
Bench random run, Verilator             484 errors               1,282 hand-outs, no error
Bench random run, four-state simulator  561 errors               1,260 hand-outs, no error
Verdict, both simulators                BENCH FAIL               BENCH PASS
======================================  =======================  ========================

The bench counts its cycles from its own reset, so the case's hand-outs fall
in cycles 77 and 79 there. The run fails unless the random part reaches a
column wrap, a VOQ passed over for a grant and a holder granted in its first
held cycle before a saturated VOQ of its row.

.. code-block:: text

   ERROR cycle 79: token at (2,8), (1,5) expected
   NOTE 1282 hand-outs checked, 8 column wraps, 130 VOQs passed over for a grant,
   NOTE 115 holders granted in their first held cycle before a saturated VOQ of their row

The run also catches core mutants 6 and 101 (Mutant survivors of the core).

4 Not checked
=============

No sequence at the core's ports was found that grants a new holder in its
first held cycle. A probe in the core bench found no pass-over in the 497
hand-outs of ``test=starvation`` before the fix, so the case rests on the
token logic alone, and the token bench is not part of the sign-off bench. Step 3 of the rule wraps to a lower
column of the last holder's row when the VOQs after its column were granted
in the two cycles before the hand-out. The bench checks that the scheduler
does this, but the starvation bound does not count the second hand-out that
it can give a VOQ of that row, and no run measured how long such a sequence
can delay a VOQ of a later row.
