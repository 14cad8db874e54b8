==============================================================================
Release 1.6 run
==============================================================================

Release 1.6 puts on the scan chains the 85 flops that the ECOs of releases
1.4 and 1.5 had left off them, as a third ECO on release 1.5's routed top.
The RTL, the patches and the tiles are release 1.5's. The rule is given in
the specification, section Test, and the ECO in section Scan ECO.

``make signoff THREADS=8 SIGNOFF_CORE_CHECKS=...`` (the list of release 1.3's
target, without clocks, sdc, constrained and exceptions) was run at cd410fc
in a clean clone of the repository with ``build/`` empty. It rebuilt
releases 1.3, 1.4 and 1.5, laid the scan ECO into release 1.5's routed top
(``core-feco16``), proved the ECO netlist equal to release 1.5's RTL, ran the
project's own checks on it, the tile's whole sign-off run, release 1.6's
configuration and its early run on the final DEF. It took 2 hours 9 minutes
and exited 0. The whole run of release 1.6's configuration is given in
section 5.

.. image:: xbar_core_release_1_6.png

1 Fault and check
=================

The ECO stage of releases 1.4 and 1.5 gave each new flop a plain flop and a
clock leaf and nothing else, so 85 functional flops were on no chain: in
``u_errors`` the clear toggles' synchronizers (32), their last values (16),
the synchronizer of the ring node's reset (2) and the register stage of the
parity pulses of planes 6 and 7 (32), in ``u_ring`` ``reset_held`` (1), and
in ``u_sched.u_starvation`` ``candidate_seen`` and ``stall_skip`` (2). None
of them is a reset synchronizer's flop, which ``test_mode`` bypasses. The
project's scan shift check looked only for scan flops on no chain, and
passed release 1.5 with 27,108 flops on the 40 chains.

The check now also fails on any flop that is no scan flop, apart from those
named as reset synchronizers (``--unscanned '*u_reset_sync*'``). On release
1.5's final netlist (``make gate-scan-core GATE_CORE_VARIANT=feco15``) it
stops with:

::

   scan_shift: xbar_core: 85 functional flops are no scan flops and on no chain, first u_errors.clear_seen[0]$_DFF_P_

Two unit cases of ``make gate-tests`` give it a plain flop off the chains,
which fails, and a reset synchronizer's flop, which passes only when named.

2 ECO stage
===========

The ECO stage takes ``FECO_SCAN_MAP``. With it set, a new flop takes the scan
twin of its synthesized master, each flop of the start that is no scan flop
and not a reset synchronizer's is swapped for its twin in place, and each of
them, once placed, is stitched in front of the nearest chained scan flop of
its clock domain, taking that flop's scan input and its leaf of the
``scan_en`` tree. The stages of releases 1.4 and 1.5 run without it: in the
release run their final databases, DEFs, netlists and SPEF were
byte-identical to those of the dev build made before the change. Release
1.6's stage (``make core-feco16``) starts from release 1.5's routed top with
release 1.5's netlist as both syntheses, so its patch is empty (0 changed,
added or removed registers).

The runs of the stage are listed below.

====  ===================================  ==================  =============================================
Run   Change                               Setup, func         Result
====  ===================================  ==================  =============================================
1     scan enables on the ``scan_en``      placed -1,376.3 ps  stopped in the routed repair: 85 enables
      port's net                           before the cone     across the core on the port's net, which
                                           repair, -74.1 ps    drives one buffer; the worst path ran from
                                           after               ``scan_en`` to a clock gate's SE
2     enables on the leaf of the flop      placed -43.0 ps,    kept: equivalent, scan shift passes, flat
      that follows on the chain            +57.1 ps (flow)     timing passes (+56.5 ps)
====  ===================================  ==================  =============================================

All 85 flops stand within 2.1 um of the flop that follows them on their
chain, apart from ``u_ring.reset_held``, whose nearest ``ring_clk`` scan flop
is 50.7 um away. The hold step put 129 delay cells, one to four each, on 46
scan inputs: 42 of the swapped flops and 4 of the flops that follow them.
The worst of them, ``u_errors.u_sync_clear.stage[12]``, had -41.9 ps of hold
before it. The routed repair started from +46.7 ps on its own extraction, below its aim of
50 ps, and made its rounds for setup and for pins near their slew and load
limits.

The chains of the top before and after are given in the next table.

========  =========  =======================  =============================
Chain     Domain     Release 1.5              Release 1.6
========  =========  =======================  =============================
32 to 38  clk        964 or 965 (6,751)       1,003, 966, 965, 975, 968,
                                              975, 983 (6,835)
