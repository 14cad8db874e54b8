..
   =========================================================================
   README.rst    Functional ECO of the starvation token
   =========================================================================

=====================
Starvation token ECO
=====================

Release 1.4 changes the hand-out rule of the starvation token on release
1.3's routed top. Its reason is the run record Starvation bound and the
column wrap, in which the token logic, driven alone, handed out no token for
6,000 cycles while a VOQ stayed saturated, and in which the specification's
bound in cycles kept terms for wraps, stalls and same-port hand-outs that
the rule did not limit. The new rule and its bound are given in the
specification, section Scheduler, Starvation token, and the ECO's goals in
section Token ECO.

1 Patches
=========

The patches apply to a copy of the sources in the build folder
(``make eco-src``), so that release 1.3's RTL, testbench and model stay as
they are. The next table lists them.

=============  ==============================================================
Patch          Change
=============  ==============================================================
rtl.patch      ``xbar_sched_starvation``: no column wrap, stall moves the last
               position to the end of its row and skips a cycle, no hand-out
               from an empty view or in a disabled cycle, last row's view
               sampled only on a hand-out; ``xbar_sched`` connects
               ``entry_enable``
tb.patch       starvation bound, stall and wrap runs, hand-out cycle checks,
               token bench reference of the new rule
model.patch    the reference model's token under the new rule
=============  ==============================================================

2 Targets
=========

The ECO's targets are listed in the next table.

===================  =========================================================
Target               Result
===================  =========================================================
``eco-src``          patched copy of ``rtl/``, ``tb/`` and ``model/``
``sim-eco``          bench runs and token bench on the patched copy, in both
                     simulators
``core-feco``        the ECO stage on release 1.3's routed top (flow variant
                     ``feco``)
===================  =========================================================
