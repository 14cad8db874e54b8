==============================================================================
Release 1.5 run
==============================================================================

Release 1.5 mends the clear of ERROR_PORTS and the crossing of ``iso_req``
into the parity registers, and lays both into release 1.4's routed top as a
functional ECO. Release 1.4's RTL, testbench, patches and routed top are
unchanged. Release 1.5's patches are in ``eco/r15/`` and apply after release
1.4's to a copy in the build folder. The mended mechanism is given in the
specification, section Register ring and error counters, Clear by baseline,
the clear's window in the interface, section 6.3, and the ECO's contents in
the specification, section Error port ECO.

``make signoff THREADS=8 SIGNOFF_CORE_CHECKS=...`` (the list of release 1.3's
target, without clocks, sdc, constrained and exceptions) was run at 1a1bcb3
in a clean clone of the repository with ``build/`` empty. It rebuilt
releases 1.3 and 1.4, synthesized release 1.5's sources, laid the ECO into
release 1.4's routed top (``core-feco15``), proved the ECO netlist equal to
release 1.5's RTL, ran the project's own checks on it, the tile's whole
sign-off run, release 1.5's configuration and its early run on the final
DEF. It took 1 hour 49 minutes and exited 0.

.. image:: xbar_core_release_1_5.png

1 Faults and fixes
==================

The ring node gathered an ERROR_PORTS clear in ``clear_request`` and loaded
it into ``port_clear`` at the next refresh launch, and the error counters
applied it at that refresh's capture to whatever the bitmap then held. A
parity error between the write and that capture, up to about 34 cycles of
``clk``, was erased. Neither register was cleared while the ring side saw
the core reset, so a clear pending at a core reset was applied to the first
errors after it, and ``port_clear`` had no reset, so a ring reset that set
the refresh request back restarted a capture with the old mask.

Each port now has a clear toggle in the ring node, which flips at every
write that clears the port's bit. The ``clk`` side synchronizes each toggle
in a two-stage synchronizer of its own and clears the bit in the cycle in
which the synchronized toggle changes, at the third or fourth rising edge of
``clk`` after the write's ring edge. Its copy of the toggles follows them
through a core reset. A ring reset returns the toggles to zero from its
second ring edge on, and the ``clk`` side, which sees that reset through its
own synchronizer by then, drops the change.

The clamps below planes 6 and 7 act on the raw ``iso_req``, and the
interface allows ``iso_req`` to rise with cells of those planes in flight, so
a clamp can cut a parity pulse at any point of a cycle. Release 1.4 sampled
the clamped pulses straight into ``par_err_q``, whose popcount and adders
could then settle on a value more than one event away, and sign-off's
crossing check passed on a waiver whose reason assumed that ``iso_req``
rises only after the drain. The pulses of planes 6 and 7 now take a register
(``par_err_sw``) with no logic after it ahead of ``par_err_q``, a two-stage
synchronizer on each bit, and the crossing is checked as one (scheme
synchroniser, gated by the tiles' parity outputs).

2 Tests
=======

The three cases of the clear run inside the bench runs errors, core_reset
and ring_reset, because the core's design allows at most 12 runs. They fail
on release 1.4's RTL and pass on release 1.5's, in Verilator and in the
other simulator, as given in the next table.

=====================  ==========================================  ============
Run                    Release 1.4, first error                    Release 1.5
=====================  ==========================================  ============
errors (clear, then    105 errors: "clear in cycle 4922, bad       pass
bad beats 1 to 31      beats 1 cycles later on every port but 0
cycles later)          ... ERROR_PORTS read 0000, expected fffe"
core_reset (clear      50 errors: "clear of fffd in cycle 6002,    pass
during and just        rst_n low from cycle 5985 ... ERROR_PORTS
before a core reset)   read 7e00, expected fffd"
ring_reset (errors 47  41 errors: "clear in cycle 2337, bad        pass
to 66 cycles after,    beats 47 cycles later on every port but
ring reset 0 to 12     15, ring_rst_n 0 cycles after them:
later)                 ERROR_PORTS read 0000, expected 7fff"
=====================  ==========================================  ============

The trials also check the positive side: beats two or more cycles before
the write's cycle are cleared (three for planes 6 and 7), the bit of a port
with no new error reads 0, and a clear written 3 or more cycles before a ring
reset has acted. Of four hand mutants of the mended RTL, three are killed.
The survivor returns the ring node's toggles to zero at the first edge of its
reset instead of the second. The ``clk`` side already ignores toggle changes
two edges after the reset asserts, and the early return can only reach it
later, unless its synchronizers settle a cycle apart, which neither
simulator models. It is listed, and no test catches it.

3 ECO stage
===========

The stage (``make core-feco15``) compares release 1.4's patched netlist with
release 1.5's: 80 changed registers (``error_ports``, ``held_ports``,
``par_err_q`` of planes 6 and 7, ``clear_request``), 83 new flops and 16
removed (``port_clear``), with 268 cells in the changed cones. The runs of
the stage are listed below.

