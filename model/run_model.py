#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# run_model.py
# Named workloads of the reference model
# ------------------------------------------------------------------------------

import argparse
import sys
import time

import numpy as np

from xbar_model import (ALL_PLANES, BEATS, PORTS, Config, Pins, PermutationTraffic,
                        Scripted, System, TopUp, gigabits_per_second, plane_on)

FULL_RATE_GBPS = gigabits_per_second(PORTS, 1)
GOAL_GBPS      = 6615.0
SIX_PLANES     = 0x3F


def six_plane_pins():
    return Pins(sw_rst_n=False, iso_req=True, plane_mask=SIX_PLANES)


def check_scoreboard(system):
    scoreboard = system.scoreboard
    if scoreboard.errors or scoreboard.damaged or scoreboard.gaps:
        print(f"  scoreboard: {len(scoreboard.errors)} errors, {scoreboard.damaged} damaged, "
              f"{scoreboard.gaps} missing")
        for line in scoreboard.errors[:5]:
            print(f"    {line}")
        return False
    return True


# ==============================================================================
# Throughput
# ==============================================================================

def throughput(options, pins, capacity):
    rng = np.random.default_rng(options.seed)
    config = Config(options.iterations, options.pointer_sets, not options.no_token)
    system = System(config, [PermutationTraffic(options.load, rng)], options.seed, pins=pins)
    system.run(options.warmup)

    print(f"  offered load {options.load:.2f} cells per port per cycle, "
          f"{options.warmup} cycles of warm-up")
    print(f"  {'cycles':>13}  {'cells/cycle':>11}  {'Gb/s':>8}  {'reported/port':>13}")
    first = system.cycle
    window = options.cycles // 4
    for _ in range(4):
        start = system.cycle
        system.run(window)
        cells = system.scoreboard.delivered_between(start, system.cycle - 1)
        reported = system.links.reported.sum(axis=1).mean()
        print(f"  {start:>6}-{system.cycle - 1:<6}  {cells / window:>11.3f}  "
              f"{gigabits_per_second(cells, window):>8.1f}  {reported:>13.1f}")

    cells = system.scoreboard.delivered_between(first, system.cycle - 1)
    cycles = system.cycle - first
    rate = gigabits_per_second(cells, cycles)
    print(f"  throughput {rate:.1f} Gb/s over {cycles} cycles, "
          f"{100.0 * rate / capacity:.1f}% of {capacity:.1f} Gb/s")
    return check_scoreboard(system), rate


def peak(options):
    passed, rate = throughput(options, Pins(), FULL_RATE_GBPS)
    print(f"  goal {GOAL_GBPS:.0f} Gb/s: {'met' if rate >= GOAL_GBPS else 'MISSED'}")
    return passed and rate >= GOAL_GBPS


def six_plane(options):
    capacity = FULL_RATE_GBPS * 6 / 8
    goal = GOAL_GBPS * 6 / 8
    passed, rate = throughput(options, six_plane_pins(), capacity)
    print(f"  goal {goal:.0f} Gb/s (six eighths of {GOAL_GBPS:.0f}): "
          f"{'met' if rate >= goal else 'MISSED'}")
    return passed and rate >= goal


# ==============================================================================
# Saturated start
# ==============================================================================

