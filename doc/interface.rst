..
   =========================================================================
   interface.rst    Ports, protocols and registers of the core
   =========================================================================

######################################
Inconnu-XBAR Switching Core: Interface
######################################

.. sectnum::

==================
Ports of xbar_core
==================

The ports of ``xbar_core`` are listed below by interface. Bit ``i`` of a
16-bit port belongs to port ``i``, and field ``[4i+3:4i]`` of a 64-bit port
belongs to port ``i``. Every output is driven from a register, except the
clamped outputs of ``u_tile6`` and ``u_tile7``, which pass one AND gate
after their register.

Clocks, resets and power control
--------------------------------

The block takes two clocks and four control inputs from the chip.

============  =====  ======  ====================================================
Port          Dir    Width   Description
============  =====  ======  ====================================================
clk           in     1       core clock, 850 MHz
rst_n         in     1       core reset, active low, asserted asynchronously
sw_rst_n      in     1       reset of planes 6 and 7, active low, asynchronous
iso_req       in     1       isolation request, active high, asynchronous, drives
                             the clamps without a register
ring_clk      in     1       ring clock, 100 MHz, asynchronous to ``clk``
ring_rst_n    in     1       ring reset, active low, asserted asynchronously
============  =====  ======  ====================================================

Requests and grants
-------------------

Reports and grants run in the ``clk`` domain.

============  =====  ======  ====================================================
Port          Dir    Width   Description
============  =====  ======  ====================================================
req_valid     in     16      port ``i`` reports one new cell
req_dest      in     64      destination of port ``i``'s report
req_ready     out    1       reports are accepted while 1
gnt_valid     out    16      port ``i`` is granted one cell
gnt_dest      out    64      destination of port ``i``'s grant
gnt_plane     out    3       plane of this cycle's grants, meaningful while any
                             ``gnt_valid`` bit is 1
============  =====  ======  ====================================================

Lanes
-----

Each plane ``p`` (0 to 7) has its own lanes. Inputs are indexed by ingress
port ``i`` and outputs by egress port ``j``.

======================  =====  ======  ==========================================
Port                    Dir    Width   Description
======================  =====  ======  ==========================================
lane_in_valid_p<p>      in     16      beat valid of port ``i``
lane_in_par_p<p>        in     16      even parity of port ``i``'s beat
lane_in_data_p<p>       in     1024    ``[64i+63:64i]``, beat of port ``i``
lane_out_valid_p<p>     out    16      beat valid for port ``j``
lane_out_par_p<p>       out    16      parity of port ``j``'s beat
lane_out_data_p<p>      out    1024    ``[64j+63:64j]``, beat for port ``j``
======================  =====  ======  ==========================================

Ring ports
----------

The ring ports run in the ``ring_clk`` domain and carry one word per cycle.

==============  =====  ======  ================================================
Port            Dir    Width   Description
==============  =====  ======  ================================================
ring_in_valid   in     1       word present
ring_in_write   in     1       1 for a write, 0 for a read
ring_in_ack     in     1       acknowledge, set by the node that acts
ring_in_addr    in     16      ``[15:8]`` node, ``[7:0]`` register
ring_in_data    in     32      write data or read data
ring_out_*      out    as      the same word one cycle of ``ring_clk`` later
                       above
==============  =====  ======  ================================================

Pass-through and test
---------------------

The pass-through runs on ``clk``, and the scan ports on the clock of their
chain.

============  =====  ======  ====================================================
Port          Dir    Width   Description
============  =====  ======  ====================================================
pt_in         in     257     pass-through input
pt_out        out    257     ``pt_in`` of two cycles before
scan_en       in     1       shift enable, also SE of every clock gate
test_mode     in     1       bypasses the reset synchronizers, and resets
                             ``u_tile6`` and ``u_tile7`` from ``rst_n``
                             alone
scan_in       in     40      chain inputs (map in *Integration Notes*, section 9)
scan_out      out    40      chain outputs, tied low in the RTL
============  =====  ======  ====================================================

Supplies
--------

The supply pins are on M9.

==========  ====================================================
Pin         Use
==========  ====================================================
VDD         always-on supply of the top and ``u_tile0`` to
            ``u_tile5``
VDD_SW      switched supply of ``u_tile6`` and ``u_tile7``
VSS         common ground
==========  ====================================================

==================
Ports of xbar_tile
==================

The tile's ports are listed below. Every output is registered. The tile
synchronizes ``rst_n`` itself.

