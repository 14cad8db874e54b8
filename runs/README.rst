==============================================================================
Run table
==============================================================================

Every run that decided something is listed below, failed ones too. Slack is
at the slow corner for setup and at the fast corner for hold, in the mode
named, with 5% OCV and the specified uncertainty. Overflow is that of the
last global route. DRC counts the markers that sign-off judges. Area is
standard-cell area without fill and taps. A record of the run, where there is
one, is named in the last column.

1 Tile (``xbar_tile``)
======================

The runs of the tile are listed in order.

===  ==========  =====================  =========  =====  =========  ==========  =====  ==========  ==========================================
No.  Commit      Stage reached          WNS (ps)   TNS    Hold (ps)  Overflow    DRC    Area (um2)  Result and record
===  ==========  =====================  =========  =====  =========  ==========  =====  ==========  ==========================================
T1   f0a1328     trial synthesis        +17 est.   0      n/a        n/a         n/a    1,892       15,681 cells, no register removed
T2   ea16f5c     placement, density     -3.2       n/a    n/a        n/a         130    n/a         130 router faults in a band across the
                 0.62                                                                               middle
T3   ea16f5c     routed, density 0.53   +9.7       0      -11.8      not kept    0      3,689       hold repaired at the slow corner only;
                                                                                                    density 0.53 chosen (Tile layout flow)
T4   ba26da9     sign-off run 1         +41.2      0      +9.3       117 edges   0      3,093       FAIL: ir 1.00/1.11%, reset crossing,
                                                                                                    six-plane bench
                                                                                                    (First sign-off of the crossbar tile)
T5   0db5bed     sign-off run 3         +41.7      0      +10.1      774 edges   0      3,073       FAIL: coverage, record; ir 0.39/0.42%
T6   7e83eef     sign-off run 4         +41.7      0      +10.1      774 edges   0      3,073       OPEN: coverage, record
T7   5005f8d     sign-off run 5         +41.7      0      +10.1      774 edges   0      3,073       PASS (First sign-off runs of the
                                                                                                    routed top)
T8   29ac290     whole sign-off run,    +181       0      -25.3      n/a         0      3,093       FAIL: removal in shift on the reset
                 12 strap pairs                           removal                                   synchronizer's own pins
T9   b15aca8     whole sign-off run     +181       0      +9.9       n/a         0      3,093       PASS; ir 0.12/0.14% (Tile supply pins,
                                                                                                    M7 straps and the east bumps)
T10  4969043     release run            +181       0      +9.9       n/a         0      3,093       PASS, 27 checks (Release run)
T11  5f57d92     release 1.1 run        +181       0      +9.9       n/a         0      3,093       PASS, 27 checks (Release 1.1 run)
T12  be72b6e     release 1.2 run        +181       0      +9.9       n/a         0      3,093       PASS, 27 checks; ir 0.12/0.14% against
                                                                                                    0.3% (Release 1.2 run)
T13  30e67e1     routed, slack check    +164.4     0      +10.3      n/a         n/a    n/a         chains by clock leaf, delay cells for
                                                                                                    hold, 20 ps lane minimum: 19,802 cells,
                                                                                                    408 hold buffers (Release 1.3 run)
T14  9308f62     routed, slack and      +162.8     0      +10.5      n/a         n/a    n/a         HB4xp67 lane input buffers, lane minimum
                 power                                                                              0 ps: 316 hold buffers, 11.16 mW
T15  24719fe     release 1.3 run        +207.2     0      +11.3      n/a         0      n/a         PASS, 27 checks; 19,705 cells, 347 hold
                                                                                                    buffers, 11.16 mW (Release 1.3 run)
T16  3a889c6     release 1.4 run        +207.2     0      +11.3      n/a         0      n/a         PASS, 27 checks; unchanged from release
                                                                                                    1.3 (Release 1.4 run)
T17  1a1bcb3     release 1.5 run        +207.2     0      +11.3      n/a         0      n/a         PASS, 27 checks; unchanged from release
                                                                                                    1.3
                                                                                                    (Release 1.5 run)
