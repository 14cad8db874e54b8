..
   =========================================================================
   spec.rst    Switching core specification
   =========================================================================

##########################################
Inconnu-XBAR Switching Core: Specification
##########################################

.. sectnum::

======
Design
======

The switching core moves 64-byte cells between 16 ports over eight planes.
Each plane is a bufferless 16 x 16 crossbar tile that carries one 64-bit beat
per port per cycle, so a cell holds its plane for a slot of eight cycles. The
ingress link layers keep the virtual output queues (VOQs) and report every
arriving cell to the core. A central scheduler matches ingress ports to egress
ports once per cycle. It returns a grant to each matched ingress port and
loads the matching into one plane as the route vector of that plane's next
slot. The granted cells then cross the plane, and the egress link layers
absorb the speedup in buffers of their own.

The matchings go to the planes in the fixed frame order 0, 1, 2, 6, 3, 4, 5,
7, one plane per cycle. Every plane therefore starts a slot every eight
cycles, and the eight planes together move one cell per port per cycle.
Planes 6 and 7 sit on the switched supply VDD_SW. Their frame positions (3
and 7) are not adjacent, even across the frame boundary, so with VDD_SW off
a waiting report never meets two idle frame cycles in a row.

The rates at 850 MHz are given in the next table.

==================================  ==============  ==============
Quantity                            Eight planes    Six planes
==================================  ==============  ==============
Cells per port per cycle            1               0.75
Throughput, 16 x 512 bit per cycle  6,963 Gb/s      5,222 Gb/s
Speedup over 16 x 200 Gb/s          2.18            1.63
==================================  ==============  ==============

The peak workload loads all 16 ports with random payload and a new random
permutation in every slot. Its throughput must be at least 6,615 Gb/s (95% of
the eight-plane rate), counted as complete cells at the lane outputs over the
measurement window. The rate climbs while the VOQ counters fill under
overload, so the window must start after a warm-up. The results at two
matching iterations are given in the next table.

==========================================  ===================  ============
Run                                         Window (cycles)      Throughput
==========================================  ===================  ============
Reference model, default peak run           6,000 to 11,999      6,722 Gb/s
Reference model, peak run from cycle 2,000  2,000 to 7,999       6,606 Gb/s
Testbench, ``test=workload``                8,439 to 12,438      6,713 Gb/s
==========================================  ===================  ============

Both use an offered load of 1.25 cells per port per cycle. The testbench
measures 4,000 cycles after 8,000 cycles of overload.

The latencies below are counted in cycles of ``clk``.

+----------------------------------------------+------------+----------------------------+
| Path                                         | Limit      | Design (two iterations)    |
+==============================================+============+============================+
| Lane input to lane output                    | 4          | 2                          |
+----------------------------------------------+------------+----------------------------+
| Report at the pins to the cycle in which its | 11         | 8, or 9 with planes 6      |
| route vector routes beat 0                   |            | and 7 off                  |
+----------------------------------------------+------------+----------------------------+
| ``pt_in`` to ``pt_out``                      | exactly 2  | 2                          |
+----------------------------------------------+------------+----------------------------+

The RTL is SystemVerilog, one module per file. Kit cells (clock gates, clamps,
synchronizer and reset flops) are instantiated only inside wrapper modules.
LVT is the base threshold flavour. SLVT is used on critical paths only, at
most 28% of the cells of each level and of the whole. RVT may be used for
hold and leakage.

================================
Levels, clocks, resets and modes
================================

Levels and parameters
---------------------

The design has two levels, named as follows.

============  ==============  ==================================================
Level         Instances       Contents
============  ==============  ==================================================
xbar_core     top             scheduler, ring node, error counters,
                              pass-through, clamps, port buffers
xbar_tile     u_tile0 to      one plane, hardened once and placed eight times
              u_tile7
============  ==============  ==================================================

The package ``xbar_pkg`` fixes the parameters listed below.

==============  ======================  ========================================
Parameter       Value                   Meaning
==============  ======================  ========================================
PORTS           16                      ingress and egress ports
PLANES          8                       crossbar tiles
LANE_DATA       64                      data bits of a beat
BEATS           8                       beats of a cell
COUNT_WIDTH     6                       VOQ counter width (cap 63)
ITERATIONS      2 (2 to 4 legal)        matching iterations
LEAD            2                       cycles from grant to beat 0
STARVE_LIMIT    64                      returns that make a VOQ starved
RING_NODE_ID    0x10                    ring address bits [15:8]
ERR_WIDTH       16                      error counter width
ORDER           0, 1, 2, 6, 3, 4, 5, 7  plane of each frame position
TILE_CHAINS     4                       scan chains of a tile
CORE_CHAINS     7                       ``clk`` scan chains of the top
==============  ======================  ========================================

Three iterations were planned, and two to four are accepted once trial
synthesis gives the area. In trial synthesis the top's own logic came to
about 40,900 cells at three iterations, of which the scheduler took 33,806,
and to about 35,400 at two, of which the scheduler took 28,236. Two is the
count nearest the planned size of 36,000 cells, and the reference model
still meets the throughput goal at two iterations (section 1), so
``ITERATIONS`` is 2. Both counts lie within sign-off's size check, which
allows 1.5 times the planned size (54,000 cells). The present synthesis
figures and the measured sizes are given in section 11.2.

Clocks and modes
----------------

The two clocks are asynchronous to each other.

==========  ============  ============  ==========================================
Clock       Frequency     SDC period    Use
==========  ============  ============  ==========================================
clk         850 MHz       1,176 ps      scheduler, tiles, error counters,
                                        pass-through
ring_clk    100 MHz       10 ns         ring node, configuration, counter copies
==========  ============  ============  ==========================================

Setup is closed at SS, 0.63 V, 100 C with 5% OCV, and hold at the same corner
and at FF, 0.77 V, 0 C. Setup uncertainty is 35 ps and hold uncertainty 8 ps
in every mode. The modes are listed below. ``xbar_tile`` has ``func`` and
``shift`` only.

=============  ==============================================================
Mode           Case settings
=============  ==============================================================
func           ``iso_req`` = 0, ``scan_en`` = 0, ``test_mode`` = 0
func_sw_off    as ``func`` but ``iso_req`` = 1, which blocks every path out
               of ``u_tile6`` and ``u_tile7`` at the clamps
shift          ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns
=============  ==============================================================

The signals that cross between the domains, and how each is carried, are
listed in the next table. Every other path stays in one domain.

==============================  ==============  ========================================
Signal                          Direction       Crossing
==============================  ==============  ========================================
``rst_n``                       into ``clk``    reset synchronizer in the top and one in
                                                each tile
``rst_n``                       into            two-stage synchronizer (core-reset view
                                ``ring_clk``    of the ring side)
``ring_rst_n``                  into            reset synchronizer
                                ``ring_clk``
``sw_rst_n``                    into ``clk``    two-stage synchronizer
``iso_req``                     into ``clk``    two-stage synchronizer (``iso_sync``),
                                                raw to the clamps, whose parity
                                                pulses of planes 6 and 7 pass a
                                                two-stage synchronizer in the error
                                                counters
PLANE_ENABLE                    ring to         two-stage synchronizer on each bit
                                ``clk``
counters and status             ``clk`` to      toggle handshake with a held-data
                                ring            register
ERROR_PORTS clears              ring to         one toggle for each port, each through
                                ``clk``         a two-stage synchronizer
ring node reset                 ring to         two-stage synchronizer, which drops
                                ``clk``         the clears while it is asserted
==============================  ==============  ========================================

Resets
------

Every functional flop has a synchronous reset or none, because the kit's scan
flops have no asynchronous reset pin. Only the reset synchronizers use
asynchronously asserted flops, and ``test_mode`` bypasses them. The bypass is
built from kit cells (an AO22 and an inverter) instead of a synthesized
multiplexer. A synthesized glitch-free multiplexer keeps a consensus term
through the raw reset, and case analysis on ``test_mode`` = 0 would then
leave a path from the pin to the whole reset tree in the functional modes.

Each reset acts alone as the next table describes. The minimum low time is
the length for which the pin must be held low.

