==============================================================================
Release 1.3 run
==============================================================================

Release 1.3 recovers the area and power that closure spent in release 1.2,
on the same RTL, testbench, workload and constraints of every sign-off
mode. ``make signoff THREADS=8`` was run at 24719fe in a clean clone of the
repository with ``build/`` empty. It synthesized both levels, laid out the
tile and then the top, and ran the project's own checks, the tile's whole
sign-off run, the top's run on every check but the four that need the
timer's search from each port, and the early run on the top's final
database. It took 67 minutes and exited 0. ``make doc-tables``, ``make
grid-plan``, ``make ir-maps`` and ``make handoff`` then read the same runs
and databases, and the top's drc check was run alone four more times with
other seeds. The run's ``--record`` wrote its figures to
``runs/signoff.csv`` in the clone, which was committed. The generated pin
and supply tables did not change. The hand-off lists 37 files, and its
manifest names the commit 24719fe-dirty, because of that record.

.. image:: xbar_core_release_1_3.png

1 Verdicts
==========

==========================================  ===============================================
Step                                        Verdict
==========================================  ===============================================
Equivalence of the top with its RTL         EQUIVALENT
Scan shift, four-state reset, power cycle   pass
Flat timing, three modes, slow and fast     pass: setup +62.6 ps, hold +7.7 ps (fast)
Port clock report                           pass: every group within 32.4 ps of the mean,
                                            bound 58.8 ps
``xbar_tile``, whole run                    SIGNOFF PASS, 27 checks
``xbar_core``, all but four checks          SIGNOFF PARTIAL: 25 pass, none fails or is
                                            open; clocks, sdc, constrained and
                                            exceptions not run
``xbar_core``, early run on the final DEF   SIGNOFF PARTIAL: placement, sdc,
                                            constrained, exceptions and lock pass, the
                                            rest not run in that mode
``xbar_core``, drc alone, seeds 1 to 4      PASS each, on 135 windows each; 301 distinct
                                            windows in the five draws
==========================================  ===============================================

The top's lines from its run read as follows.

::

   PASS  slack        66 of 66 items passed, 408 s
   PASS  lvs          7 of 7 items passed, 593 s
   PASS  power        4 of 4 items passed, 719 s
   PASS  routing      6 of 6 items passed, 752 s
   PASS  ir           3 of 3 items passed, 986 s
   PASS  drc          3 of 3 items passed, 1662 s
           note: the deck ran on 135 of the die's 671 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1685 s
   SIGNOFF PARTIAL xbar_core (not signed off): 25 passed; not applicable: frozen,
     antenna, rebuilt, faults, record; not run: clocks, sdc, constrained, exceptions

2 Changes and the runs that chose them
======================================

The measurement of release 1.2 (run record Power and area of release 1.2)
named the causes, and each change below acts on one of them.

* **Tile scan chains by clock leaf.** After the tree each tile chain is
  stitched again from its own flops and ends, with the flops of one leaf
  buffer next to each other and the leaves in the order of the location
  stitch. The last flop stays the one next to the scan output: a first run
  ended chain 0 on a route vector shadow register, which waits for a load,
  and the power-cycle simulation then read ``scan_out`` unknown after reset
  (24719fe). 2,117 of the 2,461 hops of a tile now stay on one leaf net.
* **Delay cells for hold.** The platform bars every cell named with xp, the
  kit's delay cells HB1xp67 to HB4xp67 among them, so hold repair used two
  to six BUFx2 and BUFx4 cells a path. The tile frees them for its hold
  repair alone. The top frees them in every repair by writing the bar out by
  first letter.
* **Tile lane inputs.** Their registers capture 14 to 22 ps after the mean
  clock arrival, and the top delivers the lanes at that mean with nothing to
  spare. A minimum input delay of 20 ps, read off the top's arrival at the
  tile pins in release 1.2's flat timing, left the top's tile clock step
  with lane input hold 5 to 21 ps short at the fast corner (run C31), so
  the minimum stays at zero. The lane input port buffers are HB4xp67 delay
  cells instead, so these paths need no further cell.