T18  cd410fc     release 1.6 run        +207.2     0      +11.3      n/a         0      n/a         PASS, 27 checks; unchanged from release
                                                                                                    1.3 (Release 1.6 run)
===  ==========  =====================  =========  =====  =========  ==========  =====  ==========  ==========================================

2 Top (``xbar_core``)
=====================

The runs of the top are listed in order. Figures after the tree are the flow's own extraction, not sign-off's.

===  ==========  =====================  ===================  ==========  =====  =========  ===========  =====  =========================================
No.  Commit      Stage reached          WNS (ps)             TNS (ns)    Hold   Overflow   DRC          Area   Result and record
===  ==========  =====================  ===================  ==========  =====  =========  ===========  =====  =========================================
C1   ec4d050     trial synthesis,       +6 (scheduler)       0           n/a    n/a        n/a          5,467  40,892 cells, 36,000 planned and 54,000
                 three iterations                                                                              allowed. ITERATIONS = 2 is nearer the
                                                                                                               plan (a02f1b7)
C2   b129f51     trial synthesis,       +10                  0           n/a    n/a        n/a          4,905  35,392 cells with 2,165 clamps
                 two iterations
C3   870f0c9     placement              func -349,           func -9.0   n/a    82 tracks  n/a          n/a    scan ports given 470 ps in the flow
                                        flow -400,                                                             mode, func setup on scan_in, iso_req
                                        shift -3,235                                                           bounds (Top layout flow)
C4   fc4bd39     placement              func +27, flow +26,  0           n/a    n/a        n/a          n/a    constraints fixed, each with its reason
                                        shift +254
C5   16edbba     placement, final flow  func -167.3,         -0.37       +31.5  51 tracks  n/a          7,986  six parity paths through the clamps
                                        shift +212.6                     ideal                                 made worse by placement repair
C6   16edbba     clock tree             func +7.3,           0           -9.2   n/a        n/a          8,530  tile clock pins centred in their lane
                                        func_sw_off -3.7                                                       hold windows
C7   16edbba     routed, GDS            func +58.9,          0           -3.8   63 tracks  0 router     9,096  lane inputs miss hold, listed pending
                                        shift +243.8                     fast              violations          (Top layout flow)
C8   1803bb1     sign-off timing        func +56.1 (flat)    0           -13.7  63 tracks  n/a          9,096  hold on 813 lane inputs of u_tile2;
                                                                         slow                                  audit stopped after 75 minutes
C9   949e027     routed, lane delay     func -72.0,          -0.77       -11.9  88 tracks  0 router     n/a    lane windows wider, tile pins off by
                 cells                  shift +75.2                      fast              violations          up to 30 ps; hold buffers on setup paths
C10  73fd193     routed ECO, repair     func +41.3,          0           -1.8   n/a        0 router     n/a    lane hold +6.6 ps fast worst
                 without margins        shift +203.2                     slow              violations
C11  0d07c4f     routed ECO, partial    func +23.0,          0           -4.7   n/a        not run      9,255  OPEN slack, FAIL ir, rtl; 15 checks pass
                 sign-off               shift +160.1 (flow)              slow                                  (First sign-off runs of the routed top)
C12  904fd7f     reworked grid, hold    func +87.1,          0           +1.1   n/a        pass,        9,381  21 checks pass, ir open at 6.3 to 8.7%
                 and slew ECO, partial  shift +190.2 (flow)              slow              132 windows         (Top supply grid and routed hold ECO)
                 sign-off
C13  29ac290     tile pins, M7 straps,  func +85.4 (flow)    0           -11.5  152        0 router     n/a    ir 7.32/4.49/1.89% (VDD/VSS/VDD_SW),
                 routed ECO                                              fast   tracks     violations          scheduler column's east edge at 31 mV
                                                                                                               (Tile supply pins, M7 straps and the
                                                                                                               east bumps)
