..
   =========================================================================
   integration.rst    Notes for integrating the core at chip top
   =========================================================================

##############################################
Inconnu-XBAR Switching Core: Integration Notes
##############################################

.. sectnum::

=====
Block
=====

``xbar_core`` is a hard block that contains the central scheduler and eight
placed copies of the hardened plane ``xbar_tile`` in one row. Section 3.2
gives the sizes of its die and of the tile. The block routes signals on M1 to
M7 and carries its grid on M8 and M9. Lanes enter on the north edge above
their tile and leave on the south edge below it. Planes 6 and 7 sit on the
switched supply VDD_SW, and the block's outputs stay valid while VDD_SW is
off. A whole sign-off run of each level on release 1.6's databases ends in
SIGNOFF PASS. The README gives its results and ``signoff/pending`` its open
items.

The figures of this document come from the hand-off built from the final
databases of release 1.6 (``make signoff`` at commit cd410fc). The pin,
supply and bump tables of sections 3 and 4 and the sizes of the die and the
tile are generated from the final DEFs of both levels and the top's bump plan
by the hand-off script (``make doc-tables``).

==============
Hand-off views
==============

Files
-----

``make handoff`` builds the views below into ``build/handoff/`` from the
final databases of both levels. It reads the layout folders only, and fails
when a level has not finished its flow, when the top was built on tile views
other than the ones handed off, when the tables that these notes include
differ from its own copies, or when ``make ir-maps`` is missing or writes no
map. Every file is built again on each run.

==================================  ==========================================================
File                                Content
==================================  ==========================================================
``gds/xbar_core.gds``               merged layout of the top with its eight tiles
``gds/xbar_tile.gds``               layout of the tile, as merged into the top
``lef/xbar_core.lef``               abstract of the top, written from its final database
``lef/xbar_tile.lef``               abstract of the tile on which the top was placed and routed
``lib/xbar_core_<corner>.lib``      timing model of the top in ``func`` at each corner
``lib/xbar_tile_<corner>.lib``      timing views of the tile that the top and its sign-off used
``verilog/<level>.v``               final netlist without fill, decap and tap cells
``verilog/<level>_physical.v``      final netlist with those cells and every supply connection
``spef/<level>_<corner>.spef``      parasitics of the final layout
``sdc/<level>_<mode>.sdc``          constraints of each mode, resolved on the final layout
``upf/xbar_core.upf``               power domains PD_AON and PD_SW and the isolation by
                                    ``iso_req``
``ir/xbar_core_<net>.png``          static drop map of the top on VDD, VDD_SW and VSS
``ir/xbar_tile_<net>.png``          static drop map of the tile on VDD and VSS
``reports/pins_xbar_core.csv``      signal and supply pins grouped by interface
``reports/bumps_xbar_core.csv``     bump sites and their nets
``reports/clock_insertion.csv``     clock arrival at the registers at each corner
``reports/sources.csv``             databases and views read, with size, hash and time
``doc/integration_<part>.rst``      pin, supply and bump tables of these notes
``MANIFEST.csv``                    every file above with its size, sha256, commit and run
==================================  ==========================================================

The modes of ``xbar_core`` are ``func``, ``func_sw_off`` and ``shift``, and
those of ``xbar_tile`` are ``func`` and ``shift`` (*Specification*, section
2.2). The corners are listed below.

========  ============================  ===========================
Corner    Kit libraries                 Use
========  ============================  ===========================
slow      SS, 0.63 V, 100 C             setup and hold
typical   TT, 0.70 V, 25 C              power and reference
fast      FF, 0.77 V, 0 C               hold
========  ============================  ===========================

Liberty
-------

Each Liberty view of the top is written in a session of its own that loads
only the kit libraries of its corner and the tile's view of the same corner,
with the final extraction and the clocks propagated. With two corners loaded,
the fast view would take the slow clock-to-output and hide hold misses at the
chip top. The constraints are those of ``func`` without the
``set_driving_cell`` line, because the model would otherwise count the input
driver into every arc, the clock's included. The source latency is set to
zero, so the arcs hold the block's own clock tree.

Note that the model leaves out exceptions that name ``-through`` or ``-to``
points. It therefore holds the paths from ``iso_req`` through the clamps to
the 1,000 ps bound of its synchronizer instead of 2,000 ps, and times setup
to the ``clk`` scan outputs, which the constraints leave out in the
functional modes. Both are tighter than the block's constraints.

Parasitics
----------

The SPEF files are the layout flow's own extraction of each final database
with the kit's extraction rules. ASAP7 has one set of rules, so a single
extraction serves every corner, and the typical and fast files are links to
the slow one with the same hash. Sign-off extracts again with its own
resistance for each via layer. On the tile in ``func`` at the slow corner,
sign-off's extraction of the same database gave 5.6 ps more setup slack and
1.0 ps more hold slack than these files.