===========  =========  ==============================================  ==================
Reset        Domain     Action when asserted alone                      Minimum low time
===========  =========  ==============================================  ==================
rst_n        clk        Resets the scheduler, the error counters and    48 cycles of
                        all eight tiles. ``req_ready`` and              ``clk`` and 4 of
                        ``gnt_valid`` fall. The ring side marks its     ``ring_clk``
                        copies stale and zeroes its baselines. The
                        ring node and PLANE_ENABLE keep working, and
                        the pass-through is not affected.
sw_rst_n     clk        Disables planes 6 and 7, lets their matchings   64 cycles of
                        and cells drain, then resets ``u_tile6`` and    ``clk``
                        ``u_tile7`` (section 4.6). No cell is lost,
                        and ``req_ready`` stays high.
ring_rst_n   ring_clk   Resets the ring node, PLANE_ENABLE (to 0xFF),   4 cycles of
                        the counter copies, baselines and last-read     ``ring_clk``
                        values. Words keep passing the node, unacted
                        and with ``ack`` clear on valid words
                        addressed to it. The ``clk`` domain keeps
                        running.
===========  =========  ==============================================  ==================

A reset must last long enough to clear every clock, pipeline and handshake
behind it.

* ``rst_n`` must reach the ring side through its two-stage synchronizer in
  the ``ring_clk`` domain, which then zeroes the baselines and last-read
  values. This takes 4 cycles of ``ring_clk`` (40 ns, 34 cycles of ``clk``).
  The ``clk`` side captures nothing while it is in reset, so with 4 ring
  cycles a refresh captured before the reset has returned before the copies
  become valid again. The first copy after the reset then holds only counts
  from after it, and a clear can never take a value read before the reset off
  a new count. The 48 cycles of ``clk`` also cover the synchronizers in the
  top and the tiles, the matcher (five stages at two iterations, nine at
  four) and the 9 cycles in which beats of cells granted before the reset can
  still arrive at the lane inputs, so no beat of an old grant meets a route
  vector loaded after the reset. Both conditions must hold, because in
  ``shift`` the two clocks are equal.
* ``sw_rst_n`` passes a two-stage synchronizer (2 cycles). A cell granted
  in the cycle in which the planes are disabled leaves its tile 12 cycles
  later. The registered tile reset and the tile's own synchronizer then add
  2 cycles, about 16 cycles in all. The 64 cycles leave a wide margin, so
  the tiles are always reset before the pin rises.
* ``ring_rst_n`` must clear the node's registers and let the two-stage
  synchronizers of the refresh handshake refill with current values before
  the handshake restarts. That takes 2 cycles of ``ring_clk``, and 4 give a
  margin.

No port accepts a transfer while the logic behind it is in reset. The
scheduler shows this on ``req_ready``, the grants stop, and the ring node
refuses its words by leaving ``ack`` clear. The port timing of each reset is
given in *Interface*, section 7.

While the chains shift, the tester holds ``rst_n``, ``sw_rst_n`` and
``ring_rst_n`` deasserted. It may change them only in a capture cycle, and
then changes them between 1,000 ps and 4,000 ps after a rising edge of the
10 ns shift clock and holds them until the next edge. The 1,000 ps keep the
change away from the edge at the bypassed synchronizers' own reset pins,
whose removal check is then met. In
``shift``, ``test_mode`` takes the synchronizers of ``rst_n`` and
``ring_rst_n`` out of the way, so each reset reaches the D pins of the
registers behind it within one clock cycle, like any other input. The
constraints therefore time the three resets in ``shift`` as inputs of their
clocks (``ring_rst_n`` of ``ring_clk``, the other two of ``clk``) with the
scan inputs' budget, and in the functional modes they keep the 1,000 ps
bound on the assertion that reaches every synchronizer within one cycle.

====
Tile
====

Stages
------

A tile has two pipeline stages, so a beat takes two cycles from lane input to
lane output.

1. The input register of each of the 16 lanes. Valid is registered every
   cycle, while data and parity are clock-gated by valid. Parity is checked
   on every valid beat, and an error gives a one-cycle pulse on
   ``par_err[i]``, registered with stage 2.
2. The crossbar and output register. Output ``j`` loads the stage 1 beat of
   input ``rv_src[4j+3:4j]`` when ``rv_valid[j]`` is set in the active route
   vector and that beat is valid. Otherwise its valid, parity and data load
   zero, so an idle output is known and quiet.

A beat with bad parity is forwarded as received. A beat on an input that no
output selects is dropped. Reset clears the valid bits, both route vector
valid flags and ``par_err``, so every output is zero.

Route vector
------------

The route vector is double-buffered. ``rv_load`` writes ``rv_valid`` and
``rv_src`` into the shadow register, which is clock-gated by ``rv_load``.
``rv_swap`` marks the slot boundary. It copies the shadow into the active
register and clears the shadow's valid flag. A swap with no load since the
previous swap therefore gives an all-invalid active vector, and a route is
never used for a second slot. When both arrive in one cycle, the swap takes
the old shadow and the new load stays in the shadow.

Bit slices
----------

The lane pins on the north and south edges are ordered bit-major, with bit
``b`` of ports 0 to 15 side by side. Each of the 66 slices (valid, parity and
64 data bits) then holds its own 16 x 16 one-bit crossbar, and only the
select lines and the parity trees run across the tile.

=========
Scheduler
=========

Pipeline
--------

The scheduler is a pipeline that takes in one matching per cycle. The next
table follows one report through it with ``ITERATIONS`` = 2. Cycle 0 is the
cycle in which the report is at the ``req_*`` pins.

=======  ======================================================================
Cycle    Event
=======  ======================================================================
0        Report at ``req_valid`` and ``req_dest`` while ``req_ready`` = 1,
         sampled into the port register at the end of the cycle.
1        Request formation for plane ORDER[frame position], from the nonzero
         counters and the sampled report. Iteration 1 grant.
2        Iteration 1 accept and update of the matching's pointer set.
3        Iteration 2 grant.
4        Iteration 2 accept. The plane enable is tested again, and the grants
         and route vector are registered at the end of the cycle.
5        ``gnt_valid``, ``gnt_dest`` and ``gnt_plane`` at the pins. ``rv_load``
         to tile p with ``rv_valid`` and ``rv_src`` (the shadow captures at the
         end of the cycle). Unmatched requests return to their counters.
7        ``rv_swap`` to tile p, so the active vector loads at the end of the
         cycle. Beat 0 at ``lane_in`` of plane ``gnt_plane``.
7 to 14  Beats 0 to 7 at ``lane_in``.
8        Beat 0 crosses the crossbar under the new vector.
9        Beat 0 at ``lane_out``. Beat 7 follows in cycle 16.
=======  ======================================================================

Each iteration adds a grant cycle and an accept cycle, so every event from
the last accept on moves by two cycles per iteration. The next table gives
the cycles for each legal value of ``ITERATIONS`` (written I).

==================================  ===========  ======  ======  ======
Event                               Cycle        I = 2   I = 3   I = 4
==================================  ===========  ======  ======  ======
Last accept, enable re-test         2I           4       6       8
Grant at the pins, ``rv_load``      2I + 1       5       7       9
``rv_swap``, beat 0 at ``lane_in``  2I + 3       7       9       11
Route vector in force (beat 0       2I + 4       8       10      12
crosses)
Beat 0 at ``lane_out``              2I + 5       9       11      13
==================================  ===========  ======  ======  ======

With planes 6 and 7 off, a report can wait one disabled frame cycle, and
every event after cycle 0 comes one cycle later. The route vector is then in
force 2I + 5 cycles after the report, which is 9 at two iterations. The
limit of 11 cycles is stated for three iterations, at which the design gives
10, or 11 with planes 6 and 7 off. The testbench run ``test=latency``
measures both figures on a copy of the RTL with ``ITERATIONS`` = 3, probing
every frame position.

``rv_swap`` reaches every tile once per frame, eight cycles apart, whether
or not a vector was loaded. The load for a slot comes two cycles before its
swap, and the next load for the same tile six cycles after it, so a shadow is
never overwritten before its swap.

VOQ counters
------------

Each of the 256 VOQs (input ``i``, output ``j``) has a counter of reported
cells that no matching holds yet. In every cycle the counter takes

   next = count + arrival - issue + return

