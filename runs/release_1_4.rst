==============================================================================
Release 1.4 run
==============================================================================

Release 1.4 changes the hand-out rule of the starvation token and lays the
change into release 1.3's routed top as a functional ECO. Its reason is the
run record Starvation bound and the column wrap: release 1.3's rule let
column wraps, stalls and, with planes 6 and 7 off, hand-outs to VOQs of the
same input or output recur without limit, so its bound in cycles had terms
that nothing limited, and the token logic driven alone handed out no token
for 6,000 cycles while VOQ (9, 0) stayed saturated. The new rule and its
bound are given in the specification, section Scheduler, Starvation token,
and the ECO's goals in section Token ECO. Release 1.3's RTL, testbench,
model, constraints and flow scripts are unchanged. The ECO's patches are in
``eco/`` and apply to a copy in the build folder.

``make signoff THREADS=8`` was run at 3a889c6 in a clean clone of the
repository with ``build/`` empty. It rebuilt release 1.3, synthesized the
patched RTL, laid the ECO into release 1.3's routed top (``core-feco``),
proved the ECO netlist equal to the patched RTL, ran the project's own
checks on it, the tile's whole sign-off run, the ECO configuration on every
check but the four that need the timer's search from each port, and the
ECO configuration's early run on its final DEF. It took 96 minutes and
exited 0.

.. image:: xbar_core_release_1_4.png

1 Rule and bound
================

The rule of release 1.4 differs from release 1.3's in four points, each
aimed at one unbounded term. The next table lists them.

======================================  ======================================
Change                                  Term that it removes
======================================  ======================================
The column search stops at column 15    wraps (W), which moved the last
and never wraps below its start         position back within its row
A choice that finds no column moves     stalls (S), which repeated from the
the last position to the end of its     same position without limit
row, and the next cycle is skipped
No choice in a cycle whose entering     same-port hand-outs (N) with planes 6
plane is disabled                       and 7 off, which withheld a cell again
                                        before it could enter
No hand-out from an empty view          none; row 15 no longer wins ties after
                                        an idle period (review finding E7)
======================================  ======================================

The bound is 3,465 cycles at two iterations with all planes on, against
3,465 + 150 x W + S in release 1.3, and 4,106 cycles with planes 6 and 7
off, against 3,210 + 11 x N + 165 x W + S. At three iterations it is 4,877
and 5,518 cycles. Each change of the enabled planes during a wait adds at
most 2I + 2 cycles, and the wait is bounded while at least one plane is
enabled.

The rule was reviewed before its RTL was written (Design review, section
Review of the release 1.4 hand-out rule). The review found no sequence that
breaks the bound and nine findings, three of medium severity: the bound's
conditions on the enabled planes (E1), a hand-out cycle exact enough to be
checked at the ports (E2), and the last row's view loaded in choice cycles
that hand nothing out (E3). E2 to E9 were fixed in the rule, the RTL or the
benches. E1 is stated in the bound, and no run changes the enables during a
wait.

2 Tests
=======

Every new check was seen to fail on release 1.3's RTL, or on a copy of the
patched RTL with one of release 1.3's surviving mutants, and passes on the
patched RTL in both simulators. The token bench ran on release 1.3 through a
copy of the token logic with an unused ``entry_enable`` input. The next
table lists the checks and the failing lines.

=====================================  =============================================================
Check                                  Failure seen
=====================================  =============================================================
token bench ``token_bound``, stall     release 1.3: "(9,0) saturated in cycle 237 and held no
sequence of the run record             token in 6000 cycles"
token bench ``token_bound``, wrap      release 1.3: "(12,0) took the token in cycle 6314 and (13,5)
                                       in cycle 6319, (13,5) first expected"
token bench ``token_bound``, planes    release 1.3: "cell of (5,5) withheld again by the next holder
6 and 7 off, repeated withholding      after 66 of 132 releases"
token bench ``token_order``,           release 1.3: "(15,0) took the token 2 cycles after its last
reference of the new rule              return, 4 expected"
``starvation``, cell pair at (15, 3)   release 1.3: "granted in cycles 22120 and 22123, a grant in
                                       cycle 22125 expected"
``starvation``, cell pair at (6, 14)   survivor 6: "granted in cycles 19637 and 19640, a grant in
                                       cycle 19642 expected"
``starvation``, cell pairs in row 12   survivor 101: "granted in cycles 21473 and 21477, a grant in
                                       cycle 21472 expected"
``starvation``, bound of every VOQ     "+starve_bound=385": "VOQ 10 to 2 has waited 386 cycles
                                       with a reported cell, bound 385"