====  ===================================  ==================  =============================================
Run   Change                               Setup, func         Result
====  ===================================  ==================  =============================================
1     release 1.4's stage on the new       n/a                 stopped: the scan bypass of the 16 removed
      start, names with a prefix                               flops, in a row on one chain, had no placed
                                                               neighbour after four passes
2     placement passes until every cell    n/a                 stopped again: a bypass made before the
      has a placed neighbour                                   flop ahead of it kept that flop's output
3     a bypass's input moves with the      +63.3 ps (flow)     not kept: 82 new flops on one clock leaf,
      loads of the flop ahead, routed                          three delay cells inside each clear
      repair at 60 ps                                          synchronizer, 1,823 cells added, 37 resized
                                                               and 936 moved; shift -3,371.4 ps on an
                                                               unbounded crossing of ``ring_rst_n``
4     new flops on the leaves of nearby    +62.1 ps (flow)     not kept: equivalence rejected an undriven
      registers, a synchronizer chain on                       net, a scan path's hold buffer after a
      one leaf, routed repair at 50 ps                         removed flop; 980 added, none resized
5     every load of a removed flop moves   +60.8 ps (flow),    not kept: clock-pin slew up to 75.9 ps
      to its bypass, shift bound on        +73.4 ps sign-off   against 60 ps; equivalent, crossings pass
      ``ring_rst_n``
6     new leaf buffers for the new flops   +56.7 ps (flow)     not kept: the buffers stood outside their
                                                               flops' region, about 60 um away (67.9 ps)
7     the buffers in their flops' region   +51.6 ps (flow),    kept: equivalent, crossings and frozen
                                           +58.2 ps sign-off   pass, clock-pin slew 33.4 ps
====  ===================================  ==================  =============================================

At 60 ps, release 1.4's margin, the routed repair worked from the flow's
58 ps, kept about 1,400 changed cells and ended at 61.9 ps. Sign-off's goal
is 50 ps, and the flow's own timing leaves ``scan_en`` free, so its worst
paths include some that sign-off's func modes hold constant. At 50 ps the
repair makes rounds for pins near their slew and load limits alone. In run
7 one such round took the flow's setup from 59.4 ps to 50.7 ps for 359 fewer
pins at those limits. The new flops on the leaves of nearby old registers
stood up to a few tens of microns from the leaves' own sinks. Run 7 groups
them by place, up to 16 within 30 um and a synchronizer chain always whole,
and gives each group a copy of the nearest leaf buffer of its clock, driven
from that buffer's input: seven buffers for 83 flops.

4 Release run
=============

The verdicts of the run are given in the next table.

==========================================  ===============================================
Step                                        Verdict
==========================================  ===============================================
Equivalence of the ECO netlist with         EQUIVALENT
release 1.5's RTL
Scan shift, four-state reset, power cycle   pass (40 chains, 27,108 flops; 1,822 cycles)
on the ECO netlist
Flat timing, three modes, slow and fast     pass: setup +51.0 ps (func and func_sw_off),
                                            hold +7.3 ps (fast)
Port clock report                           pass, clock-pin slew at most 33.4 ps
``xbar_tile``, whole run                    SIGNOFF PASS, 27 checks
``xbar_core``, release 1.5's configuration  SIGNOFF PARTIAL: 26 pass, none fails or is
on all but four checks                      open; clocks, sdc, constrained and
                                            exceptions not run
Early run on the final DEF                  SIGNOFF PARTIAL: lock, placement, sdc,
                                            constrained and exceptions pass
==========================================  ===============================================

The configuration's lines read as follows.

