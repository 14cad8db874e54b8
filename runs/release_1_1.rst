==============================================================================
Release 1.1 run
==============================================================================

``make signoff`` was run at 5f57d92 in a clean clone of the repository with
``build/`` empty. It synthesized both levels, laid out the tile and then the
top from its floorplan with the clock trunk (Clock trunk of the top) and the
rows put back under the bridges (Rows under the supply bridges), and ran the
project's own checks, the tile's whole sign-off run, the top's run on every
check but the four that need the timer's search from each port, and the
early run on the top's final database. It took 105 minutes and exited 2,
because the top's run and its early run failed. ``make doc-tables``, ``make
ir-maps`` and ``make handoff`` then read the same runs and databases, and the
generated tables of the integration notes came out unchanged. The hand-off's
manifest names the commit 5f57d92-dirty, because the run's ``--record`` had
written its figures to ``runs/signoff.csv`` in the clone.

.. image:: xbar_core_release_1_1.png

1 Verdicts
==========

The next table gives each step's verdict.

==========================================  ===============================================
Step                                        Verdict
==========================================  ===============================================
Equivalence of the top with its RTL         EQUIVALENT
Scan shift, four-state reset, power cycle   pass
Flat timing, three modes, slow and fast     pass: setup +70.7 ps, hold +10.1 ps (fast)
Port clock report                           pass: every group within 33.4 ps of the mean,
                                            bound 58.8 ps
``xbar_tile``, whole run                    SIGNOFF PASS, 27 checks
``xbar_core``, all but four checks          SIGNOFF PARTIAL: 24 pass, ir open
``xbar_core``, early run on the final DEF   SIGNOFF FAIL: sdc, constrained and
                                            exceptions pass, placement fails on
                                            tapped rows (12.5%)
==========================================  ===============================================

The top's lines from its run read as follows.

::

   PASS  placement    4 of 4 items passed, 37 s
   PASS  slack        66 of 66 items passed, 631 s
   PASS  power        4 of 4 items passed, 1302 s
   OPEN  ir           0 of 3 items passed, 1421 s
           fail drop/VDD: 2.4399 % (at most 1.8), 17.1 mV at u_ring._2321_ (11.286, 78.03)
           fail drop/VDD_SW: 2.2404 % (at most 1.8), 15.7 mV at u_tile7 (562.329, 52.11)
           fail drop/VSS: 2.5887 % (at most 1.8), 18.1 mV at clkbuf_leaf_4_clk_tap_west (7.452, 77.76)
   PASS  drc          3 of 3 items passed, 3005 s
           note: the deck ran on 135 of the die's 671 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3047 s
   SIGNOFF PARTIAL xbar_core (not signed off): 24 passed; open: ir; not applicable: frozen,
     antenna, rebuilt, faults, record; not run: clocks, sdc, constrained, exceptions

The early run on the final DEF passes sdc (30 items), constrained (26) and
exceptions (3), and fails one item of its placement check.

::

   FAIL  placement    1 of 2 items passed, 26 s
           fail tapped_rows: 12.489 % (at most 2), of the rows lie over 30 um from a tap, as a
             row at (1.08, 37.26)
   SIGNOFF FAIL xbar_core (not signed off): 4 passed; failed: placement

The failing rows are those that the flow puts back under the M8 bridges in
every span after the hold ECO (Rows under the supply bridges), so that the
open placer's legality check, which the whole run's placement check runs,
finds a row at every height. They lie under hard placement blockages and
hold no cell, and no tap was put in them. The legality item of the whole
run passes (``check_placement: clean``), and its taps item, which judges
the cells, finds none farther than 24.9 um from a tap.

2 Timing
========

The next table gives the worst slack of sign-off's timer and of flat timing
with the tiles' netlists, in ps, for each mode and corner. Flat timing reads
the flow's extraction and runs at the slow and fast corners only.