39        ring_clk   637                      638
All 40    both       27,108                   27,193
========  =========  =======================  =============================

The longest chain grew from 965 to 1,003 flops, which adds 38 shift cycles
to each pattern. The ring domain's chain still passes the 16 bypass
inverters of release 1.5's removed flops.

3 Release run
=============

The verdicts of the run are given in the next table.

==========================================  ===============================================
Step                                        Verdict
==========================================  ===============================================
Equivalence of the ECO netlist with         EQUIVALENT
release 1.5's RTL
Scan shift, four-state reset, power cycle   pass (40 chains, 27,193 flops; reset 256
on the ECO netlist                          cycles; power cycle with 22,279 always-on
                                            flops watched)
Flat timing, three modes, slow and fast     pass: setup +56.5 ps (func and func_sw_off),
                                            +170.7 ps (shift), hold +7.3 ps (fast)
Port clock report                           pass, clock-pin slew at most 33.4 ps
``xbar_tile``, whole run                    SIGNOFF PASS, 27 checks
``xbar_core``, release 1.6's configuration  SIGNOFF PARTIAL: 26 pass, none fails or is
on all but four checks                      open; clocks, sdc, constrained and
                                            exceptions not run
Early run on the final DEF                  SIGNOFF PARTIAL: lock, placement, sdc,
                                            constrained and exceptions pass
==========================================  ===============================================

The configuration's lines read as follows.

::

   PASS  frozen       7 of 7 items passed, 225 s
           note: placement: frozen.except allows 870 changes
   PASS  crossings    15 of 15 items passed, 414 s
   PASS  slack        66 of 66 items passed, 508 s
   PASS  equiv        6 of 6 items passed, 550 s
   PASS  power        4 of 4 items passed, 860 s
   PASS  ir           3 of 3 items passed, 1045 s
   PASS  gatesim      24 of 24 items passed, 1069 s
   PASS  drc          3 of 3 items passed, 1980 s
           note: the deck ran on 135 of the die's 671 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2200 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PARTIAL xbar_core (not signed off): 26 passed; not applicable: antenna,
     rebuilt, faults, record; not run: clocks, sdc, constrained, exceptions

The figures against release 1.5 are given in the next table.

=====================================  ====================  ====================
Figure                                 Release 1.5           Release 1.6
=====================================  ====================  ====================
Setup WNS, func and func_sw_off, SS    +58.2 ps              +54.6 ps
(sign-off)
Setup WNS, shift, SS (sign-off)        +369.6 ps             +181.9 ps
Hold WNS, FF (sign-off)                +9.6 ps               +6.6 ps
Setup WNS, func / shift (flat, slow)   +51.0 / +367.7 ps     +56.5 / +170.7 ps
Hold WNS (flat, fast)                  +7.3 ps               +7.3 ps
Static drop VDD / VSS / VDD_SW         1.54 / 1.73 / 1.73%   1.56 / 1.73 / 1.73%
Power at the workload                  126.43 mW             127.01 mW
Top's placed cells (sign-off)          78,304                79,159
Block cells                            235,944               236,799
Global route overflow (same reroute)   287 tracks            296 tracks
Router violations, DRC                 0, pass               0, pass
=====================================  ====================  ====================

The WNS of every mode and corner at sign-off is given in the next table, in
ps (setup / hold).

===========  ===============  ===============  ===============
Mode         SS               TT               FF
===========  ===============  ===============  ===============
func         +54.6 / +12.8    +258.6 / +13.9   +345.7 / +6.6
func_sw_off  +54.6 / +12.8    +258.6 / +13.9   +345.7 / +6.6
shift        +181.9 / +12.8   +483.4 / +13.9   +653.2 / +6.6
===========  ===============  ===============  ===============

The worst setup path in func runs between the pass-through stages
(``u_pass_west.data_out[256]`` to ``u_pass_east.data_out[256]``). The worst
in shift is the bounded crossing from ``u_errors.held_counts[64]`` to
``u_ring.copy_counts[64]`` (a maximum delay of 1,176 ps), which the routed
repair buffered for slew; in release 1.5 the same crossing was worst at
+369.6 ps. The worst hold at the fast corner is a new scan hop, into
``u_sched.u_starvation.stall_skip``.

