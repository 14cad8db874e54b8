==============================================================================
Clock trunk of the top
==============================================================================

The top's ``clk`` now runs from its root on a trunk laid along the row, with
a tap for each tile clock pin, each end column and the parts of the
scheduler column, and the tree builder builds only the trees below the
taps. The run (1bc476c, core flow from the placed database of the release
netlist through the routed ECO, ``make clock-report`` on its final
database) brings the pass-through's second stage from up to 136.2 ps to
12.1 ps from the mean and every port group within the 58.8 ps bound, but
misses sign-off hold by 9.7 ps. Sign-off's timer had read the nets of the
tap lines without their wires. With those nets named apart from their
buffers (8d7dfad, section 4) the same layout passes sign-off's slack and
placement checks. With the tile clock delay cells in LVT (685f43c, section
5) every port group lies within 33.4 ps of the mean at every corner, and
sign-off setup is 9.5 ps above the release run's.
Figures are the flow's extraction unless marked as sign-off's.

1 Cause
=======

In the release run the tree builder reached the 257 registers of
``u_pass_east`` through a branch that ran from the scheduler to x = 529 um
and back to 347 um, and the port clock step moved its leaves only from
about 175 ps to 110 ps late. Run C15 fed them from the root instead and
failed global routing with 4,717 hold buffers under ``u_tile7``. That feed
was not kept, so it was rebuilt on a copy of the release flow in this build
(flow variant ``c15``, the release clock tree step with the late leaves of
``u_pass_east`` fed from the root through five BUFx12f along the row and up
to twelve BUFx2 delay cells each). The fed leaves came within 4 to 11 ps of
the mean in the flow's estimate, and hold repair after the tree put 3,035
buffers, 265 more than the release. The next table compares where the new
ones went.

=================================  =========  ===========
Hold buffers after the tree        Release    Feed (c15)
=================================  =========  ===========
Total                              2,770      3,035
Driving ``pt_out`` ports           0          376
Between x = 575 um and the edge    132        613
=================================  =========  ===========

The buffers pad the ``pt_out`` ports. Their output delay of 0 ps counts
from the reference register, which at the fast corner was a gated matcher
register arriving at 381.4 ps on the late clock path, while the fed stage
launched at 317.0 ps on the early one. With 52.7 ps from its clock pin to
the port, 8 ps of uncertainty and 4.5 ps of reconvergence credit, each port
missed hold by about 15 ps and took two buffers. In the release run the
late second stage had hidden that miss. The east column is 10.9 um wide,
so the padding spilled west under ``u_tile7``. The count of C15 was not
reproduced, since it depends on how far ahead of the reference at the fast
corner its feed placed the stage.

2 Trunk
=======

``clock_trunk.tcl`` takes every sink of ``clk`` from the root net and sorts
it by the region box that holds it. A BUFx12f stop stands under the root in
the middle of the scheduler column, and chains of stops run west and east,
one at each edge of the column, one in each channel beside a tile clock
pin and one in each end column, about 62 um apart. Each tile pin, each end
column, the scheduler's registers, its small clock gates and each of its
three gates of more than 32 loads get a tap buffer of their own, 15 taps in
all. The tree builder is given 587 nets (the column taps, the root net of
``ring_clk`` and the nets behind the clock gates below them), so it leaves
the trunk as placed.

``clock_taps.tcl`` then matches the taps. With one tap for the whole
scheduler column, the registers behind its gates came up to 115 ps after
the free ones. With a delay chain of its own for each scheduler tap, hold
repair put 4,266 buffers after the tree. The kept version joins the taps
of each stop to one shared line of BUFx12f, the scheduler first, to the
latest tap (``u_tile0``, 568 ps slow), and the end columns to the mean that
it sets. The line of the scheduler holds 13 buffers and each end column's
7. Tile clock pins are still moved by ``tile_clock.tcl``, which now lets no
pin or leaf join a net driven by a delay cell, because leaves moved onto
the delay chain in front of the west tap had pulled the rest of it up to
100 ps late.

3 Results
=========

The next table gives the worst distance of each ``clk`` port group from
the mean arrival, in ps, in the func mode. The release figures come from the
same report on the release databases with the flow's extraction.

