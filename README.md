# Inconnu-XBAR switching core

Inconnu-XBAR is the switching core of a core-router fabric chip. Sixteen ports
reach it over eight crossbar planes, each a bufferless 16x16 tile that carries
one 64-bit beat per port per cycle, and a central scheduler matches ingress to
egress ports once per cycle with a pipelined request-grant-accept matcher. The
core moves one 64-byte cell per port per cycle at 850 MHz (6.96 Tb/s). Planes
6 and 7 sit on the switched rail VDD_SW and are clamped to zero when the board
turns that rail off. The design is laid out in ASAP7 as a row of eight
hardened tiles (`xbar_tile`) with the scheduler column in the middle
(`xbar_core`).

![Routed top of release 1.6: u_tile0 to u_tile3 mirrored, scheduler column with the token, error port and scan ECOs, u_tile4 to u_tile7, with M8 across the core](runs/xbar_core_release_1_6.png)

**Status: signed off. A whole run of each level on release 1.6's databases
ends in SIGNOFF PASS: the tile with 27 checks, the top with 30.** Release 1.6 (run record Release 1.6 run) was
built by `make signoff` from a clean clone at cd410fc. It keeps release
1.5's tiles and routed top and lays into that top a third ECO, which puts
on the scan chains the 85 flops that the ECOs of releases 1.4 and 1.5 had
left off them, so that scan is full again: every flop but the reset
synchronizers' is a scan flop on a chain of its own clock domain
(Specification, sections Test and Scan ECO). The scan shift simulation
shifts 27,193 flops through the 40 chains, and now fails on any functional
flop that is on no chain, as it does on release 1.5's netlist (85 flops).
The ECO netlist is proved equal to release 1.5's RTL. The tile's whole
sign-off run ends in SIGNOFF PASS, with setup +207.2 ps and hold +11.3 ps.
Release 1.6's configuration (`signoff/xbar_core_eco16.toml`, release 1.5's
routed top frozen apart from the ECO's cells) passes all 26 checks that it runs and leaves none open: frozen, crossings, slack in every mode and corner (setup +54.6 ps, hold +6.6 ps), electrical rules, power (127.01 mW), static IR drop (1.56% on VDD, 1.73% on VSS and VDD_SW against 2.1%), LVS, DRC, the bench, coverage, mutants and the pairing with the RTL among them. Flat timing passes
(setup +56.5 ps, hold +7.3 ps), as do the scan, reset and
power-cycle simulations, the port clock report and the early run on the
final DEF. The clocks, sdc, constrained and exceptions checks need the
sign-off timer's audit from each of the top's ports, about 4.5 hours with
`-j 10`, and were left out of the release run. They ran in a whole run of
both levels, every check, on a rebuild of the release's databases from
committed files at ec5f369, whose flow, constraints and configurations are
cd410fc's (run record Release 1.6 run, section 5). Its slack in every mode
and corner, and the doc tables drawn from its DEFs, equal the release
run's. The tile ends in SIGNOFF PASS with 27 checks and the top in SIGNOFF
PASS with 30, the four audited checks among them (port skew 37.0 ps on
`clk` against 58.8 ps, 17 exceptions over 8,054 endpoints, 98,079 timed
endpoints). `signoff/pending` is empty.

**RTL freeze** is declared at commit 627d4db. One change has been made since,
on a failing test: 257d613 samples the new starvation token holder's row at
the hand-out, where the token logic could pass over a starved VOQ (run record
Hand-out order of the starvation token). Releases 1.4 and 1.5 change the
design as functional ECOs whose patches stand in `eco/` and `eco/r15/`: the
token's hand-out rule on the failing bound of run record Starvation bound and
the column wrap, and the error port clear on the failing bench runs of run
record Release 1.5 run. Release 1.6 changes only the layout. The RTL of
release 1.3 is unchanged.

## Targets and results

Each figure names the run that gave it. Run records are in `runs/`. The
final databases are those of release 1.6 (`make signoff` at cd410fc,
record Release 1.6 run): release 1.3's tile, and release 1.3's top with the
token ECO of release 1.4, the error port ECO of release 1.5 and the scan ECO
of release 1.6.

