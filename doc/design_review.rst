..
   =========================================================================
   design_review.rst    Findings of the plan reviews and their fixes
   =========================================================================

##########################################
Inconnu-XBAR Switching Core: Design Review
##########################################

.. sectnum::

========
Findings
========

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second review of the plan then
found four more cases (S1 to S4). Rows D1 to D7 record changes and limits
that came up during design, each with the case behind it. Every R and S
finding was shown with a failing case and has been fixed in the
specification. Severity is high where a requirement was broken, medium where
a mechanism would very likely fail, low where a rare case loses data in
a way that the interface states, and none where a figure differs from the
plan but nothing fails. The last column names the testbench run
(``test=`` name), synthesis report or model run that covers the row. The
runs named were all run on the present RTL and pass, and their figures are
given in section 2.

===  ========================================  ======  ====================================  ========================
ID   Failing case                              Sev.    Fix                                   Covered by
===  ========================================  ======  ====================================  ========================
R1   The clamp ANDed each output of            High    Each output is ANDed with the         workload (traffic on
     ``u_tile6`` and ``u_tile7`` with                  inverted ``iso_req``, from an         planes 6 and 7),
     ``iso_req`` itself. In normal operation           inverter and tree in the south strip  power_cycle on the RTL.
     all 2,152 outputs were held at 0, losing          fed straight from the pin.            The four-state power
     a quarter of the cells, and with the                                                    cycle on the final
     rail off the unknown outputs passed                                                     netlists passes.
     through.
R2   With the frame order 0 to 7, planes 6     High    Frame order 0, 1, 2, 6, 3, 4, 5, 7.   workload and six_plane
     and 7 off left two idle cycles in a row.          The sampled report joins request      (assertion on the cycle
     A report that met them had its route              formation, grants and vector are      in which the new vector
     vector in force 14 cycles later, against          registered in the last accept, and    routes beat 0)
     the limit of 11.                                  LEAD is 2. The latency is 8, or 9
                                                       with six planes, at two iterations.
R3   A report in the first cycle after         High    ``req_ready`` shows when reports      core_reset, ring_reset,
     ``rst_n`` rose was dropped by a port              count, and the link layers report     all_resets (scoreboard
     register still in reset. After a core             every queued cell again when it       for lost and duplicated
     reset alone, a VOQ whose link layer held          rises. The ring node passes words     cells)
     63 reported cells could never report              unacknowledged while in reset.
     again. A ring word just after
     ``ring_rst_n`` was lost the same way.
R4   ``sw_rst_n`` fell alone with the mask     High    Planes 6 and 7 are enabled only       sw_reset
     set. Matchings for planes 6 and 7 went            after their tile reset has been
     on and sent up to 32 cells per frame              released, four cycles after the
     into tiles in reset, and after the                synchronized ``sw_rst_n`` rises.
     release an ``rv_load`` inside the tile's
     synchronizer window was lost with its
     slot.
R5   ``iso_req`` rose while mask bit 6 was     Medium  The enable is tested again in the     power_cycle, run in
     set. A matching for plane 6 that had              last accept, which cancels the        order and with
     already started still granted and loaded          matching. Cells granted before        ``iso_req`` raised while
     the plane, so cells entered a clamped             isolation are counted. The power      the plane is enabled
     tile, and a matching could reach an off           controller waits for the drain
     plane.                                            status and 16 cycles.
R6   A ring word stays one ring cycle in the   High    The ring side keeps copies refreshed  errors, all_resets
     node, shorter than a handshake.                   by a handshake whose held-data        (reads and clears under
     Back-to-back reads returned each other's          register has no reset, and a read     injected parity errors
     values, clear-on-read lost counts, and a          returns the copy. Clears work by      and ``rst_n``)
     core reset changed the held data while            baseline (S3).
     it was sampled.
R7   Port buffers (16,896), clamps, repeaters  None    No change to the limits, because the  synthesis reports of
     and tree buffers put about 41,000 placed          size check applies to synthesized     cells by category,
     cells in the top against its estimate of          logic. Cells are reported by          placed cells of the
     18,000.                                           category at each level, and the plan  final layout
                                                       takes the measured sizes.             (*Specification*,
                                                                                             section 11.2)