================  =================  =================  =================
Group             Slow               Fast               Typical
                  release / trunk    release / trunk    release / trunk
================  =================  =================  =================
Lanes in          44.3 / 31.6        19.6 / 12.9        28.3 / 19.3
Lanes out         38.5 / 40.7        23.0 / 20.0        25.3 / 24.7
Pass in           4.5 / 3.8          3.8 / 17.8         4.4 / 10.7
Pass out          109.3 / 12.1       136.2 / 10.2       132.1 / 3.8
Requests in       35.7 / 11.0        37.4 / 10.2        37.8 / 4.0
Requests out      32.3 / 10.3        34.5 / 9.9         35.2 / 4.7
Scan in           45.9 / 24.4        40.0 / 16.4        43.9 / 14.3
Scan out          33.2 / 34.1        32.3 / 17.2        31.5 / 19.4
================  =================  =================  =================

The report now covers every sign-off mode. Arrivals are the same in all
three, and func_sw_off differs only in its port cones (2,120 clamped lane
outputs reach no register, scan out reaches 31 registers and lies 34.1 ps
from the mean). Shift is held to 500 ps. The verdict reads as follows.

::

   CLOCK REPORT PASS: every port register and clock-pin slew within its bound
   9 port groups within their bound lie farther from the mean than the goal.

The next table gives the hold buffers and the timing of the flow.

==================================  =============  =============
Figure                              Release        Trunk
==================================  =============  =============
Hold buffers after the tree         2,770          2,617
Hold buffers, routed                5,240          3,754
Hold buffers, routed ECO            6,659          4,629
Clock cells of the tree             1,036          950
Func setup WNS, routed ECO          +56.3 ps       +51.6 ps
Shift setup WNS, routed ECO         +242.3 ps      +241.1 ps
Hold WNS, routed ECO                +7.1 ps        +7.1 ps
Global route overflow, routed       42 tracks      49 tracks
Global route overflow, ECO          392 tracks     56 tracks
Clock tree step                     8 min 17 s     7 min 24 s
==================================  =============  =============

Detailed routing of both stages ended without violations. Sign-off's slack
check alone (``signoff run --only slack``, 440 s) was run on the final
database and fails on hold, where the release passed. Its lines follow.

::

   fail hold/func/SS: -0.009657 ns (at least 0), u_sched.report_dest[51]$_DFF_P_/QN to
     u_sched.u_voq_counters.g_counter[51].count_q[4]$_SDFF_PP0_/SI; 17 of 24416 endpoints miss
   fail hold/func/FF: -0.001661 ns (at least 0), lane_in_data_p5[438] to u_tile5/lane_in_data[438];
     18 of 24416 endpoints miss
   figures: period_ns=1.176 setup_slack_ns=0.03769 hold_slack_ns=-0.009657

The next table compares the figures with the release run's sign-off.

=============================  ===========  ===========
Sign-off slack, worst mode     Release      Trunk
=============================  ===========  ===========
Setup (SS)                     +67.2 ps     +37.7 ps
Hold                           +4.9 ps      -9.7 ps (SS)
Endpoints missing hold         0            17 SS, 11 TT, 18 FF
=============================  ===========  ===========

The slow-corner misses are scan hops from the scheduler's free registers to
those behind its small clock gates. The two taps leave the shared line 4
buffers apart, so about 100 ps of their clock path at the slow corner is not
shared and carries the derates. The worst setup path runs from a VOQ
counter to the drop row register in the same column. A second routed ECO
with the hold step's margin at 20 ps in place of 10 stopped in legalizing
(DPL-0038, 68 sites short) and was not kept.

4 Line nets in sign-off's timer
===============================

In the flow's own timer the worst sign-off hold path of 1bc476c
(``u_sched.report_dest[51]`` to the scan input of
``g_counter[51].count_q[4]``, behind a small clock gate) had +16.1 ps at the
slow corner, where sign-off gave -9.7 ps. Data path, hold time, derates,
uncertainty and reconvergence credit agree within 0.4 ps. The launch clock
does not: sign-off reached the free register 36 ps sooner, 32 ps of it
after ``clk_tap_line_7``, where the free and the gated registers part, and
the gated one 11 ps sooner. Sign-off's timer loaded each net of the tap
lines with its pins alone (3.2 fF on ``clk_tap_line_7``, whose extraction
holds 8.9 fF of wire), and its log holds more than 1,000 lines of this
kind.

