#!/usr/bin/env python3
# ==============================================================================
# reset_check.py
# Four-state check of control outputs after reset
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from bench import (BENCH_TOP, declarations, fail, force_lines, instantiation, load, simulation_passed, snapshot,
                   write_lists)
from netlist import NetlistError

TOOL = "reset_check"


def parse_clocks(entries):
    clocks = {}
    for entry in entries:
        port, period = entry.split("=")
        clocks[port] = float(period)
    return clocks


def parse_resets(entries, clocks):
    """PORT:CYCLES:CLOCK entries; a port listed twice waits for both."""
    resets = {}
    for entry in entries:
        port, cycles, clock = entry.split(":")
        if clock not in clocks:
            raise NetlistError(f"reset {entry} names no clock of the bench")
        resets.setdefault(port, []).append((int(cycles), clock))
    return resets


def parse_checks(entries, top, clocks):
    checks = []
    for entry in entries:
        pattern, clock = entry.split("@") if "@" in entry else (entry, next(iter(clocks)))
        ports = [port for port in top.ports("output") if fnmatch.fnmatchcase(port, pattern)]
        if not ports:
            raise NetlistError(f"no output of {top.name} matches {pattern}")
        if clock not in clocks:
            raise NetlistError(f"check {entry} names no clock of the bench")
        checks += [(port, clock) for port in ports]
    return checks


def input_clock(port, domains, clocks):
    for entry in domains:
        pattern, clock = entry.split("=")
        if fnmatch.fnmatchcase(port, pattern):
            return clock
    return next(iter(clocks))


def write_bench(out, top, clocks, resets, holds, checks, domains, forces, cycles, seed):
    first = next(iter(clocks))
    lines = []
    lines.append("`timescale 1ns / 1ps\n")
    lines.append(f"module {BENCH_TOP};\n")
    lines.append(f"  localparam int CYCLES = {cycles};\n")
    lines.append("  int unknown_count = 0;")
    lines.append("  int sample_count  = 0;")
    lines.append("  bit checking      = 1'b0;")
    lines.append(f"  int samples [{len(checks)}];")
    lines.append(f"  int active  [{len(checks)}];\n")
    lines.append(declarations(top) + "\n")
    lines.append(instantiation(top) + "\n")

    lines.append("  function automatic logic [1055:0] random_word();")
    lines.append("    for (int bit_index = 0; bit_index < 1056; bit_index += 32)")
    lines.append("      random_word[bit_index +: 32] = $urandom;")
    lines.append("  endfunction\n")

    lines.append("  // Clocks")
    for port, period in clocks.items():
        lines.append(f"  initial {port} = 1'b0;")
        lines.append(f"  always #{period / 2:g} {port} = ~{port};")
    lines.append("")

    lines.append("  // Held inputs")
    lines.append("  initial begin")
    lines.append(f"    void'($urandom({seed}));")
    for port, value in holds.items():
        lines.append(f"    {port} = '{value};")
    lines.append(force_lines(forces))
    lines.append("  end\n")

    lines.append("  // Known random values on every other input")
    fixed = set(clocks) | set(resets) | set(holds)
    driven = [port for port in top.ports("input") if port not in fixed]
    for clock in clocks:
        ports = [port for port in driven if input_clock(port, domains, clocks) == clock]
        if not ports:
            continue
        lines.append("  initial begin")
        lines.append("    forever begin")
        for port in ports:
            lines.append(f"      {port} = random_word();")
        lines.append(f"      @(negedge {clock});")
        lines.append("    end")
        lines.append("  end\n")

    lines.append("  // Resets at their minimum length, all asserted from time zero")
    lines.append("  initial begin")
    for port in resets:
        lines.append(f"    {port} = 1'b0;")
    lines.append("    fork")
    for port, waits in resets.items():
        lines.append("      begin")
        lines.append("        fork")
        for count, clock in waits:
            lines.append(f"          repeat ({count}) @(posedge {clock});")
        lines.append("        join")
        lines.append(f"        @(negedge {waits[0][1]});")
        lines.append(f"        {port} = 1'b1;")
        lines.append(f"        $display(\"released {port} at %0.3f ns\", $realtime);")
        lines.append("      end")
    lines.append("    join")
    lines.append(f"    @(negedge {first});")
    lines.append("    checking = 1'b1;")
    lines.append(f"    repeat (CYCLES) @(negedge {first});")
    lines.append("    $display(\"%-20s  %8s  %7s\", \"output\", \"samples\", \"nonzero\");")
    for index, (port, _) in enumerate(checks):
        lines.append(f"    $display(\"%-20s  %8d  %7d\", \"{port}\", samples[{index}], active[{index}]);")
    lines.append("    if (unknown_count == 0 && sample_count > 0)")
    lines.append(f"      $display(\"GATE PASS %0d samples of {len(checks)} outputs\", sample_count);")
    lines.append("    else")
    lines.append("      $error(\"GATE FAIL %0d unknown samples of %0d\", unknown_count, sample_count);")
    lines.append("    $finish;")
    lines.append("  end\n")

    lines.append("  // Control outputs, sampled before each rising edge")
    for clock in clocks:
        ports = [port for port, domain in checks if domain == clock]
        if not ports:
            continue
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append("    if (checking) begin")
        for port in ports:
            index = checks.index((port, clock))
            lines.append("      sample_count++;")
            lines.append(f"      samples[{index}]++;")
            lines.append(f"      if (|{port} === 1'b1) active[{index}]++;")
            lines.append(f"      if ($isunknown({port})) begin")
            lines.append("        unknown_count++;")
            lines.append("        if (unknown_count <= 20)")
            lines.append(f"          $error(\"{port} = %b at %0.3f ns\", {port}, $realtime);")
            lines.append("      end")
        lines.append("    end")
        lines.append("  end\n")

    lines.append("endmodule")
    (out / "bench.sv").write_text("\n".join(lines) + "\n")


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        args.netlist = snapshot(args.netlist, out)
        modules, top, cells = load(args.netlist, args.top, args.models)
        clocks = parse_clocks(args.clock)
        resets = parse_resets(args.reset, clocks)
        checks = parse_checks(args.check, top, clocks)
        holds = dict(entry.split("=", 1) for entry in args.hold)
        for port in list(clocks) + list(resets) + list(holds):
            if top.directions.get(port) != "input":
                raise NetlistError(f"{port} is no input of {args.top}")
        write_bench(out, top, clocks, resets, holds, checks, args.input_clock, args.force, args.cycles, args.seed)
    except NetlistError as error:
        return fail(TOOL, error)
    write_lists(out, args.models, list(args.netlist) + [out / "bench.sv"])
    print(f"{TOOL}: {len(checks)} outputs of {args.top} checked for {args.cycles} cycles after reset")
    return 0