Constraints
-----------

The constraints are one Tcl file per level, which takes the mode from
``XBAR_MODE`` and references each port budget to the register nearest the
mean clock arrival. Each mode's file is written by ``write_sdc`` in a session
that reads the final database and extraction at the slow and fast corners, as
the flow did after the clock tree. The result is plain SDC in ps and fF that
names that reference register with ``-reference_pin``. Read back in a session
with the same two corners, the top's ``func`` file gave exactly the slack of
the source constraints (setup +78.0 ps and hold +1.9 ps, top with the tile
views). With only the slow corner loaded, the source constraints pick another
reference register, and the same slack moved by 1.2 ps in setup and 1.3 ps
in hold. The reference pins name registers of this layout, so the files are
renewed with every layout.

Manifest
--------

``MANIFEST.csv`` has one row per file with the columns ``file``, ``bytes``,
``sha256``, ``commit`` and ``run``. The commit is ``git describe --always
--dirty`` of the checkout that ran ``make handoff``, and the run is
``handoff-`` followed by the UTC time at which the run started.
``reports/sources.csv`` ties the run to the layout databases that it read.

Sign-off judges the tile's three Liberty views where its configuration of the
top names them, in its corners check, and the hand-off copies are the same
files. No check compares the top's Liberty views, its abstract or the
resolved constraints with the layout again, because sign-off's rebuilt check
needs committed views and the project commits none while the layout changes.

====
Pins
====

``lef/xbar_core.lef`` gives every pin's shape. It blocks every layer from M1
to M9 over the whole die, so the chip routes nothing across the block.

.. include:: integration_pins.rst

Each tile's control edge thus faces the scheduler column between ``u_tile3``
and ``u_tile4``. The lane pins of one port and bit sit above and below their
tile in its slice order, mirrored over ``u_tile0`` to ``u_tile3``, so each
lane runs straight through the block.

==================
Supplies and bumps
==================

VDD supplies PD_AON, VDD_SW supplies PD_SW and VSS serves both domains. There
is no on-chip switch and no level shifter, so VDD_SW must be at the voltage of
VDD whenever it is on.

.. include:: integration_supplies.rst

Each bump has a pad of 16 um. Every tile draws about 18 mA of its supply and
of VSS at its middle, between the two rows, so each column over a tile
carries one pad of each. Over ``u_tile6`` and ``u_tile7`` the supply pad is
VDD_SW, and a pad of VDD or VDD_SW taken from VSS there leaves the switched
tiles' VSS over 10% in the run record "Grid and bump study of the top's
static drop".

The bumps follow these rules.

* Each bump lands on every M9 strap of its own net under its pad. The grid
  is fed there at one point every 2 um over the pad's height, and sign-off's
  static drop analysis takes those points as ideal sources.
* A VDD_SW bump lies wholly over ``u_tile6`` or ``u_tile7``, and the last
  column, past ``u_tile7``, gives the east end VDD of its own. Every other pad
  carries VDD or VSS, alternating like a checkerboard.
* The drop in the package and the bumps belongs to the chip's budget, outside
  the block's share of the limit (*Specification*, section 9).

The hand-off holds five static drop maps, drawn by ``make ir-maps`` from
sign-off's static drop analysis of the final databases under the peak
workload at the typical corner. The top's maps count each tile with its
measured power but show nothing inside the tiles, whose own drop is in the
tile's maps and adds to the top's. The maps are listed in the next table.

==============================  ========  ==============================================
File                            Net       Nodes drawn
==============================  ========  ==============================================
``ir/xbar_core_VDD.png``        VDD       the top's own cells and the supply pins of
                                          ``u_tile0`` to ``u_tile5``, with the VDD bumps
``ir/xbar_core_VDD_SW.png``     VDD_SW    the supply pins of ``u_tile6`` and
                                          ``u_tile7``, with the VDD_SW bumps
``ir/xbar_core_VSS.png``        VSS       the top's own cells and the supply pins of
                                          every tile, with the VSS bumps
``ir/xbar_tile_VDD.png``        VDD       the tile's cells, with its M5 pin straps
``ir/xbar_tile_VSS.png``        VSS       the tile's cells, with its M5 pin straps
==============================  ========  ==============================================

=================
Clocks and resets
=================

Clocks
------

``clk`` must run at 850 MHz and ``ring_clk`` at 100 MHz, with no phase
relation between them. In ``shift`` both run at 100 MHz from the tester.
Both clocks must run while any reset is asserted, because the functional
flops have synchronous resets and the core reset is also seen by the ring
side.

