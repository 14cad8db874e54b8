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
found four more cases (S1 to S4). Every finding below was shown with a
failing case and has been fixed in the specification. Severity is high where
a requirement was broken and medium where a mechanism would very likely
fail. The last column names the testbench run, or the run record, that
covers it.

===  ========================================  ======  ====================================  ========================
ID   Failing case                              Sev.    Fix                                   Covered by
===  ========================================  ======  ====================================  ========================
R1   The clamp ANDed each output of            High    Each output is ANDed with the         workload (traffic on
     ``u_tile6`` and ``u_tile7`` with                  inverted ``iso_req``, from an         planes 6 and 7),
     ``iso_req`` itself. In normal operation           inverter and tree in the south strip  power_cycle (four-state,
     all 2,152 outputs were held at 0, losing          fed straight from the pin.            final netlist)
     a quarter of the cells, and with the
     rail off the unknown outputs passed
     through.
R2   With the frame order 0 to 7, planes 6     High    Frame order 0, 1, 2, 6, 3, 4, 5, 7.   workload and six_plane
     and 7 off left two idle cycles in a row.          The sampled report joins request      (assertion on the cycle
     A report that met them had its route              formation, grants and vector are      in which the new vector
     vector in force 14 cycles later, against          registered in the last accept, and    routes beat 0)
     the limit of 11.                                  LEAD is 2. The latency is 10, or 11
                                                       with six planes.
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
R7   Port buffers (16,896), clamps, repeaters  None    No change to the limits, because the  run record of the first
     and tree buffers put about 41,000 placed          top's ceiling applies to synthesized  synthesis (cells by
     cells in the top against its estimate of          logic. Cells are reported by          category)
     18,000.                                           category at each level.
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
     and was cleared again. The second clear           clear stores the value last read as   clear after an old read,
     subtracted 5 again and wrapped the                a ring-side baseline, reads return    ``rst_n`` between read
     counter. A read before a refresh                  copy minus baseline, and ``rst_n``    and clear)
     followed by a clear, or ``rst_n``                 zeroes baseline and last-read.
     between read and clear, did the same.
S4   A plane 6 matching passed its last        High    ``sw_rst_n`` first disables planes 6  sw_reset, all_resets (no
     enable test, and ``sw_rst_n`` reset               and 7 and lets their cells drain,     lost or truncated cell)
     ``u_tile6`` in the cycle of its grants.           then resets the tiles. The drain is
     The granted beats then entered a tile in          included in the reset's minimum
     reset, ``req_ready`` stayed high so the           length.
     cells were never reported again, and a
     cell already crossing the tile left
     short.
===  ========================================  ======  ====================================  ========================

=========================
Checked and found sound
=========================

The reviews also checked the following and found them sound: VOQ
reservations (a counter and its requests in flight stay within 63), the
double-buffer timing, one cell per output lane per slot, the two-cycle lane
and pass-through latencies, the tile outline and pin tracks, the matcher
cycle, the pass-through middle stage, the route vector path to ``u_tile0``,
the M6 use over ``u_tile3`` and the IR split. These are hand estimates from
the kit's LEF and Liberty, not runs. Pointer staleness with two requesters
was also found sound, since they are served alternately, but the saturated
case of S1 was not.
