==============================================================================
Mutant survivors of the core
==============================================================================

The mutants check of sign-off draws 30 mutants over all modules and 20 more
in control logic, and passes when the bench runs catch 26 and 14 of them.
Both levels pass it with the default draw, but the survivors were named only
in the run's report. This record lists each survivor with its verdict and
the bench change that followed. Both runs were made with
``signoff run CONFIG --only mutants -j 4`` on RTL freeze (627d4db) and the
bench of 8e377c8.

1 Survivors of the first runs
=============================

The report gave these lines for the core.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 610 s
     note: survivor 3 (all): rtl/sched/xbar_rr_arbiter.sv:45: bit 0 of a constant inverted in
       'INDEX_WIDTH'(k) > last', in the logic of u_sched.u_matcher.g_iteration[1].u_grant.g_output[7].u_arbiter.above_last
     note: survivor 5 (all): rtl/sched/xbar_sched_starvation.sv:135: u_sched.u_starvation.saturated[197] stuck at 0
       in '|saturated[row * PORTS +: PORTS]', in the logic of u_sched.u_starvation.saturated_rows
     note: survivor 6 (all): rtl/lib/xbar_clock_gate.sv:15: u_sched.u_matcher.g_iteration[0].u_accept_request.g_row[0].u_gate.clk
       inverted at pin CLK of u_sched.u_starvation.g_counter[110].u_gate.u_icg
     note: survivor 101 (control): rtl/sched/xbar_sched_starvation.sv:201: '|(granted[row * PORTS +: PORTS] & token_col)'
       stuck at 1 in 'token_row[row] & |(granted[row * PORTS +: PORTS] & token_col)', in the logic of u_sched.u_starvation.token_granted

The tile's run left one survivor.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 186 s
     note: survivor 4 (all): rtl/lib/xbar_reset_sync.sv:30: u_reset_sync.test_mode stuck at 0 at pin A of u_reset_sync.u_bypass_inverter

The verdict on each survivor is given in the next table. A mutant is
equivalent when no sequence at the ports of its level tells it apart.

=====  ======  ====================================  ==============  ==========================
No.    Level   Mutation                              Verdict         Answer
=====  ======  ====================================  ==============  ==========================
3      core    Second grant of output 7 leaves       equivalent      none needed
               input 1 out of the upper priority
               half when its pointer is 0
5      core    Row 12 of the token's row lookup      not equivalent  killed by the lone cells
               misses a saturated VOQ (12, 5)                        at 9 ports on (c3d8f6b)
6      core    Return counter of VOQ (6, 14)         not equivalent  survives, see below
               clocked on the falling edge
101    core    A token held in row 12 is released    not equivalent  survives, see below
               after one cycle
4      tile    Reset bypass reads test_mode as 0     equivalent      none needed
               at its inverter
=====  ======  ====================================  ==============  ==========================

2 Reasons
=========

**Survivor 3.** With the mutation, ``above_last[1]`` of that arbiter is 0
where its pointer is 0, so input 1 loses its turn only when it and another
input are candidates of output 7 in the second iteration. That cannot
happen. An output that is unmatched after iteration 1 reads the same
pointer in iteration 2, because the pointer set that both iterations read
changes in between only through the matching's own first accepts. The
request matrix of both iterations is also the same, because a disabled
frame cycle issues no requests to iteration 2. With the pointer at
0, output 7 granted input 1 in iteration 1, so input 1 accepted some grant
and is matched before iteration 2. ``scan_en`` only opens the request
registers' clock gates, which hold zeros for empty rows either way.

**Survivor 5.** The row arbiter of the token never sees row 12 when VOQ
(12, 5) is its only saturated VOQ, so that VOQ gets the token only after a
holder of row 12 at a lower column. The starvation run starved one lone cell
of each port at eight ports on, which put port 12's cell at output 4. It now
has a second pass at nine ports on, which puts it at output 5, so every row
is seen at two columns. The mutant's cell then waits more than the 336-cycle
bound.

**Survivor 6.** The counter's gate and flops clock on the falling edge, so
the counter takes the same steps half a cycle early and its saturated flag
reaches the token choice one cycle before any other VOQ's would. The
starvation run shows it (292,990 cells delivered against 293,189 without
the mutant), but every wait stays within its bound. The specification does
not fix the cycle in which a saturated VOQ gets the token, so no check
written from it can tell one cycle earlier from the design.