================  =====  ======  ================================================
Port              Dir    Width   Description
================  =====  ======  ================================================
clk               in     1       core clock
rst_n             in     1       raw tile reset, active low
test_mode         in     1       bypasses the reset synchronizer
scan_en           in     1       shift enable
scan_in           in     4       chain inputs
scan_out          out    4       chain outputs
lane_in_valid     in     16      as ``lane_in_valid_p<p>``
lane_in_par       in     16      as ``lane_in_par_p<p>``
lane_in_data      in     1024    as ``lane_in_data_p<p>``
lane_out_valid    out    16      as ``lane_out_valid_p<p>``
lane_out_par      out    16      as ``lane_out_par_p<p>``
lane_out_data     out    1024    as ``lane_out_data_p<p>``
rv_load           in     1       write ``rv_valid`` and ``rv_src`` into the
                                 shadow
rv_swap           in     1       copy the shadow into the active vector
rv_valid          in     16      output ``j`` is routed
rv_src            in     64      ``[4j+3:4j]``, input routed to output ``j``
par_err           out    16      one-cycle pulse per valid beat with bad parity
                                 on input ``i``
================  =====  ======  ================================================

=======
Reports
=======

A report tells the scheduler that one cell has arrived in a VOQ. Port ``i``
reports a cell for output ``j`` by setting ``req_valid[i]`` with
``req_dest[4i+3:4i]`` = ``j`` for one cycle. A port makes at most one report
per cycle, and several ports may report in the same cycle.

A report counts only in a cycle in which ``req_ready`` is 1, and is ignored
otherwise. ``req_ready`` is registered and is 0 while the scheduler is in
reset. A link layer keeps at most 63 cells in any one VOQ that it has
reported and that have no grant yet. The scheduler drops a report that would
take its count past 63 and counts it in OVERFLOWS, and that cell is never
granted.

When ``req_ready`` falls, every earlier report is void, whether or not it was
accepted. The link layer then clears its reported counts, and once
``req_ready`` is 1 again it reports every cell still queued and not granted,
in any order and at most one per port per cycle.

================
Grants and lanes
================

Grants
------

A grant in cycle ``g`` (``gnt_valid[i]`` = 1, ``gnt_dest[4i+3:4i]`` = ``j``,
``gnt_plane`` = ``p``) tells port ``i`` to send the head cell of VOQ (``i``,
``j``) on plane ``p``. The link layer must drive beat ``k`` of that cell on
lane ``i`` of plane ``p``, with valid set, in cycle ``g`` + LEAD + ``k``
(LEAD = 2, ``k`` = 0 to 7). The grants of one cycle form a matching, so no
two of them share a destination. The cell then leaves as the next table
shows.

====================================  ====================
Event                                 Cycle
====================================  ====================
Grant at the pins                     g
Beat k at ``lane_in_*_p<p>[i]``       g + 2 + k
Beat k at ``lane_out_*_p<p>[j]``      g + 4 + k
====================================  ====================

A grant cannot be refused. Cells of one VOQ leave in the order of their
grants, each beat 0 at least one cycle after the previous one, on whatever
planes the grants name. Each egress port can therefore receive a new cell in
every cycle, twice the line rate, and buffers the excess itself.

Lane format
-----------

A lane carries one beat per cycle in the 66 bits below.

==========  ========  ====================================================
Field       Bits      Content
==========  ========  ====================================================
valid       1         the beat is present
par         1         even parity, ``par`` = XOR of the 64 data bits
data        64        the beat
==========  ========  ====================================================

Data and parity are ignored in a cycle whose valid is 0. An output that
carries no beat has valid, parity and data all 0.

A valid beat whose data and parity hold an odd number of ones is a parity
error. The beat is forwarded unchanged. If it was at ``lane_in`` in cycle
``t``, the tile's ``par_err[i]`` is 1 in cycle ``t`` + 2, and PARITY_ERRORS of
that plane and bit ``i`` of ERROR_PORTS record it.

=============
Route vectors
=============

The scheduler loads each tile through ``rv_load``, ``rv_valid``, ``rv_src``
and ``rv_swap``. ``rv_load`` writes the vector into the shadow register.
``rv_swap`` moves the shadow into the active vector and marks the shadow
empty, and a swap that finds the shadow empty makes the active vector
all-invalid. In ``xbar_core`` the two are timed by the grant cycle ``g`` of
the matching, as follows.

====================================  ====================================
Event                                 Cycle
====================================  ====================================
``rv_load`` to tile p                 g
``rv_swap`` to tile p                 g + 2, and every 8 cycles
Active vector in force                g + 3 to g + 10
Beats routed by it (at ``lane_in``)   g + 2 to g + 9
====================================  ====================================