| Target | Limit | Tile (`xbar_tile`) | Top (`xbar_core`) |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | WNS >= 0 | +207.2 ps, all modes (sign-off) | +54.6 ps func and func_sw_off, +181.9 ps shift (sign-off); flat timing with the tiles' netlists +56.5 ps func and func_sw_off, +170.7 ps shift |
| Hold, every corner, 8 ps uncertainty | WNS >= 0 | +11.3 ps (sign-off) | +6.6 ps fast, +12.8 ps slow, +13.9 ps typical in every mode (sign-off); flat +12.1 ps slow, +7.3 ps fast |
| Peak throughput, all 16 ports | >= 6,615 Gb/s | | 6,708 Gb/s, sign-off's bench run (cycles 9,924 to 14,628 ns) |
| Lane in to lane out | <= 4 cycles | 2 cycles (all bench runs) | |
| Report to route vector in force | <= 11 cycles (three iterations) | | 8 cycles, 9 with planes 6 and 7 off (bench); 10 and 11 at three iterations (bench run test=latency in `make latency-three`) |
| Pass-through | exactly 2 cycles | | 2 cycles, checked every cycle (bench) |
| Synthesized cells | at most 1.5 times the plan (size check) | 14,455 (14,388 in release 1.2; the tile's flow constraints now hold test_mode low) | 33,507 plus 2,159 clamps (release 1.5's sources; 33,289 plus 2,156 in release 1.3) |
| SLVT share of cells | <= 28% | 0.0% routed | 5.0% of the top's own 74,835 cells, 1.6% of all 232,467 with the tiles (release 1.3) |
| Static IR drop at peak workload | <= 0.3% tile, <= 2.1% top (3% at 1.25x peak) | 0.15% VDD, 0.16% VSS (sign-off) | passes: VDD 1.56%, VSS 1.73%, VDD_SW 1.73% (sign-off, release 1.6) (1.54%, 1.73%, 1.73% in release 1.5); both levels summed 1.71%, 1.89%, 1.89%, and 2.14%, 2.36%, 2.36% at 1.25 times the workload's power against 3% |
| Clock arrival at port registers | within 58.8 ps of the mean (5% of the period, 30 ps as a goal) | 10.3 ps (`make clock-report`) | passes in func, func_sw_off and shift: scan out 34.3 ps and scan in 32.0 ps slow, past the goal; every other group within 30.0 ps at every corner (`make clock-report`, release 1.6) |
| Outline | tile about 0.6:1 at 52%, top about 6:1, die area goals | 54.00 x 90.72 um (0.595:1), 4,898.9 um2 of 5,000, 51.2% at floorplan | 602.69 x 101.25 um (5.95:1), 61,023 um2 of 62,000 |
| Channels between tiles | <= 12 um | | 7.99 um |
| Routing layers | tile M1 to M5, top M1 to M7, M7 to M9 grid | M1 to M5, 0 router faults, 0 DRC markers | M1 to M7, M7 straps over the tiles and over the rows, 0 router violations, routing and LVS pass, DRC passes on the 135 of 671 windows that the deck drew (release 1.6); global route overflow 135 tracks in release 1.3's flow, and in one scratch reroute of every net 104 tracks in release 1.3, 257 in release 1.4, 287 in release 1.5 and 296 in release 1.6; DRC passed on 301 distinct windows over five draws in release 1.3 |
| Full scan | every functional flop a scan flop on a chain of its clock domain, but the reset synchronizers' | 4 chains of 616 or 617, 2,465 scan flops | 40 chains, 27,193 flops shifted, none off a chain; 7 `clk` chains of 965 to 1,003 flops and a `ring_clk` chain of 638 (`make gate-scan-core`, release 1.6) |
| Power cycle of planes 6 and 7, four states on the final netlists | no unknown output or always-on flop, no matching to a disabled plane, no cell lost | | pass: 1,822 cycles, 7,154 nets forced unknown, 8,880 output bits and 22,210 always-on flops checked every cycle (`runs/xbar_core_power_cycle.rst`) |

The power and area goals of release 1.3 are set against release 1.2's
figures (Specification, section Power and area; run record Release 1.3 run,
section 3).