The next table gives the insertion delay from each clock pin to the clock
pins of the registers in ``func``, taken midway between the early and late
arrival with the 5% derate, on the flat block with every tile read from its
final netlist and extraction. The arrival at the tile clock pins is taken at
the first cell behind each tile's ``clk`` pin.

========  =========  ===============  ======  ======  ======  ======
Corner    Clock      Sinks            Count   Min     Mean    Max
                                              (ps)    (ps)    (ps)
========  =========  ===============  ======  ======  ======  ======
slow      clk        top registers    6,753   558.2   595.1   704.5
slow      clk        tile registers   19,736  550.9   595.2   632.7
slow      clk        tile clock pins  8       326.4   361.6   381.9
slow      ring_clk   top registers    655     255.2   257.2   265.8
typical   clk        top registers    6,753   392.9   425.7   555.3
typical   clk        tile registers   19,736  394.9   422.4   447.1
typical   clk        tile clock pins  8       240.5   260.2   271.7
typical   ring_clk   top registers    655     177.5   179.5   200.4
fast      clk        top registers    6,753   298.7   328.9   460.8
fast      clk        tile registers   19,736  305.1   323.3   347.7
fast      clk        tile clock pins  8       190.0   201.4   215.9
fast      ring_clk   top registers    655     135.4   137.6   160.4
========  =========  ===============  ======  ======  ======  ======

Resets
------

The resets may be asserted and released at any time, since the block
synchronizes them. Each must be held low for at least the time below
(*Specification*, section 2.3).

==============  ========================================================
Reset           Minimum low time
==============  ========================================================
``rst_n``       48 cycles of ``clk`` and 4 cycles of ``ring_clk``,
                whichever is longer (56.5 ns at the functional clocks)
``sw_rst_n``    64 cycles of ``clk`` (75.3 ns)
``ring_rst_n``  4 cycles of ``ring_clk`` (40 ns)
==============  ========================================================

``test_mode`` bypasses the reset synchronizers, so in test the resets act
directly, and ``u_tile6`` and ``u_tile7`` then follow ``rst_n`` alone.
``test_mode`` must be held at 0 in both functional modes. The bypass is built
from kit cells, so that the chip's timing can set ``test_mode`` to 0 by case
analysis, and the raw resets then reach only the synchronizers' asynchronous
flops. The ring master must repeat a word that comes back without ``ack``,
and the link layers must follow ``req_ready`` as *Interface*, section 3
requires.

===========
Port timing
===========

The constraints give every port the external delay below. Each budget is
counted from the clock at the register nearest the block's mean clock
arrival (``-reference_pin`` in the SDC), not from the clock pin, and every
minimum delay is 0 ps. Every input is driven by a BUFx2_ASAP7_75t_L cell and
every port has a load of 4 fF. The block buffers each port next to its pin,
so the load it presents is one buffer input.

==================================================  ========  ===========  ===============
Ports                                               Clock     Direction    Max delay (ps)
==================================================  ========  ===========  ===============
``lane_in_*``                                       clk       in           470
``lane_out_*``                                      clk       out          470
``req_valid``, ``req_dest``                         clk       in           530
``req_ready``, ``gnt_*``                            clk       out          530
``pt_in``                                           clk       in           590
``pt_out``                                          clk       out          590
``ring_in_*``                                       ring_clk  in           4,000
``ring_out_*``                                      ring_clk  out          4,000
``scan_*[38:0]`` in ``func``, ``func_sw_off``        clk       in, out      470, no setup
``scan_*[38:0]`` in ``shift``                       clk       in, out      4,000
``scan_in[39]``, ``scan_out[39]``                   ring_clk  in, out      4,000
==================================================  ========  ===========  ===============

The asynchronous inputs have no clock and are bounded as follows, with no
hold check at the pin.

==================================  ==============================================
Input                               Bound inside the block
==================================  ==============================================
``rst_n``, ``sw_rst_n``,            1,000 ps from the pin to every synchronizer
``ring_rst_n``                      that it asserts, in ``func`` and
                                    ``func_sw_off``. In ``shift`` they are
                                    inputs of their clocks (``ring_rst_n`` of
                                    ``ring_clk``), changed 1,000 to 4,000 ps
                                    after a rising edge and held deasserted
                                    while the chains shift
``iso_req``                         1,000 ps to its synchronizer, and 2,000 ps
                                    through the clamps to every clamped output,
                                    held at 1 in ``func_sw_off`` and 0 in
                                    ``shift``
``scan_en``, ``test_mode``          held by case analysis, 0 in ``func`` and
                                    ``func_sw_off`` and 1 in ``shift``
==================================  ==============================================

===========================
Timing owed by the chip top
===========================

The block's constraints end at its pins. The chip top must time the
following itself.

