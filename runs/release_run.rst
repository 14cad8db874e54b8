==============================================================================
Release run
==============================================================================

``make signoff`` was first run at a765f3c with ``build/`` empty. Its own
checks found the scheduler's scan paths 11 ps short of hold after the
routed ECO, so it was stopped, the ECO was given as many delay cells as a
miss needs (4969043), and ``make signoff`` was run again in the same build
folder. That run kept the first run's synthesis and tile, whose inputs had
not changed, laid the top out again from its floorplan, since the top flow's
settings had, and then ran the project's own checks, the tile's whole
sign-off run, the top's run on every check but the four that need the
timer's search from each port, and the early run on the top's final
database. It took 99 minutes on six threads and exited 1, because the port
clock report and the top's run failed. ``make ir-maps`` and ``make handoff``
then read the same runs and databases.

.. image:: xbar_core_release.png

1 Verdicts
==========

The next table gives each step's verdict.

==========================================  ===============================================
Step                                        Verdict
==========================================  ===============================================
Equivalence of the top with its RTL         EQUIVALENT
Scan shift, four-state reset, power cycle   pass
Flat timing, three modes, slow and fast     pass: setup +56.0 ps, hold +1.0 ps (func, fast)
Port clock report                           FAIL: pass-through second stage 109.3 ps slow,
                                            136.2 ps fast, 132.1 ps typical, bound 58.8 ps
``xbar_tile``, whole run                    SIGNOFF PASS, 27 checks
``xbar_core``, all but four checks          SIGNOFF FAIL: 23 pass, ir open, placement gives
                                            no verdict
``xbar_core``, early run on the final DEF   SIGNOFF PARTIAL: sdc, constrained and
                                            exceptions pass
==========================================  ===============================================

The top's lines from its run read as follows.

::

   PASS  slack        66 of 66 items passed, 808 s
   PASS  power        4 of 4 items passed, 1012 s
   OPEN  ir           0 of 3 items passed, 1221 s
           fail drop/VDD: 2.713 % (at most 1.8), 19 mV at output15328 (514.215, 1.35)
           fail drop/VDD_SW: 2.2404 % (at most 1.8), 15.7 mV at u_tile7 (562.329, 52.11)
           fail drop/VSS: 2.413 % (at most 1.8), 16.9 mV at max_length26078 (4.644, 76.14)
   PASS  drc          3 of 3 items passed, 2542 s
           note: the deck ran on 135 of the die's 671 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2691 s
   SIGNOFF FAIL xbar_core (not signed off): 23 passed; failed: placement; open: ir

The placement check's legality item runs the open placer's
``check_placement`` on the final top, which stopped with a range error
(``__n (which is 330) >= this->size() (which is 328)``) and gave no verdict.
The router's own ``check_placement -verbose`` on the same database finds no
violation. The item stays open as a 'tool:' row.

2 Figures
=========

The next table gives the main figures of both levels. Times are in ps.

==============================  ================  ==============================
Figure                          ``xbar_tile``     ``xbar_core``
==============================  ================  ==============================
Setup, slow corner              +181              +67.2 func, +245.3 shift
Hold, worst corner              +9.9              +4.9 (fast, lane input of
                                                  ``u_tile4``)
Static drop                     0.12% VDD,        2.71% VDD, 2.41% VSS,
                                0.14% VSS         2.24% VDD_SW
Power at the workload           12.54 mW          137.15 mW
Cells                           22,769            78,815 of its own,
                                                  260,959 in all
SLVT share                      7.3%              11.1%, 8.5% in all
Die                             54.00 x 90.72 um  602.69 x 101.25 um
                                (4,898.9 um2)     (61,023 um2)
Bench throughput                                  6,708 Gb/s
==============================  ================  ==============================

3 Not run
=========

The clocks, sdc, constrained and exceptions checks of the top were left out:
their audit from each of the top's 17,762 ports takes about 15 hours a mode.
A run of the clocks check alone on this database timed every mode and corner
in 12 minutes, entered the audit and was stopped at 15 minutes. The port
clock report and the early run stand in for them (``signoff/pending``).