| Goal | Release 1.2 | Release 1.3 | Goal |
|---|---|---|---|
| Hold buffers, each tile | 3,050 | 347 | at most 1,525, met |
| Hold buffers, top | 5,624 | 4,409 | at most 2,800, missed: the pass-through and request ports' hold and setup share one window across the corners |
| Cells, block | 257,712 | 232,467 | at most 240,000, met |
| Power at the workload (sign-off) | 137.42 mW (tile 12.54 mW) | 124.50 mW (tile 11.16 mW, top's own 35.25 mW) | at most 130.5 mW, met |
| SLVT share of the top's own cells | 11.8% | 5.0% | at most 7%, met |
| Setup WNS at SS | tile +181 ps, top +75.0 ps | tile +207.2 ps, top +78.4 ps | at least +100 ps and +50 ps, met |
| Hold WNS, sign-off and flat | +8.7 ps, flat +4.8 ps | +9.6 ps, flat +7.7 ps | at least 0, met |

The matcher runs two iterations. In trial synthesis two was the count whose
size came nearest the planned 36,000 cells of the top's own logic (about
35,400, against about 40,900 at three), and two iterations still meet the
throughput goal. Both counts lie within sign-off's size check, which allows
1.5 times the planned size. The 11-cycle latency limit is stated for three
iterations and is measured there by the bench run test=latency
(Specification, sections 2.1 and 4.1).

The plan's size estimates are corrected to the measured sizes below, from
synthesis and from the final layout of release 1.3. At the top, the scheduler
alone is larger than the estimate, and port buffers, repeaters, hold buffers
and the clock tree account for most of the rest (Specification, section
11.2, by category).

| Level | Estimate | Synthesized | Placed |
|---|---|---|---|
| Tile, each | 24,000 | 14,455 | 19,705 |
| Top's own logic | 18,000 | 35,437 with the clamps | 74,835 |
| Block | about 210,000 | | 232,467 |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lib/` (package and kit-cell wrappers), `tile/`, `sched/`, `core/` |
| `tb/` | self-checking top-level testbench and its twelve runs |
| `eco/` | patches of the RTL, testbench and model for the functional ECOs of release 1.4 (`eco/`) and release 1.5 (`eco/r15/`) |
| `model/` | reference model of the scheduler and tiles |
| `doc/` | specification, interface, integration notes, design review |
| `constraints/` | SDC of both levels, every mode |
| `flow/` | tile layout flow; `flow/core/` top layout flow; `upf/` power intent |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset, power cycle, cell categories) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `runs/` | run table and run records |

## Building and testing

The installed tools, their versions and the step that each runs are listed in `tools/` (Tools, sections 1 and 2). Sign-off is the
machine's `signoff` command, which the project needs and configures in
`signoff/`; the project writes no check of its own that `signoff` makes. The
PDK is ASAP7 from `$PDK_ROOT` and the layout flow is OpenROAD-flow-scripts
from `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels and on release 1.6's configuration with release 1.5's patched sources, the
token bench on release 1.4's patched copy, the tile's layout flow through global placement with its gate on
unconstrained endpoints, unmatched constraints, illegal macros and open
supplies, the equivalence check of that placed netlist against the RTL,
`signoff run --early` on both levels, the floorplan and scan target check,
the bench's latency run on a copy of the RTL with three matching iterations
(`make latency-three`), and then the tile to its views and the top through
its placement gate.

Other targets:

| Target | Result |
|---|---|
| `make lint`, `make sim` | lint, and the twelve bench runs and the token release run in both simulators |
| `make synth` | synthesis of both levels with cell counts by category |
| `make tile-final tile-views` | tile layout to GDS, LEF and timing views |
| `make core-place-report` | top layout through placement |
| `make core-final core-eco` | top layout to GDS, then the routed ECO stage, with its last hold and slew repair, which is release 1.3's top |
| `make eco-src`, `make sim-eco` | the patched copy of the sources for the token ECO (`eco/`), and its bench and token bench runs in both simulators |
| `make core-feco`, `make eq-core-feco` | the token ECO laid into release 1.3's routed top (flow variant `feco`, release 1.4's top, top layout flow section 12), and its equivalence with the patched RTL |
| `make frozen-except` | the ECO configuration's frozen exceptions, written from the stage's cell tables |
| `make flat-timing clock-report` | flat timing of both levels in every mode at the slow and fast corners, and clock insertion and skew at the port registers with clock-pin slew at the slow, fast and typical corners, which fails where sign-off's clocks bounds are missed |
| `make gate-sims` | scan shift, four-state reset and power-cycle simulations on the netlists |
| `make gate-faults` | the same simulations on the faults that each must find, among them a clamp made a buffer and `iso_req` raised before the drain |
| `make eq-core` | equivalence of the top's final netlist with its RTL, the tiles compared at their pins |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, UPF and IR maps of both levels from the final databases, in `build/handoff/` with a manifest (Integration Notes, section 2) |
| `make doc-tables` | the pin, supply and bump tables that the integration notes include, written into `doc/` from the final DEFs and the bump plan; `make handoff` fails while they differ |
| `make own-checks` | the top's equivalence, gate-level simulations, flat timing and port clocks on the final netlists |
| `make own-checks-eco` | the top's scan, reset and power-cycle simulations, flat timing and port clocks on the functional ECO's routed top (flow variant `feco`) with release 1.3's tiles, and the reset simulation on its synthesized netlist, all in `build/eco/`. Flat timing reads the top's extraction from the ECO's sign-off run (`build/signoff/xbar_core_eco`) where it is newer than the database. `ECO_CORE_VARIANT=eco` runs the same checks on release 1.3's top |
| `make early-feco` | the early run of the ECO's sign-off configuration on the final DEF of variant `feco`, in `build/signoff-early-final-core-eco/` |
| `make eco15-src`, `make sim-eco15` | release 1.5's copy of the sources (release 1.4's patches, then `eco/r15/`), and its bench runs in both simulators |
| `make core-feco15`, `make eq-core-feco15` | the error port ECO laid into release 1.4's routed top (flow variant `feco15`, release 1.5's top), and its equivalence with release 1.5's RTL |
| `make frozen-except15` | release 1.5's frozen exceptions, written from the stage's cell tables |
| `make own-checks-eco15`, `make early-feco15` | the own checks and the early run of `make own-checks-eco` and `make early-feco` on variant `feco15`, in `build/eco15/` and `build/signoff-early-final-core-eco15/` |
| `make core-feco16`, `make eq-core-feco16` | the scan ECO laid into release 1.5's routed top (flow variant `feco16`, release 1.6's top, top layout flow section 12), and its equivalence with release 1.5's RTL |
| `make frozen-except16` | release 1.6's frozen exceptions, written from the stage's cell tables |
| `make own-checks-eco16`, `make early-feco16` | the same own checks and early run on variant `feco16`, in `build/eco16/` and `build/signoff-early-final-core-eco16/` |
| `make signoff` | release 1.6 from a clean checkout: both levels, the ECOs of releases 1.4, 1.5 and 1.6 on the routed top, the equivalence and the project's own checks on release 1.6's netlist, the tile's whole `signoff run`, release 1.6's configuration (`signoff/xbar_core_eco16.toml`) whole or on the checks in `SIGNOFF_CORE_CHECKS`, and its early run on the final database; every step runs, and the target fails if one did. `make signoff-1-5` is release 1.5's target, which ran as `make signoff` at 1a1bcb3, `make signoff-1-4` release 1.4's (3a889c6), and `make signoff-1-3` release 1.3's |
| `make grid-plan` | the model of the top's static drop (run record Grid and bump study of the top's static drop, section 5) for the floorplan's grid put into the last sign-off run's layout, for each bump map of the plan, in `build/grid_plan/table.txt` |
| `make ir-maps` | maps of the static drop of every supply net of both levels in `build/ir_maps/`, drawn from the node voltages of the ir check; a level's run with that check is made first where it is missing or older than the level's database, and `make ir-runs` makes both again |

The maps need matplotlib, which `make ir-maps` installs from PyPI into its
own virtual environment, `build/plot_venv/`. Nothing else in the build, and
nothing in CI, uses it.

The build folder `build/` may be a link to a cache folder; a clean checkout
rebuilds every result from the committed files.

## Release

Releases are named by their commit, since tags need not reach a copy of the
repository.