C14  257d613     east bump column,      func +84.0 (flow)    0           -25.0  166        0 router     n/a    ir 2.71/2.42/2.24%; pass-through second
                 scheduler bridges,                                      fast   tracks     violations          stage 101.9 ps from the mean; u_tile4
                 routed ECO                                                                                    lane inputs miss hold
C15  257d613     port clock feeds,      n/a                  n/a         n/a    global     n/a          n/a    FAIL: 4,717 hold buffers, 152% under
                 global route                                                   route                          u_tile7; feeds not kept
                                                                                failed
C16  4969043     release run            +67.2                0           +4.9   42 tracks  0 router,    9,501  23 checks pass; OPEN ir 2.71/2.41/2.24%;
                                                                         fast              DRC on 135          placement gives no verdict (tool);
                                                                                           windows             pass-through 136 ps from the mean
                                                                                                               (Release run)
C17  a79b29d     routed ECO, rows kept  func -39.5 (flow)    -0.64       -27.9  n/a        0 router,    n/a    legality check passes; detailed
                 under blockages                                         fast              drc pass            placement moves 40,861 cells, not kept
                                                                                                               (Rows under the supply bridges)
C18  8e6db43     tree, blockages        n/a                  n/a         n/a    n/a        n/a          n/a    FAIL: port clock step of the tree
                 during placement                                                                              stopped; not kept
C19  b986f13     routed ECO, rows put   func +56.3 (flow)    0           +7.1   n/a        0 router     9,501  placement passes (legal clean); layout
                 back after the hold                                     fast              violations          that of C16 (Rows under the supply
                 ECO                                                                                           bridges)
C20  18c0cf5     grid study on the      n/a                  n/a         n/a    n/a        n/a          n/a    no plan reaches 1.8%: model 2.66/2.41/
                 release database                                                                              2.23% against sign-off 2.71/2.41/2.24%;
                 (resistor model)                                                                              best M8 over the tiles 2.44/1.96/2.10%
                                                                                                               (Grid and bump study of the top's
                                                                                                               static drop)
C21  1bc476c     clock trunk, routed    func +51.6 (flow),   0           -9.7   56 tracks  0 router     n/a    FAIL sign-off hold: line nets read
                 ECO, sign-off slack    +37.7 (sign-off)                 slow              violations          without wires; every port group within
                                                                                                               40.7 ps (Clock trunk of the top)
C22  8d7dfad     line nets renamed,     func +55.7           0           +9.0   56 tracks  0 router     n/a    PASS slack in every mode and corner,
                 routed ECO, sign-off   (sign-off)                       fast              violations          placement passes, clock report passes
                 slack and placement                                                                           (Clock trunk of the top)
C23  685f43c     tile clock delay       func +76.7           0           +9.6   44 tracks  0 router     n/a    PASS slack and placement; port groups
                 cells in LVT, routed   (sign-off)                       fast              violations          within 33.4 ps, lanes out past the 30 ps
                 ECO, sign-off slack                                                                           goal at the slow corner (Clock trunk of
                 and placement                                                                                 the top)
C24  5f57d92     release 1.1 run        +76.7                0           +9.6   44 tracks  0 router,    9,377  24 checks pass; OPEN ir 2.44/2.59/2.24%;
                 (clean clone)                                           fast              DRC on 135          port groups within 33.4 ps; early run's
                                                                                           windows             tapped rows fail at 12.5% (Release 1.1
                                                                                                               run)
C25  d1337bb     routed ECO, one row    n/a                  n/a         n/a    n/a        n/a          n/a    placement passes in the whole run and the
                 piece a height                                                                                early run (tapped rows 0.749%); cells and
                 under the bridges                                                                             nets those of C24 (Rows under the supply
                                                                                                               bridges)
C26  6f866ca     make signoff, clean    +76.7                0           +9.6   44 tracks  0 router,    9,377  24 checks pass; OPEN ir 2.44/2.59/2.24%;
                 clone, one row piece                                     fast              DRC on 135          early run passes placement, sdc,
                 a height                                                                   windows             constrained and exceptions
