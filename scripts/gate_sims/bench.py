# ==============================================================================
# bench.py
# Shared pieces of the generated gate-level benches
# ==============================================================================

import re
import shutil
import sys
from pathlib import Path

from netlist import NetlistError, escape, model_files, read_cell_pins, read_netlist

BENCH_TOP = "gate_bench"


def fail(tool, message):
    print(f"{tool}: {message}", file=sys.stderr)
    return 1


def snapshot(netlists, out):
    """Copies of the netlists in OUT, so that a rebuild during a run cannot mix two versions."""
    folder = Path(out) / "netlists"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for index, path in enumerate(netlists):
        if not Path(path).is_file():
            raise NetlistError(f"netlist {path} is missing")
        copy = folder / f"{index}_{Path(path).name}"
        shutil.copyfile(path, copy)
        copies.append(copy)
    return copies


def load(netlists, top, models):
    """Modules of NETLISTS, the top module and the cell pin directions."""
    for path in netlists:
        if not Path(path).is_file():
            raise NetlistError(f"netlist {path} is missing")
    modules = read_netlist(*netlists)
    if top not in modules:
        raise NetlistError(f"no module {top} in {', '.join(map(str, netlists))}")
    cells = read_cell_pins(model_files(models))
    used = {instance.master for module in modules.values() for instance in module.instances}
    missing = sorted(master for master in used if master not in modules and master not in cells)
    if missing:
        raise NetlistError(f"no model or netlist for {', '.join(missing[:10])}")
    return modules, modules[top], cells


def range_text(module, port):
    declared = module.ranges.get(port)
    return f"[{declared[0]}:{declared[1]}] " if declared else ""


def declarations(module, indent="  "):
    lines = []
    for port in module.port_order:
        kind = "wire " if module.directions[port] == "output" else "logic"
        lines.append(f"{indent}{kind} {range_text(module, port)}{port};")
    return "\n".join(lines)


def instantiation(module, name="dut", indent="  "):
    width = max(len(port) for port in module.port_order)
    pins = ",\n".join(f"{indent}  .{port:<{width}} ({port})" for port in module.port_order)
    return f"{indent}{module.name} {name} (\n{pins}\n{indent});"


def reference(path, root="dut"):
    """Hierarchical reference of PATH, whose levels are separated by '/'."""
    return ".".join([root] + [escape(level) for level in path.split("/")])


def force_lines(forces, indent="    ", root="dut"):
    """Force statements for PATH=VALUE entries, held for the whole run."""
    lines = []
    for entry in forces:
        if "=" not in entry:
            raise NetlistError(f"force {entry!r} is not PATH=VALUE")
        path, value = entry.rsplit("=", 1)
        if not re.fullmatch(r"[01xz]", value):
            raise NetlistError(f"force {entry!r} needs a value of 0, 1, x or z")
        lines.append(f"{indent}force {reference(path, root)} = 1'b{value};")
    return "\n".join(lines)


def write_lists(out, models, sources):
    out = Path(out)
    (out / "models.txt").write_text("".join(f"{path}\n" for path in model_files(models)))
    (out / "sources.txt").write_text("".join(f"{Path(path).resolve()}\n" for path in sources))


def simulation_status(log_path, tool):
    """Exit status of the simulator, which the run leaves beside its log."""
    status = Path(f"{log_path}.status")
    if not status.is_file():
        print(f"{tool}: no exit status beside {log_path}, so the simulation did not run", file=sys.stderr)
        return None
    return int(status.read_text().split()[0])


def simulation_passed(log_path, tool):
    """A self-checking bench must exit cleanly with its pass line in the log."""
    log = Path(log_path)
    status = simulation_status(log, tool)
    if not log.is_file():
        print(f"{tool}: no simulation log {log}", file=sys.stderr)
        return False
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.search(r"\b(error|fatal)\b", line, re.I)]
    passed = re.search(r"^GATE PASS\b", text, re.M)
    for line in errors[:10]:
        print(f"{tool}: {line}", file=sys.stderr)
    if status:
        print(f"{tool}: the simulator exited with {status}", file=sys.stderr)
    if not passed:
        print(f"{tool}: the bench did not reach its pass line", file=sys.stderr)
    return status == 0 and bool(passed) and not errors
