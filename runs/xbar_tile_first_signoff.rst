==============================================================================
First sign-off of the crossbar tile
==============================================================================

The hardened plane ``xbar_tile`` was taken from its routed state to a full
sign-off run. Before this run the flow repaired only the slow corner, timed
the ports against an ideal clock, wrote no GDS and took its LEF from
placement. The flow now times the slow and the fast corner together, builds
the clock tree before any repair, reads the port budgets again from the mean
clock arrival of the built tree, places fill and decap ahead of detailed
routing, and writes the GDS, the LEF of the routed tile and a timing view of
each corner in a session of its own. The picture shows the routed tile.

.. image:: xbar_tile_routed.png
   :width: 240

1 Runs
======

Three whole sign-off runs were made on the tile, with a partial run after
the first. The runs are listed below.

======  ==================================  ==========  =========================
Run     Layout                              Time        Verdict
======  ==================================  ==========  =========================
1       netlist of 14,585 cells, 3 strap    30 min      FAIL: bench, coverage,
        pairs                                           gatesim, crossings, ir,
                                                        record
2       ``--only power,ir,crossings`` on    15 min      ir passes
        the layout with 6 strap pairs
3       netlist of 14,388 cells, 6 strap    31 min      FAIL: coverage, record
        pairs
4       the same, with both items in the    24 min      OPEN: coverage, record
        pending list
======  ==================================  ==========  =========================

The tile's layout flow takes about 4 minutes on 8 threads from the netlist to
the timing views.

2 Failures of the first run
===========================

The sign-off report gave these lines for the checks that failed.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1795 s
           fail drop/VDD: 1.0046 % (at most 0.6), 7.03 mV at g_lane_in[0].u_lane_in.data[19]$_DFF_P_ (17.469, 87.75)
           fail drop/VSS: 1.1073 % (at most 0.6), 7.75 mV at g_lane_in[2].u_lane_in.data[20]$_DFF_P_ (17.847, 85.86)
   FAIL  crossings    3 of 4 items passed, 284 s
           fail reset/rst_n: rst_n reaches g_lane_out[0].u_lane_out.u_out_gate.u_icg.ENA, which is no flip-flop, ... and 1359 more
   FAIL  bench        13 of 14 items passed, 1238 s
           fail run/test=six_plane: BENCH FAIL 1 errors, after: ERROR 2209.704 ns: six-plane throughput 70.28% of the peak, at least 71.25% required
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xbar_tile: run once with --record, and commit it

The same six-plane run failed in ``gatesim`` and ``coverage``.

**Static drop.** The strap pitch had been sized for a rail that carries one
row at 3 W/mm2, with no via stack. A rail carries the two half rows beside it,
and each strap crossing feeds a stack of V2 to V4. The drop under a strap was
2.7 mV and the drop midway between two straps 7.0 mV, in the lane input rows
near the north edge, where the stack currents were three times the mean. The
strap pitch is now derived from ``j (r p^2 / 8 + R p)`` with the current of
two half rows, a stack resistance of two cuts a via, and 6.2 W/mm2, which
reproduces the measured drop with three pairs. That gives six pairs at
8.688 um in place of three at 17.424 um. The extra straps cost about 22 M5
tracks, and the router still finished with no fault.

**Reset crossing.** Synthesis had built the reset synchronizer's test-mode
bypass as a glitch-free mux whose consensus term kept ``rst_n`` in the path
with ``test_mode`` held at 0, so the raw reset reached the whole synchronous
reset tree in functional mode. The synchronizer now builds its bypass from kit
cells that case analysis cuts, and the third run passes the check.

**Bench.** The six-plane throughput is a property of the scheduler and the
bench, which were being changed during the run, and the third run passes it.

3 Results
=========

The next table compares the routed state before this work with the two whole
runs. Slack is the worst over both modes and all corners of the sign-off
report, with the functional figure in brackets where it differs. The routed
state before was not run through sign-off, so its figures are the flow's own,
with the fast corner read from the same database.

==========================  ===================  ===================  ===================
Figure                      Before               Run 1                Run 3
==========================  ===================  ===================  ===================
Setup WNS, slow             +10.0 ps             +41.2 ps             +41.7 ps (+232.4)
Setup TNS                   0                    0                    0
Hold WNS, fast              -11.8 ps             +9.3 ps              +10.1 ps
Hold TNS, fast              -530.7 ps            0                    0
Global route overflow       not kept             117 edges            774 edges
Router faults               0                    0                    0
DRC markers judged          not run (no GDS)     0                    0
Static drop VDD / VSS       not run              1.00 / 1.11 %        0.39 / 0.42 %
Cell area                   3,689 um2            3,093 um2            3,073 um2
Utilization                 80.3 %               67.4 %               67.0 %
Hold buffers                4,054, capped        2,937 + 184          2,894 + 216
Repair buffers, all         12,931               7,068                7,040
==========================  ===================  ===================  ===================

The overflow is that of the last global route, on gcell edges that still had
free tracks. Hold buffers are counted as added after the tree and after global
routing. The worst setup path in shift mode is the 500 ps bound on
``rst_n`` through the synchronizer's bypass to the synchronously reset
registers. In functional mode the worst setup path runs from a lane input
valid register to the clock gate of an output lane. The worst hold path is a
scan path between two output registers at the fast corner.

The cells of the final netlist are counted by category in the next table.

==================  ======
Category            Cells
==================  ======
Output lanes        10,736
Input lanes         1,812
Route vector        742
Other logic         1,088
Hold buffers        3,110
Repeaters           2,371
Port buffers        2,221
Clock tree          279
Total               22,359
==================  ======

Taps (986) and fill and decap (19,001) come on top. The SLVT share is 6.6%.
Clock skew is 27 ps over the whole tree, and the registers on port paths lie
within 17 ps of the mean arrival at the slow corner against 59 ps allowed.
The clock slew at the registers is at most 32 ps at the typical corner. The
tile draws 12.4 mW under the peak workload at the typical corner.

4 Open items
============

The third run failed two checks. ``coverage`` stopped on its random run with
seed 1, which did not drain (118 cells queued and 11 in flight after 7,005
cycles), while the same run passed in the bench check after 5,730 cycles. The
run starts every flop at a random value, which the coverage build and the
bench build need not draw alike. The cause is not known.
``record`` has no row for the tile, since the figures are recorded from an
accepted run. Both stand in the pending list, and the fourth run gave SIGNOFF
OPEN with the same figures.

The flow's own drop analysis uses a vectorless activity and reads 0.30% and
0.34%, against the 0.39% and 0.42% of sign-off, which uses the workload. The
DRC deck ran on 36 of the die's 60 windows. The top has not been run on the new
abstract, whose straps moved.
