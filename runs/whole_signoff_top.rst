==============================================================================
Whole sign-off run of the top
==============================================================================

Release 1.3's top had never been through the clocks, sdc, constrained and
exceptions checks, whose audit searches from each of the top's ports in
turn. A whole run of ``signoff/xbar_core.toml``, with no ``--only``, was
started at 07:36 on release 1.3's databases (``make signoff`` at 24719fe),
with the feed points of the flow's bump plan
(``-D power_sources=build/flow_core/power/power_sources.toml``), its own
``--out`` and ``-j 10``. It ended at 12:20, after 4 hours 49 minutes, with
every check passed but record.

1 Settings
==========

Earlier tries ran the audit one mode at a time and were stopped after 15
minutes to 3 hours. One of them ended at the check's own limit of 180
minutes, which patience 3 gave. The configuration now has patience 6
(5dd673a), and ``-j 10`` let the three modes' audits start together at 07:38
and 07:39, each in a session of its own beside the timing, drc and ir
sessions. The audit is made once per mode at the slow corner, and the other
corners share it.

2 Times per mode
================

Each audit searches every port twice, before and after it applies the
mode's constraints. The ports searched were counted from the audit's own
table every ten minutes, and the passes are given in the next table.

===========  ===========  ====================  ====================
Mode         Ports        First pass            Second pass
===========  ===========  ====================  ====================
func         17,756       07:38 to about 09:35  about 09:35 to 12:18
func_sw_off  15,636       07:39 to about 09:40  about 09:35 to 12:18
shift        17,762       07:38 to about 09:30  about 09:35 to 12:08
===========  ===========  ====================  ====================

A pass took about two hours for the first and two hours 45 minutes for the
second. In both the first 8,300 ports, the lane inputs, took nearly all of
the time (0.7 to 1.1 s each), and the other 9,400 took under ten minutes.
Fewer ports are searched in func_sw_off, because the clamped outputs of
planes 6 and 7 are constant there.

3 Verdict
=========

The run's lines for the four checks read as follows.

::

   PASS  exceptions   3 of 3 items passed, 17287 s
   PASS  clocks       24 of 24 items passed, 17288 s
           note: nothing fails under the pending row xbar_core:clocks in signoff 1.6d:
           remove the row if its fault is mended
   PASS  constrained  26 of 26 items passed, 17291 s
   PASS  sdc          30 of 30 items passed, 17313 s
   FAIL  record       14 of 15 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
           excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL xbar_core (not signed off): 29 passed; failed: record

The port skew at the slow corner is 35.3 ps on clk in func and func_sw_off,
against 58.8 ps, and 10.2 ps on ring_clk. Every other check passed again
with release 1.3's figures.

The record item fails because the four checks' figures (97,665 timed
endpoints, 16 exceptions over 8,143 endpoints, max delays of 10.528 ns)
have never been written to the run table, since no recorded run had reached
them, and this run was made without ``--record``. A whole run with
``--record`` writes them. The ``xbar_core:clocks`` and ``signoff_audit_core``
rows left ``signoff/pending``, since nothing fails under them, and
``make signoff`` now runs the ECO configuration whole.

4 Not done
==========

Release 1.3's whole run is not signed off, because of the record item.
Release 1.4's ECO configuration has not been run whole. Its release run
left the four checks out, as release 1.3's did.