where ``arrival`` is a report of that VOQ in the port register, ``issue`` is
1 when the entering matching's plane is enabled and count is nonzero or an
arrival is present (unless the starvation token withholds the request), and
``return`` is 1 when a request of the leaving matching got no grant. All
three can act in one cycle. A request that the starvation token withholds
is not issued and stays in its counter. If ``next`` would exceed 63 with an
arrival present, the arrival is dropped and counted in OVERFLOWS, while the
issue and return still act. A counter plus its requests in flight never
exceeds 63 while the link layers keep their cap (*Interface*, section 3), so
only a link layer that breaks the cap can make a return overflow a counter.
The counter then saturates at 63, and that return is lost without being
counted.

Matching and pointers
---------------------

Each iteration spends one cycle on grant and one on accept. In the grant
cycle each unmatched output grants one requesting unmatched input, the first
at or after its grant pointer. In the accept cycle each input that got grants
accepts one output, the first at or after its accept pointer, and the
matched-port vectors are updated. Only accepts in the first iteration move
pointers. The grant pointer of output ``j`` then moves to one past the
accepted input, and the accept pointer of input ``i`` to one past the
accepted output.

A matching's first accept falls in the same cycle as the next matching's
first grant, so that grant sees pointers one matching old. With one pointer
set, outputs settle in pairs on the same input under saturated load, and the
reference model gives 9.5 matches per cycle after a saturated start at two
iterations. The scheduler therefore keeps two sets of grant and accept
pointers. A matching that enters in an even cycle (by a free-running parity
bit) reads and updates set 0, and one that enters in an odd cycle set 1. Each
set is up to date when its next matching reads it two cycles later. Every
iteration reads its set as it stands in its own cycle, so at three or four
iterations a later iteration can see the first accept of the next matching
of the same parity.

Starvation token
----------------

Each VOQ has a return counter that counts unmatched returns, those of
cancelled matchings included. It saturates at STARVE_LIMIT (64) and clears
when the VOQ is granted. A saturated VOQ is starved. At most one VOQ holds the
token. In every matching that the token VOQ (``i``, ``j``) requests, all other
requests from input ``i`` and to output ``j`` are withheld. The token VOQ is
then the only requester at both ports, so it is matched in iteration 1. A
cancelled matching keeps the token.

The token is released in either of two cases:

* the token VOQ is granted, or
* the token VOQ has had no cell in its counter or the port register for as
  long as a request of it could still be in flight, as the next table gives.

The second case frees a token held by a VOQ with no cell left, which would
otherwise keep it from every other starved VOQ. A request takes
2 x ``ITERATIONS`` + 1 cycles from its entry back into its counter, and one
that entered in the cycle before the hand-out can return ungranted in held
cycle 2 x ``ITERATIONS`` + 1. The holder must therefore show no cell in all of
its first 2 x ``ITERATIONS`` + 1 held cycles. Its pending state is registered,
which keeps this test off the path from the port register to the withheld
requests, so the release comes one cycle after that count and a cell restarts
the count one cycle late. The release cycles are given in the next table,
with the hand-out in cycle h (the first held cycle) and the holder's last
cycle with a cell in cycle t.

==================================  ==================  ================
Holder                              Released at end of  I = 2
==================================  ==================  ================
No cell from the hand-out on        h + 2I + 1          h + 5 (6 held)
Last cell while holding the token   t + 2I + 3          t + 7 (7 held)
==================================  ==================  ================

A return that lands in held cycle 2I + 1 keeps the token, so the request that
its cell makes next is still protected, even where no matching enters in that
cycle. The empty release is not reached from the ports in normal operation.
Every unmatched return puts a cell back into the counter and every grant
clears the return counter, so a saturated VOQ always has a cell in its
counter or in flight.

The next holder is chosen round-robin in VOQ index order (input x 16 +
output), starting after the last position (``r``, ``c``), which is (15, 15)
after reset. A hand-out and a stall both move the last position. A choice is
made only in a cycle that meets four conditions:

* no VOQ holds the token,
* the entering matching's plane is enabled (the term that lets that
  matching issue requests),
* the cycle does not follow a stall, and
* the choice is not empty (step 2).

The new holder has the token from the next cycle, h. A VOQ counts as
saturated in a cycle when its counter, with the returns and grants of all
earlier cycles, stands at STARVE_LIMIT. The row is taken from the VOQs
saturated in cycle h - 3 and the column from those saturated in cycle h - 1,
as follows:

1. If a VOQ (``r``, ``k``) with ``k`` > ``c`` was saturated in h - 3, the
   row is ``r`` and the column search starts at ``c`` + 1.
2. Otherwise the row is the first one after ``r``, wrapping from 15 to 0 and
   ending with ``r`` itself, that had a saturated VOQ in h - 3, and the
   search starts at column 0. With no VOQ saturated in h - 3 the choice is
   empty, and nothing is handed out.
3. The column is the first one from the start up to column 15 whose VOQ is
   saturated in h - 1 and not granted in h - 1. A VOQ granted in that cycle
   is passed over, because it may have no cell left. The search does not
   wrap to columns below its start.
4. If a column qualifies, the token is handed out and (``r``, ``c``) becomes
   the new holder.
5. If no column qualifies, no token is handed out (a stall), (``r``, ``c``)
   becomes (row, 15), and no choice is made in the next cycle.

The cycle after a stall is skipped because the row is registered from the
last position one cycle ahead, so that a choice in that cycle would still
start from the old position. The row's view of saturated VOQs after ``c``
is sampled from the new holder's row in a hand-out cycle and from row ``r``
in every other cycle. After a stall ``c`` is 15, so that view is not read.
After reset the view is empty and no cycle follows a stall.

A VOQ whose counter reaches STARVE_LIMIT with a return in cycle t is
saturated from t + 1. With the token free and no other VOQ saturated from
t - 2 on, it holds the token from t + 4. The hand-out comes one cycle later
for each cycle from t + 3 on whose entering plane is disabled or that
follows a stall. A holder
that is granted in its first held cycle h is followed from h + 2 by the
next VOQ after it in its own row that was saturated in h - 1, if that VOQ is
not granted in h - 1 to h + 1 and the choice cycle h + 1 is enabled.

Release 1.3 wrapped the column search within the row, left the last
position where it was after a stall, made choices in disabled cycles and
handed out from an empty view in row 15 (run record Starvation bound and
the column wrap). The first three let a case recur without limit, so its
bound in cycles had terms that the rule did not limit. The rule above is
release 1.4's.

The wait of a VOQ runs from the report of its oldest cell, or from its last
grant if that is later, to its next grant at the pins. The bound holds while
at least one plane is enabled and the link layers keep their cap, so that
every holder has a cell in its counter or in flight. It is derived for a
set of enabled planes that does not change, with I = ``ITERATIONS`` and d
the longest run of disabled frame positions (0 with all planes on, 1 with
planes 6 and 7 off, whose frame positions 3 and 7 never follow each other).
Each change of the enabled set during a wait can cancel the requests of
the hold in progress, and adds at most 2I + 2 cycles.

* A request returns into its counter F = 2I + 1 cycles after its entry.
* A holder is granted within H = 4I + 1 + d held cycles. A request that
  entered before h is back in the counter by h + 2I unless it is granted,
  the holder's next request enters within d cycles and is then the only
  one at its input and output, and it is granted 2I cycles after it enters.
* Hand-outs follow each other within H + d + 1 cycles, the hold and the
  choice cycle after the release, which can wait d disabled cycles.
* A lone cell that a holder of its input or output withholds enters in the
  first choice cycle after that holder's release, because that cycle is
  enabled and no VOQ then holds the token. Each return is therefore
  withheld by one holder at most, and takes at most F + H + d cycles.
* From two cycles after it saturates, the VOQ is in the view of every row
  choice. From then on every hand-out and every stall lies after the last
  position and before the VOQ in index order. A hand-out takes the first
  qualifying column after the start without wrapping. A stall cannot fall
  in the VOQ's own row at a start at or before its column, because the VOQ
  qualifies there unless it is granted, and the skipped cycle makes the
  next choice start after the stall's position. So at most 256 other
  events come first: the holder of that time, one choice made before the
  VOQ was seen and the 254 between. A stall costs at most 2 + d cycles,
  which is less than a hand-out.

The 64th return of a lone cell then comes within 1 + (H + d) + 63 x
(F + H + d) + (F - 1) cycles of its report, and the VOQ is saturated from
the next cycle. Its own hold ends with its grant within H - 1 cycles of the
hand-out. The next table gives the bound for each case. With planes 6 and 7
off at two iterations a hold of 10 cycles and a disabled cycle after its
release cannot both occur, so 4,106 cycles is an upper bound there.

