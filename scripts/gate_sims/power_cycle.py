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
from netlist import NetlistError, escape, is_flop, model_files

TOOL = "power_cycle"
BENCH = Path(__file__).resolve().parent / "power_cycle_bench.sv"
ROOT = "gate_bench.dut"
SUFFIX = "_rail"

# Edge-triggered cells without an asynchronous set or reset
EDGE_FLOP = re.compile(r"^(DFF[HL]Q|SDF[HL])")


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


def storage_masters(model_paths):
    """Cell models that keep a state, which the notifier of their primitive can spoil."""
    module = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule", re.M | re.S)
    storage = re.compile(r"^\s*altos_\w+\s*\(\s*\w+\s*,\s*notifier\s*,", re.M)
    return {found.group(1) for path in model_paths for found in module.finditer(Path(path).read_text())
            if storage.search(found.group(2))}


def rail_models(model_paths, masters, rail="RAIL_OFF", suffix=SUFFIX):
    """Copies of the sequential cell models MASTERS that follow the switched rail.

    The kit's models keep their state in a primitive whose second input is the
    timing notifier, and any change of that input makes the state unknown. The
    copy wires the rail in its place, so the state is lost when the rail goes
    off and again when it comes back, and drives the output unknown while off.
    """
    module = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
    storage = re.compile(r"^(\s*altos_\w+\s*\(\s*\w+\s*,\s*)notifier(\s*,)", re.M)
    found = {}
    for path in model_paths:
        for match in module.finditer(Path(path).read_text()):
            if match.group(1) in masters:
                found[match.group(1)] = match
    missing = sorted(set(masters) - set(found))
    if missing:
        raise NetlistError(f"no cell model of {', '.join(missing)}")

    texts = []
    for master in sorted(masters):
        name, ports, body = found[master].groups()
        body, count = storage.subn(rf"\g<1>{rail}\g<2>", body)
        if count != 1:
            raise NetlistError(f"{master} has no single storage primitive with a notifier")
        outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
        if len(outputs) != 1:
            raise NetlistError(f"{master} has no single output")
        driver = re.compile(rf"^(\s*(?:buf|and)\b[^(;]*\(\s*){outputs[0]}(\s*,)", re.M)
        body, count = driver.subn(r"\g<1>rail_output\g<2>", body)
        if count != 1:
            raise NetlistError(f"{master} has no single gate that drives {outputs[0]}")
        if body.count("reg notifier;") != 1:
            raise NetlistError(f"{master} declares no single notifier")
        body = body.replace("reg notifier;", f"reg notifier;\n\tinput {rail};\n\twire rail_output;\n"
                            f"\tassign {outputs[0]} = {rail} ? 1'bx : rail_output;")
        texts.append(f"module {name}{suffix} ({ports.strip()}, {rail});{body}endmodule\n")
    return "`timescale 1ns/10ps\n`celldefine\n" + "\n".join(texts) + "`endcelldefine\n"


def rail_netlists(paths, modules, top, switched, sequential, rail="RAIL_OFF", suffix=SUFFIX):
    """Netlist copies in which the switched instances use a tile whose sequential cells follow the rail."""
    blocks = {instance.name: instance.master for instance in modules[top].instances}
    masters = {blocks[name] for name in switched}
    texts = [Path(path).read_text() for path in paths]
    for master in masters:
        for index, text in enumerate(texts):
            found = re.search(rf"^module\s+{master}\s*\((.*?)^endmodule\s*$", text, re.M | re.S)
            if not found:
                continue
            copy = found.group(0)
            copy = re.sub(rf"^module\s+{master}\s*\(", f"module {master}{suffix} (rail_off,\n    ", copy, count=1,
                          flags=re.M)
            copy = re.sub(r"\);", ");\n  input rail_off;", copy, count=1)
            cells = "|".join(re.escape(cell) for cell in sorted(sequential))
            copy, count = re.subn(rf"^(\s*)({cells})(\s+(?:\\\S+|\w+)\s*)\(",
                                  rf"\g<1>\g<2>{suffix}\g<3>(.{rail}(rail_off),\n    ", copy, flags=re.M)
            if count == 0:
                raise NetlistError(f"no sequential cell found in {master}")
            texts[index] = text + "\n" + copy
            break
        else:
            raise NetlistError(f"no module {master} in the netlists")
    for name in switched:
        master = blocks[name]
        pattern = re.compile(rf"^(\s*){master}(\s+{re.escape(name)}\s*\()", re.M)
        hits = [index for index, text in enumerate(texts) if len(pattern.findall(text)) == 1]
        if len(hits) != 1:
            raise NetlistError(f"instance {name} of {master} is not found once")
        texts[hits[0]] = pattern.sub(rf"\g<1>{master}{suffix}\g<2>.rail_off(gate_bench.rail_off),\n    ",
                                     texts[hits[0]])
    for path, text in zip(paths, texts):
        Path(path).write_text(text)


