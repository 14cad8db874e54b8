==============================================================================
Static drop maps
==============================================================================

The static drop of every supply net of both levels is drawn from the node
voltages that sign-off's ir check writes for each net. The maps below come
from ``make ir-maps`` on the final databases of release 1.6 (tile ``base``,
top ``feco16``, ``make signoff`` at cd410fc), read from that run's own ir
checks (sign-off 1.6d, ``IR_CORE_RUN`` and ``IR_TILE_RUN`` set to its
folders), fed at the bump array's feed points. Earlier releases' worst nodes
are kept in the tables of section 2.

1 Method
========

Each node of a map is a supply pin of a cell, or of a hardened tile, with the
voltage that the ir check solved for it. The map shows the worst node in each
bin (1.25 um on the tile, 2.5 um on the top). Each tile pin node at the top
is drawn as a square of its own, because the analysis draws a tile's whole
current at one node per supply pin. Grey is area with no node of the net,
which includes the inside of every tile at the top. The drop is given in mV
and as a share of the 0.7 V supply of the typical corner, at which the check
runs. Bumps are the feed points of ``power_sources.toml`` joined under each
pad. The tile is fed over its six M5 pin straps a net, which its maps show.

Every map is a generated picture. Its caption line and its PNG text chunk
name ``scripts/ir_map.py``, the sign-off version, the run and the DEF that
the run read, with the first digits of its SHA-256 (``edf9a92b6798`` top,
``fe2951b81744`` tile). The script draws a run only if that DEF is still the
one in the layout folder, and the target runs the check again when the
database is newer than its run.

2 Worst drop
============

The next table gives each net's worst node. The limits are the
specification's shares of the drop, 0.6% for the tile and 1.8% for the top.

=====  ======  ========  ======  =====  =============================================
Level  Net     Drop      Share   Limit  Where
=====  ======  ========  ======  =====  =============================================
Tile   VDD     2.73 mV   0.39%   0.6%   clock buffer of lane input 1 at (26.9, 82.4),
                                        in the tile's north band
Tile   VSS     2.94 mV   0.42%   0.6%   ``rebuffer2431`` at (52.7, 51.3), east of the
                                        last strap
Top    VDD     61.0 mV   8.71%   1.8%   ``clkbuf_7_8_0_clk_root`` at (591.5, 75.9), in
                                        the east end strip beyond ``u_tile7``
Top    VDD_SW  43.8 mV   6.25%   1.8%   supply pin node of ``u_tile6`` at
                                        (500.3, 52.1)
Top    VSS     44.3 mV   6.33%   1.8%   supply pin node of ``u_tile7`` at
                                        (562.7, 52.1)
=====  ======  ========  ======  =====  =============================================

The table above is that of the databases of 904fd7f. The maps below are
drawn from release 1.1 (``make signoff`` at 5f57d92, record Release 1.1
run), after the rework of the tiles' supply pins and the top's grid and
with the clock trunk, whose worst nodes the next table gives. Release 1.0
(4969043) had 19.0 mV (2.71%) on VDD at ``output15328`` in the clamp strip
under ``u_tile6`` and 16.9 mV (2.41%) on VSS at ``max_length26078`` at
(4.6, 76.1), with the same VDD_SW and tile figures.

=====  ======  ========  ======  =====  =============================================
Level  Net     Drop      Share   Limit  Where
=====  ======  ========  ======  =====  =============================================
Tile   VDD     0.85 mV   0.12%   0.6%   a lane input register at (27.1, 86.7)
Tile   VSS     1.00 mV   0.14%   0.6%   a lane input clock buffer at (27.9, 84.8)
Top    VDD     17.1 mV   2.44%   1.8%   ``u_ring._2321_`` at (11.3, 78.0), in the
                                        upper west column
Top    VDD_SW  15.7 mV   2.24%   1.8%   supply pin node of ``u_tile7`` at
                                        (562.3, 52.1)
Top    VSS     18.1 mV   2.59%   1.8%   ``clkbuf_leaf_4_clk_tap_west`` at (7.5, 77.8),
                                        a leaf buffer of the west clock tap
=====  ======  ========  ======  =====  =============================================

The maps below are drawn from release 1.2, with M8 across the core (run
record Release 1.2 run). The limits are now 0.3% for the tile and 2.1% for
the top.

=====  ======  ========  ======  =====  =============================================
Level  Net     Drop      Share   Limit  Where
=====  ======  ========  ======  =====  =============================================
Tile   VDD     0.85 mV   0.12%   0.3%   a lane input register at (27.1, 86.7)
Tile   VSS     1.00 mV   0.14%   0.3%   a lane input clock buffer at (27.9, 84.8)
Top    VDD     10.4 mV   1.49%   2.1%   ``u_clamp7.g_bit[20].u_and`` at (551.2, 1.4),
                                        in the clamp strip under ``u_tile7``
Top    VDD_SW  13.6 mV   1.95%   2.1%   supply pin node of ``u_tile7`` at
                                        (562.3, 52.1)
Top    VSS     13.5 mV   1.92%   2.1%   supply pin node of ``u_tile7`` at
                                        (562.6, 52.1)
=====  ======  ========  ======  =====  =============================================

The maps below are drawn from release 1.3 (run record Release 1.3 run),
whose power at the workload fell from 137.4 to 124.5 mW.