def saturated_start(options):
    every_queue = [(source, dest) for source in range(PORTS) for dest in range(PORTS)]
    fill_cycles = PORTS * 63 + 64
    settled = {}
    print(f"  {'pointer sets':>12}  {'first 32 matchings':<66}  {'settled':>7}")
    for sets in (1, 2):
        config = Config(options.iterations, sets, not options.no_token)
        system = System(config, [TopUp(every_queue)], options.seed, pins=Pins(plane_mask=0))
        system.run(fill_cycles)
        if system.scheduler.count.min() != 63:
            print(f"  VOQ counters not full after {fill_cycles} cycles")
            return False

        system.pins.plane_mask = ALL_PLANES
        start = system.cycle
        system.run(options.settle)
        matches = system.matches[start:]
        first = next(index for index, value in enumerate(matches) if value)
        matches = matches[first:]
        tail = matches[len(matches) // 2:]
        settled[sets] = sum(tail) / len(tail)
        ramp = " ".join(str(value) for value in matches[:32])
        print(f"  {sets:>12}  {ramp:<66}  {settled[sets]:>7.2f}")
        if not check_scoreboard(system):
            return False
    print(f"  settled over the second half of {options.settle} cycles, matches per cycle")
    return True


# ==============================================================================
# Starvation
# ==============================================================================

def starvation(options):
    trip = 2 * options.iterations + 1
    deep = [(source, 0) for source in range(trip)]
    print(f"  inputs 0 to {trip - 1} keep VOQ (i,0) full, input {trip} reports one cell for output 0")
    print(f"  {'token':>5}  {'report cycle':>12}  {'wait (cycles)':>13}")
    worst = {}
    for token in (False, True):
        config = Config(options.iterations, options.pointer_sets, token)
        waits = []
        for phase in range(trip):
            arrival = options.warmup // 4 + phase
            system = System(config, [TopUp(deep), Scripted([(arrival, trip, 0)])], options.seed)
            system.run(arrival + 1)
            scoreboard = system.scoreboard
            cell = scoreboard.source.index(trip)
            while scoreboard.grant[cell] is None and system.cycle < arrival + options.patience:
                system.run(BEATS)
            report = scoreboard.report[cell]
            grant = scoreboard.grant[cell]
            wait = None if grant is None else grant - report
            waits.append(wait)
            shown = f"{wait}" if wait is not None else f"none in {options.patience}"
            print(f"  {'on' if token else 'off':>5}  {report:>12}  {shown:>13}")
        worst[token] = None if None in waits else max(waits)
    bound = 64 * trip + 256 * 16
    print(f"  longest wait with the token: {worst[True]} cycles (bound {bound})")
    return worst[True] is not None and worst[True] <= bound


# ==============================================================================
# Report-to-route latency
# ==============================================================================

def latency(options):
    passed = True
    spacing = 41
    print(f"  {'planes':>6}  {'report':>6}  {'grant':>5}  {'plane':>5}  {'rv_swap':>7}  "
          f"{'in force':>8}  {'beat 0 out':>10}  {'latency':>7}")
    for label, pins, limit in (("8", Pins(), 10), ("6", six_plane_pins(), 11)):
        arrivals = [(100 + spacing * index, index % PORTS, (3 * index + 1) % PORTS)
                    for index in range(BEATS)]
        config = Config(options.iterations, options.pointer_sets, not options.no_token)
        system = System(config, [Scripted(arrivals)], options.seed, pins=pins)
        system.run(100 + spacing * BEATS + 40)
        scoreboard = system.scoreboard
        worst = 0
        for cell in range(len(scoreboard.source)):
            report = scoreboard.report[cell]
            in_force = scoreboard.route[cell]
            if in_force is None:
                print(f"  cell {cell} not delivered")
                return False
            worst = max(worst, in_force - report)
            print(f"  {label:>6}  {report:>6}  {scoreboard.grant[cell]:>5}  "
                  f"{scoreboard.plane[cell]:>5}  {in_force - 1:>7}  {in_force:>8}  "
                  f"{in_force + 1:>10}  {in_force - report:>7}")
        print(f"  {label} planes: longest report to vector in force {worst} cycles "
              f"(expected {limit + 2 * (options.iterations - 3)})")
        passed &= worst == limit + 2 * (options.iterations - 3) and check_scoreboard(system)
    return passed


# ==============================================================================
# Power-down order
# ==============================================================================

def lost_on_switched_planes(system):
    scoreboard = system.scoreboard
    return sum(1 for cell in range(len(scoreboard.source))
               if scoreboard.plane[cell] in (6, 7) and scoreboard.route[cell] is None)


def isolation(options):
    config = Config(options.iterations, options.pointer_sets, not options.no_token)
    print(f"  {'sequence':<28}  {'CANCELLED':>9}  {'ISOLATION_LOSSES':>16}  {'cells lost':>10}")

    # mask, drain, isolate, reset
    rng = np.random.default_rng(options.seed)
    system = System(config, [PermutationTraffic(1.0, rng)], options.seed)
    system.run(options.warmup // 4)
    system.pins.plane_mask = SIX_PLANES
    while not system.scheduler.sw_drained or plane_on(system.scheduler.plane_enabled, 6):
        system.run(1)
    system.pins.iso_req = True
    system.run(16)
    system.pins.sw_rst_n = False
    system.run(80)
    errors = system.core.errors
    ordered_lost = lost_on_switched_planes(system)
    print(f"  {'mask, drain, iso_req':<28}  {errors.cancelled:>9}  "
          f"{errors.isolation_losses:>16}  {ordered_lost:>10}")
    passed = ordered_lost == 0 and errors.isolation_losses == 0

    # iso_req while the planes are still enabled
    undercounts = 0
    for phase in range(BEATS):
        rng = np.random.default_rng(options.seed)
        system = System(config, [PermutationTraffic(1.0, rng)], options.seed)
        system.run(options.warmup // 4 + phase)
        system.pins.iso_req = True
        system.run(40)
        errors = system.core.errors
        lost = lost_on_switched_planes(system)
        undercounts += lost != errors.isolation_losses
        label = f"iso_req first, phase {phase}"
        print(f"  {label:<28}  {errors.cancelled:>9}  {errors.isolation_losses:>16}  {lost:>10}")
    print(f"  {undercounts} of {BEATS} phases lose cells that ISOLATION_LOSSES does not count")
    return passed and undercounts == 0


# ==============================================================================
# Command line
# ==============================================================================

WORKLOADS = {
    "peak":            peak,
    "six-plane":       six_plane,
    "saturated-start": saturated_start,
    "starvation":      starvation,
    "latency":         latency,
    "isolation":       isolation,
}


def main():
    parser = argparse.ArgumentParser(description="Run workloads on the reference model.")
    parser.add_argument("workloads", nargs="*", metavar="WORKLOAD",
                        help=f"any of {', '.join(WORKLOADS)} (default all)")
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--pointer-sets", type=int, default=2, choices=(1, 2))
    parser.add_argument("--no-token", action="store_true")
    parser.add_argument("--load", type=float, default=1.25)
    parser.add_argument("--warmup", type=int, default=6000)
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--settle", type=int, default=600)
    parser.add_argument("--patience", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=7)
    options = parser.parse_args()
    unknown = [name for name in options.workloads if name not in WORKLOADS]
    if unknown:
        parser.error(f"unknown workload {', '.join(unknown)}")
    options.workloads = options.workloads or list(WORKLOADS)

    failed = []
    for name in options.workloads:
        print(f"{name}")
        start = time.monotonic()
        passed = WORKLOADS[name](options)
        print(f"  {'pass' if passed else 'FAIL'}, {time.monotonic() - start:.1f} s\n")
        if not passed:
            failed.append(name)
    if failed:
        print(f"failed: {', '.join(failed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