| Release | Commit | Databases | Verdicts |
|---|---|---|---|
| 1.0 | be6680c | release run, `make signoff` at 4969043 (run record Release run) | tile SIGNOFF PASS; top SIGNOFF FAIL for the items in `signoff/pending` |
| 1.1 | 7ebd4f8 | `make signoff` at 5f57d92 from a clean clone (run record Release 1.1 run) | tile SIGNOFF PASS; top SIGNOFF PARTIAL with its drop open; early run on the final DEF SIGNOFF FAIL on tapped rows |
| 1.2 | 0184361 | `make signoff` at be72b6e from a clean clone (run record Release 1.2 run) | tile SIGNOFF PASS; top SIGNOFF PARTIAL, 25 checks pass, none open, four not run; early run on the final DEF passes its five checks |
| 1.3 | 3d53d04 | `make signoff` at 24719fe from a clean clone (run record Release 1.3 run) | tile SIGNOFF PASS; top SIGNOFF PARTIAL, 25 checks pass, none open, four not run; early run on the final DEF passes its five checks; top's drc alone passes with four more seeds |
| 1.4 | abb6d13 | `make signoff` at 3a889c6 from a clean clone (run record Release 1.4 run) | tile SIGNOFF PASS; top's ECO configuration SIGNOFF PARTIAL, 26 checks pass, none open, four not run; early run on the final DEF passes its five checks |
| 1.5 | 57801fe | `make signoff` at 1a1bcb3 from a clean clone (run record Release 1.5 run) | tile SIGNOFF PASS; top's release 1.5 configuration SIGNOFF PARTIAL, 26 checks pass, none open, four not run; early run on the final DEF passes its five checks |
| 1.6 | 490f7f2 | `make signoff` at cd410fc from a clean clone (run record Release 1.6 run) | tile SIGNOFF PASS; top's release 1.6 configuration SIGNOFF PARTIAL, 26 checks pass, none open, four not run; early run on the final DEF passes its five checks; a whole run of both levels on a rebuild at ec5f369: SIGNOFF PASS, tile 27 checks, top 30 |

`make handoff` builds the views for chip integration from a release's
databases (Integration Notes, section 2).

The starvation token's hand-out rule differs by release. Releases 1.0 to 1.3
wrap the column search within the row, keep the last position after a stall
and choose in disabled cycles, so their bound in cycles has terms for wraps,
stalls and same-port hand-outs that nothing limits. Release 1.4 stops the
search at column 15, moves the last position past its row on a stall and
skips a cycle, chooses only in enabled cycles and never from an empty view,
and its bound has no such term (3,465 cycles at two iterations with all
planes on). Release 1.4 is release 1.3 with that change laid into its routed
top as a functional ECO (`make core-feco`): 2,653 cells added, 768 removed,
2,017 resized and 1,006 moved, against 627 cells in the patch's synthesized
cones, with the tiles and the clock tree untouched apart from the leaf of its
two new flops. `make signoff-1-3` still signs off release 1.3's top.

The clear of ERROR_PORTS and the parity pulses of planes 6 and 7 also
differ by release. Releases 1.0 to 1.4 apply a clear at the next refresh's
capture, up to about 34 cycles of `clk` after the write, so a parity error
in between is erased, and a core or ring reset can carry a clear to later
errors. They also sample the clamped parity pulses of planes 6 and 7 with no
synchronizer, and their configurations list that crossing as a known miss
(scheme other). Release 1.5 clears by a synchronized toggle for each port and
synchronizes those pulses, laid into release 1.4's routed top as a second
functional ECO (`make core-feco15`): 2,085 cells added, 493 removed, 87 resized and 680 moved, against 268 cells in the
patch's synthesized cones, with seven new clock leaf buffers for its 83 new
flops and the tiles untouched. `make signoff-1-4` still signs off release
1.4's top; its ECO configuration and patches are no longer part of CI, and
ran last as `make signoff` at 3a889c6.

Scan differs by release too. The new flops of releases 1.4 (2) and 1.5 (83)
are plain flops on no chain. Release 1.6 swaps them for scan flops in place
and stitches each in front of the nearest chained scan flop of its clock
domain, as a third ECO on release 1.5's routed top (`make core-feco16`): 855
cells added, none removed, 361 resized (the 85 flops among them) and 870
moved, with 129 delay cells on the new scan hops and no tile or clock tree
cell changed. `make signoff-1-5` still signs off release 1.5's top; its
configuration is no longer part of CI, and ran last as `make signoff` at
1a1bcb3.

Release 1.3 reorders the tile's scan chains by clock leaf, repairs hold
with the kit's delay cells at both levels, gives the tile's lane inputs a
delay cell as their port buffer, recovers power in the tile and threshold
flavour at the top, and keeps the sign-off margins (run record Release 1.3
run). Release 1.2 lays the top's grid with M8 across the whole core and the lane
pins off the M7 straps' tracks (Specification, section Power grid and IR
drop), and its hand-off was rebuilt from the run's databases. After release
1.1, the flow had put back one row piece a height under the M8 bridges of
that grid (run record Rows under the supply bridges, run table C25 and C26);
the present grid takes no rows out.