===========  ======  ================  ================  ================  ================
Mode         Corner  Setup, sign-off   Hold, sign-off    Setup, flat       Hold, flat
===========  ======  ================  ================  ================  ================
func         SS      +76.7             +13.9             +70.7             +14.1
func         TT      +269.7            +14.7             n/a               n/a
func         FF      +353.7            +9.6              +352.4            +10.1
func_sw_off  SS      +76.7             +13.9             +70.7             +14.1
func_sw_off  TT      +269.7            +14.7             n/a               n/a
func_sw_off  FF      +353.7            +9.6              +352.4            +10.1
shift        SS      +210.5            +13.9             +208.1            +14.1
shift        TT      +499.6            +14.7             n/a               n/a
shift        FF      +662.7            +9.6              +666.1            +10.1
===========  ======  ================  ================  ================  ================

The worst setup path runs from a VOQ counter of the scheduler to its drop
row register, and the worst hold path is a scan hop, in the scheduler at
the slow corner and in ``u_pass_east`` at the fast one.

3 Clock arrival at the port registers
=====================================

The next table gives the worst distance of each ``clk`` port group of the
top from the mean arrival, in ps, from ``make clock-report`` with the flow's
extraction. The three modes have the same arrivals. The release 1.0 figures
are those of the pass-through's second stage.

================  ======  ======  =======
Group             Slow    Fast    Typical
================  ======  ======  =======
Lanes in          24.0    11.8    15.3
Lanes out         33.4    15.4    21.8
Pass in           7.3     10.9    5.1
Pass out          6.6     9.6     5.3
Requests in       2.7     10.7    7.0
Requests out      7.1     10.7    8.4
Scan in           16.8    10.6    10.3
Scan out          26.8    10.1    16.5
Ring in, out      2.2     2.3     2.2
Release 1.0,      109.3   136.2   132.1
pass out
================  ======  ======  =======

Only the lane outputs at the slow corner lie past the 30 ps goal, in every
mode. They are the lane output registers of ``u_tile5``, whose clock pin
the tile clock step places for lane hold at the fast corner. The worst
clock-pin slew at the typical corner is 35.1 ps (limit 60 ps).

4 Static drop
=============

The next table gives the static drop of each rail at the workload's power,
from the ir checks of both levels, and their sum at that power and at 1.25
times it, which scales every current and so every drop by the same factor.
The specification allows 0.6% in the tile, 1.8% at the top and 3% in all at
1.25 times the peak.

======  ==========  ==========  ==========  ===============
Rail    Tile        Top         Sum         Sum at 1.25 x
======  ==========  ==========  ==========  ===============
VDD     0.12%       2.44%       2.56%       3.20%
VSS     0.14%       2.59%       2.73%       3.41%
VDD_SW  0.12%       2.24%       2.36%       2.95%
======  ==========  ==========  ==========  ===============

VDD_SW is fed to the tiles of planes 6 and 7, whose own drop on their VDD
pin is the tile's VDD figure. The worst node of VDD is now a cell of
``u_ring`` at (11.3, 78.0) um and that of VSS a leaf buffer of the west
clock tap at (7.5, 77.8) um, both in the upper part of the west column,
about 40 um from the first bump column. Release 1.0 had 2.71% on VDD at
the clamp strip under ``u_tile6`` and 2.41% on VSS at a repeater of the
same part of the west column. VDD_SW is unchanged at 2.24%.

5 Cells
=======

The next table gives the cells of the final netlists by category, from
``scripts/cell_categories.py``. The top's figures leave the tiles out.

=====================  ==========  ==========
Category               Tile        Top
=====================  ==========  ==========
Logic                  14,382      38,021
Clamps                             2,156
Port buffers           2,221       17,642
Repeaters              2,853       12,925
Hold buffers           3,050       4,698
Clock tree             263         841
Tile instances                     8
All but physical       22,769      76,291
SLVT share             7.3%        6.5%
=====================  ==========  ==========

With the eight tiles' cells the block holds 258,435 cells, 7.1% of them
SLVT.

6 Not run
=========

The clocks, sdc, constrained and exceptions checks of the top were left
out, because their audit from each of the top's 17,762 ports takes about 15
hours a mode. The port clock report and the early run stand in for them
(``signoff/pending``). The DRC deck of the top ran on the windows that its
seed drew, as the run's note says, and not on the whole die.