========================  ===  ===  ==============  ============  ========  ========
Case                      d    H    Saturated from  Other events  Own hold  Bound
========================  ===  ===  ==============  ============  ========  ========
I = 2, all planes         0    9    897             256 x 10      8         3,465
I = 2, planes 6, 7 off    1    10   1,025           256 x 12      9         4,106
I = 2, two disabled       2    11   1,153           256 x 14      10        4,747
I = 3, all planes         0    13   1,281           256 x 14      12        4,877
I = 3, planes 6, 7 off    1    14   1,409           256 x 16      13        5,518
========================  ===  ===  ==============  ============  ========  ========

The goal of 3,800 cycles holds at two iterations with all planes on. Each
row is ``1 + (H + d) + 63 x (F + H + d) + F`` plus ``256 x (H + d + 1)``
plus ``H - 1``.

No term of the bound counts wraps, stalls or hand-outs to VOQs of the same
input or output, which release 1.3's bound had to leave open.

The testbench run ``test=starvation`` fails when a VOQ waits longer than
the bound for two iterations, 3,465 cycles with all planes on and 4,106 in
a sweep with planes 6 and 7 off. It also checks the hand-out cycle at the
ports: a lone cell that starves must be granted exactly 330 cycles after
its report, and two cells of one VOQ that enter around the hand-out, at
(6, 14), (12, 4), (12, 9) and (15, 3), must each be granted in the cycle
that the rule gives. The token bench run ``test=token_bound`` drives the
counters and token logic alone through the stall sequence and the wrap of
run record Starvation bound and the column wrap, and through a holder
sequence with planes 6 and 7 off in which a withheld cell must enter before
the next holder can withhold it again. The token bench's reference of the
rule must agree with the token logic in every cycle. The reference model
hands the token out by plain round-robin over the updated return counters,
only in cycles whose entering plane is enabled, and its starvation run
waits 325 cycles at most.

Plane enable, cancel and drain
------------------------------

A matching starts for plane ``p`` only if the plane is enabled.

   enabled(p) = mask[p] and (p < 6 or (iso_sync = 0 and sw_ready = 1))

``mask`` loads the synchronized PLANE_ENABLE at the frame boundary (frame
position 0), so a mask change never acts within a frame. During ``rst_n`` the
mask follows the synchronized PLANE_ENABLE, so the first frame after the
reset uses it. The ``iso_sync`` and ``sw_ready`` terms act at once. A
disabled plane's frame cycle issues no requests and no grants, and its tile
gets its ``rv_swap`` with no load.

In the last accept cycle ``enabled(p)`` is tested again. If it is false, the
matching is cancelled. It sends no grant and no ``rv_load``, and every
request returns to its counter. CANCELLED counts the matching if it held at
least one match. A matching with no match is neither loaded nor counted.

Planes 6 and 7 are drained when the matcher holds no enabled matching for
them, with or without requests, and no cell of theirs is between its grant
and the cycle after its last beat leaves the tile (grant + 12 cycles).
STATUS shows the drain state.

sw_rst_n sequencing
-------------------

``sw_rst_n`` is synchronized in two stages. In the first cycle in which the
synchronized value is low, ``sw_ready`` falls, so planes 6 and 7 are disabled
at once and their matchings in flight are cancelled at the enable test. The
scheduler drives a registered tile reset, ``sw_tile_rst_n``, which asserts
in the first cycle in which the planes are drained. The top resets
``u_tile6`` and ``u_tile7`` with

   rst_n and (sw_tile_rst_n or test_mode)

so that in test mode these tiles follow ``rst_n`` alone, and shifting the
scheduler's registers never resets them. When the synchronized ``sw_rst_n``
rises, the tile reset releases at once, and ``sw_ready`` rises 4 cycles after
the first cycle in which the synchronized value is high. By then the tile's
own synchronizer has released it, so no ``rv_load`` reaches a tile in reset.
With ``sw_rst_n`` high, planes 6 and 7 are enabled from the third cycle after
``req_ready`` rises.

================================
Register ring and error counters
================================

Ring node and configuration
---------------------------

The ring node sits in the west column in the ``ring_clk`` domain. It takes
one ring word per cycle, acts on it when it carries the node's address, and
passes it on one cycle later. PLANE_ENABLE lives in the ring domain and
reaches the scheduler through a two-stage synchronizer on each bit. The word
format and the register map are given in *Interface*, section 6.

Error counters
--------------

The error counters live in the ``clk`` domain beside the scheduler. They are
16 bits wide, run freely, wrap, and are cleared only by ``rst_n``. Each
counts as follows.

==================  ========================================================
Counter             Increment in a cycle
==================  ========================================================
PARITY_ERRORS0..7   the number of ``par_err`` bits set on that plane (one
                    per bad beat)
OVERFLOWS           the number of arrivals dropped (0 to 16)
CANCELLED           1 for a cancelled matching that held at least one match
                    (section 4.5)
ISOLATION_LOSSES    the cells granted to planes 6 and 7 in the 14 grant
                    cycles up to and including the first cycle in which
                    ``iso_sync`` is high, at most 63 per cycle, with the
                    rest carried into the following cycles
ERROR_PORTS         a sticky bitmap, bit ``i`` set by ``par_err[i]`` of any
                    plane
==================  ========================================================

CANCELLED counts events, not only errors. Every cause that disables a plane
(a mask change, ``iso_req`` or ``sw_rst_n``) cancels the matchings of that
plane that are past their entry and not yet past their last accept. A
power-down in the order of *Interface*, section 8 therefore also adds to it.
Clearing bits 6 and 7 of the mask cancels the matchings of planes 6 and 7
whose last accept falls at or after the frame boundary at which the new mask
takes effect. That is up to one matching (plane 7) at two iterations, and up
to two at three or four.

The window of ISOLATION_LOSSES is 14 grant cycles because the clamps act on
the raw ``iso_req``, up to two cycles before ``iso_sync`` rises. A cell
granted in cycle ``g`` leaves ``lane_out`` in cycles ``g`` + 4 to ``g`` + 11,
so with a two-cycle synchronizer every cell that loses a beat at the clamps
is counted, and no other, while ``iso_req`` stays high for at least 8 cycles
and rises at least 15 cycles after its previous rise. A shorter pulse counts
cells that lost no beat, and a closer rise counts the cells of both windows.
Four grants to planes 6 and 7 fit in the window, 64 cells at most, which is
why the excess over 63 is carried. Note that if
``iso_req`` rises so close to a clock edge that the synchronizer takes a
third cycle, a cell granted one cycle before the window can lose its last
beat without being counted.

Copies and refresh
------------------

A ring word stays in the node for one ring cycle, which is too short for a
handshake with the ``clk`` domain. The ring side therefore keeps a copy of
every counter, of the STATUS bits and of ERROR_PORTS, and a read returns the
copy in the same cycle. The copies are refreshed continuously by a toggle
handshake with two-stage synchronizers both ways. On each request the
``clk`` side captures everything into a held-data register and then toggles
its acknowledge, and the ring side copies the held data when it sees the
acknowledge change. The held-data register has no reset, so a core reset
cannot change it while the ring side samples it.

Clear by baseline
-----------------

The ring side keeps a last-read value and a baseline for each counter. A read
returns (copy - baseline) mod 2^16 and stores the raw copy as last-read. A
clear sets the baseline to last-read. A clear therefore removes exactly what
the last read returned, a repeated clear does nothing more, and no event
after the read is lost. While the ring side sees ``rst_n`` asserted it
zeroes the baselines and last-read values and flags its reads as stale. The
flag stays set after either reset until the first refresh that follows it
has completed, so a read never shows a copy taken before a reset as current.

ERROR_PORTS is cleared by toggles, one for each port, which the ring node
flips at every write that clears the port's bit. The ``clk`` side passes each
toggle through a two-stage synchronizer of its own and clears the bit in the
cycle in which the synchronized toggle differs from its value one cycle
earlier, so a clear acts within its synchronizer's delay of the write and
never waits for a refresh. A bit set by a new error in that cycle stays set.
The ``clk`` side's copy of the toggles follows them through a core reset, so
a clear that has not acted by the reset clears nothing after it. A ring reset
returns the toggles to zero from its second ``ring_clk`` edge on. By then the
``clk`` side sees that reset through a two-stage synchronizer of its own,
and it drops every toggle change while it sees it. The window of a clear and
the effect of each reset on it are given in *Interface*, section 6.3.

