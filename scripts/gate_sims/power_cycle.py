#!/usr/bin/env python3
# ==============================================================================
# power_cycle.py
# Power cycle of the switched planes in four states
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

from bench import fail, force_lines, load, reference, simulation_passed, snapshot, write_lists
from netlist import Connectivity, NetlistError, escape, is_flop, transparent

TOOL = "power_cycle"
BENCH = Path(__file__).resolve().parent / "power_cycle_bench.sv"
ROOT = "gate_bench.dut"


def flops_of(module, modules):
    return [instance for instance in module.instances if instance.master not in modules and is_flop(instance.master)]


def outputs_of(cells, master):
    return [pin for pin, direction in cells[master].items() if direction == "output"]


def net_reference(module, net):
    """Reference of a net of MODULE, written as a bus bit where it is one."""
    found = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if found and module.ranges.get(found.group(1)):
        return f"{escape(found.group(1))}[{found.group(2)}]"
    return escape(net)


def write_cells(out, modules, top, cells, switched, clock_ports, load_port, forces):
    blocks = {instance.name: instance for instance in top.instances if instance.master in modules}
    for name in switched:
        if name not in blocks:
            raise NetlistError(f"{top.name} has no block instance {name}")

    # Always-on flops: the top's own and those of every tile that stays powered
    always_on = [(instance.name, instance) for instance in flops_of(top, modules)]
    for name, block in blocks.items():
        if name not in switched:
            inner = flops_of(modules[block.master], modules)
            always_on += [(f"{name}/{instance.name}", instance) for instance in inner]
    if not always_on:
        raise NetlistError(f"no always-on flop found in {top.name}")

    lines = ["module gate_power_cells;", ""]
    lines.append(f"  localparam int AON_FLOPS = {len(always_on)};")
    lines.append("")
    lines.append("  wire [AON_FLOPS-1:0] aon_state;")
    lines.append("")
    for index, (path, instance) in enumerate(always_on):
        pin = outputs_of(cells, instance.master)[0]
        lines.append(f"  assign aon_state[{index}] = {reference(path + '/' + pin, ROOT)};")
    lines.append("")

    # While the rail is off, the outputs of a switched tile and each input just
    # behind its buffer are forced unknown, and the registers follow within a
    # few cycles. A force on an input port would reach the other tiles, whose
    # net the simulator shares, and forces on the registers themselves slow the
    # simulator down for the rest of the run.
    off, on, registers = [], [], []
    for name in switched:
        inner = modules[blocks[name].master]
        inside = Connectivity(inner, modules, cells)
        for port in inner.ports("output"):
            target = reference(f"{name}/{port}", ROOT)
            off.append(f"    force {target} = 'x;")
            on.append(f"    release {target};")
        for port in inner.ports("input"):
            if port in clock_ports:
                continue
            for bit in inner.bits(port):
                loads = inside.loads.get(inner.find(bit), [])
                if len(loads) != 1 or transparent(loads[0][0].master) is None:
                    raise NetlistError(f"{name}: input {bit} has no single input buffer to force behind")
                buffer = loads[0][0]
                output = outputs_of(cells, buffer.master)[0]
                target = f"{ROOT}.{escape(name)}.{net_reference(inner, inside.net_of(buffer, output))}"
                off.append(f"    force {target} = 1'bx;")
                on.append(f"    release {target};")
        for instance in flops_of(inner, modules):
            pin = outputs_of(cells, instance.master)[0]
            registers.append((f"{name}/{instance.name}", reference(f"{name}/{instance.name}/{pin}", ROOT)))

    # The route vector load of each switched tile, as the top drives it
    lines.append(f"  wire [{len(switched) - 1}:0] switched_load;")
    lines.append("")
    for position, name in enumerate(switched):
        bits = blocks[name].pins.get(load_port, [])
        if len(bits) != 1:
            raise NetlistError(f"{name} has no single-bit {load_port} connection")
        net = top.find(bits[0])
        if net.startswith("1'b"):
            raise NetlistError(f"{name}.{load_port} is tied to {net}")
        lines.append(f"  assign switched_load[{position}] = {ROOT}.{net_reference(top, net)};")
    lines.append("")

    lines.append("  task automatic power_off();")
    lines += off
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic power_on();")
    lines += on
    lines.append("  endtask")
    lines.append("")
    lines.append(f"  localparam int OFF_FLOPS = {len(registers)};")
    lines.append("")
    lines.append("  function automatic int known_off_flops();")
    lines.append("    int known = 0;")
    for index, (_, target) in enumerate(registers):
        lines.append(f"    if (!$isunknown({target})) begin")
        lines.append("      known++;")
        lines.append(f"      if (known <= 5) $display(\"KNOWN FLOP {index}\");")
        lines.append("    end")
    lines.append("    return known;")
    lines.append("  endfunction")
    lines.append("")
    if forces:
        lines.append("  initial begin")
        lines.append(force_lines(forces, root=ROOT))
        lines.append("  end")
        lines.append("")
    lines.append("endmodule")
    (out / "cells.sv").write_text("\n".join(lines) + "\n")
    (out / "always_on.txt").write_text("".join(f"{path}\n" for path, _ in always_on))
    (out / "switched.txt").write_text("".join(f"{path}\n" for path, _ in registers))
    return len(always_on), len(registers)


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        args.netlist = snapshot(args.netlist, out)
        modules, top, cells = load(args.netlist, args.top, args.models)
        watched, switched = write_cells(out, modules, top, cells, args.switched, args.clock, args.load,
                                        args.force)
    except NetlistError as error:
        return fail(TOOL, error)
    write_lists(out, args.models, list(args.netlist) + [out / "cells.sv", BENCH])
    print(f"{TOOL}: {watched} always-on flops watched, {switched} flops of "
          f"{', '.join(args.switched)} must be unknown at power-up")
    return 0


