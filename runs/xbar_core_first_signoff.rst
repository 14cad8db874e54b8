==============================================================================
First sign-off runs of the routed top
==============================================================================

The top ``xbar_core`` was taken through its first sign-off runs with the
routed tile (``xbar_tile``) signed off beside it. Figures are sign-off's
unless marked as the flow's own extraction or flat timing.

.. image:: xbar_core_routed.png

1 Tile
======

The whole run of the tile at 5005f8d, with the bench's drain limit fixed and
the stale coverage exclusion of the reset bypass removed, ended in SIGNOFF
PASS: 26 checks passed, the rest not applicable.

::

   SIGNOFF PASS xbar_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.041688 hold_slack_ns=0.010056 power_mw=12.356

2 Lane hold at the top
======================

The routed top at 16edbba missed hold on the lane inputs of ``u_tile2`` by
13.7 ps at the slow corner in sign-off (29.6 ps by the flow's extraction).
Each lane input reached its tile through a single BUFx2, about 36 ps, while
the tile's flops stand one tile insertion (about 255 ps) behind the mean
register arrival that the port budgets count from. The window between the
lane inputs' hold and the lane outputs' hold was only 20 to 44 ps wide at
the fast corner, and the tile clock pins, centred on placement estimates,
moved by up to 30 ps once the wires were extracted.

Two changes were made. The lane input buffer became HB2xp67 in RVT, which
has the BUFx2 footprint and adds about 29 ps at the slow corner and 12 ps at
the fast one (949e027). A routed ECO stage then judges each tile clock pin on
the extraction and moves it by whole delay cells, takes out hold buffers that
stand on setup misses with hold to spare (233 of them), and routes the top
again with repair at global routing (73fd193 and later).

The next table gives the worst lane hold slack of each tile, by the flow's
extraction, before and after the ECO stage.

========  ============================  ============================
Tile      Before, slow / fast (ps)      After, slow / fast (ps)
========  ============================  ============================
u_tile0   -10.1 / -4.3                  +27.6 / +7.1
u_tile1   +19.5 / +3.6                  +41.0 / +13.1
u_tile2   +16.9 / +0.6                  +39.2 / +15.1
u_tile3   -11.6 / -11.9                 +40.0 / +13.4
u_tile4   +10.1 / -3.1                  +32.8 / +13.2
u_tile5   +9.1 / -2.6                   +31.9 / +13.7
u_tile6   +31.0 / +6.4                  +53.6 / +22.7
u_tile7   +52.2 / +11.3                 +73.7 / +28.1
========  ============================  ============================

The "before" column is the run with the delay cells but before the ECO stage,
and the "after" column the committed ECO stage, with repair margins of 5 ps
for hold and 10 ps for setup, whose database sign-off read.

3 Partial sign-off run of the top
=================================

The ECO database was run through every check except drc, the checks that
rest on the timer's per-port audit (clocks, sdc, constrained, exceptions)
and the function checks that CI runs. The crossing check was run again
after the tiles' own reset synchronizers and scan inputs were listed.

::

   SIGNOFF FAIL xbar_core (not signed off): 15 passed; failed: rtl, crossings,
   ir, goals; open: slack
   figures: die_area_um2=60481 cell_area_um2=9255.1 power_mw=132.9
   setup_slack_ns=0.022989 hold_slack_ns=-0.004745

=============  ============================================================
Check          Result
=============  ============================================================
lock, design   pass
placement      pass
grid, macros   pass
routing        pass, no open or short
lvs            pass, on the merged GDS
equiv          pass, final netlist against the synthesized one
parasitics     pass, after the clock root and tile clock instances were
               named apart from their nets
corners        pass
electrical     pass
power          pass, 132.9 mW at TT with each tile at 12.36 mW
slack          open: hold at the slow corner -4.7 ps on 10 scheduler
               paths in every mode; setup +23.0 ps; fast corner met
crossings      pass in a run of its own once the tiles' reset and scan
               inputs were listed
ir             fail: VDD 106%, VSS 11.8%, VDD_SW 9.3% (limit 1.8%)
rtl            fail: 11 registers of ``u_sched.u_distribution`` without a
               partner, 250 registers in their fan-out differ
goals          error: the run left out the bench that measures throughput
drc            not run
=============  ============================================================

The drop is worst at the die's two ends (``u_pass_east`` at x = 591 um, the
clock root's first buffer at x = 11 um) and over ``u_tile6``. The bump plan
gives VDD feed points only between x = 49 and 463 um, since the pads over
``u_tile6`` and ``u_tile7`` all carry VDD_SW, and no point of either rail
lies west of x = 49 um. The always-on strips, channels and pass-through
column beside the switched tiles are therefore fed through up to 140 um of
lower metal. The bump array needs points of both rails there and at the
die's ends.

The rtl check pairs registers by name. The RTL reading names the scheduler's
grant and load registers after the outputs that they drive, and the netlist
keeps their module path, so neither side finds the other, and their fan-out
is then compared against free inputs. No equivalence proof of the core
exists yet to list them as retimed.

4 The timer's audit at the top
==============================

A first run at 1803bb1 with slack, electrical, clocks, corners and parasitics
was stopped after 75 minutes in the func and func_sw_off audits. The audit
searches from one port at a time, and had covered 2,464 of the top's 17,762
ports, about 1.8 s a port. The same search took under a millisecond a port in
the router's timer once arrivals were known. The checks clocks, sdc,
constrained and exceptions need that audit, so a whole run of the top cannot
end in a working session. The early run, which groups the bits of a bus,
passes sdc, constrained and exceptions on the synthesized netlist in CI. The
project's port clock report stands in for clocks.

5 Flat timing and port clocks
=============================

Flat timing reads the ECO database with every tile's final netlist and
sign-off's extraction of both levels, one corner a session.

===========  ======  ==============  ===============
Mode         Corner  Setup WNS (ps)  Hold WNS (ps)
===========  ======  ==============  ===============
func         slow    +19.9           -4.7 (10 ends)
func         fast    +380.4          +3.7
func_sw_off  slow    +19.9           -4.7 (10 ends)
func_sw_off  fast    +380.4          +3.7
shift        slow    +170.8          -4.7 (10 ends)
shift        fast    +533.7          +3.7
===========  ======  ==============  ===============

The port clock report puts every ``clk`` port register of the top within
55.5 ps of the mean arrival at the slow corner (583.6 ps) and 36.9 ps at the
fast one, and those of the tile within 17.2 ps and 9.0 ps. The tile clock pins
arrive between 25.3 ps early (``u_tile0``) and 17.2 ps late (``u_tile4``)
against the mean.

6 Gate-level checks
===================

On the ECO database with the tiles' final netlists, the scan shift passes
through all 40 chains (27,124 flops), no control output is unknown after
the four-state reset, and the power-cycle simulation of planes 6 and 7
passes.

7 Not done
==========

* Hold at the slow corner on the ten scheduler paths. The repair after the
  ECO's global route works at the fast corner, and nothing repairs hold at
  the slow corner after the detailed route.
* The static drop on all three rails.
* The rtl check, pending an equivalence proof of the core.
* DRC of the merged GDS.
* A whole run of the top, which the timer's audit does not let end.