The ECO added 855 cells, removed none, resized 361 (the 85 swapped flops
among them) and moved 870 of release 1.5's. The cone repair on placement
estimates added 29, the hold step 129 delay cells, and the routed repair the
rest, most of them buffers at pins near their slew and load limits. No tile
and no clock tree cell changed. The mutant draw left the survivors of
release 1.4 (3, 30 and 110). The databases, DEF, netlist and SPEF of the
release run are byte-identical to those of the dev build; the GDS files
differ only in the date fields of their structures.

4 Views, maps and tables
========================

``make doc-tables`` on the run's DEFs changed only the tables' source line.
``make ir-maps``, read from the run's own sign-off folders, drew the five
drop maps again (run record Static drop maps); the tile's maps came out
byte-identical to release 1.3's. ``make handoff`` with the same folders was
then run in the release clone at dd3d54f (run handoff-20261226T053347Z) and
wrote 37 files from release 1.6's databases into ``build/handoff/``, its
copies of the doc tables equal to the committed ones.

5 Whole run
===========

A first whole run of release 1.6's configuration, with ``--record`` and
``-j 7``, was started at 03:35 on the dev build of cd410fc, after the tile's
whole run there (SIGNOFF PASS, 27 checks). It had passed every check but the
four audited ones when the machine was replaced, which ended it, and its
build folder was lost.

The second was made on a rebuild from committed files, in a fresh clone at
ec5f369 with ``build/`` empty. The commits after cd410fc change documents
and records only, so the flow, constraints, configurations and sources are
the release's.

* ``make tile-final tile-abstract tile-views core-eco core-feco core-feco15
  core-feco16 THREADS=8`` ran from 06:03 to 07:14 and exited 0.
* The tile's whole run, ``signoff run -j 6 signoff/xbar_tile.toml
  --record``, ran from 06:06 to 06:28, beside the top's build: SIGNOFF PASS,
  27 checks, setup +207.2 ps, hold +11.3 ps.
* The top's whole run, ``signoff run -j 10 signoff/xbar_core_eco16.toml -D
  power_sources=build/flow_core/power/power_sources.toml --record --out
  build/signoff/xbar_core_eco16``, ran from 07:14 to 11:45 (4 hours 31
  minutes) and exited 0.

The rebuild gave the release run's figures: setup +54.6 ps (func and
func_sw_off), +181.9 ps (shift) at SS, +258.6 / +483.4 ps at TT and +345.7 /
+653.2 ps at FF; hold +12.8, +13.9 and +6.6 ps at SS, TT and FF; 127.01 mW.
``make doc-tables`` on its final DEFs rewrote the pin and supply tables of
the integration notes unchanged.

The three modes' audits started together at 07:20 at the slow corner. Each
searched every port twice, and the lane inputs took nearly all of the time.
The times below are read off the audits' own tables.

===========  ===========  ====================  ====================
Mode         Ports        First pass            Second pass
===========  ===========  ====================  ====================
func         17,756       07:23 to about 09:20  about 09:25 to 11:44
func_sw_off  15,636       07:23 to about 09:20  about 09:25 to 11:39
shift        17,763       07:23 to about 09:20  about 09:25 to 11:35
===========  ===========  ====================  ====================

The run's last lines read as follows.

::

   PASS  exceptions   3 of 3 items passed, 16188 s
   PASS  clocks       24 of 24 items passed, 16189 s
   PASS  constrained  26 of 26 items passed, 16199 s
           note: timed by set_max_delay alone, with no port budget: iso_req
   PASS  sdc          30 of 30 items passed, 16231 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xbar_core: 30 passed; not applicable: antenna, rebuilt, faults, record

The port skew at the slow corner in func is 37.0 ps on ``clk``, against
58.8 ps, and 10.3 ps on ``ring_clk``. The audit counts 98,079 timed
endpoints and 17 exceptions over 8,054 endpoints, with max delays of
10.528 ns; ``--record`` wrote these four figures into ``runs/signoff.csv``
for the first time. With the tile's run, both levels end in SIGNOFF PASS on
release 1.6's databases.

6 Not met or not checked
========================

* The mutant survivors 3, 30 and 110 of release 1.4 remain, as does the
  survivor of the ring node's reset term of release 1.5.
* The setup margin at sign-off fell from +58.2 ps to +54.6 ps in func and
  from +369.6 ps to +181.9 ps in shift, above the goal of 50 ps, and hold at
  the fast corner from +9.6 ps to +6.6 ps.
* The port clock report's scan groups stay past the 30 ps goal (scan out
  34.3 ps, scan in 32.0 ps at the slow corner), within the 58.8 ps bound.
* The top's hold buffers stay above release 1.3's goal of 2,800.