def check(args):
    out = Path(args.out)
    names = (out / "always_on.txt").read_text().split("\n") if (out / "always_on.txt").is_file() else []
    switched = (out / "switched.txt").read_text().split("\n") if (out / "switched.txt").is_file() else []
    passed = True
    for log in args.log:
        text = (out / log).read_text(errors="replace") if (out / log).is_file() else ""
        for found in re.finditer(r"^UNKNOWN FLOP (\d+) at (\S+)", text, re.M):
            index = int(found.group(1))
            name = names[index] if index < len(names) else "?"
            print(f"{TOOL}: {log}: always-on flop {name} unknown at {found.group(2)} ns")
        for found in re.finditer(r"^KNOWN FLOP (\d+)", text, re.M):
            index = int(found.group(1))
            name = switched[index] if index < len(switched) else "?"
            print(f"{TOOL}: {log}: switched flop {name} known at power-up")
        summary = re.search(r"^scenario .*?(?=^GATE|^ERROR|\Z)", text, re.M | re.S)
        if summary:
            print(summary.group(0).rstrip())
        ok = simulation_passed(out / log, TOOL)
        scenario = re.search(r"^scenario (\w+)", text, re.M)
        print(f"{'PASS' if ok else 'FAIL'} {scenario.group(1) if scenario else log}")
        passed &= ok
    print("POWER CYCLE PASS" if passed else "POWER CYCLE FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Writes the cell forces and always-on flop list for the bench "
                                     "that powers the switched tiles down and up, and judges its logs.")
    commands = parser.add_subparsers(dest="command", required=True)

    first = commands.add_parser("prepare", help="write the netlist-specific part of the bench")
    first.add_argument("--netlist", action="append", required=True, help="top netlist, then the tile's")
    first.add_argument("--top", required=True)
    first.add_argument("--models", required=True, help="list of cell model files")
    first.add_argument("--switched", action="append", required=True, help="instance on the switched rail")
    first.add_argument("--clock", action="append", default=[], help="clock port of the switched block, left running")
    first.add_argument("--load", default="rv_load", help="input of a switched block that must stay low while off")
    first.add_argument("--force", action="append", default=[], help="PATH=VALUE forced through the run")
    first.add_argument("--out", required=True)

    second = commands.add_parser("check", help="judge the simulation logs")
    second.add_argument("--out", required=True)
    second.add_argument("--log", action="append", required=True, help="log file in OUT, one per scenario")

    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    sys.exit(main())
