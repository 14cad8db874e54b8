#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan shift simulation through every chain
# ==============================================================================

import argparse
import fnmatch
import json
import sys
from pathlib import Path

import numpy as np

from bench import (BENCH_TOP, declarations, fail, force_lines, instantiation, load, simulation_status, snapshot,
                   write_lists)
from netlist import Connectivity, NetlistError, is_flop, is_scan_flop, trace_chains

TOOL = "scan_shift"

# Stimulus segments, in shift cycles
PAIRS = 32
WALK_GAP = 8
RANDOM = 64


def trace(modules, top, cells, through, unscanned=()):
    """Chains of the top, with those of every block instance traced first."""
    block_chains = {}
    for master in sorted({instance.master for instance in top.instances if instance.master in modules}):
        block = modules[master]
        chains = trace_chains(Connectivity(block, modules, cells))
        unchained(block, chains, unscanned)
        block_chains[master] = {chain.scan_in: chain for chain in chains}
    chains = trace_chains(Connectivity(top, modules, cells), through=through, block_chains=block_chains)
    return sorted(chains, key=lambda chain: chain.index)


def unchained(module, chains, unscanned=()):
    """Fails on a flop of MODULE that no chain holds. Only flops that match
    a pattern of UNSCANNED (the reset synchronizers) may be plain flops."""
    on_chain = {name for chain in chains for name in chain.flops}
    off_chain = sorted(instance.name for instance in module.instances
                       if is_scan_flop(instance.master) and instance.name not in on_chain)
    if off_chain:
        raise NetlistError(f"{module.name}: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    plain = sorted(instance.name for instance in module.instances
                   if is_flop(instance.master) and not is_scan_flop(instance.master)
                   and not any(fnmatch.fnmatchcase(instance.name, pattern) for pattern in unscanned))
    if plain:
        raise NetlistError(f"{module.name}: {len(plain)} functional flops are no scan flops and on no chain, "
                           f"first {plain[0]}")