* **Tile power recovery.** After hold repair, cells on paths with more than
  130 ps of setup slack at SS are sized down or moved to a slower threshold,
  with ``scan_en`` held low and its tree, the hold cells and the lane
  buffers kept. The flow mode now holds ``test_mode`` low, because the
  reset's way past the synchronizer only serves shift, where sign-off times
  it at 100 MHz. With it free, the recovery had to be taken back or cost
  SLVT cells in the repair after global routing.
* **Routed ECO of the top.** Hold buffers come out of paths below 60 ps of
  setup slack where hold keeps its margin, the repair after the new global
  route aims for 60 ps of setup, a last delay cell needs 80 ps of setup
  room, and output ports other than the lanes take that cell in front of
  their port buffer (the pass-through outputs had been left 7 ps short of
  hold at the slow corner).
* **Threshold recovery of the top.** On the routed database, SLVT cells go
  back to LVT where every setup path through them keeps 60 ps at SS.

The next table gives the runs of the top that chose among the variants,
all on the tile of 9308f62 but the first. Figures are the flow's own
extraction at the slow corner for setup and at the worse corner for hold,
with the ECO's delay cells counted as hold buffers from C35 on (C31 to C34 leave out the few that the ECO added there).

=====  ==================================  ======  ======  ======  ========  =====
Run    Variant                             Setup   Hold    Hold    Repeat-   SLVT
                                           (ps)    (ps)    cells   ers
=====  ==================================  ======  ======  ======  ========  =====
C31    top chains by leaf, repairs apart   +8.1    +5.2    2,817   13,602    9.2%
C32    chains in runs of 64, Vt recovery   -23.7   -5.2    2,664   13,046    5.6%
C33    top chains as placed, one repair    +6.4    -7.0    3,360   10,935    5.2%
C34    chains in runs of 64, one repair    -21.8   -6.2    2,605   13,632    5.7%
C35    C33 with port hold cells            +6.4    +8.0    3,644   10,935    5.2%
C36    chains in runs of 16, port cells    -33.9   +8.4    3,292   13,110    5.3%
C37    C35 with the 60 ps setup goal       +29.7   +9.1    3,668   10,935    5.1%
C38    C37, delay cells free everywhere    +66.4   +1.8    4,280   10,849    4.9%
C39    C38, HB3xp67 and HB4xp67 alone      +29.2   +6.9    4,069   11,103    5.4%
=====  ==================================  ======  ======  ======  ========  =====

Reordering the top's chains by leaf saved up to 1,000 hold cells but cost
2,200 to 2,700 repeaters and 30 to 60 ps of setup slack on the
pass-through inputs or the scheduler, whichever the run, so the top keeps
its location order. C38 is the one variant that keeps 50 ps of setup with
hold met, and sign-off's slack check on its layout read +79.4 ps and +7.8
ps. It is the release.

3 Goals against release 1.2
===========================

The next table gives each goal of the release (Specification, section
Power and area) with release 1.2's figure and this run's. Counts come from
``scripts/cell_categories.py`` on the final netlists, and power from
sign-off's power check at the workload (corner TT), split by
``scripts/power_groups.py``.

===================================  ============  ============  ===============
Figure                               Release 1.2   Release 1.3   Goal
===================================  ============  ============  ===============
Hold buffers, each tile              3,050         347           1,525, met
Hold buffers, top                    5,624         4,409         2,800, missed
Cells, each tile                     22,769        19,705
Cells, top's own                     75,568        74,835
Cells, block                         257,712       232,467       240,000, met
Power, each tile                     12.54 mW      11.16 mW
Power, top's own                     37.09 mW      35.25 mW
Power, block                         137.42 mW     124.50 mW     130.5 mW, met
SLVT, tile                           7.3%          0.0%
SLVT, top's own cells                11.8%         5.0%          7%, met
SLVT, block                          8.6%          1.6%
Setup WNS at SS, tile                +181 ps       +207.2 ps     +100 ps, met
Setup WNS at SS, top, every mode     +75.0 ps      +78.4 ps      +50 ps, met
Hold WNS, tile, sign-off             +9.9 ps       +11.3 ps      0 ps, met
Hold WNS, top, sign-off              +8.7 ps       +9.6 ps       0 ps, met
Hold WNS, flat timing                +4.8 ps       +7.7 ps       0 ps, met
===================================  ============  ============  ===============