::

   [WARNING STA-1652] .../parasitics/SS.spef line 875866, pin clk_tap_line_7:41 not found.

The tap step named each line net after the buffer that drives it. The timer
took a node such as ``clk_tap_line_7:41`` for pin 41 of the instance of that
name, found no such pin and dropped the net's wires, on all 26 line nets.
The free registers of the scheduler lie four line nets further down than
those behind its small gates, so sign-off launched them early. The register
that sets the mean for the port budgets lies behind the gate tap, so the
lane inputs were also launched 6.7 ps early at the fast corner, and the
``u_tile5`` input that the flow saw at +7.1 ps missed by 1.7 ps. Diagnostic
sessions of OpenROAD's timer on the same database, with sign-off's
libraries and constraints, gave -9.7 ps with sign-off's extraction, -10.0 ps
with the flow's and -9.7 ps in the flow's mode (scan enable free), so the
extraction, the libraries and the case analysis are not the cause. With the
line nets renamed in the database and the SPEF they gave +16.3 ps (slow),
+13.7 ps (typical) and +9.0 ps (fast).

The line nets are now named ``clk_tap_line_N_out``, and the hold ECO stops
on any net that bears the name of an instance. On the final database of
1bc476c it stopped on the 26 line nets. The top was run again from the
clock tree at 8d7dfad (merged with the rows put back under the bridges),
with ``FC_CORES=4``, in 11 minutes from the tree to the final database and
17 with the reports. The tile clock moves, the 4,629 hold buffers (45 of
them from the hold ECO) and the flow's figures equal those of 1bc476c, and
both detailed routes ended with no violations. The sign-off lines follow.

::

   PASS  slack        66 of 66 items passed, 194 s
   pass hold/func/SS: 0.016281 ns (at least 0), u_sched.report_dest[51]$_DFF_P_/QN to
     u_sched.u_voq_counters.g_counter[51].count_q[4]$_SDFF_PP0_/SI
   pass hold/func/FF: 0.008991 ns (at least 0), lane_in_data_p5[438] to u_tile5/lane_in_data[438]
   figures: period_ns=1.176 setup_slack_ns=0.055696 hold_slack_ns=0.008991
   PASS  placement    4 of 4 items passed, 20 s

The next table compares sign-off's slack on the two runs, in ps. The
release run had +67.2 ps of setup and +4.9 ps of hold at its worst corner.

=================================  ===========  ===========
Sign-off slack                     1bc476c      8d7dfad
=================================  ===========  ===========
Setup, func, SS                    +37.7        +55.7
Setup, func, TT                    +247.6       +235.1
Setup, func, FF                    +341.1       +331.1
Setup, shift, SS                   +246.3       +246.3
Hold, every mode, SS               -9.7         +16.3
Hold, every mode, TT               -5.1         +13.7
Hold, every mode, FF               -1.7         +9.0
Endpoints missing hold             46           0
Placement check                    not run      pass
=================================  ===========  ===========

The worst setup path is now ``pt_in[200]`` into ``u_pass_west`` at every
corner. ``make clock-report`` on the new database gives the figures of
section 3 to the tenth of a ps and passes. Its three groups past the 30 ps
goal lie at the slow corner: lanes out at 40.7 ps, scan out at 34.1 ps and
lanes in at 31.6 ps. The tile clock pins are placed for lane hold, which
binds at the fast corner, where the tiles' means lie from -6.1 to +8.3 ps
of the top's mean. Their BUFx2 delay cells in RVT slow down 2.1 times from
the fast to the slow corner (43.8 against 20.5 ps), the trunk and the tile
trees about 1.85 times, so the tiles spread from -22.0 ps (``u_tile7``) to
+24.4 ps (``u_tile4``, nine delay cells) at the slow corner. The lane and
scan groups take the tiles' own spread of 20 ps on top.

5 Tile clock delay cells in LVT
===============================