C27  b911a0a     grid plan, M8 across   n/a                  n/a         n/a    n/a        n/a          n/a    model on release 1.1's layout: 1.60/1.91/
                 the core, model                                                                               1.94% with the release bumps, best of five
                                                                                                               maps (Grid and bump study of the top's
                                                                                                               static drop, section 5)
C28  d6daf0d     M8 across the core,    func +71.3 (flow)    0           n/a    150        2 shorts on  n/a    not kept: VDD rows over both switched
                 VDD rows over both                                             tracks     M9 at the           tiles; vias to removed VDD_SW straps
                 switched tiles,                                                           bridges             (Release 1.2 run, section 7)
                 routed
C29  d6daf0d     same, VDD rows over    func +75.0           0           +8.7   128        0 router     n/a    placement, electrical, slack pass; ir
                 u_tile6 only, routed   (sign-off)                       fast   tracks     violations          1.49/1.92/1.95% passes, fails only on its
                 ECO, sign-off subset                                                                          pending row (Release 1.2 run, section 7)
C30  be72b6e     release 1.2 run        +75.0                0           +8.7   128        0 router,    9,263  25 checks pass, none open; ir
                 (clean clone)                                           fast   tracks     DRC on 135          1.49/1.92/1.95%; early run passes;
                                                                                           windows             port groups within 39.6 ps (Release 1.2
                                                                                                               run)
C31  30e67e1     routed ECO, top        func +8.1 (flow)     0           +5.2   n/a        0 router     n/a    not kept: 2,817 hold buffers, 13,602
                 chains by clock leaf,                                                     violations          repeaters; lane input hold 5 to 21 ps
                 setup and hold                                                                                short with 20 ps of lane minimum
                 repaired apart                                                                                (Release 1.3 run, section 2)
C32  9308f62     same, chains within    func -23.7 (flow)    -0.05       -5.2   n/a        0 router     n/a    not kept: 2,664 hold buffers, 13,046
                 runs of 64 flops, Vt                                                      violations          repeaters, SLVT 5.6%
                 recovery
C33  9308f62     no top chain order,    func +6.4 (flow)     0           -7.0   n/a        0 router     n/a    not kept: 3,360 hold buffers; pass-
                 one repair                                                                violations          through outputs short of hold
C34  9308f62     chains within runs of  func -21.8 (flow)    -0.07       -6.2   n/a        0 router     n/a    not kept: 2,605 hold buffers, 13,632
                 64, one repair                                                            violations          repeaters
C35  9308f62     C33 with port hold     func +6.4 (flow)     0           +8.0   n/a        0 router     n/a    not kept: 3,644 hold buffers;
                 cells in the ECO                                                          violations          pass-through input at +6.4 ps
C36  9308f62     C34, runs of 16, port  func -33.9 (flow)    -0.15       +8.4   n/a        0 router     n/a    not kept: 3,292 hold buffers, 13,110
                 hold cells                                                                violations          repeaters
C37  9308f62     C35, ECO setup goal    func +29.7 (flow)    0           +9.1   n/a        0 router     n/a    not kept: 3,668 hold buffers, SLVT
                 60 ps                                                                     violations          5.1%
C38  9308f62     C37, delay cells free  func +66.4 (flow),   0           +7.8   n/a        0 router     n/a    kept: 4,280 hold buffers, SLVT 4.9%,
                 in every repair        +79.4 (sign-off)                 fast              violations          top's own power 35.5 mW (c36f06c)
C39  9308f62     C38 with HB3xp67 and   func +29.2 (flow)    0           +6.9   n/a        0 router     n/a    not kept: 4,069 hold buffers
                 HB4xp67 alone                                                             violations
