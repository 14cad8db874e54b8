   =========================================================================
   README.rst    Functional ECOs of releases 1.4 and 1.5
   =========================================================================

=============
ECO patches
=============

Releases 1.4 and 1.5 change the design as functional ECOs on the routed top
of the release before them. The RTL, testbench and model in ``rtl/``,
``tb/`` and ``model/`` stay those of release 1.3, and each release's patches
apply to a copy of them in the build folder. Release 1.5's copy takes
release 1.4's patches first.

1 Release 1.4, starvation token
===============================

Release 1.4 changes the hand-out rule of the starvation token on release
1.3's routed top. Its reason is the run record Starvation bound and the
column wrap, in which the token logic, driven alone, handed out no token for
6,000 cycles while a VOQ stayed saturated, and in which the specification's
bound in cycles kept terms for wraps, stalls and same-port hand-outs that
the rule did not limit. The new rule and its bound are given in the
specification, section Scheduler, Starvation token, and the ECO's goals in
section Token ECO. Its patches are listed in the next table.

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

2 Release 1.5, error port clear and parity synchronizer
=======================================================

Release 1.5 changes the clear of ERROR_PORTS and the parity pulses of planes
6 and 7 on release 1.4's routed top (specification, section Error port ECO).
Its patches, in ``r15/``, are listed in the next table.

=================  ==========================================================
Patch              Change
=================  ==========================================================
r15/rtl.patch      ``xbar_ring_node``: one clear toggle for each port in place
                   of the mask sent with the refresh; ``xbar_err_counters``:
                   a synchronizer for each toggle and for the ring node's
                   reset, and a register stage on the clamped parity pulses
                   of planes 6 and 7; ``xbar_core`` connects them
r15/tb.patch       runs of a clear followed by errors, and of a clear around
                   a core reset and a ring reset
=================  ==========================================================

3 Targets
=========

The ECOs' targets are listed in the next table.

===================  =========================================================
Target               Result
===================  =========================================================
``eco-src``          release 1.4's copy of ``rtl/``, ``tb/`` and ``model/``
``sim-eco``          bench runs and token bench on release 1.4's copy, in
                     both simulators
``core-feco``        release 1.4's ECO stage on release 1.3's routed top (flow
                     variant ``feco``)
``eco15-src``        release 1.5's copy
``sim-eco15``        bench runs on release 1.5's copy, in both simulators
``core-feco15``      release 1.5's ECO stage on release 1.4's routed top (flow
                     variant ``feco15``)
===================  =========================================================