An output ``j`` with ``rv_valid[j]`` set passes the beat of input
``rv_src[4j+3:4j]`` two cycles after it arrived. Every other output is zero.
The frame position after a reset is not fixed, so the plane of each cycle is
taken from ``gnt_plane`` or ``rv_load``.

=============
Register ring
=============

Node behaviour
--------------

The node registers every word and passes it on one cycle of ``ring_clk``
later, unchanged unless it acts on it. It acts on a word with valid set,
``addr[15:8]`` = 0x10 and a defined register, as follows.

* A read replaces ``data`` with the register value and sets ``ack``.
* A write writes the register from ``data``, passes ``data`` unchanged and
  sets ``ack``.

A word for an undefined register of this node (``addr[7:0]`` of 0x03 to 0x0F
or above 0x1B) passes unchanged, so the master sees no ``ack``. While the ring
domain is in reset, the node passes every word unchanged except that it
clears ``ack`` on valid words addressed to it.

Register map
------------

The node's registers are listed below. Unused bits read as 0 and are
ignored on writes. Writes to ID and STATUS are acknowledged and ignored.

+------------+-------------------+------------+--------------------------------------------+
| Address    | Name              | Access     | Content                                    |
+============+===================+============+============================================+
| 0x00       | ID                | RO         | 0x58424152                                 |
+------------+-------------------+------------+--------------------------------------------+
| 0x01       | PLANE_ENABLE      | RW         | ``[7:0]`` plane mask, reset 0xFF           |
+------------+-------------------+------------+--------------------------------------------+
| 0x02       | STATUS            | RO         | ``[7:0]`` planes enabled as the scheduler  |
|            |                   |            | sees them, ``[8]`` planes 6 and 7 drained, |
|            |                   |            | ``[9]`` reset of ``u_tile6`` and           |
|            |                   |            | ``u_tile7`` asserted, ``[10]`` ``iso_req`` |
|            |                   |            | as synchronized, ``[31]`` stale            |
+------------+-------------------+------------+--------------------------------------------+
| 0x10 to    | PARITY_ERRORS0..7 | RO, write  | ``[15:0]`` count, ``[31]`` stale           |
| 0x17       |                   | clears     |                                            |
+------------+-------------------+------------+--------------------------------------------+
| 0x18       | OVERFLOWS         | RO, write  | ``[15:0]`` count, ``[31]`` stale           |
|            |                   | clears     |                                            |
+------------+-------------------+------------+--------------------------------------------+
| 0x19       | CANCELLED         | RO, write  | ``[15:0]`` count, ``[31]`` stale           |
|            |                   | clears     |                                            |
+------------+-------------------+------------+--------------------------------------------+
| 0x1A       | ISOLATION_LOSSES  | RO, write  | ``[15:0]`` count, ``[31]`` stale           |
|            |                   | clears     |                                            |
+------------+-------------------+------------+--------------------------------------------+
| 0x1B       | ERROR_PORTS       | RO, write  | ``[15:0]`` ports that had a parity error   |
|            |                   | 1 clears   | on any plane, ``[31]`` stale               |
+------------+-------------------+------------+--------------------------------------------+

Counters
--------

A counter read returns the number of events since the last clear, modulo
2^16. A write to a counter, whatever its data, clears exactly the value that
the last read of that counter returned. A clear with no read of the counter
since either reset does nothing. A ring reset forgets every clear, so each
counter then reads the events since the last core reset. A write to
ERROR_PORTS clears the bits set in ``data[15:0]``.

A clear of ERROR_PORTS acts in the ``clk`` domain at the third or fourth
rising edge of ``clk`` after the ``ring_clk`` edge at which the node acts on
the write, the fourth where that edge falls within a setup time of a ``clk``
edge. A parity error whose beat is at ``lane_in`` of planes 0 to 5 in the
``clk`` cycle in which the ``ring_clk`` edge falls, or in a later cycle,
leaves its bit set, and one two or more cycles earlier has its bit cleared.
The pulses of planes 6 and 7 take one more cycle, so for them a beat one
cycle before that cycle also leaves its bit set, and one three or more cycles
earlier is cleared. The resets act on a clear that has not yet acted as
follows.

* A core reset clears ERROR_PORTS. A clear written while ``rst_n`` is low,
  or one that has not acted when ``rst_n`` falls, clears no error that comes
  after the reset.