===========================
Power domains and isolation
===========================

The UPF describes the two domains listed below, which share VSS. There is no
on-chip switch, and both supplies have the same voltage, so no level shifter
is needed.

========  ========  ============================================================
Domain    Supply    Contents
========  ========  ============================================================
PD_AON    VDD       every cell of ``xbar_core``, repeaters and clamps included,
                    and ``u_tile0`` to ``u_tile5``
PD_SW     VDD_SW    ``u_tile6`` and ``u_tile7``
========  ========  ============================================================

Every output of ``u_tile6`` and ``u_tile7`` (lanes, ``par_err`` and
``scan_out``, 1,076 per tile) passes through a clamp to zero. A clamp is an
ordinary AND gate in PD_AON whose other input is the inverted ``iso_req``.
The inverter and its buffer tree sit in the south strip and are driven
straight from the ``iso_req`` pin, with no register, so the clamps act
without a clock. All tile outputs therefore leave on the south edge, and the
clamps sit in the south strip below the two switched tiles. The inputs of the
switched tiles need no isolation, because their drivers are always on.

``iso_req`` may rise while cells of planes 6 and 7 are in flight
(*Interface*, section 8), so a clamp can cut a beat or a parity pulse at any
point of a cycle. The error counters take the clamped parity pulses through
a two-stage synchronizer, so a cut pulse counts as one event or none.

The power-down and power-up orders and their waits are given in *Interface*,
section 8. The enable terms and the cancel keep matchings away from an
isolated plane in any order of events. Cells already granted to the plane
when ``iso_req`` rises are lost and counted in ISOLATION_LOSSES over the
window of section 5.2. With the power-down order kept, no cell is granted in
that window.

================
Pass-through bus
================

``pt_in[256:0]`` enters on the west edge and leaves as ``pt_out[256:0]`` on
the east edge exactly two cycles later. The first register stage is in the
west column and the second in the east column. Between them the bus runs on
M6 over the tiles, with repeaters in the channels. The bus has no reset and
no clock gate, so it keeps running through every reset. None of its cells is
in PD_SW, so it also runs with planes 6 and 7 off.

=========
Floorplan
=========

Row
---

The top is one row of blocks, listed below from west to east. The control
edge of each tile (route vector, clock, reset and scan inputs) faces the
scheduler column, so ``u_tile0`` to ``u_tile3`` are mirrored about the
vertical axis. The widths below are the plan's estimates. The layout flow
sets every width from the cell areas of the netlist, as the section Outline
of *Top layout flow* describes.

==================  ============  ============  ========================================
Block               Width (um)    Orientation   Contents
==================  ============  ============  ========================================
West column         25                          ring node, counter copies, pass-through
                                                stage 1, test ports
u_tile0 to u_tile3  4 x 55        MY            planes 0 to 3
Scheduler column    50                          scheduler, error counters, reset
                                                synchronizers
u_tile4 to u_tile7  4 x 55        R0            planes 4 to 7
East column         15                          pass-through stage 2
Channels            10 x 10                     repeaters, route vector drops
==================  ============  ============  ========================================

A north strip above the tiles holds the lane input buffers. A south strip
below them holds the lane output buffers, and under ``u_tile6`` and
``u_tile7`` also the clamps and the ``iso_req`` tree.

Tile outline
------------

The tile's cells are estimated at 2,600 um2. At 52% utilization the core
area is 2,600 / 0.52 = 5,000 um2, and at 0.6:1 (width to height) its height
is the square root of 5,000 / 0.6, which is 91.3 um, and its width 54.8 um.
The tile is therefore planned at 55 um by 91 um. Synthesis gives 2,192.5 um2,
and about 2,370 um2 with every flop counted at the size of its scan flop.
Snapped to the row and track grids, this gives a die of 54.0 um by 90.72 um
(*Tile layout flow*, Results of the present netlist).

Tile pins
---------

The tile uses M1 to M5. Its pins sit on three edges, as the next table
shows, for the unmirrored tile.

========  ========  ==========  ================================================
Edge      Layers    Pins        Ports
========  ========  ==========  ================================================
North     M3, M5    1,056       ``lane_in_*`` in bit-major order
South     M3, M5    1,076       ``lane_out_*`` in bit-major order, ``par_err``,
                                ``scan_out``
West      M4        90          ``clk``, ``rst_n``, ``rv_*``, ``scan_in``,
                                ``scan_en``, ``test_mode``
========  ========  ==========  ================================================

The 55 um north edge offers 1,527 M3 tracks at 0.036 um and 1,145 M5 tracks
at 0.048 um. Pins are placed on every second track, which leaves a free
track beside each pin for the wire that leaves it. The supply pins are
twelve pairs of M5 straps 0.216 um wide, 4.32 um apart, which the top's drop
into the tile needs (section 9), and the pins under them move to M3. The
straps take about 130 M5 tracks. This gives 763 pin sites on M3 and about
505 on M5, about 1,270 in all, so the north edge uses 83% of them and the
south edge 85%. Each of the 66 bit slices is then
0.83 um wide with about 19.6 sites for its 16 pins. The pins still fit down
to a tile width of about 46 um. The 90 control pins on the west edge use one
M4 track in about 21 of 1,896.

Top outline
-----------

The height is the tile's 91 um plus two strips of 7 um. The north strip holds
1,056 buffers for each tile (77 um2 of BUFx2) and room for about as many hold
cells. The south strip under a switched tile holds 1,056 buffers and 1,076
clamps (about 180 um2), which at 60% needs 5.5 um. The top is therefore 105
um high.

The eight tiles take 440 um of the row. With the columns sized to their cell
estimates and narrow channels, the row would be about 570 um long (5.4:1).
The scheduler column is widened to 50 um, for the matcher's dense wiring, and
the channels to 10 um (within the limit of 12 um), which gives 630 um by 105
um, or 6.0:1. With the present netlist the layout flow gives a die of
602.7 um by 101.25 um (5.95:1), because the scheduler column needs about
94 um for its cells and the channels about 8 um.

Top pins
--------

The pins of the top are listed below by edge. The lane pins above and below
each tile follow the tile's slice order, mirrored over ``u_tile0`` to
``u_tile3``, so each lane runs straight from its pin through its buffer to
the tile.

+------------------------+----------+------------------------------------------------------+
| Edge                   | Pins     | Ports                                                |
+========================+==========+======================================================+
| North, above tile p    | 1,056    | ``lane_in_valid_p<p>``, ``lane_in_par_p<p>``,        |
|                        |          | ``lane_in_data_p<p>``                                |
+------------------------+----------+------------------------------------------------------+
| South, below tile p    | 1,056    | ``lane_out_valid_p<p>``, ``lane_out_par_p<p>``,      |
|                        |          | ``lane_out_data_p<p>``                               |
+------------------------+----------+------------------------------------------------------+
| North, scheduler       | 168      | ``clk``, ``rst_n``, ``sw_rst_n``, ``iso_req``,       |
| column                 |          | ``req_*``, ``gnt_*``                                 |
+------------------------+----------+------------------------------------------------------+
| West                   | 443      | ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,         |
|                        |          | ``ring_out_*``, ``scan_en``, ``test_mode``,          |
|                        |          | ``scan_in``, ``scan_out``, ``pt_in``                 |
+------------------------+----------+------------------------------------------------------+
| East                   | 257      | ``pt_out``                                           |
+------------------------+----------+------------------------------------------------------+

The lane pins sit on M5 and M7, in turn, and keep off the tracks of the
top's M7 supply straps (section Power grid and IR drop) and of the via
stacks under them: a pin's track keeps 0.15 um from the edge of a 0.544 um
strap, so each strap, one every 3 um, takes about 15 M7 tracks and 20 M5
tracks. The floorplan derives the strap positions from the M9 pattern's
pitch and offset and skips those tracks. Over each tile column, from the
middle of one channel to the middle of the next (62.2 um), this leaves the
free tracks below for the 1,056 pins of each edge.

