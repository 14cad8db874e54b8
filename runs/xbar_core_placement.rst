==============================================================================
Placement of the switching core
==============================================================================

The top ``xbar_core`` missed its placed target of -59 ps in every mode, by up
to 3.2 ns in shift. Its constraints were corrected, the netlist synthesized
again from the current RTL, and the top placed again, then taken through the
clock tree and routing to the merged GDS. The picture shows the placed top:
the tiles in light red, the scheduler column at the centre, the channels full
of repeaters, and the two bands taken out of the channel between ``u_tile6``
and ``u_tile7`` under the VDD_SW bridges.

.. image:: xbar_core_placed.png
   :width: 600

1 Runs
======

The runs that decided something are listed below in order. Setup is at the
slow corner with placement estimates unless a stage says otherwise.

=====  ========================  ===========================================  ===========================
Run    Change                    Result                                       Decision
=====  ========================  ===========================================  ===========================
P0     none (43930f8)            placed: flow -400.4, func -349.3, shift      the misses come from the
                                 -3,235 ps                                    constraints and a stale
                                                                              netlist
P1     constraints, netlist      placed: flow +26.5, func +26.5,              placement closed
       synthesized again         func_sw_off +46.6, shift +254.3 ps
P2     clock tree as stock,      hold -99 ps on lane inputs, 7,778 hold       the tree needs a root at
       root found by the tool    buffers, register latency up to 1,000 ps     the pin
P3     root buffers at the pins  hold -52 ps on ``u_tile7`` lanes, lane       each tile pin is aligned
                                 windows of 11 to 28 ps at the fast corner    by a hook
P4     tile alignment, hold      global route 20,463 and 97,087 tracks over,  lane hold is left to the
       margin 10 then 0          14,857 and 8,734 hold buffers, lane buffers  tile clock alone
                                 up to 50 um away
P5     tracks on the command     router found no access on the 720 tile       fixed in ``core.mk``
       line                      control pins until then
P6     tree kept and fixed,      routed: func +58.9, shift +243.8 ps, hold    final state (16edbba)
       no inverters              -29.6 ps, 0 router violations
=====  ========================  ===========================================  ===========================

2 Worst paths before
====================

The worst paths of P0 in each mode are quoted below from the placed reports.

::

    flow   -400.4  scan_en          -> u_pass_east       28 of 28 stages are repeaters
    func   -349.3  scan_in[25]      -> u_tile6/scan_in   input port budget, wire 305 ps
    func   -218.5  u_sched.u_distribution.gnt_valid -> loss_carry   logic depth, 42 stages
    func   -147.6  iso_req          -> u_errors.par_err_q[114]      34 of 36 stages are repeaters
    shift -3235.1  iso_req          -> scan_out[29]      max delay -2000, output delay 4000

3 Diagnosis and fixes
=====================

In the flow mode the scan ports had 470 ps of the 1,176 ps clock, a share of
the shift budget. From the west edge to ``u_tile7`` that left less than the
wire needs, and ``scan_en`` ran 590 um to ``u_pass_east`` in 700 ps. Shift
runs at 10 ns, so the flow mode now gives the scan ports the whole functional
period, which is still tighter than shift. ``test_mode`` is held by case
analysis in every sign-off mode and is timed for hold only in the flow mode,
since its setup paths end on the tiles' reset pins behind the synchronizer
bypass (-240 ps with the first version of these constraints).

In the functional modes ``scan_en`` is held at 0, but the tile's view has no
scan enable condition on ``scan_in``, so those paths stayed timed. The scan
inputs' setup is now cut there, and the scan outputs' too, since the tester
reads them only while shifting. The placement check proves the ground on the
netlist: every load of a ``clk`` scan input is a tile's scan input or the scan
data pin of a flop whose scan enable follows ``scan_en``, and every scan
output comes from a chain's last flop or a tile's scan output. In shift,
``iso_req`` is held at 0 by case analysis, since test runs with every plane
powered and isolation off, which removes the 2 ns bound's clash with the 4 ns
output delay.

