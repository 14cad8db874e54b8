==============================================================================
Release 1.2 run
==============================================================================

``make signoff`` was run at be72b6e in a clean clone of the repository with
``build/`` empty. It synthesized both levels, laid out the tile and then the
top from its floorplan, with the lane pins kept off the M7 straps and M8
across the whole core (*Top layout flow*, sections 3 and 5), and ran the
project's own checks, the tile's whole sign-off run, the top's run on every
check but the four that need the timer's search from each port, and the
early run on the top's final database. It took 113 minutes and exited 0.
``make doc-tables``, ``make grid-plan``, ``make ir-maps`` (with
``IR_CORE_RUN`` and ``IR_TILE_RUN`` set to the run's own folders) and
``make handoff`` then read the same runs and databases. The generated pin
and supply tables of the integration notes changed with the new pins and
grid, and were committed from that clone. The run's ``--record`` wrote its
figures to ``runs/signoff.csv`` in the clone, which was also committed.

.. image:: xbar_core_release_1_2.png

1 Verdicts
==========

==========================================  ===============================================
Step                                        Verdict
==========================================  ===============================================
Equivalence of the top with its RTL         EQUIVALENT
Scan shift, four-state reset, power cycle   pass
Flat timing, three modes, slow and fast     pass: setup +85.7 ps, hold +4.8 ps (fast)
Port clock report                           pass: every group within 39.6 ps of the mean,
                                            bound 58.8 ps
``xbar_tile``, whole run                    SIGNOFF PASS, 27 checks
``xbar_core``, all but four checks          SIGNOFF PARTIAL: 25 pass, none fails or is
                                            open; clocks, sdc, constrained and
                                            exceptions not run
``xbar_core``, early run on the final DEF   SIGNOFF PARTIAL: placement, sdc,
                                            constrained, exceptions and lock pass, the
                                            rest not run in that mode
==========================================  ===============================================

The top's lines from its run read as follows.

::

   PASS  placement    4 of 4 items passed, 39 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  slack        66 of 66 items passed, 846 s
   PASS  routing      6 of 6 items passed, 999 s
   PASS  power        4 of 4 items passed, 1263 s
   PASS  ir           3 of 3 items passed, 1447 s
   PASS  drc          3 of 3 items passed, 3128 s
           note: the deck ran on 135 of the die's 671 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3272 s
   SIGNOFF PARTIAL xbar_core (not signed off): 25 passed; not applicable: frozen,
     antenna, rebuilt, faults, record; not run: clocks, sdc, constrained, exceptions

The early run on the final DEF:

::

   PASS  placement    2 of 2 items passed, 17 s
   PASS  exceptions   3 of 3 items passed, 589 s
   PASS  constrained  26 of 26 items passed, 594 s
   PASS  sdc          30 of 30 items passed, 616 s

2 Static drop
=============

The next table gives each rail's static drop at the workload's power from
the ir checks of both levels, the model's figure for the top from ``make
grid-plan`` on this run's layout and powers (Grid and bump study of the
top's static drop, section 5), and the sum of both levels at that power and
at 1.25 times it. The limits are 0.3% for the tile, 2.1% for the top and 3%
in all at 1.25 times the peak.

======  ======  ==========  ===========  ======  ===============
Rail    Tile    Top         Top, model   Sum     Sum at 1.25 x
======  ======  ==========  ===========  ======  ===============
VDD     0.12%   1.49%       1.49%        1.61%   2.01%
VSS     0.14%   1.92%       1.91%        2.06%   2.58%
VDD_SW  0.12%   1.95%       1.94%        2.07%   2.59%
======  ======  ==========  ===========  ======  ===============

VDD_SW feeds the tiles of planes 6 and 7, whose own drop on their VDD pin
is the tile's VDD figure. The worst nodes are the supply pins of
``u_tile7`` for VSS and VDD_SW, 18 um east of that tile's VDD_SW pad, and a
clamp under ``u_tile7`` at (551.2, 1.4) um for VDD. Release 1.1 had 2.44%,
2.59% and 2.24%. Every rail meets the top's limit of 2.1%; VSS and VDD_SW
lie over the aim of 1.8%. On release 1.1's layout with the same grid the
model had given 1.60%, 1.91% and 1.94%. The model's other bump maps on this
layout: two VDD_SW pads on ``u_tile7`` 1.49/6.27/1.71%, an array centred on
``u_tile7`` 6.41/1.90/1.86%, and both switched columns VDD_SW
1.49/10.06/1.31% (VDD/VSS/VDD_SW).

3 Routing
=========

Global routing of the top ended with an overflow of 128 tracks on 125 gcell
edges (release 1.1: 44 tracks), from 23,336 tracks after its first routes
(release 1.1: 32,556). Detailed routing and the routed hold ECO left no
violation, and sign-off's routing check passes. The M7 straps of the rows
take one track in four to five of M7 in the columns, channels and strips.

4 Timing
========

The next table gives the worst slack of sign-off's timer and of flat timing
with the tiles' netlists, in ps, for each mode and corner. Flat timing reads
the flow's extraction and runs at the slow and fast corners only.

===========  ======  ================  ================  ================  ================
Mode         Corner  Setup, sign-off   Hold, sign-off    Setup, flat       Hold, flat
===========  ======  ================  ================  ================  ================
func         SS      +75.0             +18.3             +85.7             +19.8
func         TT      +248.0            +14.0             n/a               n/a
func         FF      +337.2            +8.7              +337.9            +4.8
func_sw_off  SS      +75.0             +18.3             +85.7             +19.8
func_sw_off  TT      +248.0            +14.0             n/a               n/a
func_sw_off  FF      +337.2            +8.7              +337.9            +4.8
shift        SS      +396.2            +18.3             +393.6            +19.8
shift        TT      +625.3            +14.0             n/a               n/a
shift        FF      +754.3            +8.7              +756.8            +4.8
===========  ======  ================  ================  ================  ================

The tile's sign-off slack is unchanged: setup +181 ps, hold +9.9 ps.

The routed ECO, which times the flow's own constraints with both scan
ports free, found four setup misses at the slow corner, 81 to 120 ps, on
the scan-enable pins of the four synchronizer flops of ``u_errors``, from
the ``scan_en`` port. They have no hold check there, which stopped the ECO
before d6daf0d made it pass over them; sign-off's modes hold ``scan_en`` by
case analysis or time it in shift, and pass. The message of d6daf0d calls
them outputs, which they are not.

5 Clock arrival at the port registers
=====================================

The worst distance of each ``clk`` port group of the top from the mean
arrival, in ps, from ``make clock-report`` with the flow's extraction. The
three modes have the same arrivals.

================  ======  ======  =======
Group             Slow    Fast    Typical
================  ======  ======  =======
Lanes in          23.7    16.2    14.3
Lanes out         17.8    15.2    14.9
Pass in           5.3     11.3    5.9
Pass out          19.4    2.3     7.1
Requests in       23.1    18.7    19.3
Requests out      19.2    16.9    17.2
Scan in           37.4    16.1    19.6
Scan out          39.6    12.2    21.8
Ring in, out      3.8     6.9     4.8
================  ======  ======  =======

Every group lies within the 58.8 ps bound. The scan ports at the slow
corner lie past the 30 ps goal; the lane outputs, 33.4 ps in release 1.1,
now lie within it. The worst clock-pin slew at the typical corner is 35.1
ps (limit 60 ps).

6 Cells
=======

The next table gives the cells of the final netlists by category, from
``scripts/cell_categories.py``. The top's figures leave the tiles out.

=====================  ==========  ==========
Category               Tile        Top
=====================  ==========  ==========
Logic                  14,382      38,248
Clamps                             2,156
Port buffers           2,221       17,762
Repeaters              2,853       10,941
Hold buffers           3,050       5,605
Clock tree             263         848
Tile instances                     8
All but physical       22,769      75,568
SLVT share             7.3%        11.8%
=====================  ==========  ==========

With the eight tiles' cells the block holds 257,712 cells, 8.6% of them
SLVT. The top's SLVT share rose from 6.5%, since the placer's own repair
passes are left out (*Top layout flow*, section 5) and the later repair
steps size more cells to SLVT. Power is 137.42 mW and the bench's
throughput 6,708 Gb/s.

7 Runs before the release
=========================

The flow was first run to its end in a scratch clone at d6daf0d, with VDD
rows over both switched tiles: global routing ended at 150 tracks, and
detailed routing left two shorts on M9 between VDD_SW and VSS at the two
bridges, where vias had been made to VDD_SW straps that were removed later.
The VDD_SW pins are since taken off before the vias are made again. With
the VDD rows over ``u_tile6`` alone, the run was repeated through the
routed ECO (overflow 128 tracks, no violation), and sign-off's placement,
electrical, slack and ir checks on its layout passed: setup +75.0 ps, hold
+8.7 ps, drop 1.49/1.92/1.95%. The ir check failed only on the pending row
of the drop, under which nothing failed any more, so the row was removed
(be72b6e).

8 Not run
=========

The clocks, sdc, constrained and exceptions checks of the top were left
out, because their audit from each of the top's 17,762 ports does not end
(``signoff/pending``; both rows were tried again in this session and are
still open). The port clock report and the early run stand in for them.
The DRC deck of the top ran on the windows that its seed drew, as the run's
note says, and not on the whole die.