def stimulus(chains, seed):
    """Per-chain bits: 0011 pairs, a walking one, then random bits, then zeros."""
    random = np.random.default_rng(seed)
    longest = max(chain.length for chain in chains)
    cycles = PAIRS + 2 * WALK_GAP + 1 + RANDOM + longest + 4
    bits = np.zeros((cycles, len(chains)), dtype=np.uint8)
    for column, chain in enumerate(chains):
        phase = chain.index % 4
        bits[:PAIRS, column] = [(cycle + phase) // 2 % 2 for cycle in range(PAIRS)]
        bits[PAIRS + WALK_GAP, column] = 1
        start = PAIRS + 2 * WALK_GAP + 1
        bits[start:start + RANDOM, column] = random.integers(0, 2, RANDOM)
    return bits


def write_bench(out, top, chains, bits, clocks, holds, forces, period, scan_out):
    columns = len(chains)
    drive = [f"    {port} = '{holds.get(port, '0')};" for port in top.ports("input") if port not in clocks]
    clock_lines = "\n".join(f"  assign {port} = shift_clk;" for port in clocks)
    scan_bits = ", ".join(f"scan_in[{chain.index}]" for chain in chains)
    out_bits = ", ".join(f"{scan_out}[{chain.index}]" for chain in chains)
    text = f"""`timescale 1ns / 1ps

module {BENCH_TOP};

  localparam int CYCLES = {len(bits)};
  localparam int CHAINS = {columns};

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] stimulus [CYCLES];
  int                response;

{declarations(top)}

{instantiation(top)}

  // Shift clock
  always #{period / 2:g} shift_clk = ~shift_clk;
{clock_lines}

  // Shift mode
  initial begin
{chr(10).join(drive)}
{force_lines(forces)}
  end

  // Drive on the falling edge, after sampling the outputs
  initial begin
    $readmemb("stimulus.mem", stimulus);
    response = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      $fwrite(response, "%b\\n", {{{out_bits}}});
      {{{scan_bits}}} = stimulus[cycle];
    end
    $fclose(response);
    $display("GATE DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""
    (out / "bench.sv").write_text(text)
    (out / "stimulus.mem").write_text("".join("".join(map(str, row)) + "\n" for row in bits))


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        args.netlist = snapshot(args.netlist, out)
        modules, top, cells = load(args.netlist, args.top, args.models)
        chains = trace(modules, top, cells, args.through, args.unscanned)
        unchained(top, chains, args.unscanned)
    except NetlistError as error:
        return fail(TOOL, error)
    if len(chains) != args.chains:
        return fail(TOOL, f"{args.top} has {len(chains)} chains, {args.chains} expected")

    holds = dict(entry.split("=", 1) for entry in args.hold)
    bits = stimulus(chains, args.seed)
    try:
        write_bench(out, top, chains, bits, args.clock, holds, args.force, args.period, "scan_out")
    except NetlistError as error:
        return fail(TOOL, error)
    write_lists(out, args.models, list(args.netlist) + [out / "bench.sv"])
    record = [{"index": chain.index, "length": chain.length, "inverting": chain.inverting,
               "inversions": chain.inversions, "blocks": chain.blocks,
               "first": chain.flops[0] if chain.flops else "", "last": chain.flops[-1] if chain.flops else ""}
              for chain in chains]
    (out / "chains.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"{TOOL}: {len(chains)} chains of {args.top} traced, {len(bits)} shift cycles")
    return 0


def measured_delay(sent, received):
    """Shift delay and polarity under which RECEIVED repeats SENT exactly."""
    known = received <= 1
    for delay in range(1, len(sent) - (PAIRS + 2 * WALK_GAP + 1 + RANDOM) + 1):
        window = received[delay:]
        if not known[delay:].all():
            continue
        for inverted in (0, 1):
            if np.array_equal(window, sent[:len(window)] ^ inverted):
                return delay, bool(inverted)
    return None, None


def check(args):
    out = Path(args.out)
    status = simulation_status(out / args.log, TOOL)
    if status is None:
        return 1
    if status != 0:
        return fail(TOOL, f"the simulator exited with {status}, see {out / args.log}")
    for name in ("chains.json", "stimulus.mem", "response.txt"):
        if not (out / name).is_file():
            return fail(TOOL, f"{out / name} is missing, so the simulation did not run")
    chains = json.loads((out / "chains.json").read_text())
    sent = np.array([[int(bit) for bit in line] for line in (out / "stimulus.mem").read_text().split()],
                    dtype=np.uint8)
    values = {"0": 0, "1": 1}
    lines = (out / "response.txt").read_text().split()
    received = np.array([[values.get(bit, 2) for bit in line] for line in lines], dtype=np.uint8)
    if received.shape != sent.shape:
        return fail(TOOL, f"{len(lines)} responses for {len(sent)} shift cycles")

    failures = 0
    print(f"{'chain':>5}  {'through':<12}  {'length':>6}  {'polarity':>8}  {'measured':>8}  {'unknown':>7}  "
          f"{'wrong':>6}  result")
    for column, chain in enumerate(chains):
        length = chain["length"]
        inverted = 1 if chain["inverting"] else 0
        expected = sent[:len(sent) - length, column] ^ inverted
        observed = received[length:, column]
        unknown = int((observed > 1).sum())
        wrong = int(((observed <= 1) & (observed != expected)).sum())
        delay, polarity = measured_delay(sent[:, column], received[:, column])
        ok = unknown == 0 and wrong == 0 and delay == length and polarity == chain["inverting"]
        failures += not ok
        shown = "none" if delay is None else f"{delay}{'/inv' if polarity else ''}"
        through = " ".join(f"{name}.{index}" for name, index, _ in chain["blocks"]) or "own"
        print(f"{chain['index']:>5}  {through:<12}  {length:>6}  {'inverted' if inverted else 'true':>8}  "
              f"{shown:>8}  {unknown:>7}  {wrong:>6}  {'pass' if ok else 'FAIL'}")

    total = sum(chain["length"] for chain in chains)
    if failures:
        print(f"SCAN SHIFT FAIL {failures} of {len(chains)} chains")
        return 1
    print(f"SCAN SHIFT PASS {len(chains)} chains, {total} flops")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist, writes a bench that "
                                     "shifts a pattern through them, and checks what comes out.")
    commands = parser.add_subparsers(dest="command", required=True)

    first = commands.add_parser("prepare", help="trace the chains and write the bench")
    first.add_argument("--netlist", action="append", required=True,
                       help="netlist file; the blocks' netlists follow the top's")
    first.add_argument("--top", required=True)
    first.add_argument("--models", required=True, help="list of cell model files")
    first.add_argument("--chains", type=int, required=True, help="number of chains expected")
    first.add_argument("--clock", action="append", required=True, help="clock port driven by the shift clock")
    first.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the run")
    first.add_argument("--through", action="append", default=[],
                       help="instance pattern of AND cells that a chain may pass (isolation clamps)")
    first.add_argument("--unscanned", action="append", default=[],
                       help="instance pattern of flops that may stay off the chains (reset synchronizers)")
    first.add_argument("--force", action="append", default=[], help="PATH=VALUE forced in the bench")
    first.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--out", required=True)

    second = commands.add_parser("check", help="compare the response with the traced chains")
    second.add_argument("--out", required=True)
    second.add_argument("--log", default="sim.log", help="simulation log in OUT")

    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    sys.exit(main())