==========  ===========  ===============  ========  =======
Layer       All tracks   Free of straps   Pins      Share
==========  ===========  ===============  ========  =======
M5          1,292        924 to 941       528       56% to 57%
M7          968 or 969   692 to 705       528       75% to 76%
==========  ===========  ===============  ========  =======

The counts are those of the floorplan for the present netlist
(``build/flow_core/floorplan/floorplan.json``, ``lane_pin_tracks``).

Routing layers
--------------

The top routes signals on M1 to M7 and keeps M8 and M9 for the grid, whose
M7 straps (section Power grid and IR drop) take about a quarter of M7 outside
the tiles. Over the
tiles, M6 carries the pass-through bus and the route vectors of the outer
tiles, and M7 the drops into the channels, between the via stacks that bring
VDD and VDD_SW from M8 down to the tiles' M5 straps. A tile is 1,422 M6
tracks high. Over ``u_tile3``, the busiest crossing, the bus and the route
vectors of ``u_tile0`` to ``u_tile2`` take 343 tracks, and about 530 with the
via stacks (estimate).

======================
Power grid and IR drop
======================

Bumps are placed on a 50 um pitch over the whole block. VDD and VSS bumps
cover the always-on area, and VDD_SW bumps sit only over ``u_tile6`` and
``u_tile7``. The top's grid runs on M8 and M9 under the bumps and drops
through via stacks onto the tiles' M5 straps and onto the straps over the
top's own rows. The tile's grid runs from its M5 straps, which are its supply
pins, down to rails on M1 and M2. Each supply has straps of its own, and
the VDD_SW straps stay over the two switched tiles.

The limit is a static drop of 3% on VDD and on VDD_SW at 1.25 times the
power of the peak workload. Static drop is linear in current, so the limit
is 3% / 1.25 = 2.4% at the workload's own power, which is the power that
sign-off uses. The drops of the two levels add, so the 2.4% is shared as
follows.

========  ========  ==========================================================
Level     Share     Path
========  ========  ==========================================================
Tile      0.3%      from the tile's M5 pins through its own grid to its cells
Top       2.1%      from the bumps to the tile pins and to the top's own rows
========  ========  ==========================================================

The tile gets the smaller share because its grid carries one plane's current
over at most half its width, while the top carries the whole block's current
between bumps 50 um apart. The shares were first 0.6% and 1.8%. The finished
tile measures 0.12% on VDD and 0.14% on VSS, so 0.3 points of its share went
to the top; the sum, 2.4%, is unchanged. The tile's rails are sized for
0.2%, below its share (*Tile layout flow*, Floorplan).

The drop analysis draws each tile's current, about 18 mA a net, at the
middle of each of its supply pins, so the tile's pin plan is part of the
top's budget. The tile's supply pins are twelve pairs of M5 straps 0.216 um
wide, 4.32 um apart.

The top's grid is laid out as follows.

* M9 runs vertically every 6 um in three slots of 1 um, VDD, VSS and
  VDD_SW. VDD_SW is kept only over ``u_tile6`` and ``u_tile7``; elsewhere
  VDD and VSS take its slot and are 2 um wide.
* M8 runs along the row across the whole core, VDD and VSS in turn, in
  straps of 2 um with 1 um gaps, the widest and densest that the kit allows.
  Thirty straps lie over the tiles; the south strip has a pair of 2 um
  straps and the north strip, 2.7 um high, a VDD strap of 0.5 um and a VSS
  strap of 0.9 um. Over the switched tiles VDD_SW takes the VDD straps, but
  for every third VDD strap over ``u_tile6``, which carries VDD across it
  to the always-on cells in the channel between the switched tiles and in
  the strips beside them. Two VDD_SW straps cross that channel, at a third
  and two thirds of the tile height, and join the two switched tiles.
* No stack of one net passes an M8 strap of another, so the rows rise to M7
  straps of 0.544 um, one under each gap of the M9 pattern, VDD and VSS in
  turn every 3 um. They run the core's height in the columns and channels
  and across the strips over the tiles, and join M8 where they cross a strap
  of their net. M8 joins M9 only where straps of one net cross.
* Each tile pin rises in a stack to every M8 strap of its net that crosses
  it. Over each tile four M7 straps of 0.544 um lie in each gap between pin
  pairs, two of each of the tile's nets, clear of those stacks, and join M8.

The cut arrays follow from the currents that they carry, at the typical
corner's 0.7 V.

==========================  ==========  ============  ============  ============
Crossing                    Cuts        Resistance    Current       Drop
==========================  ==========  ============  ============  ============
Tile pin to M8 (V5, V6,     12 each,    2.4 ohm       0.10 mA       0.24 mV
V7 under a 0.216 um pin)    4 x 3                     (0.15 mA on
                                                      VDD_SW)
M8 to M9, 2 um by 2 um      17 x 18     0.021 ohm     up to 3 mA    under 0.1 mV
M7 strap to M8, 0.544 um    20 x 5      0.082 ohm     under 0.1 mA  under 0.01
by 2 um                                                             mV
Rail to M7 strap (V2 to     2, 2, 2,    39 ohm        5 uA          0.2 mV
V6)                         1, 2
==========================  ==========  ============  ============  ============

A tile draws 18 mA a net through 12 pins and 15 M8 straps of the net
(10 over ``u_tile6`` and 15 over ``u_tile7``), 180 stacks. The M8 to M9
crossings carry a bump's current, about 20 mA, spread over the seven or so
crossings of its net under the pad and more beside it. The top's own cells draw 36.7 mW (52 mA), of which
the scheduler column takes 24.2 mA over 93 um by 99 um, so a rail between
two straps of its net 6 um apart carries about 5 uA to its stack.

The bump array has a 50 um pitch and 16 um pads in two rows, and its columns
start 44.5 um from the west edge, so that each switched tile has a column
inside it and a last column lies past ``u_tile7`` for the always-on cells at
the east end. Pads alternate VDD and VSS like a checkerboard, and a pad over
a switched tile carries VDD_SW in place of VDD. The choice was weighed with
the model of the run record "Grid and bump study of the top's static drop",
on the layout of release 1.1 with this grid (section 5 of that record): two
VDD_SW pads on ``u_tile7`` take VSS there from 1.9% to 6.3%, and an array
with a column over the middle of ``u_tile7`` and none past it leaves the
east end's VDD at 6.4%.
====
Test
====

Scan is full. Each tile has four chains of its own. The top has seven chains
in the ``clk`` domain and one in the ``ring_clk`` domain. A tile's chains
never join another tile's or the top's. The flops are swapped for scan flops
after the floorplan and stitched by location after global placement, so in
the RTL ``scan_out`` is tied low. A tile's chains are stitched again after
the clock tree from the same flops and ends, with the flops of one leaf
buffer next to each other, so that most hops need no hold cell. A flop that
an ECO brings into the routed top is a scan flop, stitched in front of the
nearest chained scan flop of its clock domain (section Scan ECO). The chain
map at the pins is given in *Integration Notes*, section 9.

The chains follow these rules.

* Clock gates are the kit's ICG cells with SE on ``scan_en``. This includes
  the gates inside the scheduler, which has a ``scan_en`` port of its own for
  them, so the gated counter, request and grant registers shift.
* ``test_mode`` bypasses the reset synchronizers, whose flops are not
  scanned. The switched tiles take ``rst_n`` alone in test mode (section
  4.6).
* No chain ends on the first stage of a synchronizer.
* The ``scan_out`` pins of ``u_tile6`` and ``u_tile7`` pass through clamps,
  so those eight chains shift out zeros while ``iso_req`` is high.

The chain lengths of the present netlists are given below, from the tile's
layout flow and the scan shift run on release 1.6's top.

====================  ============  ==============  ==============================
Chains                Count         Flops each      Basis
====================  ============  ==============  ==============================
Tile                  4 each        616 or 617      2,465 scan flops per tile
Top, clk              7             965 to 1,003    6,835 scan flops
Top, ring_clk         1             638             node, copies, baselines
====================  ============  ==============  ==============================

=======
Budgets
=======

Cycle budgets
-------------

A register-to-port or port-to-register path gets the 1,176 ps period less
35 ps of setup uncertainty and the external delay. The next table gives each
path's budget at the slow corner.