* A ring reset clears no bit. A clear written 3 or more cycles of ``clk``
  before ``ring_rst_n`` falls has acted, and one written closer to the fall
  may be dropped.

The copies are refreshed continuously, and one refresh takes about 3 to 5
cycles of ``ring_clk``. The timing of the copies is given below in cycles of
``ring_clk`` in the ``func`` modes.

====================================================  ==================
Rule                                                  Bound
====================================================  ==================
An event counted in ``clk`` shows in a read           within 10 cycles
A STATUS change shows in a read                       within 10 cycles
A cleared ERROR_PORTS bit reads as 0 (no new error)   within 10 cycles
The stale flag clears after either reset ends         within 10 cycles
====================================================  ==================

``[31]`` (stale) is 1 in a read while the ring side sees ``rst_n`` asserted,
and after a reset of either domain until the first refresh after it has
completed. A stale read does not store a last-read value, so a clear after
it does nothing.

A write to PLANE_ENABLE takes effect at a frame boundary, never within a
frame, and no later than 11 cycles of ``clk`` after the ``ring_clk`` edge
that writes it. Each bit is synchronized on its own, so bits written
together can take effect at two successive frame boundaries.

===================
Resets at the ports
===================

Each reset acts at the ports as the next table shows. Its minimum length is
given in *Specification*, section 2.3.

===========  ==============================  ====================================
Reset        While asserted                  After release
===========  ==============================  ====================================
rst_n        ``req_ready``, ``gnt_valid``    ``req_ready`` rises at the latest at
             and every ``lane_out`` are 0    the third rising edge of ``clk``
             from the first rising edge of   after the rise, and a report in that
             ``clk`` after the fall.         cycle counts. With ``sw_rst_n``
             Counter reads are stale.        high, planes 6 and 7 are enabled
             ``pt_out`` keeps running.       from the third cycle after
                                             ``req_ready`` rises.
sw_rst_n     No new matching for planes 6    Planes 6 and 7 are enabled again
             and 7. ``req_ready`` and the    as *Specification*, section 4.6
             grants of the other planes go   gives, if the other enable terms
             on. STATUS ``[9]`` shows the    hold.
             tile reset once planes 6 and
             7 have drained.
ring_rst_n   Every word passes, with         Words sampled at the first and
             ``ack`` clear on valid words    second rising edges of ``ring_clk``
             to this node.                   after the rise are refused, because
                                             the reset synchronizer still holds
                                             the node. A word at the third edge
                                             is acted on unless the rise fell
                                             within a setup time of the first
                                             edge, and every later word is acted
                                             on. PLANE_ENABLE reads 0xFF.
===========  ==============================  ====================================

Every tile output loads zero at the first rising edge of ``clk`` after the
tile's synchronized reset asserts, whether ``rst_n`` or the switched-tile
reset asserts it.

``sw_rst_n`` drops no cell, and no ``rv_load`` or granted beat reaches
``u_tile6`` or ``u_tile7`` while their reset is asserted.

Known limitation
----------------

A core reset drops the cells in flight without counting them. A cell whose
grant was at the pins less than 12 cycles before the first rising edge of
``clk`` after ``rst_n`` falls can leave with fewer than eight valid beats, or
not at all, and the egress link layer must discard such a cell. Every other
cell leaves whole. The link layers report every queued cell again after the
reset (section 3), but a cell that was granted has left its queue, so it is
lost unless a higher layer recovers it.

=======================
Power-down and power-up
=======================

The chip's power controller takes planes 6 and 7 down in the order below.
Each wait must pass before the next step.

====  ========================================  ==============================
Step  Action                                    Wait before the next step
====  ========================================  ==============================
1     Clear bits 6 and 7 of PLANE_ENABLE over   none
      the ring.
2     Read STATUS until one read shows          none
      ``[7:6]`` = 0 and ``[8]`` = 1.
3     Raise ``iso_req``.                        at least 16 cycles of ``clk``
4     Drive ``sw_rst_n`` low.                   none
5     Switch VDD_SW off.
====  ========================================  ==============================

Both STATUS bits come from one refresh, so a read with both set shows that no
matching or cell of planes 6 and 7 remains and none can start. The 16 cycles
cover the synchronizer of ``iso_req`` and the matchings in flight, which are
cancelled. The planes come back up in the reverse order.

====  ========================================  ==============================
Step  Action                                    Wait before the next step
====  ========================================  ==============================
1     Switch VDD_SW on and wait until it is     none
      stable.