def register_value(module, cells, pattern, root=ROOT):
    """Expression for the state of the one register of MODULE named by PATTERN."""
    found = [instance for instance in module.instances
             if instance.name == pattern or instance.name.startswith(pattern + "$")]
    if len(found) != 1:
        raise NetlistError(f"{module.name} has {len(found)} registers named {pattern}, not one")
    instance = found[0]
    if instance.master not in cells or not is_flop(instance.master):
        raise NetlistError(f"{instance.name} is a {instance.master}, not a register")
    pins = outputs_of(cells, instance.master)
    target = reference(f"{instance.name}/{pins[0]}", root)
    return f"!{target}" if pins[0] == "QN" else target


def block_net(top, block, port):
    bits = block.pins.get(port, [])
    if len(bits) != 1:
        raise NetlistError(f"{block.name} has no single-bit {port} connection")
    net = top.find(bits[0])
    if net.startswith("1'b"):
        raise NetlistError(f"{block.name}.{port} is tied to {net}")
    return f"{ROOT}.{net_reference(top, net)}"


def write_cells(out, modules, top, cells, sequential, args):
    switched = args.switched
    if len(args.planes) != len(switched):
        raise NetlistError(f"{len(switched)} switched instances but {len(args.planes)} planes")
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

    lines = ["// Generated by power_cycle.py prepare from the netlists in netlists/", "",
             "module gate_power_cells;", ""]
    lines.append(f"  localparam int AON_FLOPS = {len(always_on)};")
    lines.append("")
    lines.append("  wire [AON_FLOPS-1:0] aon_state;")
    lines.append("")
    for index, (path, instance) in enumerate(always_on):
        pin = outputs_of(cells, instance.master)[0]
        lines.append(f"  assign aon_state[{index}] = {reference(path + '/' + pin, ROOT)};")
    lines.append("")

    # While the rail is off, every output of a switched tile is forced unknown,
    # and its sequential cells, which follow the rail in their own models,
    # drive unknown and lose their state.
    off, on, registers = [], [], []
    forced = 0
    for name in switched:
        inner = modules[blocks[name].master]
        for port in inner.ports("output"):
            target = reference(f"{name}/{port}", ROOT)
            off.append(f"    force {target} = 'x;")
            on.append(f"    release {target};")
            forced += len(inner.bits(port))
        for instance in inner.instances:
            if instance.master in sequential:
                pin = outputs_of(cells, instance.master)[0]
                registers.append((f"{name}/{instance.name}", reference(f"{name}/{instance.name}/{pin}", ROOT),
                                  EDGE_FLOP.match(instance.master) is not None))
                forced += 1
    if not registers:
        raise NetlistError(f"no sequential cell found in {', '.join(switched)}")

    # Route vector strobes and grant enables as the design holds them
    for port in (args.load, args.swap):
        lines.append(f"  wire [{len(switched) - 1}:0] switched_{port};")
        for position, name in enumerate(switched):
            lines.append(f"  assign switched_{port}[{position}] = {block_net(top, blocks[name], port)};")
        lines.append("")
    lines.append(f"  wire [{len(switched) - 1}:0] switched_mask;")
    for position, plane in enumerate(args.planes):
        value = register_value(top, cells, args.mask_register.format(plane=plane))
        lines.append(f"  assign switched_mask[{position}] = {value};")
    lines.append(f"  wire iso_sync = {register_value(top, cells, args.iso_register)};")
    lines.append("")

    lines.append(f"  localparam int FORCED_NETS = {forced};")
    lines.append(f"  localparam int OFF_CELLS   = {len(registers)};")
    lines.append("")
    lines.append("  task automatic power_off();")
    lines += off
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic power_on();")
    lines += on
    lines.append("  endtask")
    lines.append("")
    # Open latches and flops held in reset take a value as soon as the rail is
    # back, so only the other flops must still be unknown then.
    lines.append("  function automatic int known_off_cells(input bit flops_only);")
    lines.append("    int known = 0;")
    for index, (_, target, edge) in enumerate(registers):
        condition = f"!$isunknown({target})" if edge else f"!flops_only && !$isunknown({target})"
        lines.append(f"    if ({condition}) begin")
        lines.append("      known++;")
        lines.append(f"      if (known <= 5) $display(\"KNOWN CELL {index}\");")
        lines.append("    end")
    lines.append("    return known;")
    lines.append("  endfunction")
    lines.append("")
    lines.append(f"  localparam int OFF_FLOPS   = {sum(1 for *_, edge in registers if edge)};")
    lines.append("")
    if args.force:
        lines.append("  initial begin")
        lines.append(force_lines(args.force, root=ROOT))
        lines.append("  end")
        lines.append("")
    lines.append("endmodule")
    (out / "cells.sv").write_text("\n".join(lines) + "\n")
    (out / "always_on.txt").write_text("".join(f"{path}\n" for path, _ in always_on))
    (out / "switched.txt").write_text("".join(f"{path}\n" for path, *_ in registers))
    return len(always_on), len(registers), forced


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        args.netlist = snapshot(args.netlist, out)
        modules, top, cells = load(args.netlist, args.top, args.models)
        sequential = storage_masters(model_files(args.models))
        watched, switched, forced = write_cells(out, modules, top, cells, sequential, args)
        used = {instance.master for name in {block.master for block in top.instances if block.name in args.switched}
                for instance in modules[name].instances} & sequential
        (out / "rail_models.v").write_text(rail_models(model_files(args.models), used))
        rail_netlists(args.netlist, modules, args.top, args.switched, used)
    except NetlistError as error:
        return fail(TOOL, error)
    write_lists(out, args.models, list(args.netlist) + [out / "rail_models.v", out / "cells.sv", BENCH])
    print(f"{TOOL}: {watched} always-on flops watched, {forced} nets forced while "
          f"{', '.join(args.switched)} are off, {switched} sequential cells of theirs must be unknown at power-up")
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
        for found in re.finditer(r"^KNOWN CELL (\d+)", text, re.M):
            index = int(found.group(1))
            name = switched[index] if index < len(switched) else "?"
            print(f"{TOOL}: {log}: switched cell {name} known at power-up")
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
    first.add_argument("--plane", dest="planes", action="append", type=int, required=True,
                       help="plane of each switched instance, in the same order")
    first.add_argument("--load", default="rv_load", help="route vector load input of a tile")
    first.add_argument("--swap", default="rv_swap", help="route vector swap input of a tile")
    first.add_argument("--mask-register", required=True,
                       help="register of the effective plane mask, with {plane} for the plane")
    first.add_argument("--iso-register", required=True, help="register that holds the synchronized iso_req")
    first.add_argument("--force", action="append", default=[], help="PATH=VALUE forced through the run")
    first.add_argument("--out", required=True)

    second = commands.add_parser("check", help="judge the simulation logs")
    second.add_argument("--out", required=True)
    second.add_argument("--log", action="append", required=True, help="log file in OUT, one per scenario")

    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    sys.exit(main())