========================================  =============  ============  ==================
Path                                      External (ps)  Budget (ps)   Note
========================================  =============  ============  ==================
Lane input port to tile input register    470            671
Tile output register to lane output port  470            671           less clock
                                                                       insertion
Request input port to port register       530            611
Grant register to grant output port       530            611           less clock
                                                                       insertion
Pass-through input port to first stage    590            551
Second stage to pass-through output port  590            551           less clock
                                                                       insertion
Ring ports to and from the node           4,000          5,965         of 10,000
Scan ports in shift                       4,000          5,965         of 10,000
Reset inputs in shift                     1,000 to       5,965         of 10,000
                                          4,000
========================================  =============  ============  ==================

An output path launches from a register whose clock arrives after the
tree's insertion delay, so that delay comes out of its budget. An input path
gets it back, but its minimum delay of 0 ps then needs hold cells.

The internal paths that set the clock are listed below. Their figures are
hand estimates from the kit's LEF and Liberty.

+------------------------------------------+----------------------------------------+
| Path                                     | Estimate                               |
+==========================================+========================================+
| Matcher grant or accept cycle            | about 980 ps available after 5% derate |
|                                          | (59 ps), clock-to-output and setup,    |
|                                          | against about 300 ps for a 16-way      |
|                                          | arbiter                                |
+------------------------------------------+----------------------------------------+
| Pass-through middle stage, west to east  | about 450 ps of the 1,141 ps cycle     |
| column                                   |                                        |
+------------------------------------------+----------------------------------------+
| Route vector bus to ``u_tile0``          | about 300 ps                           |
+------------------------------------------+----------------------------------------+

The last accept cycle also encodes the grants and the route vector, which it
can afford because it moves no pointer. Placed timing at the slow corner,
with scan flops, clock gates, OCV and uncertainty, must be within 5% of the
period before routing starts.

Cell counts
-----------

The plan estimated 24,000 cells for a tile, 18,000 for the top's own logic
and about 210,000 for the placed block. Sign-off's size check takes twice
each level's estimate as its planned size (48,000 cells for a tile and
36,000 for the top's own logic) and allows synthesized logic of up to 1.5
times that, buffers and ties aside. The layout adds port buffers, repeaters,
hold buffers and the clock tree, which synthesis does not count, so cells
are counted and reported by category at each level.

The synthesis of the present RTL at the slow corner gives the figures below.

==========  ========  ==========  ===========  ==========
Level       Cells     Registers   Area (um2)   SLVT share
==========  ========  ==========  ===========  ==========
xbar_tile   14,388    2,467       2,192.5      5.9%
xbar_core   35,392    7,408       4,868.9      0.1%
==========  ========  ==========  ===========  ==========

The ``xbar_core`` figure counts the eight tile instances as one cell each.
Its own logic is 35,384 cells, of which the scheduler takes 28,271 and the
clamps 2,157.

The placed cells of the final layout of 904fd7f are counted by category in
the next table, for one tile, for the top's own cells and for the whole
block. Fill, decap and tap cells are left out.

======================  ========  ==========  ==========  ==================================
Category                Tile      Top         Block       Content
======================  ========  ==========  ==========  ==================================
Output lanes            10,736                85,888      crossbar and output registers
Input lanes             1,812                 14,496      input registers and parity trees
Route vector            742                   5,936       shadow and active registers
Other tile logic        1,088                 8,704       reset synchronizer and glue
Scheduler                         28,182      28,182      ``u_sched``
Ring node                         2,036       2,036       ``u_ring``
Error counters                    1,528       1,528       ``u_errors``
Pass-through stages               771         771         ``u_pass_west``, ``u_pass_east``
Synchronizers                     47          47          reset, plane enable, ``iso_req``
                                                          and ``sw_rst_n``
Other top logic                   5,329       5,329       top glue, and the repeaters, fanout
                                                          trees and tile clock cells that
                                                          the top's own layout steps place
Clamps                            2,157       2,157       AND gates, ``iso_req`` inverter
                                                          and its buffers
Port buffers            2,221     17,638      35,406      one at each port
Repeaters               2,371     12,511      31,479      placement and timing repair
Hold buffers            3,110     6,999       31,879      hold repair
Clock tree              279       1,099       3,331       clock tree synthesis
Tile instances                    8                       ``u_tile0`` to ``u_tile7``
Total                   22,359    78,305      257,169
Estimate                24,000    18,000      210,000     plan
======================  ========  ==========  ==========  ==================================

The plan takes the measured sizes in place of its estimates: the synthesized
cells of the first table and the placed totals of the second. The top's own
cells exceed its estimate because the scheduler alone is larger than the
whole estimate, and because the buffer categories that the layout adds
(port buffers, repeaters, hold buffers and the clock tree) are more than
the rest of the top's logic. A tile stays below its estimate. Its output
lanes are most of its cells, and its buffers add about half again to its
synthesized logic.

==============
Power and area
==============

Release 1.2 closed both levels with margin to spare, and paid for it in
hold buffers, SLVT cells and power. Release 1.3 recovers that cost on the
same RTL, testbench, workload, clock, corners, uncertainties and OCV. Its
goals are set against release 1.2's figures (run record Power and area of
release 1.2) and are given in the next table. They are the block's own
goals, and none relaxes a sign-off limit.

===================================  ====================  ===========================
Goal                                 Release 1.2           Release 1.3 goal
===================================  ====================  ===========================
Hold buffers in each tile            3,050                 1,525 at most (one half)
Hold buffers at the top              5,605                 2,800 at most (one half)
Cells in the block                   257,712               240,000 at most
Power at the workload (sign-off)     137.42 mW             130.5 mW at most (5% less)
SLVT share of the top's own cells    11.8%                 7% at most
Setup WNS at SS, tile                +181 ps               +100 ps at least
Setup WNS at SS, top, every mode     +75.0 ps              +50 ps at least
Hold WNS, sign-off and flat timing   +8.7 ps               0 ps at least, every corner
===================================  ====================  ===========================

The top's release 1.2 count of 5,605 hold buffers leaves out the 19 delay
cells of its routed ECO, which the cell categories have counted as hold
buffers since release 1.3 (5,624 with them).

Every other check of release 1.2 stays closed: the static drop (0.3% in the
tile and 2.1% at the top on each rail), throughput, the port clock report
(every group within 58.8 ps), routing without violations, DRC, LVS,
antennas, placement legality and tapped rows, equivalence, the scan shift,
four-state reset and power-cycle simulations, mutants, coverage and the
early run.

The measurement of release 1.2 gives the causes that the goals act on.

* Hold buffers of the tile sit mostly on the lane inputs (2,048), whose
  registers capture 14 to 22 ps after the mean clock arrival while the
  inputs have no minimum delay, and on scan hops (787) between flops of
  different leaf buffers, where skew and the derate below the common point
  are about as large as the 14 ps hold requirement.
* Hold buffers of the top sit on the pass-through and request ports
  (2,994) and on scan hops (2,083).
* Each hold path took two to six BUFx2 or BUFx4 cells, because the
  platform bars the kit's delay cells with its other weak cells.
* Every SLVT cell of both levels has more than 100 ps of setup slack at SS
  in the functional mode.
* The tiles take 100.3 of the 137.4 mW, and a tile's repeaters, port
  buffers and hold buffers 4.8 of its 12.5 mW.

Release 1.3 reaches the goals below (run record Release 1.3 run). A goal
that is missed names what limits it.

===================================  ===========  ===========  ==================
Goal                                 Release 1.2  Release 1.3  Result
===================================  ===========  ===========  ==================
Hold buffers in each tile            3,050        347          met
Hold buffers at the top              5,624        4,409        missed, see below
Cells in the block                   257,712      232,467      met
Power at the workload (sign-off)     137.42 mW    124.50 mW    met
SLVT share of the top's own cells    11.8%        5.0%         met
Setup WNS at SS, tile                +181 ps      +207.2 ps    met
Setup WNS at SS, top, worst mode     +75.0 ps     +78.4 ps     met
Hold WNS, sign-off, worst corner     +8.7 ps      +9.6 ps      met
Hold WNS, flat timing, fast corner   +4.8 ps      +7.7 ps      met
===================================  ===========  ===========  ==================