S1   All planes masked, every VOQ filled,      High    Two sets of grant and accept          saturate_start and
     then all planes enabled. A matching               pointers, chosen by the parity of     workload (throughput),
     grants before the previous matching's             the matching's entry cycle, each      the reference model on
     accept has moved the grant pointers, but          updated only by its own matchings.    the same stimulus
     accepts with accept pointers already
     moved, so outputs pair up on the same
     inputs. The core settles at 10 or 11
     cells per cycle, about 4,570 Gb/s
     against 6,615.
S2   Inputs 0 to 6 keep output 0 loaded and    Medium  A VOQ with 64 unmatched returns       starvation (bound
     input 7 has one cell for it. Input 7's            takes a single token, which           assertion), the
     request returns and enters again every            withholds every competing request at  reference model on the
     seventh matching, which never meets the           its input and output, so it is        same case
     grant pointer's 14-matching rotation, so          matched at once. The bound is stated
     it loses for as long as the load lasts.           in the specification.
S3   A counter held 5, was read and cleared,   Medium  The ``clk`` counters run freely. A    errors (repeated clear,
     and was cleared again. The second clear           clear stores the value last read as   clear after an old
     subtracted 5 again and wrapped the                a ring-side baseline, reads return    read), core_reset (read,
     counter. A read before a refresh                  copy minus baseline, and ``rst_n``    reset, clear, read
     followed by a clear, or ``rst_n``                 zeroes baseline and last-read.        again)
     between read and clear, did the same.
S4   A plane 6 matching passed its last        High    ``sw_rst_n`` first disables planes 6  sw_reset (no lost or
     enable test, and ``sw_rst_n`` reset               and 7 and lets their cells drain,     truncated cell)
     ``u_tile6`` in the cycle of its grants.           then resets the tiles. The drain is
     The granted beats then entered a tile in          included in the reset's minimum
     reset, ``req_ready`` stayed high so the           length.
     cells were never reported again, and a
     cell already crossing the tile left
     short.
D1   At three iterations the top's own logic   None    ``ITERATIONS`` is 2, the count whose  synthesis reports of
     synthesized to about 40,900 cells                 size is nearest the planned 36,000    both levels, workload,
     (scheduler 33,806), 14% over the                  cells. Both counts lie within the     six_plane and starvation
     planned size of 36,000 and within the             size check. Throughput and latency    at two iterations,
     size check's 54,000.                              still meet their targets.             latency at three
D2   ISOLATION_LOSSES counted the cells        Medium  The window is 14 grant cycles, and a  power_cycle (``iso_req``
     granted to planes 6 and 7 in the 12               count above 63 is carried into the    timed so that a grant to
     grant cycles up to the first cycle of             next cycle, so a full window of 64    plane 6 falls at the
     the synchronized ``iso_req``. The clamps          cells is counted whole.               edge of the window)
     act on the raw pin up to two cycles
     earlier, so a cell granted 12 or 13
     cycles before that cycle lost its last
     beats without being counted.
D3   A core reset in mid-traffic cuts the      Low     None. The lanes have no ready         core_reset, all_resets
     cells granted in the last 12 cycles               signal, and a granted cell has left   (only cells whose beats
     before it. They leave short or not at             its link layer's queue, so only a     met the reset are lost,
     all, and no counter records them.                 replay buffer there could keep it.    none is duplicated)
                                                       The loss is stated as a known
                                                       limitation in *Interface*, section
                                                       7.1.
D4   The tile measures 0.12% and 0.14% of      None    The 2.4% at the workload's power is   sign-off's ir check of
     static drop against its share of 0.6%,            shared 0.3% tile and 2.1% top; the    both levels (run record
     while the top stays over its 1.8% on              sum is unchanged.                     Release 1.2 run)
     every rail.
D5   M7 straps under the M9 gaps cannot feed   High    Each tile pin rises in a stack to     the grid study's table
     the tiles' M5 pins, both layers running           every M8 strap of its net that        for the buildable grid
     vertically, so a strap under a gap lands          crosses it, M8 runs across the whole  (run record Grid and
     on at most a few of a tile's 24 pins.             core, the tiles' M7 straps keep       bump study of the top's
                                                       clear of those stacks, and the rows   static drop, section 5)
                                                       rise to M7 straps that join M8.       and sign-off's ir
                                                                                             figures of the routed
                                                                                             top (run record Release
                                                                                             1.2 run)
D6   A VDD_SW pad at the middle of u_tile7     Medium  The array keeps its column past       the study's bump
     does not fit the present die: with the            u_tile7, whose VDD_SW pad lies 18 um  variants (same record,
     array shifted east the east column's pad          west of its middle, and the pad       section 5) and
     lies past the die's edge and the east             beside it stays VSS; the model        sign-off's VDD_SW figure
     end's VDD comes from far.                         weighed both alternatives.            (run record Release 1.2
                                                                                             run)
D7   The tile's rails were sized for a drop    Low     The rail target is 0.2%; the floor    the tile's sign-off ir
     of 0.4%, above its new share of 0.3%.             of twelve strap pairs still sets the  check (run record
                                                       pitch.                                Release 1.2 run)
===  ========================================  ======  ====================================  ========================

=======
Results
=======

The figures behind rows S1, S2 and D1 are given in the next table. The S1
and S2 cases were reviewed against the plan at three iterations, so the model
figures are given at both three and two iterations. The model figures come
from the named workloads of its runner, and the testbench figures from the
``test=`` runs.

+----------------------------------------+------------------------------+------------------------------+
| Run                                    | Before the fix               | After the fix                |
+========================================+==============================+==============================+
| S1, model, saturated start, matches    | one pointer set: 10.5 at     | two sets: 16.0 at three and  |
| per cycle over the second half of 600  | three iterations, 9.5 at two | at two iterations            |
| cycles                                 |                              |                              |
+----------------------------------------+------------------------------+------------------------------+
| S1, model, peak load after 24,000      | one set: 13.5 cells per      | two sets: 98.6% of the peak  |
| cycles of warm-up                      | cycle (5,875 Gb/s) at three  | at three iterations, 99.3%   |
|                                        | iterations, 11.5 (5,005      | at two                       |
|                                        | Gb/s) at two                 |                              |
+----------------------------------------+------------------------------+------------------------------+
| S1, testbench, saturate_start          |                              | 99.4% of the peak at two     |
|                                        |                              | iterations                   |
+----------------------------------------+------------------------------+------------------------------+
| S2, model, single cell against as many | token off: never granted     | token on: granted within 455 |
| deep VOQs on its output as a request's | within 2,000 cycles in 5 of  | cycles (three iterations)    |
| trip takes cycles, every phase         | 7 phases (three iterations), | and 325 cycles (two)         |
|                                        | in 3 of 5 phases (two)       |                              |
+----------------------------------------+------------------------------+------------------------------+
| S2, testbench, starvation              |                              | longest wait of any VOQ 381  |
|                                        |                              | cycles against the checked   |
|                                        |                              | figure of 3,465, which holds |
|                                        |                              | without stalls and wraps     |
+----------------------------------------+------------------------------+------------------------------+
| D1, synthesis, top's own logic         | about 40,900 cells at three  | 35,384 cells at two          |
|                                        | iterations                   | iterations, clamps included  |
+----------------------------------------+------------------------------+------------------------------+
| D1, throughput at two iterations       |                              | model 6,722 Gb/s, testbench  |
|                                        |                              | workload 6,713 Gb/s, against |
|                                        |                              | 6,615 Gb/s                   |
+----------------------------------------+------------------------------+------------------------------+

In the power_cycle run the isolation raised while plane 6 was still enabled
counted 45 cells in ISOLATION_LOSSES, and the testbench saw the same 45
cells cut at the lane outputs.

========================================
Review of the release 1.4 hand-out rule
========================================

The hand-out rule of release 1.4 (Specification, section Scheduler,
Starvation token) was reviewed before its RTL was written, against the
requirements and the specification of release 1.3, by a reviewer who had no
part in it. Every case was worked by hand. No sequence was found in which a
stall or a hand-out passes a VOQ that is in view, and the bound's figures
add up. The findings are given in the next table, with the same severities
as section 1. The last column names the runs of the patched testbench
(token bench runs ``token_order`` and ``token_bound``, bench run
``starvation``) that cover each row, or says that none does.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - E1
     - The bound held only for a fixed set of enabled planes with at most one
       disabled cycle in a row. A plane-enable change can cancel the holder's
       request (a hold of 14 cycles in place of 9), and plane 5 masked with
       planes 6 and 7 off gives two disabled cycles in a row.
     - Medium
     - The bound is stated with d, the longest run of disabled frame
       positions, and adds 2I + 2 cycles for each change of the enabled set
       during a wait. It holds while at least one plane is enabled.
     - Not covered. No run changes the enables during a wait or masks a
       third plane.
   * - E2
     - The hand-out cycle was not stated exactly enough to be checked at the
       ports (a stall, the skipped cycle and a disabled cycle can delay it by
       two cycles), so the release 1.3 survivors 6 and 101, which only move
       the cycle in which the token changes hands, could not be caught.
     - Medium
     - The specification gives the hand-out at t + 4 plus one cycle for each
       disabled or skipped choice cycle, and no other case.
     - ``starvation`` (lone cells granted exactly 330 cycles after their
       report, and the grant cycles of cell pairs at four VOQs),
       ``token_order`` (t + 4 in every row).
   * - E3
     - The last row's view was loaded whenever a column was found with no
       holder. In a disabled choice cycle that is no hand-out, and the next
       choice then read the wrong row and could pass over a VOQ in view.
     - Medium
     - The view is sampled from the chosen row only in a hand-out cycle.
     - ``token_order`` (the reference agrees with the RTL in every cycle over
       139 deferred choices). No directed case of the sequence.
   * - E4
     - The reset value of the empty-view state was not given. Reset to
       not empty, the first cycle after reset would stall to (0, 15).
     - Low
     - The empty flag resets to empty and the skip flag to 0.
     - ``token_order`` sweep after reset, four-state reset simulation of the
       ECO netlist.
   * - E5
     - With planes 6 and 7 off at two iterations a hold of 10 cycles and a
       disabled cycle after its release cannot both occur, so 4,106 cycles
       is not reached (3,786 is).
     - None
     - 4,106 is kept as an upper bound and said to be one.
     - ``starvation`` six-plane sweep (no cell starved, longest wait 267
       cycles).
   * - E6
     - At three and four iterations the bound is 4,877 and 6,289 cycles,
       above 3,800.
     - Low
     - The 3,800-cycle figure is stated for two iterations, and the bench's
       bound is a formula in ``ITERATIONS``.
     - Not run at three iterations.
   * - E7
     - An empty choice searched row 15 and handed out there at t + 2, so
       after every idle period a VOQ of input 15 won ties.
     - Low
     - No token is handed out from an empty view.
     - ``token_order`` sweep, ``starvation`` cell pair at (15, 3), which
       fails on release 1.3's RTL.
   * - E8
     - The token bench's reference, the reference model and the stall case
       of run record Starvation bound and the column wrap followed the
       release 1.3 rule.
     - Low
     - All three follow the new rule. The stall case is a pass check.
     - ``token_bound``, ``token_order``, ``token_release``, the model's run.
   * - E9
     - The ECO's contents were not listed.
     - Low
     - They are listed in the specification, section Token ECO.
     - Equivalence check of the ECO netlist, gate-level runs on it.

=======================
Checked and found sound
=======================

The reviews also checked the following and found them sound: VOQ
reservations (a counter and its requests in flight stay within 63), the
double-buffer timing, one cell per output lane per slot, the two-cycle lane
and pass-through latencies, the tile outline and pin tracks, the matcher
cycle, the pass-through middle stage, the route vector path to ``u_tile0``,
the M6 use over ``u_tile3`` and the IR split. These are hand estimates from
the kit's LEF and Liberty, not runs. Pointer staleness with two requesters
was also found sound, since they are served alternately, but the saturated
case of S1 was not.