The tile clock pins are placed for lane hold, which binds at the fast
corner, where the tiles' means lay from -6.1 to +8.3 ps of the top's mean
on 8d7dfad. The BUFx2 delay cells in RVT in front of them slowed 2.1 times
from the fast to the slow corner (43.8 against 20.5 ps for a cell that
drives a tile pin), the trunk and the tile trees about 1.85 times, so at the
slow corner the tiles spread from -22.0 ps (``u_tile7``) to +24.4 ps
(``u_tile4``, nine delay cells), and the lane and scan groups took the
tiles' own spread of 20 ps on top. In the kit's tables the LVT BUFx2 slows
1.76 times and the RVT one 1.90 times at the same slew and load.

The delay cells are now ``BUFx2_ASAP7_75t_L``. The run was made at 7778686
with ``FC_CLOCK_DELAY=BUFx2_ASAP7_75t_L`` given to make, the value that
core.mk sets from 685f43c, from the netlist through the routed ECO in a
work folder of its own, and then took the place of the 8d7dfad databases
for sign-off. The flow was then run again at 685f43c from the netlist
(16 minutes to the final database and its reports) and wrote the same final
DEF, apart from its date. A cell that drives a tile pin now counts 33.9 ps
slow and 17.5 ps fast in the ECO's tile moves, and the tiles carry 51 delay
cells against 36. The next table compares the runs.

=====================================  ========================  ========================
Figure                                 8d7dfad                   LVT cells
=====================================  ========================  ========================
Tiles from the mean, slow (ps)         -22.0 to +24.4            -14.4 to +17.0
Tiles from the mean, fast (ps)         -6.1 to +8.3              -5.0 to +3.7
Lanes in, slow / fast / typical        31.6 / 12.9 / 19.3        24.0 / 11.8 / 15.3
Lanes out, slow / fast / typical       40.7 / 20.0 / 24.7        33.4 / 15.4 / 21.8
Scan out, slow / fast / typical        34.1 / 17.2 / 19.4        26.8 / 10.1 / 16.5
Pass out, slow / fast / typical        12.1 / 10.2 / 3.8         6.6 / 9.6 / 5.3
Port groups past the 30 ps goal        9                         3
Worst lane hold, ECO estimate (ps)     +7.4                      +11.6
Hold buffers, routed ECO               4,629                     4,737
Global route overflow, routed / ECO    49 / 56                   50 / 44
Sign-off setup, SS / TT / FF (ps)      +55.7 / +235.1 / +331.1   +76.7 / +269.7 / +353.7
Sign-off setup, shift, SS (ps)         +246.3                    +210.5
Sign-off hold, SS / TT / FF (ps)       +16.3 / +13.7 / +9.0      +13.9 / +14.7 / +9.6
Sign-off placement check               pass                      pass
=====================================  ========================  ========================

Both detailed routes ended with no violations, and the hold ECO put 39
delay cells. The worst sign-off hold path is now a scan hop inside
``u_pass_east`` at the fast corner, and the worst setup path a VOQ counter
into the drop row register at the slow corner. The lines follow.

::

   PASS  slack        66 of 66 items passed, 230 s
   figures: period_ns=1.176 setup_slack_ns=0.076669 hold_slack_ns=0.009627
   PASS  placement    4 of 4 items passed, 22 s
   CLOCK REPORT PASS: every port register and clock-pin slew within its bound
   3 port groups within their bound lie farther from the mean than the goal.

The three groups are lanes out at the slow corner in func, func_sw_off and
shift, at 33.4 ps. They are the lane output registers of ``u_tile5``, whose
mean lies 17.0 ps after the top's at the slow corner and 3.7 ps at the fast
one. One delay cell less would take 17.5 ps from its lane output hold at
the fast corner, where the ECO's estimate left 18.5 ps.

6 Not met or not checked
========================

The trunk meets the release's bound of 58.8 ps in every group, mode and
corner, but lanes out stay 3.4 ps past the 30 ps goal at the slow corner.
Only the slack and placement checks of sign-off were run on the kept
database. Whole sign-off, the drop analysis, flat timing and sign-off's
clocks check were not, and the clock report reads the flow's extraction.
Global routing ends with 50 and 44 tracks of overflow, which detailed
routing clears, as in the release run.