::

   PASS  crossings    15 of 15 items passed, 299 s
   PASS  frozen       7 of 7 items passed, 327 s
           note: placement: frozen.except allows 1173 changes
           note: clock_tree: frozen.except allows 106 changes
   PASS  equiv        6 of 6 items passed, 386 s
   PASS  slack        66 of 66 items passed, 418 s
   PASS  power        4 of 4 items passed, 960 s
   PASS  ir           3 of 3 items passed, 1211 s
   PASS  drc          3 of 3 items passed, 1875 s
           note: the deck ran on 135 of the die's 671 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2077 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PARTIAL xbar_core (not signed off): 26 passed; not applicable: antenna,
     rebuilt, faults, record; not run: clocks, sdc, constrained, exceptions

The figures against release 1.4 are given in the next table.

=====================================  ====================  ====================
Figure                                 Release 1.4           Release 1.5
=====================================  ====================  ====================
Setup WNS, func and func_sw_off, SS    +72.6 ps              +58.2 ps
(sign-off)
Setup WNS, shift, SS (sign-off)        +439.8 ps             +369.6 ps
Hold WNS, FF (sign-off)                +9.6 ps               +9.6 ps
Setup WNS, func / shift (flat, slow)   +62.4 / +437.6 ps     +51.0 / +367.7 ps
Setup WNS, func_sw_off (flat, slow)    +54.7 ps              +51.0 ps
Hold WNS (flat, fast)                  +7.7 ps               +7.3 ps
Static drop VDD / VSS / VDD_SW         1.53 / 1.73 / 1.73%   1.54 / 1.73 / 1.73%
Power at the workload                  125.55 mW             126.43 mW
Top's placed cells (sign-off)          76,712                78,304
Block cells                            234,352               235,944
Global route overflow (same reroute)   257 tracks            287 tracks
Router violations, DRC                 0, pass               0, pass
=====================================  ====================  ====================

The WNS of every mode and corner at sign-off is given in the next table, in
ps (setup / hold).

===========  ===============  ===============  ===============
Mode         SS               TT               FF
===========  ===============  ===============  ===============
func         +58.2 / +13.4    +258.5 / +14.0   +345.9 / +9.6
func_sw_off  +58.2 / +13.4    +258.5 / +14.0   +345.9 / +9.6
shift        +369.6 / +13.4   +608.8 / +14.0   +744.0 / +9.6
===========  ===============  ===============  ===============

The ECO added 2,085 cells, removed 493, resized 87 and moved 680 of release
1.4's, against 268 cells in the changed registers' synthesized cones. The
cone repair on placement estimates added 707 buffers, mostly on the long new
nets from the ring node to the error counters and from the clamps of planes
6 and 7, and the hold repair added delay cells. No tile and no old clock
tree cell changed. Seven new leaf buffers clock the 83 new flops. The
mutant draw left the survivors of release 1.4 (3, 30 and 110) and none in
the changed logic. The rtl check rests 29 of 40,343 compare points, bits of
the error counters, on 20,000 random cycles, and the equivalence check
proves the netlist whole.

5 Not met or not checked
========================

* The four audited checks (clocks, sdc, constrained, exceptions) were not
  part of this run. No whole run of release 1.5's configuration has been
  made.
* The 83 new flops are not on a scan chain, and the ring domain's chain
  lost the 16 removed flops, whose scan path passes 16 inverters.
* The mutant of the ring node's reset term survives, as described in
  section 2.
* Releases 1.3 and 1.4 keep the unsynchronized parity crossing, and their
  configurations list it under scheme other with that reason.
* The setup margin at sign-off fell from +72.6 ps to +58.2 ps, still above
  the goal of 50 ps. The routed repair's rounds for pins near their limits
  took the flow's slack down to its aim of 50 ps.
* The port clock report's scan groups stay past the 30 ps goal (scan out
  34.2 ps, scan in 31.8 ps, against 32.4 ps for scan out in release 1.3),
  within the 58.8 ps bound.
* The doc tables were written again from this run's DEFs (``make
  doc-tables``), which changed only their source line. ``make ir-maps`` on
  this run's sign-off folders gave the same worst nodes as the ir check
  (VDD 10.81 mV at ``u_clamp7.g_bit[20].u_and``, VDD_SW 12.14 mV and VSS
  12.11 mV at ``u_tile7``), and the committed maps are still release 1.3's
  (run record Static drop maps). The hand-off was not rebuilt from this
  run's databases.