=====  ======  ========  ======  =====  =============================================
Level  Net     Drop      Share   Limit  Where
=====  ======  ========  ======  =====  =============================================
Tile   VDD     1.08 mV   0.15%   0.3%   a lane input clock buffer at (27.1, 86.1)
Tile   VSS     1.12 mV   0.16%   0.3%   a lane input clock buffer at (27.3, 79.9)
Top    VDD     10.2 mV   1.45%   2.1%   ``u_clamp7.g_bit[20].u_and`` at (551.2, 1.4),
                                        in the clamp strip under ``u_tile7``
Top    VDD_SW  12.1 mV   1.73%   2.1%   supply pin node of ``u_tile7`` at
                                        (562.3, 52.1)
Top    VSS     12.1 mV   1.72%   2.1%   supply pin node of ``u_tile7`` at
                                        (562.6, 52.1)
=====  ======  ========  ======  =====  =============================================

Release 1.6 (run record Release 1.6 run), with the scan ECO on releases
1.4 and 1.5, gives the worst nodes below, from which the maps are drawn.

=====  ======  ========  ======  =====  =============================================
Level  Net     Drop      Share   Limit  Where
=====  ======  ========  ======  =====  =============================================
Tile   VDD     1.08 mV   0.15%   0.3%   a lane input clock buffer at (27.1, 86.1)
Tile   VSS     1.12 mV   0.16%   0.3%   a lane input clock buffer at (27.3, 79.9)
Top    VDD     10.9 mV   1.56%   2.1%   ``u_clamp7.g_bit[20].u_and`` at (551.2, 1.4),
                                        in the clamp strip under ``u_tile7``
Top    VDD_SW  12.1 mV   1.73%   2.1%   supply pin node of ``u_tile7`` at
                                        (562.3, 52.1)
Top    VSS     12.1 mV   1.73%   2.1%   supply pin node of ``u_tile7`` at
                                        (562.6, 52.1)
=====  ======  ========  ======  =====  =============================================

At 904fd7f the top's VDD map showed the drop rising east of ``u_tile5`` to 61 mV at the
east edge, where the always-on cells beside the switched tiles draw VDD from
the easternmost VDD bump, at x = 456.5 um. The VDD tile pin nodes lie between 33.6 and 38.0 mV,
and the VSS ones between 33.8 and 44.3 mV, highest at ``u_tile0``, ``u_tile6``
and ``u_tile7`` at the ends of the row. The VDD_SW map has only two nodes,
since the switched tiles are the net's only loads.

.. image:: xbar_core_drop_VDD.png

.. image:: xbar_core_drop_VSS.png

.. image:: xbar_core_drop_VDD_SW.png

.. image:: xbar_tile_drop_VDD.png

.. image:: xbar_tile_drop_VSS.png

The check's lines for release 1.6:

::

   PASS  ir           3 of 3 items passed, 1045 s

for release 1.3:

::

   PASS  ir           3 of 3 items passed, 986 s

and for release 1.2:

::

   PASS  ir           3 of 3 items passed, 1447 s

Those of 904fd7f:

::

   OPEN  ir           0 of 3 items passed, 389 s
     fail drop/VDD: 8.7139 % (at most 1.8), 61 mV at clkbuf_7_8_0_clk_root (591.489, 75.87)
     fail drop/VDD_SW: 6.2523 % (at most 1.8), 43.8 mV at u_tile6 (500.289, 52.11)
     fail drop/VSS: 6.3313 % (at most 1.8), 44.3 mV at u_tile7 (562.689, 52.11)

3 Tile current at the top
=========================

The first top run with ``--only ir`` found no tile run beside it and counted
every tile at 0 mW. Sign-off takes a tile's power from the newest run of that
tile that read its GDS, and says so only in the power check, which this run
left out. Its figures were wrong with no warning:

::

   fail drop/VDD: 8.2411 % (at most 1.8), 57.7 mV at clkbuf_7_8_0_clk_root (591.489, 75.87)
   drop/VDD_SW: 0 % (at most 1.8), 0 mV at u_tile6 (500.289, 52.11)
   fail drop/VSS: 5.0253 % (at most 1.8), 35.2 mV at u_tile4_clock_feed_buffer_1 (347.382, 52.92)

The tile run of ``make ir-maps`` now adds the power and lvs checks, so that
its report holds the tile's GDS and its power (12.356 mW), and it is written
beside the top's run. The next table gives the top's figures before and
after.

======  ========================  ========================
Net     Tiles at 0 mW             Tiles at 12.356 mW
======  ========================  ========================
VDD     57.7 mV, 8.24%            61.0 mV, 8.71%
VDD_SW  0 mV, 0%                  43.8 mV, 6.25%
VSS     35.2 mV, 5.03%            44.3 mV, 6.33%
======  ========================  ========================

4 Checks of the script and what is not shown
============================================

The script stops with exit code 1 on an input that it cannot read. It was
run once on each such case:

::

   ir_map: build/no_such_run/ir: missing
   ir_map: build/ir_map_bad/empty/ir/VDD.voltage.csv: no nodes
   ir_map: build/ir_map_bad/garbled/ir/VDD.voltage.csv:1000: cannot read ['47.1150', '31.5900', 'n/a'] as numbers
   ir_map: build/ir_map_bad/garbled/ir/VDD.log: missing
   ir_map: signoff/xbar_core_sources.toml: no feed points
   ir_map: build/signoff-ir-tile read another build/flow/xbar_tile/results/asap7/xbar_tile/base/6_final.def than build/ir_map_bad/other.def holds now: run it again

The check writes voltages only at supply pins, so the maps show no strap or
via of the grid, and the top's maps show nothing inside the tiles. The drop
in the package and the bumps is not included. Current density, which the
check also writes per segment, is not drawn.