Every path through the clamps of planes 6 and 7, to the ports and to the error
counters' parity registers, now has one bound of 2,000 ps. The power
controller raises ``iso_req`` only after both planes have drained, so no
clamped output changes, and it cuts the rail at least 16 cycles (18.8 ns)
later. 2,000 ps keeps the clamps within the two cycles of the scheduler's
synchronizer, which the isolation loss count assumes.

The netlist was synthesized again from the current RTL (35,392 cells against
36,037, +10.1 ps against -8.3 ps by synthesis' own estimate), which includes
the registered loss window (ed5b1bd). The 42-stage path is gone: in P1 the
worst placed path ran from ``u_tile7`` to ``u_errors`` at +26.5 ps, and in a
later placement of the same netlist scheduler logic was worst at +109 ps.

The tile's view is written with its own tree propagated: its arcs count from
the ``clk`` pin and include an insertion of 223 to 266 ps at the slow corner
(117 to 141 ps fast), also given as its clock tree path. With ideal clocks
the timer puts the pin that far ahead of the registers. The setup at
``scan_in[0]`` is -103 ps, so the tile needs 120 ps from that pin to its
first flop, not the 430 ps that the placement report had quoted. The tree must bring each tile pin ahead of
the top's registers by that insertion. The tree builder aimed at it, but
put the root of ``clk`` at the west end of the row (P2), and with the root at
the pin still left the eight pins spread over 100 ps (P3). A hook now moves
each pin until its lane inputs and outputs are both as far inside their hold
window as it can get them.

Global routing overflowed by tens of thousands of tracks (P4) because hold
repair padded the lanes of tiles left a few ps outside their window, and put
the buffers up to 50 um off in the channels, the strips being full. Two more
faults shifted the tiles after their alignment: repair reworked the tree
under its skew limit, and a leaf buffer of the tiles' branch was pushed 60 um
off by the hold buffers around it, so that ``u_tile2`` came 95 ps late. The
tree is now kept as built, its buffers fixed in place, and the lane nets are
kept from repair.

The flow had set its own track script in the settings, which the platform
overrides, so the M4 and M5 tracks kept the kit's phase and the router found
no access point on any tile control pin (P5). The placement check also found
VDD_SW in two islands, one per switched tile, now joined by two M8 bridges,
and flow-placed cells standing where no row is.

4 Before and after
==================

The next table compares P0 with the final state.

==============================  ===================  ==================================
Figure                          Before (P0)          After (P6)
==============================  ===================  ==================================
Placed setup WNS, flow mode     -400.4 ps            -167.3 ps
Placed setup WNS, func          -349.3 ps            -167.3 ps (6 endpoints)
Placed setup WNS, func_sw_off   -349.3 ps            +37.0 ps
Placed setup WNS, shift         -3,235 ps            +212.6 ps
Placed cells, taps included     75,306               72,661
Trial global route overflow     82 tracks            51 tracks
Stage reached                   placement            routed, merged GDS
Routed setup WNS, func          n/a                  +58.9 ps (slow), +377.8 ps (fast)
Routed setup WNS, shift         n/a                  +243.8 ps
Routed hold WNS                 n/a                  -29.6 ps slow, -3.8 ps fast
Routed hold TNS                 n/a                  -22.0 ns slow (1,776 lane inputs)
Global route overflow           n/a                  63 tracks (52 on M6)
Router violations               n/a                  0
Cell area, routed               n/a                  9,096 um2, 82.2% of the core
==============================  ===================  ==================================

The final placement misses in func on six parity paths from ``u_tile6`` and
``u_tile7`` to ``u_errors`` (-167.3 ps at ``par_err_q[113]``), although P1 and
P2 met the target with the same netlist and constraints. In P6 the placement
repair made those paths worse when timed in full and was taken back, leaving
a chain of BUFx2 slew buffers driving 36 fF. The repair after the clock tree
closes them.

5 Not checked
=============

No sign-off run was made on the routed top: the tile has no typical view, and
every check that reads the corners stops on it, the early run included. The
IR drop, DRC and LVS of the merged GDS have not been run. The lane hold at
the slow corner, the global route overflow and the six placed parity paths
remain open.
