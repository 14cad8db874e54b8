==============================================================================
Hand-out order of the starvation token
==============================================================================

The Specification chooses the next token holder round-robin over the 256
VOQs, starting after the last holder (Specification, section 4.4). The
scheduler chooses a row over two registered cycles and a column at the
hand-out, and its first holder after an idle period was seen to differ from
that rule. The runs below decided whether the specification could be brought
to the scheduler. It cannot, because the scheduler passes over a saturated
VOQ in one case and nothing bounds how often that case recurs.

1 Cause
=======

In the cycle after a hand-out, ``last_row`` and ``last_col`` already name
the new holder, but ``last_row_saturated`` still holds the saturated VOQs of
the previous holder's row. The row choice made in that cycle therefore tests
the new holder's column against the wrong row. If the new holder is granted
in its first held cycle, the token is free in the next cycle and that row
choice is used. When the previous holder's row has no saturated VOQ after
the new holder's column, the next row is taken, and a saturated VOQ later in
the new holder's row is passed over until the token comes round again.

A copy of the token bench in the build folder drives the return counters and
grants of ``xbar_sched_starvation`` directly. VOQs (1, 2) and (1, 5) and
eight VOQs from (2, 8) to (9, 15), one in each of rows 2 to 9, request in
every cycle and are returned whenever they are neither granted nor withheld.
(1, 2) is granted in its first held cycle and every other holder in its
tenth. The next table gives
the first hand-outs.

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

The specification's rule gives (1, 5) in cycle 69. The pattern repeats every
90 cycles, because (1, 2) saturates again while the eight others hold the
token.

.. code-block:: text

   cycle 70: token (2,8) after (1,2), saturated (1,5) passed over (1 times)
   cycle 160: token (2,8) after (1,2), saturated (1,5) passed over (2 times)
   cycle 19780: token (2,8) after (1,2), saturated (1,5) passed over (220 times)
   RESULT cycles 20000 hand-outs 1994 passes of (1,5) 222, (1,5) got the token in cycle 0

With (1, 2) granted in its second held cycle instead, (1, 5) takes the token
in cycle 71, right after (1, 2).

The first holder after an idle period follows from a different effect. With
no saturated row, the row arbiter returns row 15, so ``candidate_row`` rests
at 15 and the first VOQ to saturate in row 15 wins in the cycle in which it
saturates. The (15, 0) after (15, 7) of the starvation run came from this,
not from the last holder's row. That effect and a choice from row
saturation two cycles old only reorder VOQs that saturate within the same
few cycles, which the specification could describe.

2 Core bench
============

A probe bound into ``xbar_sched_starvation`` of the core bench marked every
hand-out that passed a VOQ saturated for three cycles or more. The next table
gives its counts.

=========================  =========  ============  ====================
Run                        Hand-outs  Passed over   Released in first
                                                    held cycle
=========================  =========  ============  ====================
``test=starvation``        497        0             0
``test=workload``          0          0             0
``test=saturate_start``    0          0             0
``test=random``, seeds 1   0          0             0
and 2
=========================  =========  ============  ====================

At most seven other VOQs took the token while one VOQ stayed saturated.

3 Outcome
=========

The specification keeps its rule, and the reference model, which follows it,
was not changed. The RTL is frozen and was not changed. The case needs one
of these changes to the token choice:

* no hand-out in the cycle after a release that came in the holder's first
  held cycle, so that the row choice sees the new holder's row, or
* ``last_row_saturated`` loaded from the chosen row in the cycle of a
  hand-out.

The column choice also wraps to a lower column of the last holder's row when
the saturated VOQs after the last column are granted in the two cycles before
the hand-out. That was found in the code and was not simulated.

4 Not checked
=============

No sequence at the core's ports was found that grants a new holder in its
first held cycle, and none of the runs above did so. The case rests on the
token logic driven alone. The check of the hand-out order and cycle was not
written, because the rule that it would check is not settled.