def check(args):
    log = Path(args.out) / args.log
    if log.is_file():
        text = log.read_text(errors="replace")
        for line in re.findall(r"^released .*$", text, re.M):
            print(line)
        table = re.search(r"^output .*?(?=^GATE|^ERROR|\Z)", text, re.M | re.S)
        if table:
            print(table.group(0).rstrip())
    if not simulation_passed(log, TOOL):
        print("RESET X FAIL")
        return 1
    print("RESET X PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Writes a bench that resets a netlist at the minimum reset "
                                     "lengths with every input known, and checks that no control output is "
                                     "unknown afterwards.")
    commands = parser.add_subparsers(dest="command", required=True)

    first = commands.add_parser("prepare", help="write the bench")
    first.add_argument("--netlist", action="append", required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--models", required=True, help="list of cell model files")
    first.add_argument("--clock", action="append", required=True, help="PORT=PERIOD in ns, first is the main one")
    first.add_argument("--reset", action="append", required=True,
                       help="PORT:CYCLES:CLOCK, active low; repeat a port for a second clock")
    first.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the run")
    first.add_argument("--check", action="append", required=True, help="OUTPUT_PATTERN[@CLOCK]")
    first.add_argument("--input-clock", action="append", default=[],
                       help="INPUT_PATTERN=CLOCK for inputs that change on another clock than the first")
    first.add_argument("--force", action="append", default=[], help="PATH=VALUE forced in the bench")
    first.add_argument("--cycles", type=int, default=256, help="cycles of the first clock checked")
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--out", required=True)

    second = commands.add_parser("check", help="judge the simulation log")
    second.add_argument("--out", required=True)
    second.add_argument("--log", default="sim.log", help="simulation log in OUT")

    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    sys.exit(main())