**Survivor 101.** A holder in row 12 gives up the token in the cycle after
it gets it and takes it back two cycles later, or after the next starved VOQ
has been granted. A lone starved cell is then granted at its first entry
with the token held, as before, and several starved cells on one output
change their order of service by a few cycles, still within the bound (the
first part of the starvation run waited 336 cycles at most, against 340).
The specification says that the holder keeps the token until it is granted,
but the token is not seen at the ports, and a check of the order of service
failed on the design as well (section 4).

**Survivor 4 (tile).** ``test_mode_n`` is then always 1, so the tile's
reset becomes ``(test_mode and rst_n) or stage[1]`` in place of
``(test_mode and rst_n) or (not test_mode and stage[1])``. The two differ
only with ``test_mode`` = 1 and ``stage[1]`` = 1 while ``rst_n`` is low.
``rst_n`` clears the synchronizer's flops asynchronously, so ``stage[1]`` is
0 whenever ``rst_n`` is low, from any start state, and with ``rst_n`` high
both give 1.

3 Second run
============

The core's run was repeated with the same draw on the bench of c3d8f6b.
Mutant 5 is now caught by ``test=starvation``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 565 s
     note: survivor 3 (all): rtl/sched/xbar_rr_arbiter.sv:45: bit 0 of a constant inverted in ...
     note: survivor 6 (all): rtl/lib/xbar_clock_gate.sv:15: ... inverted at pin CLK of u_sched.u_starvation.g_counter[110].u_gate.u_icg
     note: survivor 101 (control): rtl/sched/xbar_sched_starvation.sv:201: ... in the logic of u_sched.u_starvation.token_granted

The next table gives the figures before and after.

==================  ===================  ===================
Draw                8e377c8              c3d8f6b
==================  ===================  ===================
All modules         27 of 30 caught      28 of 30 caught
Control logic       19 of 20 caught      19 of 20 caught
Survivors           3, 5, 6, 101         3, 6, 101
==================  ===================  ===================

The starvation run grew from 40,815 to 47,907 cycles (4.8 s to 5.2 s in the
bench's build of the mutated design). The tile was not run again, because its
one survivor is equivalent.

4 Open items
============

Survivors 6 and 101 change only the cycle in which the token changes hands.
A cycle-exact check needs the specification to state when a saturated VOQ
gets the token, which it now does (section 5). A check of the order of
service written from the earlier round-robin rule failed on the design
itself. After an idle period the first holder is taken from
``candidate_row``, which rests at row 15 while no row is saturated, in the
cycle in which the counters saturate. In the starvation run the last holder
was VOQ (15, 7), and the first holder on output 0 was (15, 0), where that
rule gave (0, 0). The check was not kept, and the rule now includes the rest
row. The token logic could also pass over a saturated VOQ when a new holder
was granted in its first held cycle (Hand-out order of the starvation
token), which 257d613 fixed.

The survivors were not listed in the sign-off configuration, which has no
place for equivalent or surviving mutants. Only ``[[mutants.keep]]``
exists, and it would take whole modules out of the draw.

5 Token bench
=============

The specification now states the token's hand-out cycle and order
(Specification, section 4.4), and the token bench checks them cycle by cycle
in ``test=token_order`` (Hand-out order of the starvation token). Survivors
6 and 101 were made as copies of ``xbar_sched_starvation`` on main (257d613)
in the build folder and run through ``make sim-token`` in both simulators.
The results are given in the next table.

=====  =========================================  ============  =====================================
No.    Copy of the token logic                    Verdict       First failure
=====  =========================================  ============  =====================================
6      Counter of VOQ (6, 14) gated from          caught        sweep, (6, 14) holds the token one
       ``~clk``                                                 cycle early
101    Token held in row 12 released in its       caught        sweep, (12, 1) loses the token after
       first held cycle                                         one held cycle
=====  =========================================  ============  =====================================

.. code-block:: text

   ERROR cycle 1030: token at (6,14), none expected
   ERROR cycle 1030: (6,14) took the token 3 cycles after its last return, 4 expected
   ERROR cycle 1696: token at none, (12,1) expected

Mutant 6 is caught only by the sweep, in which (6, 14) saturates alone with
the token free. The random part left it alive, because its early flag
changes a hand-out only when the token is free in that cycle. Mutant 101 is
also caught by the random part, which holds tokens in row 12 for more than
one cycle.

Sign-off's mutants check runs the main testbench alone, so these catches do
not count in its score. The core's run on main with
``signoff run signoff/xbar_core.toml --only bench,coverage,mutants -j 4``
gave the same draw and the same three survivors as before, 28 of 30 and 19
of 20 caught. The token bench counts as a check of ``make sim`` and of the
core's CI step, which fail when it fails. The two mutants are therefore
killed by the project's own tests but stay listed as survivors of sign-off.
