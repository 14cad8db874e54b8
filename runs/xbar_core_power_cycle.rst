==============================================================================
Power cycle of planes 6 and 7 on the final netlists
==============================================================================

The top's final netlist from the ECO database (SHA-256 beginning
5847c3fe) ran with the tile's final netlist (5e2a2622) in four states, with
the kit's cell models and no specify blocks. The bench drives the peak
workload on all eight planes, takes planes 6 and 7 down and up in the order
of *Interface*, section 8, and judges every cycle.
``make gate-power-core-layout`` runs it and ``make gate-sims`` includes it.

1 Sequence
==========

Every port reports one cell per cycle to a new random permutation of the
outputs in every slot, until 32 cells of a VOQ wait for their grant. Every
granted cell is sent with random payload and good parity. The sequence of
the run is given in the next table.

=====  =====================================================================
Cycle  Event
=====  =====================================================================
64     ``rst_n``, ``ring_rst_n`` and ``sw_rst_n`` released at their minimum
       lengths, checks start
680    PLANE_ENABLE written with 0x3F, planes 6 and 7 disabled in cycle 682
748    STATUS shows both planes disabled and drained, ``iso_req`` raised
765    ``sw_rst_n`` asserted
766    VDD_SW off
1168   VDD_SW on
1175   ``sw_rst_n`` released
1191   ``iso_req`` released, 16 cycles after ``sw_rst_n``
1207   PLANE_ENABLE written with 0xFF, planes 6 and 7 enabled in cycle 1210
1806   no more reports or cells, the cells in flight leave
=====  =====================================================================

While VDD_SW is off, the 2,152 output bits of ``u_tile6`` and ``u_tile7`` are
forced unknown. Each of their 5,002 sequential cells is simulated with a
copy of its kit model whose output is unknown while the rail is off and
whose state is lost when the rail goes off and when it comes back. The
copies are made at run time from the models in use, and the two tiles run
as a copy of the tile netlist that uses them. A force on the output net of
each cell was tried first, but the simulator then ran about 150 cycles in
150 s, against 1,800 cycles with the tile outputs forced alone.

2 Checks
========

The checks made in every cycle are listed below.

=========================================  ===================================
Check                                      Scope
=========================================  ===================================
No unknown output of the core              8,880 bits: lanes of all planes,
                                           grants, ``req_ready``, ring, scan,
                                           ``pt_out``, from cycle 65 on
No unknown always-on flop                  22,210 flops of the top and of
                                           ``u_tile0`` to ``u_tile5``, from
                                           the first cycle in which all are
                                           known (cycle 79)
No grant or ``rv_load`` to plane 6 or 7    every cycle after one in which the
                                           plane is disabled
No ``rv_swap`` that puts a route vector    while ``iso_req`` is high
in force
Every granted cell leaves whole            all planes, beat by beat, on the
                                           cycle that *Interface*, section 4
                                           gives, and no other beat
``pt_out`` equals ``pt_in`` two cycles     every cycle
earlier
=========================================  ===================================

A plane counts as disabled when its bit of the effective mask register is
clear or the synchronized ``iso_req`` is high. Both registers are found in
the netlist by their RTL names. At power-up every one of the 4,930
edge-triggered flops of the switched tiles is checked to be unknown. The 68
clock gate latches and 4 reset synchronizer flops take a value at once,
because they are transparent or held in reset.

3 Results
=========

The run passes. Its figures are given in the next table.

================================  ============================================
Figure                            Value
================================  ============================================
Cycles simulated                  1,822 of ``clk``
Nets forced unknown while off     7,154 (2,152 tile outputs, 5,002 cells)
Outputs checked                   8,880 bits
Always-on flops checked           22,210
Pass-through words checked        1,820
Run time                          59 s wall, bench generation included
================================  ============================================

The next lines are the end of the log. The phases are split at the mask
write, the rail switching off, the rail switching on and the mask write that
enables the planes again.

::

   plane     warm-up  power-down         off    power-up     back on    lost
       0        1057         192         735          74        1149       0
       5        1044         172         743          75        1143       0
       6        1026          59           0           0        1117       0
       7        1020          58           0           0        1106       0
   plane 6: disabled for 529 cycles with 65 empty rv_swap pulses, 0 route vectors put in force while isolated, 76 rv_load after power-up
   1822 cycles simulated
   GATE PASS scenario ordered: no unknown output or always-on flop, no matching to a disabled plane, no cell lost

4 Failures seen
===============

``make gate-fault-power`` runs the bench on two bad inputs, and the check
fails on both, as it must.

=====================================  ========================================
Input                                  Failure
=====================================  ========================================
Copy of the top netlist with the       unknown ``lane_out_valid_p6`` in every
clamp behind ``u_tile6`` pin           cycle from cycle 767, the first after
``lane_out_valid[0]`` made a buffer    the rail switched off
``iso_req`` raised in cycle 664,       44 cells lost at the clamps (30 on plane
before the mask write and the drain    6, 14 on plane 7), beats cut from cycle
                                       665, and one route vector put in force
                                       on plane 6 while ``iso_req`` is high
=====================================  ========================================

The clamp is found behind the tile pin through any buffers, so the copy
follows a new layout. It is written by ``tests/cases/power_clamp_buffer.py``
into the build folder. The log lines of the two runs follow.

::

   cycle 766: VDD_SW off, 7154 nets forced unknown
   ERROR: ... cycle 767: unknown block outputs: lane_out_valid_p6
   ERROR: ... cycle 767: beat on output 0 of plane 6 with no cell due

   cycle 664: iso_req raised
   ERROR: ... cycle 665: cell 8359 lost on plane 6 at output 0, beat 4: valid 0
   GATE FAIL scenario early: 45 errors, 0 cycles with unknown outputs, 0 with unknown flops

The check before this run and the one now are compared below.

==============================  ============================  ==============================
Item                            Before                        Now
==============================  ============================  ==============================
Workload                        70% of ports report, random   peak, every port every cycle,
                                destinations                  a permutation per slot
Switched tiles while off        outputs and the net behind    outputs and every sequential
                                each input buffer unknown     cell unknown
Plane window                    from ``iso_req`` to its       from the cycle that disables
                                release                       the plane to the one that
                                                              enables it
``rv_swap``                     not checked                   no route vector put in force
                                                              while isolated
Cells                           grants counted                every beat of every cell, on
                                                              all planes
Pass-through                    not unknown                   equal to ``pt_in`` two cycles
                                                              earlier
Early ``iso_req``               expected to pass              expected to fail
==============================  ============================  ==============================

5 Not checked
=============

* ``rv_swap`` reaches ``u_tile6`` and ``u_tile7`` in every frame by design,
  also while they are disabled or off (Specification, section on plane
  enable, cancel and drain). The run therefore checks that no swap puts a
  route vector in force, not that none arrives.
* The ``sw_ready`` term of the enable is not read. It is low only while the
  synchronized ``iso_req`` is high in this sequence.
* The cells are zero-delay, so a glitch at the clamps while ``iso_req``
  rises is not seen. The inputs of the off tiles are not modelled
  electrically.
* One seed and one phase of ``ring_clk`` against ``clk`` were run.