``starvation``, lone cells at 13 and   ECO survivor 24: "single cell from port 14 to output 12
14 ports on                            waited more than 336 cycles"; ECO survivor 26: "port 8 left
                                       out of the matching, though it requests an output that no
                                       other port requests"
=====================================  =============================================================

On the patched RTL the longest wait of any VOQ is 386 cycles (VOQ 10 to 2)
against 3,465, and 267 cycles in the sweep with planes 6 and 7 off against
4,106. In the token bench VOQ (9, 0) takes the token three cycles after it
saturates, through 82 stalls, and with planes 6 and 7 off (5, 5) is served
within 536 cycles over 171 hand-outs. The token bench's reference agrees
with the token logic in every cycle over 1,222 hand-outs and 553 stalls.
The reference model hands out only in enabled cycles and waits 325 cycles
at most.

3 ECO stage
===========

The stage (``make core-feco``, top layout flow, section 12) starts from
release 1.3's routed database. The patched synthesis restructures logic all
over the top, so changed registers are found by comparing each register's
input function over 4,096 patterns: 55 registers of the token logic
(``token_row``, ``token_col``, ``last_row``, ``last_col`` and
``last_row_saturated[15:1]``) and two new flops (``candidate_seen``,
``stall_skip``). Their cones, 627 cells of the patched netlist, were copied
up to 814 nets that the layout already carries, each proved equal. The runs
of the stage are listed below.

====  ===================================  ==================  =============================================
Run   Change                               Setup, func, SS     Result
====  ===================================  ==================  =============================================
1     no patch                             +68.8 ps            no cell changed, release 1.3's timing
2     four token registers forced as       -209 ps             1,617 cells in, routed clean; not proved
      changed, no setup repair
3     layout nets joined on equal values   +59.6 ps            not kept: not equivalent at
      alone, routed repair                                     ``u_tile2.rv_load``
4     nets joined only where proved,       n/a                 not kept: 1,228 cone cells, 153 router
      ``rv_load`` registers still copied                       violations
5     ``rv_load`` registers left, routed   -15.8 ps            not kept: the routed repair stopped three
      repair                                                   rounds in, on the token cone
6     column by the first set bit in       -457.8 ps           not kept: the routed repair buffered old
      place of the arbiter                                     pass-through and parity paths into violation
7     run 6 with the new cones repaired    +62.4 ps            kept: func_sw_off +54.7 ps, shift +437.6 ps,
      on placement estimates first, old                        hold +5.1 ps, equivalent
      cells and nets held
====  ===================================  ==================  =============================================

Run 5's worst path ran from ``candidate_row`` through the row mux, the
column arbiter and the hand-out gate to ``token_row``, 20 cells, with the
token registers clocked 97 ps before the candidate registers. The masked
request leaves the arbiter's wrap-around pass without use, so run 6 picks
the first set bit, which gives the same column. The routed repair alone
could not close the copied cones, whose wide nets come unbuffered from a
netlist synthesized without wires. Run 7 repairs them on placement
estimates with every old cell and net that no new cell touches under
``dont_touch`` (-95.4 ps before), and leaves the routed repair the rest.

4 Release run
=============

The verdicts of the run are given in the next table.

==========================================  ===============================================
Step                                        Verdict
==========================================  ===============================================
Equivalence of the ECO netlist with the     EQUIVALENT
patched RTL
Scan shift, four-state reset, power cycle   pass (40 chains, 27,124 flops)
on the ECO netlist
Flat timing, three modes, slow and fast     pass: setup +54.7 ps (func_sw_off), hold
                                            +7.7 ps (fast)
Port clock report                           pass, every group within its bound
``xbar_tile``, whole run                    SIGNOFF PASS, 27 checks
``xbar_core`` ECO configuration, all but    SIGNOFF PARTIAL: 26 pass, none fails or is
four checks                                 open; clocks, sdc, constrained and
                                            exceptions not run
ECO configuration, early run on the final   SIGNOFF PARTIAL: placement, sdc,
DEF                                         constrained, exceptions and lock pass
==========================================  ===============================================

The ECO configuration's lines read as follows.

::

   PASS  frozen       7 of 7 items passed, 214 s
           note: placement: frozen.except allows 1774 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 321 s
   PASS  slack        66 of 66 items passed, 492 s
   PASS  power        4 of 4 items passed, 647 s
   PASS  ir           3 of 3 items passed, 865 s
   PASS  drc          3 of 3 items passed, 1720 s
           note: the deck ran on 135 of the die's 671 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1844 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PARTIAL xbar_core (not signed off): 26 passed; not applicable: antenna,
     rebuilt, faults, record; not run: clocks, sdc, constrained, exceptions

