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

![Placed top: u_tile0 to u_tile3 mirrored, scheduler column, u_tile4 to u_tile7](runs/xbar_core_placed.png)

**Status: not signed off.** The tile has been through whole sign-off runs and
fails only the items listed in `signoff/pending`. The top is routed to a merged
GDS with no router violation, but still misses hold on the lane inputs and
has not been run through sign-off. The RTL is not frozen.

## Targets and results

Each figure names the run that gave it. Run records are in `runs/`.

| Target | Limit | Tile (`xbar_tile`) | Top (`xbar_core`) |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | WNS >= 0 | +41.7 ps, all modes, routed (tile sign-off run 3) | +58.9 ps func, +243.8 ps shift, routed, flow's extraction (16edbba) |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | +10.1 ps (tile sign-off run 3) | -3.8 ps fast, -29.6 ps slow on lane inputs, routed, flow's extraction (16edbba) |
| Peak throughput, all 16 ports | >= 6,615 Gb/s | | 6,713 Gb/s, bench run test=workload over cycles 8,439 to 12,438 (724f38e) |
| Lane in to lane out | <= 4 cycles | 2 cycles (all bench runs) | |
| Report to route vector in force | <= 11 cycles | | 8 cycles, 9 with planes 6 and 7 off (bench) |
| Pass-through | exactly 2 cycles | | 2 cycles, checked every cycle (bench) |
| Synthesized cells | <= 48,000 tile, <= 36,000 top's own logic | 14,388 | 32,762 plus 2,166 clamps |
| SLVT share of cells | <= 28% | 6.6% routed | 0.1% synthesized, 8.3% placed |
| Static IR drop at peak workload | <= 0.6% tile, <= 1.8% top (3% at 1.25x peak) | 0.39% VDD, 0.42% VSS (tile sign-off run 3) | not run |
| Outline | tile about 0.6:1 at 52%, top about 6:1 | 54.00 x 90.72 um (0.595:1), 51.3% at floorplan | 598.21 x 101.25 um (5.91:1) |
| Channels between tiles | <= 12 um | | 7.99 um |
| Routing layers | tile M1 to M5, top M1 to M7, M8 and M9 grid | M1 to M5, 0 router faults, 0 DRC markers | M1 to M7, 0 router violations; DRC and LVS not run (16edbba) |

The matcher runs two iterations. Trial synthesis at three gave the top's own
logic about 40,800 cells against its ceiling of 36,000, and two iterations
still meet the throughput goal (Specification, section on the scheduler).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lib/` (package and kit-cell wrappers), `tile/`, `sched/`, `core/` |
| `tb/` | self-checking top-level testbench and its twelve runs |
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

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
tile's layout flow through global placement with its gate on unconstrained
endpoints, unmatched constraints, illegal macros and open supplies, the
equivalence check of that placed netlist against the RTL, `signoff run
--early` on both levels, and the floorplan and scan target check.

Other targets:

| Target | Result |
|---|---|
| `make lint`, `make sim` | lint, and the twelve bench runs in both simulators |
| `make synth` | synthesis of both levels with cell counts by category |
| `make tile-final tile-views` | tile layout to GDS, LEF and timing views |
| `make core-place-report` | top layout through placement |
| `make gate-sims` | scan shift, four-state reset and power-cycle simulations on the netlists |
| `make signoff` | every level from a clean checkout, then `signoff run` on `xbar_tile` and `xbar_core` |

The build folder `build/` may be a link to a cache folder; a clean checkout
rebuilds every result from the committed files.