C40  24719fe     release 1.3 run        +78.4                0           +9.6   135        0 router,    8,987  25 checks pass, none open; 124.5 mW,
                 (clean clone)                                           fast   tracks     DRC on 135          232,467 cells, 4,409 hold buffers at the
                                                                                           windows,            top; ir 1.45/1.72/1.73% (Release 1.3 run)
                                                                                           301 with
                                                                                           seeds
C41  c4c770f     token ECO, no patch    func +68.8 (flow)    0           +5.5   n/a        0 router     n/a    no cell changed (Release 1.4 run, section 3)
C42  c4c770f     token ECO, values-     func +59.6 (flow)    0           +5.1   n/a        0 router     n/a    not kept: not equivalent at
                 only joins                                                                violations          u_tile2.rv_load
C43  c4c770f     token ECO, rv_load     n/a                  n/a         n/a    n/a        153 router   n/a    not kept: 1,228 cone cells
                 registers copied                                                          violations
C44  c4c770f     token ECO, proved      func -15.8 (flow)    n/a         +5.1   304        0 router     n/a    not kept: routed repair stopped on the
                 joins, routed repair                                           tracks     violations          token cone
C45  e971fff     first set bit for the  func -457.8 (flow)   n/a         n/a    n/a        0 router     n/a    not kept: routed repair broke old
                 column                                                                    violations          pass-through and parity paths
C46  3a889c6     cones repaired on      func +62.4, sw_off   0           +5.1   257        0 router     9,251  kept: shift +437.6, equivalent
                 placement first        +54.7 (flow)                            tracks     violations
C47  3a889c6     release 1.4 run        +72.6                0           +9.6   257        0 router,    9,251  26 checks pass, none open; 125.55 mW,
                 (clean clone)                                           fast   tracks     DRC on 135          234,352 cells; ir 1.53/1.73/1.73%
                                                                                           windows             (Release 1.4 run)
C48  27b571f     error port ECO, names  n/a                  n/a         n/a    n/a        n/a          n/a    stopped: the scan bypass of 16 removed
                 with a prefix                                                                                 flops in a row had no placed neighbour
C49  27b571f     placement passes       n/a                  n/a         n/a    n/a        n/a          n/a    stopped: a bypass kept the output of the
                 until all are placed                                                                          removed flop ahead of it
C50  27b571f     bypass input moves     func +63.3 (flow),   0           +4.4   326        0 router     n/a    not kept: 82 flops on one leaf, delay
     (local)     with the flop ahead    shift -3,371.4                                                         cells in the clear synchronizers, 1,823
                                                                                                               added, 936 moved (Release 1.5 run)
C51  27b571f     leaves of nearby       func +62.1 (flow),   0           +1.2   353        0 router     n/a    not kept: equivalence rejected an
     (local)     registers, chains on   shift -3,371.4                                                         undriven scan buffer after a removed
                 one leaf, repair at                                                                           flop; 980 added, 107 moved
                 50 ps
C52  e8a32f0     every load of a        func +60.8 (flow),   0           +1.7   328        0 router     n/a    not kept: clock-pin slew 75.9 ps;
                 removed flop moves,    shift +436.8; sign-                                                    equivalent, crossings pass
                 shift bound on         off +73.4
                 ``ring_rst_n``
C53  ab27523     new leaf buffers,      func +56.7 (flow)    0           +4.2   333        0 router     n/a    not kept: buffers outside their flops'
     (local)     outside the region                                                                            region, 60 um off, slew 67.9 ps
C54  ab27523     leaf buffers in the    +58.2 sign-off,      0           +9.6   287        0 router     n/a    kept: equivalent, crossings and frozen
                 flops' region          flat +51.0                                                             pass, slew 33.4 ps
C55  1a1bcb3     release 1.5 run        +58.2                0           +9.6   287        0 router,    9,436  26 checks pass, none open; 126.43 mW,
                 (clean clone)                                           fast   tracks     DRC on 135          235,944 cells; ir 1.54/1.73/1.73%
                                                                                           windows             (Release 1.5 run)