The top's hold buffers fell by a fifth, not by half. Most of them serve the
pass-through and request ports, whose registers sit early on the tree at
the slow corner and late at the fast one against the register that the
port budgets count from, so that their hold at the fast corner and their
setup at the slow one share one window. Four attempts were made on their
causes: scan chains reordered by clock leaf (as in the tile), hold cells of
the kit's delay cells at every repair, the delay cells limited to the two
largest, and the routed ECO's hold cells taken off paths below the setup
goal. Reordering saved up to 1,000 hold cells but cost 2,200 to 2,700
repeaters and the setup goal. The repair prices area, so it took the
smallest delay cell for most paths, and limited to the largest two it used
as many cells. Bringing the port registers onto the reference register's
arrival at both corners is left for a later release.

=========
Token ECO
=========

Release 1.4 brings the hand-out rule of section Scheduler, Starvation token
into release 1.3's routed top as a functional ECO. The RTL, testbench and
model of release 1.3 stay as they are, and the ECO's patches of them are
applied to a copy in the build folder. The tiles are not touched. The ECO's
own sign-off configuration starts from release 1.3's routed top and keeps
the tiles, the clock tree apart from the leaves of new or removed flops,
and the placement of every other cell. Its goals are given in the next
table.

====================================  ====================================
Goal                                  Value
====================================  ====================================
Setup WNS at SS, every mode           +50 ps at least, sign-off and flat
Hold WNS, every mode and corner       0 ps at least, sign-off and flat
Static drop of the top, each rail     2.1% at most
Power at the workload (sign-off)      130.5 mW at most
Checks that release 1.3 passed        all pass again, the project's own
                                      checks on the ECO netlist included
Cells added, removed, resized and     counted and reported against the
moved                                 patch's synthesized cone
====================================  ====================================

The patch changes only ``u_sched.u_starvation`` and its port list, with one
new input (``entry_enable``, the entering plane's enable, which the
scheduler already builds for the VOQ counters), two new flops (the empty
view and the skipped cycle after a stall), the gating of the hand-out and
of the last row's view, the stall's update of the last position, and a
column mask in front of the column arbiter. The arbiter module is shared
with the matcher and is not changed.

Release 1.4 reaches the goals below (run record Release 1.4 run). Release
1.3's figures are those of its own run.

====================================  ===================  ===================  ======
Goal                                  Release 1.3          Release 1.4          Result
====================================  ===================  ===================  ======
Setup WNS at SS, func, sign-off       +78.4 ps             +72.6 ps             met
Setup WNS at SS, func_sw_off, flat    +62.6 ps             +54.7 ps             met
Setup WNS at SS, shift, sign-off      +480.3 ps            +439.8 ps            met
Hold WNS, sign-off, fast corner       +9.6 ps              +9.6 ps              met
Hold WNS, flat timing, fast corner    +7.7 ps              +7.7 ps              met
Static drop, VDD / VSS / VDD_SW       1.45 / 1.72 / 1.73%  1.53 / 1.73 / 1.73%  met
Power at the workload (sign-off)      124.50 mW            125.55 mW            met
====================================  ===================  ===================  ======

The ECO added 2,653 cells, removed 768, resized 2,017 and moved 1,006 of
release 1.3's, against 627 cells in the changed registers' synthesized
cones. Most of the difference is the repair of the copied cones' paths,
which buffers them and resizes and moves the old cells on them, and the
routed repair's work on pins near their slew and load limits. No clock tree
cell and no tile changed.

==============
Error port ECO
==============

Release 1.5 brings the clear of ERROR_PORTS of section Register ring and
error counters, Clear by baseline, and the parity synchronizer of planes 6
and 7 into release 1.4's routed top as a functional ECO, in the way of
section Token ECO. Release 1.4's patches and release 1.5's are applied in
turn to the copy in the build folder. The ECO's own sign-off configuration
starts from release 1.4's routed top, keeps the tiles, the clock tree apart
from the leaves of new or removed flops, and the placement of every other
cell, and has release 1.4's goals (section Token ECO).

The patch changes only ``u_ring`` and ``u_errors`` and the wires between
them. The ring node's 16 clear flops become toggles, and its 16 flops of the
mask sent with the refresh and their scan positions are removed. The error
counters gain a two-stage synchronizer for each toggle (32 flops), the
toggles' last value (16 flops), a two-stage synchronizer of the ring node's
reset (2 flops) and a register stage on the clamped parity pulses of planes
6 and 7 (32 flops), and the ring node gains one flop that marks the second
edge of its reset. The ECO left the new flops off the scan chains, and
release 1.6 stitches them in (section Scan ECO).

Release 1.5 reaches the goals below (run record Release 1.5 run).

====================================  ===================  ===================  ======
Goal                                  Release 1.4          Release 1.5          Result
====================================  ===================  ===================  ======
Setup WNS at SS, func, sign-off       +72.6 ps             +58.2 ps             met
Setup WNS at SS, func, flat           +62.4 ps             +51.0 ps             met
Setup WNS at SS, shift, sign-off      +439.8 ps            +369.6 ps            met
Hold WNS, sign-off, fast corner       +9.6 ps              +9.6 ps              met
Hold WNS, flat timing, fast corner    +7.7 ps              +7.3 ps              met
Static drop, VDD / VSS / VDD_SW       1.53 / 1.73 / 1.73%  1.54 / 1.73 / 1.73%  met
Power at the workload (sign-off)      125.55 mW            126.43 mW            met
====================================  ===================  ===================  ======

The ECO added 2,085 cells, removed 493, resized 87 and moved 680 of release
1.4's, against 268 cells in the changed registers' synthesized cones. Most
of the difference is the buffering of the long new nets between the ring
node, the error counters and the clamps, hold repair, and the routed
repair's rounds for pins near their slew and load limits. No tile and no old
clock tree cell changed, and seven new leaf buffers, copies of the nearest
leaf buffer of each clock, clock the new flops.

========
Scan ECO
========

Release 1.6 puts on the scan chains the flops that the ECOs of releases 1.4
and 1.5 added as plain flops, so that scan is full again (section Test). The
RTL does not change. The ECO's stage starts from release 1.5's routed top,
with release 1.5's netlist as both the old and the new synthesis, so that it
copies no cone. It swaps each flop that is no scan flop, apart from the
reset synchronizers', for its scan twin in place, and stitches it in front
of the nearest chained scan flop of its clock domain, whose scan input and
``scan_en`` leaf it takes. No chain therefore ends on one of these flops, and
no chain leaves its domain. Every later ECO's stage gives its new flops the
same treatment. The ECO's own sign-off configuration starts from release
1.5's routed top, keeps what release 1.5's configuration keeps, and has
release 1.5's goals (section Token ECO).

The ECO stitches 85 flops: in ``u_errors`` the clear toggles' synchronizers
(32), their last values (16), the synchronizer of the ring node's reset (2)
and the register stage of the parity pulses of planes 6 and 7 (32), in
``u_ring`` the flop that marks the second edge of its reset (1), and in
``u_sched.u_starvation`` the two flops of the token ECO. The first 84 join
the ``clk`` chains and ``u_ring.reset_held`` the ``ring_clk`` chain. Each
stands within 2.1 um of the flop that follows it on its chain, apart from
``u_ring.reset_held``, 50.7 um from it.

Release 1.6 reaches the goals below (run record Release 1.6 run).

====================================  ===================  ===================  ======
Goal                                  Release 1.5          Release 1.6          Result
====================================  ===================  ===================  ======
Setup WNS at SS, func, sign-off       +58.2 ps             +54.6 ps             met
Setup WNS at SS, func, flat           +51.0 ps             +56.5 ps             met
Setup WNS at SS, shift, sign-off      +369.6 ps            +181.9 ps            met
Hold WNS, sign-off, fast corner       +9.6 ps              +6.6 ps              met
Hold WNS, flat timing, fast corner    +7.3 ps              +7.3 ps              met
Static drop, VDD / VSS / VDD_SW       1.54 / 1.73 / 1.73%  1.56 / 1.73 / 1.73%  met
Power at the workload (sign-off)      126.43 mW            127.01 mW            met
====================================  ===================  ===================  ======

The ECO added 855 cells, removed none, resized 361 (the 85 swapped flops
among them) and moved 870 of release 1.5's. Hold repair put 129 delay cells
on the new scan hops, and most of the rest comes from the routed repair's
rounds for pins near their slew and load limits. No tile and no clock tree
cell changed.
