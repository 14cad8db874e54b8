#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py   Placed tile against its floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.03

# =============================================================================
# Readers
# =============================================================================


def read_lefs(paths):
    masters = {}
    layers = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            masters[name] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "outputs": set(re.findall(r"PIN\s+(\S+)\s*\n\s*DIRECTION\s+OUTPUT", body)),
            }
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", body):
                pitch = re.search(r"PITCH\s+([\d.]+)", body)
                layers[name] = float(pitch.group(1)) if pitch else 0.0
    return masters, layers


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(v) for v in die.groups()]
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                        text, re.M):
        design["rows"].append((int(x), int(y), int(x) + int(count) * int(step)))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }

    for statement in section("PINS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, net, rest = found.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"DIRECTION\s+(\w+)", rest)
        design["pins"][unescape(name)] = {
            "net": unescape(net),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in rest,
        }

    for statement in section("NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, rest = found.groups()
        connections = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
                       if not re.match(r"-?\d+$", a)]
        design["nets"][unescape(name)] = connections

    for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    return design


def read_config(path):
    settings = {}
    for name, value in re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", Path(path).read_text(), re.M):
        settings[name] = value
    return settings


# =============================================================================
# Checks
# =============================================================================


class Checker:
    def __init__(self):
        self.failures = []
        self.notes = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def note(self, message):
        self.notes.append(message)


def layer_index(name):
    return int(name[1:]) if re.match(r"M\d+$", name) else 99


def core_box(design):
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    height = heights[1] - heights[0] if len(heights) > 1 else 0
    return (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + height)


def cell_area(design, masters, skip_classes):
    total = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and not any(master["class"].startswith(c) for c in skip_classes):
            total += master["area"]
    return total


def check_outline(check, floorplan, first, placed, masters):
    dbu = first["dbu"]
    x0, y0, x1, y1 = core_box(first)
    core_area = (x1 - x0) * (y1 - y0) / dbu ** 2
    start = cell_area(first, masters, ("CORE WELLTAP", "ENDCAP"))
    utilization = start / core_area
    target = floorplan["target_utilization"]
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization at floorplan {utilization:.1%}, target {target:.0%}")
    die = placed["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    aspect = width / height
    check.expect(abs(aspect - floorplan["target_aspect"]) <= ASPECT_TOLERANCE,
                 f"aspect {aspect:.3f}, target {floorplan['target_aspect']}")
    check.expect([round(width, 3), round(height, 3)] == floorplan["die_um"],
                 f"die {width} x {height} um differs from the floorplan's {floorplan['die_um']}")
    placed_utilization = cell_area(placed, masters, ("CORE WELLTAP", "ENDCAP")) / core_area
    check.note(f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}, utilization "
               f"{utilization:.1%} at floorplan and {placed_utilization:.1%} placed")


def pin_edge(pin, die):
    if pin["x"] is None:
        return None
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(check, design, layers, max_layer):
    dbu = design["dbu"]
    edges = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["special"]:
            check.expect(layer_index(pin["layer"]) <= layer_index(max_layer),
                         f"supply pin {name} on {pin['layer']}")
            continue
        edge = pin_edge(pin, design["die"])
        if not check.expect(edge is not None, f"pin {name} is not placed"):
            continue
        if name.startswith("lane_in_"):
            wanted, wanted_layers = "north", ("M3", "M5")
        elif pin["direction"] == "OUTPUT":
            wanted, wanted_layers = "south", ("M3", "M5")
        else:
            wanted, wanted_layers = "west", ("M4",)
        check.expect(edge == wanted, f"pin {name} is on the {edge} edge, not {wanted}")
        check.expect(pin["layer"] in wanted_layers, f"pin {name} is on {pin['layer']}, not {'/'.join(wanted_layers)}")
        edges[edge].append((name, pin))

    # Bit-major order: each slice is one bit of all lanes, lanes in order
    for edge in ("north", "south"):
        axis = sorted(edges[edge], key=lambda item: item[1]["x"])
        lanes = [item for item in axis if not item[0].startswith("scan_out")]
        slices = defaultdict(list)
        for position, (name, _) in enumerate(lanes):
            base, index = re.match(r"(\w+)\[(\d+)\]$", name).groups()
            index = int(index)
            if base.endswith("_data"):
                slices[(base, index % 64)].append((position, index // 64))
            else:
                slices[(base, 0)].append((position, index))
        for key, members in slices.items():
            positions = [p for p, _ in members]
            order = [lane for _, lane in members]
            check.expect(positions == list(range(positions[0], positions[0] + len(positions)))
                         and order == sorted(order),
                         f"{edge} slice {key[0]} bit {key[1]} is not one run of lanes in order")
        check.note(f"{edge}: {len(axis)} pins in {len(slices)} slices")

    # Pins on one layer must sit on separate tracks
    for edge, members in edges.items():
        along = "y" if edge in ("west", "east") else "x"
        by_layer = defaultdict(list)
        for _, pin in members:
            by_layer[pin["layer"]].append(pin[along])
        for layer, values in by_layer.items():
            values.sort()
            gaps = [b - a for a, b in zip(values, values[1:])]
            if gaps:
                check.expect(min(gaps) >= round(layers[layer] * dbu),
                             f"{edge} pins on {layer} closer than one track ({min(gaps) / dbu:.3f} um)")
    check.note("west: " + str(len(edges["west"])) + " pins")


def check_layers(check, design, config):
    top = config.get("MAX_ROUTING_LAYER", "")
    bottom = config.get("MIN_ROUTING_LAYER", "")
    check.expect(top == "M5", f"signal routing top layer is {top or 'unset'}, not M5")
    check.expect(bottom and layer_index(bottom) >= 1, f"signal routing bottom layer is {bottom or 'unset'}")
    high = [layer for layer in design["special_layers"] if layer_index(layer) > 5]
    check.expect(not high, f"supply wires above M5: {sorted(high)}")
    return top


def follow(design, loads_of, net, seen):
    # Loads of a net, looking through buffers and inverters added by repair
    found = []
    for component, pin in loads_of.get(net, []):
        if component == "PIN":
            found.append(("PIN", pin))
            continue
        master = design["components"][component]["master"]
        if re.match(r"(BUF|INV|HB)", master) and pin == "A" and component not in seen:
            seen.add(component)
            for output in design["outputs"].get(component, []):
                found += follow(design, loads_of, output, seen)
        else:
            found.append((component, pin))
    return found


def check_chains(check, design, masters, chains, sync_patterns):
    loads_of = defaultdict(list)
    outputs = defaultdict(list)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads_of[net].append(("PIN", pin))
            elif pin in masters[design["components"][component]["master"]]["outputs"]:
                outputs[component].append(net)
            else:
                loads_of[net].append((component, pin))
    design["outputs"] = outputs
    pin_net = {name: pin["net"] for name, pin in design["pins"].items()}
    output_net = {}
    for component, nets in outputs.items():
        output_net[component] = nets[0]

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    x0, y0, x1, y1 = core_box(design)
    lengths = []
    visited = set()
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if not check.expect(start in pin_net and end in pin_net, f"chain {chain}: no {start} or {end}"):
            continue
        net = pin_net[start]
        length = 0
        last = None
        while True:
            loads = follow(design, loads_of, net, set())
            shifts = [item for item in loads if item[1] == "SI"]
            if ("PIN", end) in loads:
                check.expect(not shifts, f"chain {chain} forks at its end")
                break
            if not check.expect(len(shifts) == 1,
                                f"chain {chain} breaks after {length} flops ({len(shifts)} shift inputs)"):
                break
            flop = shifts[0][0]
            if not check.expect(flop not in visited, f"chain {chain} loops back to {flop}"):
                break
            visited.add(flop)
            component = design["components"][flop]
            check.expect(component["placed"] and x0 <= component["x"] < x1 and y0 <= component["y"] < y1,
                         f"chain {chain} flop {flop} lies outside the core")
            last = flop
            length += 1
            net = output_net.get(flop)
            if not check.expect(net is not None, f"chain {chain} flop {flop} drives nothing"):
                break
        others = [p for p in (("PIN", f"scan_out[{c}]") for c in range(chains) if c != chain) if p in loads]
        check.expect(not others, f"chain {chain} also reaches {others}")
        if last is not None:
            check.expect(not any(fnmatch.fnmatchcase(last, p) for p in sync_patterns),
                         f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(length)

    check.expect(len(lengths) == chains, f"{len(lengths)} of {chains} chains traced")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 1, f"chain lengths differ: {lengths}")
    missing = scan_flops - visited
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")

    # Scan enables: every scan flop and clock gate on the scan_en tree
    enable = set()
    if "scan_en" in pin_net:
        enable = {item for item in follow(design, loads_of, pin_net["scan_en"], set())}
    gates = [name for name, c in design["components"].items() if c["master"].startswith("ICG")]
    off = [name for name in sorted(scan_flops) + gates if (name, "SE") not in enable]
    check.expect(not off, f"{len(off)} scan flops or clock gates have SE off scan_en, such as {off[:3]}")
    check.note(f"chains {lengths}, {len(scan_flops)} scan flops, {len(gates)} clock gates on scan_en")


def check_taps(check, design, masters):
    taps = defaultdict(int)
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"].startswith("CORE WELLTAP") and component["placed"]:
            taps[component["y"]] += 1
    rows = {row[1] for row in design["rows"]}
    bare = sorted(rows - set(taps))
    check.expect(sum(taps.values()) > 0, "no tap cells")
    check.expect(not bare, f"{len(bare)} rows have no tap cell")
    check.note(f"{sum(taps.values())} tap cells in {len(taps)} of {len(rows)} rows")


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Hold the placed tile to its floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF written at the floorplan")
    parser.add_argument("--floorplan", required=True, help="figures written by floorplan.py")
    parser.add_argument("--config", required=True, help="flow settings of the tile")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--sync-stage", action="append", help="instance pattern of a synchronizer's first stage")
    args = parser.parse_args()

    check = Checker()
    for path in [args.def_file, args.floorplan_def, args.floorplan, args.config] + args.lef:
        if not Path(path).is_file():
            print(f"check_floorplan: FAIL missing {path}")
            return 1
    masters, layers = read_lefs(args.lef)
    floorplan = json.loads(Path(args.floorplan).read_text())
    config = read_config(args.config)
    first = read_def(args.floorplan_def)
    placed = read_def(args.def_file)

    check_outline(check, floorplan, first, placed, masters)
    top = check_layers(check, placed, config)
    check_pins(check, placed, layers, top or "M5")
    check_chains(check, placed, masters, args.chains, args.sync_stage or [])
    check_taps(check, placed, masters)

    for note in check.notes:
        print(f"check_floorplan: {note}")
    for failure in check.failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'} ({len(check.failures)} failures)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