2     Release ``sw_rst_n``.                     at least 16 cycles of ``clk``
3     Release ``iso_req``.                      none
4     Set bits 6 and 7 of PLANE_ENABLE over
      the ring.
====  ========================================  ==============================

``iso_req`` stays high and ``sw_rst_n`` low until VDD_SW is stable. The
release of ``sw_rst_n`` passes its synchronizer, the registered tile reset
and the tile's own synchronizer, so the powered tiles see several reset
edges before they leave reset. The 16 cycles after step 2 cover that path
with margin, so the tile outputs are zero when the clamps open.

If ``iso_req`` rises while a plane is still enabled, the enable terms and the
cancel still keep every matching away from the plane, but the cells already
granted to it are lost and counted in ISOLATION_LOSSES.

=================
Concurrent events
=================

The next table gives the outcome wherever two requests can meet on one
resource, or states that their order is free.

+------------------------------------+----------------------------------------------+
| Case                               | Outcome                                      |
+====================================+==============================================+
| Arrival, issue and return on one   | All three act: next = count + arrival -      |
| VOQ counter in one cycle           | issue + return.                              |
+------------------------------------+----------------------------------------------+
| Arrival that would take a counter  | The arrival is dropped and OVERFLOWS counts  |
| past 63                            | one. The issue and return of that cycle      |
|                                    | still act.                                   |
+------------------------------------+----------------------------------------------+
| Return that would take a counter   | Possible only when a link layer breaks its   |
| past 63                            | cap. The counter saturates at 63 and nothing |
|                                    | is counted (*Specification*, section 4.2).   |
+------------------------------------+----------------------------------------------+
| Ring clear and a counter increment | The increment is kept and shows in a later   |
| in one cycle                       | read. The clear removes only what the last   |
|                                    | read returned.                               |
+------------------------------------+----------------------------------------------+
| Repeated clear                     | The second clear does nothing.               |
+------------------------------------+----------------------------------------------+
| Read before a refresh, then clear  | The read returns the older value, and the    |
|                                    | clear removes only that value. Later events  |
|                                    | remain.                                      |
+------------------------------------+----------------------------------------------+
| ``rst_n`` between a read and its   | The clear does nothing, and the counter      |
| clear                              | reads the events since the reset.            |
+------------------------------------+----------------------------------------------+
| Mask change in mid-frame           | The change waits for the next frame          |
|                                    | boundary. A matching in flight for a plane   |
|                                    | that it disables is cancelled at its enable  |
|                                    | test.                                        |
+------------------------------------+----------------------------------------------+
| ``iso_req`` rising during a        | The matching is cancelled if the             |
| matching of plane 6 or 7           | synchronized ``iso_req`` is 1 in its last    |
|                                    | accept cycle. Otherwise its grants leave and |
|                                    | its cells count in ISOLATION_LOSSES.         |
+------------------------------------+----------------------------------------------+
| ``rv_load`` and ``rv_swap`` in one | The swap moves the old shadow into the       |
| cycle                              | active vector, and the load writes the new   |
|                                    | shadow.                                      |
+------------------------------------+----------------------------------------------+
| Cell on a lane that no output      | The cell is dropped. Parity is still         |
| selects                            | checked.                                     |
+------------------------------------+----------------------------------------------+
| Granted cell that never comes      | The outputs it was routed to stay 0 for the  |
|                                    | slot. Nothing is counted.                    |
+------------------------------------+----------------------------------------------+
| W1C clear of ERROR_PORTS and a new | The bit stays set if the error's beat is at  |
| error on that port                 | ``lane_in`` in or after the ``clk`` cycle of |
|                                    | the ``ring_clk`` edge that writes the clear  |
|                                    | (section 6.3).                               |
+------------------------------------+----------------------------------------------+
| Two writes to PLANE_ENABLE in      | The last value stays in force. An earlier    |
| quick succession                   | value may be in force for some frames or for |
|                                    | none.                                        |
+------------------------------------+----------------------------------------------+
| ``sw_rst_n`` and ``iso_req``       | Order free. Planes 6 and 7 are enabled only  |
| changes                            | while every enable term holds.               |
+------------------------------------+----------------------------------------------+
| ``rst_n`` during the ``sw_rst_n``  | ``rst_n`` resets all tiles and the sequence  |
| sequence                           | restarts from the value of ``sw_rst_n``.     |
+------------------------------------+----------------------------------------------+
| ``rst_n`` and ``ring_rst_n``       | Order free. Each acts as it would alone.     |
| together                           |                                              |
+------------------------------------+----------------------------------------------+
