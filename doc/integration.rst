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
placed copies of the hardened plane ``xbar_tile``. With the present netlist
its die is 598.2 um by 101.25 um, and the LEF gives the final outline. Lanes
enter on the north edge above their tile and leave on the south edge below
it. The request and grant ports sit on the north edge of the scheduler
column. The ring, the scan ports and ``pt_in`` are on the west edge, and
``pt_out`` on the east edge. Planes 6 and 7 sit on the switched supply VDD_SW, and the
block's outputs stay valid while VDD_SW is off.

==============
Hand-off views
==============

The Makefile builds the views below from a clean checkout. Each release
states with its results whether it is signed off.

==========  ==============================================================
View        Content
==========  ==============================================================
GDS         merged layout of ``xbar_core`` with its tiles
LEF         abstracts of ``xbar_core`` and ``xbar_tile``, with supply pins
            on M9 and M5
Liberty     timing model of ``xbar_core`` at SS 0.63 V 100 C and FF 0.77 V
            0 C
Netlist     routed Verilog of both levels
SPEF        parasitics of both levels at each corner
SDC         constraints of ``xbar_core`` for ``func``, ``func_sw_off`` and
            ``shift``
UPF         domains PD_AON and PD_SW, their supplies and the isolation by
            ``iso_req``
IR maps     static drop of VDD and of VDD_SW at the power of the peak
            workload
==========  ==============================================================

==================
Supplies and bumps
==================

The block has the three supply nets below. There is no on-chip switch and
no level shifter, so VDD_SW must be at the voltage of VDD whenever it is on.

========  ========  ================================================
Net       Domain    Bumps
========  ========  ================================================
VDD       PD_AON    over the block, except over ``u_tile6`` and
                    ``u_tile7``
VDD_SW    PD_SW     only over ``u_tile6`` and ``u_tile7``
VSS       both      over the whole block
========  ========  ================================================

The bumps follow these rules.

* The bump pitch is 50 um, and each bump lands on an M9 strap of its own net
  at the positions that the LEF gives.
* A VDD_SW bump lies wholly over ``u_tile6`` or ``u_tile7``. At the planned
  outline the array has about 12 by 2 sites, of which about four lie over the
  switched tiles and are shared between VDD_SW and VSS (estimate).
* The IR maps take each bump as an ideal source. The drop in the package and
  the bumps belongs to the chip's budget, outside the block's share of the
  limit.

=================
Isolation request
=================

``iso_req`` is active high and asynchronous. It drives the inverter in front
of the clamps directly, with no register, so the clamps act without a clock
and the chip must drive it free of glitches from an always-on register. The
scheduler uses a copy through a two-stage synchronizer. The path from the pin
to the clamps is not timed against ``clk``, because ``iso_req`` is held
constant in each mode (0 in ``func``, 1 in ``func_sw_off``) and each of its
changes is followed by the waits of the power order. While ``iso_req`` is
high, every output of ``u_tile6`` and ``u_tile7`` is 0, scan outputs
included.

================
Power controller
================

The chip's power controller owns VDD_SW. Its duties are the following.

* Drive ``iso_req`` and ``sw_rst_n`` from always-on registers.
* Keep ``iso_req`` high and ``sw_rst_n`` low whenever VDD_SW is off or not
  yet stable, from the power-good of the board regulator.
* Reach the register ring, directly or through software, to write
  PLANE_ENABLE and read STATUS.
* Follow the power-down and power-up orders of *Interface*, section 8,
  with their waits. Raising ``iso_req`` early does not let a matching reach
  an off plane, but the cells in flight are lost and counted.

=================
Clocks and resets
=================

``clk`` must run at 850 MHz and ``ring_clk`` at 100 MHz, with no phase
relation between them. In ``shift`` both run at 100 MHz from the tester.
Both clocks must run while any reset is asserted, because the functional
flops have synchronous resets and the core reset is also seen by the ring
side.

The resets may be asserted and released at any time, since the block
synchronizes them. Their minimum lengths are given in *Specification*,
section 2.3. ``test_mode`` bypasses the reset synchronizers, so in test the
resets act directly, and ``u_tile6`` and ``u_tile7`` then follow ``rst_n``
alone. ``test_mode`` must be held at 0 in both functional modes. The bypass
is built from kit cells, so that the chip's timing can set ``test_mode`` to 0
by case analysis, and the raw resets then reach only the synchronizers'
asynchronous flops. The ring master must repeat a word that comes back
without ``ack``, and the link layers must follow ``req_ready`` as
*Interface*, section 3 requires.

===========
Port timing
===========

The chip must meet the external delay of every port that *Specification*,
section 11.1 lists, measured from the clock at the block's pin, and a
minimum delay of 0 ps. The timing model assumes that every input is driven
by a BUFx2_ASAP7_75t_L cell and that every output drives 4 fF. The block
buffers each port next to its pin, so the load it presents is one buffer
input.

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

==============
Tile placement
==============

The tiles sit in one row, and each tile's control edge faces the scheduler
column. The ``xbar_tile`` abstract is drawn unmirrored, with its control
pins on its west edge, and the block places it as follows.

======================  ============  ========================================
Instances               Orientation   Control edge
======================  ============  ========================================
u_tile0 to u_tile3      MY            east, toward the scheduler column
u_tile4 to u_tile7      R0            west, toward the scheduler column
======================  ============  ========================================

The lane pins of the block above and below ``u_tile0`` to ``u_tile3``
follow the mirrored order of those tiles.