The release 1.2 count at the top includes the 19 delay cells of its routed
ECO (5,605 without them), as the categories do since this release. The
tile's power fell from 12.54 to 11.16 mW. Its hold buffers now take 0.06
mW (0.95 mW), its port buffers 1.16 mW (1.38) and its repeaters 2.12 mW
(2.43). At the top, the hold buffers take 0.40 mW (1.38) and the repeaters
4.86 mW (5.46), and the port buffers 8.28 mW (8.17), since the pass-through
outputs' port buffers now also carry a delay cell ahead of them.

The top misses its hold buffer goal after the attempts of section 2. Most of
its hold buffers serve the pass-through and request ports, whose registers
sit early on the tree at the slow corner and late at the fast one against
the register that the port budgets count from.

4 Other checks
==============

No other check of release 1.2 reopened. The next table gives each rail's
static drop at the workload's power from the ir checks of both levels, and
their sum at that power and at 1.25 times it, against 0.3% in the tile,
2.1% at the top and 3% in all.

======  ======  ======  ======  ===============  ==========================
Rail    Tile    Top     Sum     Sum at 1.25 x    Release 1.2 (tile, top)
======  ======  ======  ======  ===============  ==========================
VDD     0.15%   1.45%   1.61%   2.01%            0.12%, 1.49%
VSS     0.16%   1.72%   1.88%   2.35%            0.14%, 1.92%
VDD_SW  0.15%   1.73%   1.89%   2.36%            0.12%, 1.95%
======  ======  ======  ======  ===============  ==========================

The top's worst nodes are the supply pins of ``u_tile7`` for VSS and
VDD_SW and a clamp under ``u_tile7`` for VDD, as in release 1.2. The model
of ``make grid-plan`` on this run's layout gives 1.46%, 1.71% and 1.73% with
the release bumps (VDD, VSS, VDD_SW). Its other bump maps: two VDD_SW pads
on ``u_tile7`` 1.46/5.64/1.51%, an array centred on ``u_tile7``
5.77/1.67/1.64%, the same with two VDD_SW pads 5.77/10.53/1.63%, and both
switched columns VDD_SW 1.46/9.04/1.17%.

The bench's throughput is 6,708 Gb/s. Global routing of the top ended with
an overflow of 135 tracks on 123 gcell edges (release 1.2: 128), and
detailed routing and the routed ECO left no violation. Routing, LVS,
placement legality and tapped rows, equivalence, coverage and mutants pass
at both levels. The mutants that survive are those of release 1.2: 4 in the
tile and 3, 6 and 101 at the top.

5 Timing
========

The next table gives the worst slack of sign-off's timer and of flat timing
with the tiles' netlists, in ps, for each mode and corner. Flat timing reads
the flow's extraction and runs at the slow and fast corners only.

===========  ======  ================  ================  ================  ================
Mode         Corner  Setup, sign-off   Hold, sign-off    Setup, flat       Hold, flat
===========  ======  ================  ================  ================  ================
func         SS      +78.4             +12.0             +68.8             +12.0
func         TT      +256.4            +13.2             n/a               n/a
func         FF      +345.0            +9.6              +347.3            +7.7
func_sw_off  SS      +78.4             +12.0             +62.6             +12.0
func_sw_off  TT      +256.4            +13.2             n/a               n/a
func_sw_off  FF      +345.0            +9.6              +347.3            +7.7
shift        SS      +480.3            +12.0             +477.7            +12.0
shift        TT      +691.2            +13.2             n/a               n/a
shift        FF      +809.0            +9.6              +806.1            +7.7
===========  ======  ================  ================  ================  ================