C56  cd410fc     scan ECO, enables on   placed -1,376.3      n/a         n/a    n/a        n/a          n/a    stopped: 85 enables on the scan_en
     (local)     the scan_en port net   before the cone                                                        port's net, worst path scan_en to a
                                        repair                                                                 clock gate (Release 1.6 run)
C57  cd410fc     enables on the next    func +57.1 (flow),   0           +4.3   296        0 router     n/a    kept: equivalent, 40 chains and 27,193
     (local)     flop's scan_en leaf    flat +56.5                       flow                                  flops shift, 129 delay cells on 46
                                                                                                               scan inputs
C58  cd410fc     release 1.6 run        +54.6                0           +6.6   296        0 router,    9,565  26 checks pass, none open; 127.01 mW,
                 (clean clone)                                           fast   tracks     DRC on 135          236,799 cells; ir 1.56/1.73/1.73%
                                                                                           windows             (Release 1.6 run)
C59  ec5f369     release 1.6 rebuilt,   +54.6                0           +6.6   296        0 router,    9,565  SIGNOFF PASS, 30 checks, the four
                 whole run                                               fast   tracks     DRC on 135          audited ones among them; tile SIGNOFF
                                                                                           windows             PASS, 27 (Release 1.6 run, section 5)
===  ==========  =====================  ===================  ==========  =====  =========  ===========  =====  =========================================

3 Behaviour
===========

The runs that decided the architecture's open parameters are listed below.

=====================================  ==========================  ==============================================
Run                                    Figure                      Decision
=====================================  ==========================  ==============================================
Reference model, peak, two iterations  6,722 Gb/s from cycle 6000  two iterations meet the 6,615 Gb/s goal
Reference model, one pointer set       10.5 matches a cycle        two pointer sets (Design review, second review)
Bench test=workload (724f38e)          6,713 Gb/s                  goal met in the RTL
Bench test=starvation                  longest wait 340 cycles     starvation token kept, bound 4,416 cycles
Bench test=starvation (bd3ac56)        longest wait of any VOQ     bound restated as 3,465 cycles plus 150 a
                                       381 cycles, one column      wrap and one a stall, which the hand-out
                                       wrap at the ports           rule does not limit; checked for every VOQ
                                                                   (Starvation bound and the column wrap)
Bench test=token_release               released after 6 and 7      specification brought to the scheduler's
                                       held cycles                 release (Release of an empty starvation
                                                                   token holder)
Bench test=latency (4569d87)           10 cycles at three          report to route vector within the 11-cycle
                                       iterations, 11 with planes  limit at the planned iteration count
                                       6 and 7 off
Mutants of the core (c3d8f6b)          28 of 30 and 19 of 20       lone starved cells at a second column, with
                                       caught                      the survivors in Mutant survivors of the core
Token bench test=token_bound           (9, 0) held no token in     release 1.4's hand-out rule: no column wrap,
(release 1.3 and 1.4)                  6,000 cycles on release     stall moves the last position, no choice in
                                       1.3; token 3 cycles after   disabled cycles (Release 1.4 run)
                                       saturation on release 1.4
Bench test=starvation (release 1.4)    longest wait 386 cycles     bound 3,465 cycles with no unbounded term
                                       against 3,465
Token logic alone, holder granted in   (1, 5) passed over 222      new holder's row sampled at the hand-out
its first held cycle                   times in 20,000 cycles,     (257d613), rule stated in the specification
                                       token in cycle 70 after     and checked by test=token_order (Hand-out
                                       257d613                     order of the starvation token)
Mutants of the core (257d613)          28 of 30 and 19 of 20       survivors 6 and 101 caught by
                                       caught, 6 and 101 also by   test=token_order, which sign-off's mutants
                                       the token bench             check does not run (Mutant survivors of the
                                                                   core)
Power cycle, final netlists            1,822 cycles, no unknown,   planes 6 and 7 go down and up in the
                                       no cell lost                interface order with nothing lost (Power
                                                                   cycle of planes 6 and 7 on the final
                                                                   netlists)
=====================================  ==========================  ==============================================
