==============================================================================
Top supply grid and routed hold ECO
==============================================================================

The routed top ``xbar_core`` was taken through a second round of sign-off
runs after three changes: a reworked supply grid, a scripted ECO that mends
the last hold and slew misses on the routed database, and an equivalence
proof of the top that lets the rtl check list the scheduler registers that
synthesis renames. Figures are sign-off's unless marked as the flow's.

.. image:: xbar_core_grid.png

1 Static drop
=============

The first partial run (0d07c4f) read 106% of drop on VDD at ``u_pass_east``.
The bump columns over ``u_tile6`` and ``u_tile7`` carry VDD_SW and VSS only,
and the tiles' M8 straps ended at their outlines, so the always-on cells
east of x = 463 um drew VDD through up to 140 um of rails. A study of the
grid on the placed database, with the sign-off's layer resistances and the
cell powers of that run, ranked the causes before any layout was run.

The next table gives the worst drop of each rail on the placed database for
each step of the study, in the order in which the steps were taken.

=============================================  ======  ======  =======
Step                                           VDD     VSS     VDD_SW
=============================================  ======  ======  =======
Grid of 0d07c4f                                63.9%   7.4%    9.3%
Feed point every 2 um under each pad           63.0%   6.4%    6.7%
M8 straps 1 um either side of the tile middle  28.7%   6.9%    6.3%
and VDD on M8 over the switched tiles
Bridges across every channel and end strip     6.0%    6.6%    6.3%
M9 at 2 um away from the switched tiles        5.3%    6.2%    6.3%
Four rows of cuts to the tile pins (not        6.0%    5.6%    5.4%
taken, M6 over the tiles)
=============================================  ======  ======  =======

The analysis draws each tile's current at the middle of each of its M5
supply straps, so once the lateral paths were mended the drop at the tile
middles (38 to 49 mV) sets the figure on every rail. All changes but the
last were taken (14ecf62, a67af0f). The bridges take 5 to 8 um bands of rows
out of each channel and end strip.

The next table gives sign-off's figures before and after.

======  ======================================  ====================================
Rail    0d07c4f                                 After
======  ======================================  ====================================
VDD     106%, u_pass_east (x = 591 um)          8.7%, clock buffer at x = 591 um
VSS     11.8%, clock root at x = 11 um          6.3%, middle of u_tile7
VDD_SW  9.3%, u_tile6                           6.3%, middle of u_tile6
======  ======================================  ====================================

::

   OPEN  ir  0 of 3 items passed
     fail drop/VDD: 8.7139 % (at most 1.8), 61 mV at clkbuf_7_8_0_clk_root (591.489, 75.87)
     fail drop/VDD_SW: 6.2523 % (at most 1.8), 43.8 mV at u_tile6 (500.289, 52.11)
     fail drop/VSS: 6.3313 % (at most 1.8), 44.3 mV at u_tile7 (562.689, 52.11)

These figures are those of the final database (904fd7f), on which the drop
did not move. The limit is still missed by a factor of 3.5 to 5. What is left needs wider
tile supply straps, which the tile's pin edges have no room for today, or
more cut rows to the tile pins, which would block M6 over the tiles.

2 Hold and slew after routing
=============================

The first partial run missed hold at the slow corner by 4.7 ps on ten scan
hops of the scheduler. Raising the repair margin at global routing from 5 to
15 ps did not reach them: the repair ran out of rows on the lane outputs and
left them at -3.3 ps. A scripted ECO on the routed database
(``eco_hold.tcl``) now reads the routed extraction at both corners and puts a
delay cell in front of each register input within 10 ps of a hold miss at
either corner, where setup has 30 ps of room, and routes only the touched
nets again (a67af0f, 904fd7f).

The first sign-off run of the reworked grid also showed one lone wire 21 ps
over the 320 ps slew limit at the slow corner (``load_slew30749/A``). The
same step now swaps each buffer whose load pins come within 30 ps of the
limit for one of twice the drive.

On the final database the step added 44 HB1xp67 cells, in front of 36 scan
inputs, seven ring output registers and one matcher register, and swapped two
BUFx3 for BUFx6f. No router violation is left. The worst hold that remains,
+1.1 ps at the slow corner, is on the lane inputs of ``u_tile4``, which the
step leaves to the tile clock moves of the ECO stage. The next table gives
sign-off's timing before and after.

==================  ======================  ======================
Figure              0d07c4f                 904fd7f
==================  ======================  ======================
Setup, slow         +23.0 ps                +87.1 ps
Hold, slow          -4.7 ps (10 endpoints)  +1.1 ps
Slew                met                     met
Power at TT         132.9 mW                134.1 mW
==================  ======================  ======================

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   figures: setup_slack_ns=0.087055 hold_slack_ns=0.001055 power_mw=134.05
   SIGNOFF PARTIAL xbar_core (not signed off): 21 passed; open: ir;
   not applicable: antenna

3 Flat timing
=============

Flat timing of the final top with the tiles' final netlists and the flow's
extraction (``make flat-timing``) meets hold in every mode, at +8.2 ps slow
and +1.7 ps fast, and setup in both functional modes (+70.2 ps). Shift mode
misses setup at the slow corner by up to 330.3 ps on 4,084 endpoints, all
from ``rst_n``. The 1000 ps bound on the reset inputs reaches, through each
tile's test-mode reset bypass, the D pins of the tiles' lane output flops,
and the top's ``rst_n`` tree, 30 repair buffers long, reaches ``u_tile0``
only after 912 ps. In shift mode scan_en is 1, so those flops take their scan
input and the D pins are not captured, but neither the constraints nor the
tiles' timing views say so. Sign-off times the tiles by their views and does
not see these paths. The miss is listed in the pending list.

::

   shift       slow        -330.3  -919830.0  4084       8.2        0.0     0  flow
     1   -330.3  yes     top>u_tile0       rst_n -> u_tile0/g_lane_out[7].u_lane_out.out_data[63]$_DFF_P_/D

4 Other checks
==============

The rtl check paired every register once the scheduler's distribution unit
and the registers that read it were listed as moved by synthesis; the
equivalence check of the top (``make eq-core``) proves the routed netlist
equal to the RTL at all 19,745 outputs, tile pins and register inputs. DRC of
the merged GDS passed on the 132 of 660 windows that the deck drew. The
gate-level simulations pass on the final netlists: scan shift through all 40
chains (27,124 flops), four-state reset with no unknown control output, and
the power cycle of planes 6 and 7. The
timer's audit of the top's ports was tried again with version 1.6d and
reached 690 ports in 35 minutes in each mode, so the whole run stays out of
reach. The port clock report that stands in for its clocks check puts every
clk port register within 60.3 ps of the mean arrival at the slow corner and
62.4 ps at the fast one (55.5 and 36.9 ps at 0d07c4f).

5 Not checked
=============

Coverage and mutants were not run on the top in these runs (CI runs them).
The clocks, sdc, constrained and exceptions checks need the audit above.