* Every path to and from the ports of section 6 against its budget, with the
  block's Liberty view or its netlist and SPEF. The budgets count from the
  block's own register clock, so the chip's clock tree must deliver ``clk``
  and ``ring_clk`` to the pins early by the insertion of section 5.1, or the
  chip must time with the model's arcs, which hold that insertion.
* Hold at the block's inputs and outputs, whose minimum delay is 0 ps
  against that same register clock.
* Its own paths to the four asynchronous inputs. Each must be driven free of
  glitches from an always-on register, and ``iso_req`` and ``sw_rst_n`` from
  the power controller's registers.
* ``clk`` and ``ring_clk`` as unrelated clocks. The crossings inside the block
  are synchronized and bounded there.
* ``test_mode`` and ``scan_en`` as constants in functional timing, and the
  scan ports at the shift clock.
* The waits of the power-down and power-up orders in section 8, which are
  sequencing and are not covered by timing analysis.

In a flat chip analysis, the top's Liberty view can be replaced by
``verilog/xbar_core.v`` and ``verilog/xbar_tile.v`` with their SPEF files
(the tile's under each instance path) and the exceptions of the block's
resolved constraints, which also times the paths inside the block.

=======================
Power-down and power-up
=======================

Order
-----

The chip's power controller takes planes 6 and 7 down in the order below
(*Interface*, section 8). Each wait must pass before the next step. Cycles
are cycles of ``clk`` at 850 MHz.

====  ========================================  ==================================
Step  Action                                    Wait before the next step
====  ========================================  ==================================
1     Clear bits 6 and 7 of PLANE_ENABLE over   none. The write takes effect at a
      the ring.                                 frame boundary within 11 cycles.
2     Read STATUS until one read shows          none
      ``[7:6]`` = 0 and ``[8]`` = 1.
3     Raise ``iso_req``.                        at least 16 cycles (18.8 ns)
4     Drive ``sw_rst_n`` low.                   none
5     Switch VDD_SW off.
====  ========================================  ==================================

The planes come back up in the order below.

====  ========================================  ==================================
Step  Action                                    Wait before the next step
====  ========================================  ==================================
1     Switch VDD_SW on and wait until it is     none
      stable.
2     Release ``sw_rst_n``.                     at least 16 cycles (18.8 ns)
3     Release ``iso_req``.                      none
4     Set bits 6 and 7 of PLANE_ENABLE over
      the ring.
====  ========================================  ==================================

``iso_req`` stays high and ``sw_rst_n`` low from step 3 of the power-down
until step 2 of the power-up, and whenever VDD_SW is off or not yet stable by
the board regulator's power-good. ``sw_rst_n`` is therefore low for far
longer than its 64 cycles.

Isolation request
-----------------

``iso_req`` is active high and asynchronous. It drives the inverter in front
of the clamps directly, with no register, and the clamps force every output
of ``u_tile6`` and ``u_tile7`` to 0 within 2,000 ps of the pin, scan outputs
included. The scheduler uses a copy through a two-stage synchronizer, which
disables planes 6 and 7 two cycles after the pin rises, or three where the
first stage resolves late. The 16 cycles of step 3 cover that synchronizer and
the matchings in flight, which are cancelled (*Specification*, section 4.5).
On release of ``sw_rst_n`` the tile reset passes its synchronizer, the
registered tile reset and the tile's own synchronizer, and the 16 cycles of
step 2 cover that path with margin, so the tile outputs are zero when the
clamps open (*Specification*, section 4.6).

Raising ``iso_req`` early does not let a matching reach an off plane, but the
cells already granted to it are lost and counted in ISOLATION_LOSSES.

Power controller
----------------

The chip's power controller owns VDD_SW. Its duties are the following.

* Drive ``iso_req`` and ``sw_rst_n`` from always-on registers.
* Keep ``iso_req`` high and ``sw_rst_n`` low whenever VDD_SW is off or not
  yet stable.
* Reach the register ring, directly or through software, to write
  PLANE_ENABLE and read STATUS.
* Keep the orders and waits of section 8.1.

===========
Scan chains
===========

The block has 40 scan chains, mapped to the scan ports as the next table
shows. Input and output of a chain share one index.

============================  ==================================  ==========
Index of scan_in, scan_out    Chain                               Clock
============================  ==================================  ==========
4k + c (k 0 to 7, c 0 to 3)   chain ``c`` of ``u_tile<k>``        clk
32 to 38                      top chains 0 to 6                   clk
39                            top chain of the ring domain        ring_clk
============================  ==================================  ==========

Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at
100 MHz. ``scan_en`` also drives the test enable of every clock gate, the
scheduler's included. Chains 24 to 31 belong to the switched tiles and need
VDD_SW on and ``iso_req`` low.
