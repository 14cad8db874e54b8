#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_clamp_buffer.py
# Netlist copy with one isolation clamp made a buffer
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "gate_sims"))

from bench import load  # noqa: E402
from netlist import Connectivity, NetlistError, transparent  # noqa: E402


def find_clamp(top, modules, cells, instance, pin_bit):
    """First AND cell behind PIN_BIT of block INSTANCE, through buffers."""
    connectivity = Connectivity(top, modules, cells)
    block = next((item for item in top.instances if item.name == instance), None)
    if block is None:
        raise NetlistError(f"{top.name} has no instance {instance}")
    start = connectivity.net_of(block, pin_bit)
    if start is None:
        raise NetlistError(f"{instance} has no net on {pin_bit}")
    nets = [start]
    seen = {start}
    while nets:
        net = nets.pop(0)
        for load_instance, pin in connectivity.loads.get(net, []):
            if re.match(r"AND2x", load_instance.master):
                return load_instance, pin
            if transparent(load_instance.master) == 0:
                output = next(name for name, kind in cells[load_instance.master].items() if kind == "output")
                following = connectivity.net_of(load_instance, output)
                if following not in seen:
                    seen.add(following)
                    nets.append(following)
    raise NetlistError(f"no clamp behind {instance}.{pin_bit}")


def main():
    parser = argparse.ArgumentParser(description="Copies the top netlist with the clamp behind one output of a "
                                     "switched tile replaced by a buffer, so that an unknown output passes.")
    parser.add_argument("--netlist", action="append", required=True, help="top netlist, then the tile's")
    parser.add_argument("--top", default="xbar_core")
    parser.add_argument("--models", required=True, help="list of cell model files")
    parser.add_argument("--instance", default="u_tile6")
    parser.add_argument("--pin", default="lane_out_valid[0]")
    parser.add_argument("--out", required=True, help="copy of the top netlist to write")
    args = parser.parse_args()

    try:
        modules, top, cells = load(args.netlist, args.top, args.models)
        clamp, tile_pin = find_clamp(top, modules, cells, args.instance, args.pin)
    except NetlistError as error:
        print(f"power_clamp_buffer: {error}", file=sys.stderr)
        return 1

    text = Path(args.netlist[0]).read_text()
    name = re.escape(clamp.name if re.fullmatch(r"\w+", clamp.name) else "\\" + clamp.name)
    statement = re.compile(rf"^(\s*){clamp.master}(\s+{name}\s*)\((.*?)\);", re.M | re.S)
    found = list(statement.finditer(text))
    if len(found) != 1:
        print(f"power_clamp_buffer: clamp {clamp.name} found {len(found)} times", file=sys.stderr)
        return 1
    pins = dict(re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", found[0].group(3)))
    flavour = clamp.master.rsplit("_", 1)[1]
    buffer = (f"{found[0].group(1)}BUFx2_ASAP7_75t_{flavour}{found[0].group(2)}"
              f"(.A({pins[tile_pin]}), .Y({pins['Y']}));")
    Path(args.out).write_text(text[:found[0].start()] + buffer + text[found[0].end():])
    print(f"power_clamp_buffer: {clamp.master} {clamp.name} behind {args.instance}.{args.pin} "
          f"is a buffer in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