The tile signs off with setup +207.2 ps (release 1.2: +181) and hold
+11.3 ps (+9.9). Its worst setup path now runs from a lane input register
to its parity error register.

6 Clock arrival at the port registers
=====================================

The worst distance of each ``clk`` port group of the top from the mean
arrival, in ps, from ``make clock-report``. Every group lies within the
58.8 ps bound. The scan outputs at the slow corner, 32.4 ps, lie past the
30 ps goal (39.6 ps in release 1.2), and every other group meets it.

================  ======  ======  =======
Group             Slow    Fast    Typical
================  ======  ======  =======
Lanes in          26.9    12.1    16.1
Lanes out         29.2    11.0    15.5
Pass in           13.3    10.3    2.7
Pass out          28.3    1.8     11.0
Requests in       24.6    23.6    23.5
Requests out      23.4    23.3    22.9
Scan in           29.9    21.4    20.4
Scan out          32.4    15.0    20.0
Ring in, out      8.5     3.7     5.5
================  ======  ======  =======

7 DRC windows
=============

The top's drc check draws 135 of the die's 671 windows of about 10 um. It
was run alone on this release's GDS four more times, with ``--seed`` 1 to 4,
each with its own ``--out`` and two threads, beside the other work. The next
table gives each draw's verdict. ``scripts/drc_windows.py`` lists the
windows that each draw named, by the median box of the clipped layers of
each window's GDS, in ``xbar_core_drc_windows_1_3.csv`` (generated, with the
draws' folders as input). Run on a folder with no window it stops with an
error, and exit 1.

===========  =======  =====================  ===============  ====================
Draw         Windows  New against release    Stock markers    Verdict
===========  =======  =====================  ===============  ====================
release run  135                             167,584          PASS, 3 of 3 items
seed 1       135      69                     169,126          PASS, 3 of 3 items
seed 2       135      67                     174,591          PASS, 3 of 3 items
seed 3       135      75                     171,135          PASS, 3 of 3 items
seed 4       135      71                     171,202          PASS, 3 of 3 items
===========  =======  =====================  ===============  ====================

The five draws checked 301 distinct windows of the 671, 45% of the die. The
draw favours the scheduler column (x = 250 to 350 um holds 104 of them), and
every 50 um column of the row holds 14 or more. No draw found a marker in a
judged rule, so nothing needed a fix. Each draw took about 56 minutes on two
threads. The stock markers lie in the 16 rules that stock blocks also break,
which the check does not judge.

::

   PASS  drc          3 of 3 items passed, 3376 s
           note: the deck ran on 135 of the die's 671 windows; --seed draws others
           note: 169126 markers lie in 16 rules that stock blocks break too, and are not judged

8 Still open
============

* The top keeps 4,409 hold buffers against the release's goal of 2,800
  (section 2 and 3).
* The scan outputs of the top lie 32.4 ps from the mean arrival at the slow
  corner, past the 30 ps goal and within the 58.8 ps bound.
* The clocks, sdc, constrained and exceptions checks of a whole run at the
  top still cannot end (``signoff/pending``). The clocks check was started
  again alone on this release's top (section 9).
* The placer's own repair passes stay left out, because of the tool error of
  release 1.2.
* The weaknesses of earlier releases stand: the starvation bound is not
  bounded in cycles alone, and mutants 3, 6 and 101 of the top and 4 of the
  tile survive.
* The measurement of hold buffers by path class was made on release 1.2
  only. This release's hold buffers are counted by category, not by class.

9 The clocks check tried again
==============================

The clocks check was run alone on this release's top with version 1.6d and
two threads, beside the other work. It timed every mode and corner in 8
minutes and entered the per-port audit of func at the slow corner at 06:30.
That audit had searched from 1,379 of the 17,762 ports when it was stopped
19.5 minutes later, about 0.85 s a port (23 s a port on release 1.1's top
in release 1.2's try). At that rate one mode and corner needs about 4.2
hours, so the check still cannot end in a working day, and the 'tool:' rows
of ``signoff/pending`` stay. The port clock report and the early run stand
in, and both pass.
