#!/usr/bin/env python3
# ==============================================================================
# merge_grid.py
# A layout's DEF with the supply grid of another DEF of the same die
# ==============================================================================

"""Write BASE with its special nets taken from GRID: the routing of each
supply net and the vias that it uses come from GRID, and each net keeps the
connections that BASE lists, since GRID may name cells that BASE no longer
has. A via of GRID whose name BASE uses for another shape is renamed."""

import re
import sys


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if name == "SPECIALNETS" and not found:
        raise SystemExit(f"merge grid: no {name} section")
    return found


def vias(body):
    return {m.group(1): m.group(0) for m in re.finditer(r"^ *- (\S+)(.*?;)\n", body, re.M | re.S)}


def nets(body):
    found = {}
    for m in re.finditer(r"^    - (\S+) (.*?)(\+ USE \w+)(.*?;)\n", body, re.M | re.S):
        found[m.group(1)] = (m.group(2) + m.group(3), m.group(4))
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: merge_grid.py BASE.def GRID.def OUT.def")
    base_path, grid_path, out_path = sys.argv[1:]
    base = open(base_path).read()
    grid = open(grid_path).read()
    for path, text in ((base_path, base), (grid_path, grid)):
        for name in ("COMPONENTS", "SPECIALNETS"):
            if not re.search(rf"^{name} \d+ ;", text, re.M):
                raise SystemExit(f"merge grid: {path} has no {name} section")

    base_vias = section(base, "VIAS")
    grid_vias = section(grid, "VIAS")
    merged = vias(base_vias.group(1)) if base_vias else {}
    renamed = {}
    for name, text in (vias(grid_vias.group(1)) if grid_vias else {}).items():
        if name in merged and merged[name] != text:
            renamed[name] = name + "_GRID"
            text = text.replace(f"- {name} ", f"- {name}_GRID ", 1)
            name += "_GRID"
        merged[name] = text
    block = f"VIAS {len(merged)} ;\n" + "".join(merged.values()) + "END VIAS\n"
    if base_vias:
        base = base[:base_vias.start()] + block + base[base_vias.end():]
    else:
        at = base.index("COMPONENTS")
        base = base[:at] + block + base[at:]

    base_special = section(base, "SPECIALNETS")
    base_nets = nets(base_special.group(1))
    grid_nets = nets(section(grid, "SPECIALNETS").group(1))
    missing = sorted(set(base_nets) - set(grid_nets))
    if missing:
        raise SystemExit(f"merge grid: {grid_path} has no routing for {', '.join(missing)}")
    parts = [f"    - {name} {base_nets[name][0]}{routing}\n" for name, (_, routing) in grid_nets.items()
             if name in base_nets]
    special = f"SPECIALNETS {len(parts)} ;\n" + "".join(parts) + "END SPECIALNETS\n"
    if renamed:
        special = re.sub(r"\b(" + "|".join(map(re.escape, renamed)) + r")\b", lambda m: renamed[m.group(1)], special)
    base = base[:base_special.start()] + special + base[base_special.end():]
    open(out_path, "w").write(base)
    print(f"merge grid: {len(parts)} supply nets, {len(merged)} vias, {len(renamed)} renamed")


if __name__ == "__main__":
    main()