The figures against release 1.3 are given in the next table.

=====================================  ====================  ====================
Figure                                 Release 1.3           Release 1.4
=====================================  ====================  ====================
Setup WNS, func and func_sw_off, SS    +78.4 ps              +72.6 ps
(sign-off)
Setup WNS, shift, SS (sign-off)        +480.3 ps             +439.8 ps
Hold WNS, FF (sign-off)                +9.6 ps               +9.6 ps
Setup WNS, func / func_sw_off / shift  +68.8 / +62.6 /       +62.4 / +54.7 /
(flat, slow)                           +477.7 ps             +437.6 ps
Hold WNS (flat, fast)                  +7.7 ps               +7.7 ps
Static drop VDD / VSS / VDD_SW         1.45 / 1.72 / 1.73%   1.53 / 1.73 / 1.73%
Power at the workload                  124.50 mW             125.55 mW
Top's placed cells (sign-off)          74,827                76,712
Block cells                            232,467               234,352
Global route overflow (same reroute)   104 tracks            257 tracks
Router violations, DRC                 0, pass               0, pass
Longest starvation wait (bench)        381 cycles            386 cycles
Bound, two iterations, all planes      3,465 + 150 W + S     3,465
=====================================  ====================  ====================

The WNS of every mode and corner at sign-off is given in the next table, in
ps (setup / hold).

===========  ===============  ===============  ===============
Mode         SS               TT               FF
===========  ===============  ===============  ===============
func         +72.6 / +12.0    +259.7 / +13.2   +346.6 / +9.6
func_sw_off  +72.6 / +12.0    +259.7 / +13.2   +346.6 / +9.6
shift        +439.8 / +12.0   +656.4 / +13.2   +773.9 / +9.6
===========  ===============  ===============  ===============

Flat timing gave func +62.4 / +11.6 at slow and +348.3 / +7.7 at fast,
func_sw_off +54.7 / +11.6 and +348.3 / +7.7, and shift +437.6 / +11.6 and
+776.6 / +7.7.

The ECO added 2,653 cells, removed 768, resized 2,017 and moved 1,006, against
627 cells in the changed registers' synthesized cones. No clock tree cell and
no tile changed. The new flops take the clock leaf
``clkbuf_leaf_26_clk_tap_scheduler`` and stay off the scan chains.

5 Not met or not checked
========================

* The four audited checks were not part of this run, which was made with
  the four left out, as the target then did. The whole run of release 1.3's
  top, recorded in run record Whole sign-off run of the top, passed them, and
  ``make signoff`` now runs the ECO configuration whole. That run has not
  been made.
* The doc tables, drop maps and hand-off were rebuilt from this run's
  databases after two fixes of their scripts (the drop maps' choice of DEF
  in an ECO's run, and the doc tables' source line), with ``make doc-tables``,
  ``make ir-maps`` on the sign-off runs and ``make handoff``. The pin and
  supply tables changed only in that line.
* The ECO changed more of release 1.3 than its cones: the routed repair
  resized 2,017 and moved 1,006 old cells, and the global route overflow of
  the same reroute rose from 104 to 257 tracks. Detailed routing left no
  violation.
* Sign-off's mutant draw on the ECO configuration left survivor 30 (return
  counter of VOQ (6, 5) with bit 3 stuck at 0, which never saturates it) and
  survivor 110 (``~token_pending`` stuck at 0 in the empty release) besides
  the equivalent survivor 3. Survivor 30 is of the kind of survivor 24 and
  is caught only where a lone cell at that VOQ starves, which the bench does
  at 32 of the 256 VOQs. Survivor 110 removes the empty release, which the
  core's ports do not reach (``token_release`` of the token bench covers it).
  Both are listed, and no test was added for them in this release.
* No run changes the plane enables during a wait (review finding E1), runs
  the starvation bound at three iterations (E6) or drives finding E3's exact
  sequence. The six-plane sweep starved no cell, so its bound was checked
  against waits of 267 cycles only. A one-cycle shift of the hand-out is
  seen at the ports only at the four cell-pair VOQs.
* The two new flops are not on a scan chain.
* At 3a889c6 the patches were applied with git apply from inside the copy.
  In a clone whose ``build/`` is a plain folder, git apply takes the patch
  paths from the clone's top and skips them without an error, so CI ran the
  ECO's bench on the unpatched sources and failed on the token bench's
  missing bound run. The release run's ``build/`` was a link outside the
  clone, and its copy held every patch (checked in the copy). 1b040cc stops
  the repository search above the copy and fails where a patched file is
  left unchanged.
