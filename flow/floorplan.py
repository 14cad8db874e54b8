#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan.py   Tile outline, rows, straps and pin slots from the netlist
# -----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from pathlib import Path

# =============================================================================
# LEF and track data
# =============================================================================


def read_tech(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"DATABASE\s+MICRONS\s+(\d+)", text).group(1))
    directions = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", body):
            directions[name] = re.search(r"DIRECTION\s+(\w+)", body).group(1).upper()
    return dbu, directions


def read_cell_lefs(paths, dbu):
    masters = {}
    site = None
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            cls = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            masters[name] = {
                "width": round(float(size.group(1)) * dbu),
                "height": round(float(size.group(2)) * dbu),
                "class": cls.group(1) if cls else "CORE",
            }
        found = re.search(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S)
        if found and site is None:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            site = {
                "name": found.group(1),
                "width": round(float(size.group(1)) * dbu),
                "height": round(float(size.group(2)) * dbu),
            }
    return masters, site


def read_tracks(path, dbu):
    pitches = {}
    pattern = re.compile(
        r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
        r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)"
    )
    for line in Path(path).read_text().splitlines():
        found = pattern.search(line)
        if found:
            layer = found.group(1)
            x_offset, x_pitch, y_offset, y_pitch = (round(float(v) * dbu) for v in found.groups()[1:])
            pitches.setdefault(layer, {"x_offset": x_offset, "x_pitch": x_pitch,
                                       "y_offset": y_offset, "y_pitch": y_pitch})
    return pitches


def read_layer_resistance(path):
    resistance = {}
    for layer, value in re.findall(r"set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)",
                                   Path(path).read_text()):
        resistance[layer] = float(value)
    return resistance


# =============================================================================
# Netlist
# =============================================================================


def read_netlist(path, masters):
    modules = {}
    current = None
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
        if header:
            current = {"cells": {}, "children": {}, "ports": []}
            modules[header.group(1)] = current
            continue
        if current is None:
            continue
        if re.match(r"^\s*endmodule", line):
            current = None
            continue
        found = declaration.match(line)
        if found:
            direction, msb, lsb, names = found.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in names.split(","):
                current["ports"].append({"name": name.strip(), "direction": direction, "width": width})
            continue
        found = instance.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
            kind = "cells" if found.group(1) in masters else "children"
            current[kind][found.group(1)] = current[kind].get(found.group(1), 0) + 1
    return modules


def flatten_cells(modules, top):
    totals = {}
    for master, count in modules[top]["cells"].items():
        totals[master] = totals.get(master, 0) + count
    for child, count in modules[top]["children"].items():
        if child not in modules:
            sys.exit(f"floorplan: module {child} is instantiated in {top} but not defined")
        for master, inner in flatten_cells(modules, child).items():
            totals[master] = totals.get(master, 0) + inner * count
    return totals


# =============================================================================
# Outline
# =============================================================================


def lcm_all(values):
    result = 1
    for value in values:
        result = result * value // math.gcd(result, value)
    return result


def snap_options(length, quantum):
    low = max(quantum, (length // quantum) * quantum)
    return sorted({low, low + quantum})


def main():
    parser = argparse.ArgumentParser(description="Compute the tile floorplan")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="width over height")
    parser.add_argument("--scan-map", default="", help="pairs FLOP:SCANFLOP of master name stems")
    parser.add_argument("--margin-x", type=float, required=True, help="die to core, um")
    parser.add_argument("--margin-y", type=float, required=True, help="die to core, um")
    parser.add_argument("--pin-layers", default="M3 M5", help="vertical pin layers, alternating")
    parser.add_argument("--control-layer", default="M4")
    parser.add_argument("--strap-layer", default="M5")
    parser.add_argument("--strap-width", type=float, required=True)
    parser.add_argument("--strap-spacing", type=float, required=True)
    parser.add_argument("--power-density", type=float, required=True, help="W/mm2 assumed for the rails")
    parser.add_argument("--supply", type=float, required=True, help="V")
    parser.add_argument("--rail-drop-pct", type=float, required=True)
    parser.add_argument("--rail-layers", default="M1 M2")
    parser.add_argument("--stack-cuts", type=int, default=2,
                        help="least cuts of each via between the rails and a strap")
    parser.add_argument("--strap-pairs", type=int, default=2,
                        help="least strap pairs, for the top's drop into the tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu, directions = read_tech(args.tech_lef)
    masters, site = read_cell_lefs(args.cell_lef, dbu)
    tracks = read_tracks(args.tracks, dbu)
    resistance = read_layer_resistance(args.rc)
    modules = read_netlist(args.netlist, masters)
    if args.top not in modules:
        sys.exit(f"floorplan: no module {args.top} in {args.netlist}")

    # ---- Cell area, with the scan flops that replace plain ones -------------
    cells = flatten_cells(modules, args.top)
    suffix = re.compile(r"(_ASAP7_75t_\w+)$")
    scan_map = dict(pair.split(":") for pair in args.scan_map.split())
    area = 0
    scan_delta = 0
    scan_flops = 0
    for master, count in cells.items():
        size = masters[master]
        area += size["width"] * size["height"] * count
        stem = suffix.sub("", master)
        if stem in scan_map:
            twin = scan_map[stem] + suffix.search(master).group(1)
            if twin not in masters:
                sys.exit(f"floorplan: scan twin {twin} of {master} is in no LEF")
            scan_delta += (masters[twin]["width"] - size["width"]) * size["height"] * count
            scan_flops += count
    placed_area = area + scan_delta

    # ---- Snapping quanta -----------------------------------------------------
    vertical = [name for name, way in directions.items() if way == "VERTICAL" and name in tracks]
    horizontal = [name for name, way in directions.items() if way == "HORIZONTAL" and name in tracks]
    used = {"M1", "M2", "M3", "M4", "M5"}
    quantum_x = lcm_all([site["width"]] + [tracks[n]["x_pitch"] for n in vertical if n in used])
    quantum_y = lcm_all([site["height"]] + [tracks[n]["y_pitch"] for n in horizontal if n in used])
    margin_x = round(args.margin_x * dbu)
    margin_y = round(args.margin_y * dbu)
    if margin_x % math.gcd(site["width"], quantum_x) or margin_y % site["height"]:
        sys.exit("floorplan: margins must be whole sites and rows")

    # ---- Outline at the target utilization and aspect -----------------------
    core_area = placed_area / args.utilization
    core_width = math.sqrt(core_area * args.aspect)
    core_height = core_area / core_width
    best = None
    for die_width in snap_options(round(core_width) + 2 * margin_x, quantum_x):
        for die_height in snap_options(round(core_height) + 2 * margin_y, quantum_y):
            width = die_width - 2 * margin_x
            height = die_height - 2 * margin_y
            utilization = placed_area / (width * height)
            aspect = die_width / die_height
            error = abs(utilization - args.utilization) / args.utilization \
                + abs(aspect - args.aspect) / args.aspect
            if best is None or error < best[0]:
                best = (error, die_width, die_height, width, height, utilization)
    _, die_width, die_height, core_width, core_height, utilization = best
    rows = core_height // site["height"]
    sites = core_width // site["width"]

    # ---- Power straps ---------------------------------------------------------
    # Each rail carries the current of the half rows on both sides of it to the
    # nearest strap, where a via stack takes it up to the strap. The drop is
    # j (r p^2 / 8 + R p) for a rail current j per um, a rail resistance r per
    # um, a stack resistance R and a strap pitch p.
    rail_layers = args.rail_layers.split()
    rail_ohm_per_um = 1.0 / sum(1.0 / (resistance[n] * 1000.0) for n in rail_layers)
    first_cut = int(rail_layers[-1][1:])
    last_cut = int(args.strap_layer[1:])
    stack_ohm = sum(resistance[f"V{n}"] * 1000.0 for n in range(first_cut, last_cut)) / args.stack_cuts
    row_um = site["height"] / dbu
    amps_per_um = 2.0 * args.power_density * 1e-6 * row_um / args.supply
    drop_budget = args.supply * args.rail_drop_pct / 100.0
    square = amps_per_um * rail_ohm_per_um / 8.0
    linear = amps_per_um * stack_ohm
    pitch_limit = (-linear + math.sqrt(linear ** 2 + 4.0 * square * drop_budget)) / (2.0 * square) * dbu
    pairs = max(args.strap_pairs, math.ceil(core_width / pitch_limit))
    strap_track = tracks[args.strap_layer]["x_pitch"]
    strap_pitch = (core_width // pairs // strap_track) * strap_track
    strap_width = round(args.strap_width * dbu)
    strap_spacing = round(args.strap_spacing * dbu)
    # The offset places the centre of the first power strap, and the pair of
    # straps sits in the middle of each pitch.
    strap_offset = (strap_pitch - strap_width - strap_spacing) // 2
    rail_drop = square * (strap_pitch / dbu) ** 2 + linear * strap_pitch / dbu
    straps = []
    for index in range(pairs):
        left = margin_x + strap_offset + index * strap_pitch - strap_width // 2
        straps.append([left, left + 2 * strap_width + strap_spacing])

    # ---- Pin slots --------------------------------------------------------------
    ports = modules[args.top]["ports"]
    north = sum(p["width"] for p in ports if p["direction"] == "input" and p["name"].startswith("lane_in_"))
    south = sum(p["width"] for p in ports if p["direction"] == "output")
    west = sum(p["width"] for p in ports if p["direction"] == "input" and not p["name"].startswith("lane_in_"))
    pin_layers = args.pin_layers.split()
    edge_slots = {}
    for edge, count in (("north", north), ("south", south)):
        pitch = core_width // count
        tightest = max(tracks[n]["x_pitch"] for n in pin_layers)
        if pitch * len(pin_layers) < tightest:
            sys.exit(f"floorplan: {count} pins do not fit the {edge} edge")
        start = margin_x + (core_width - pitch * (count - 1)) // 2
        edge_slots[edge] = {"count": count, "pitch": pitch, "start": start}
    west_pitch = core_height // (west + 1)
    if west_pitch < tracks[args.control_layer]["y_pitch"]:
        sys.exit(f"floorplan: {west} control pins do not fit the west edge")
    edge_slots["west"] = {"count": west, "pitch": west_pitch, "start": margin_y + core_height - west_pitch}

    # ---- Outputs --------------------------------------------------------------
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def um(value):
        return f"{value / dbu:.3f}"

    (out / "floorplan.mk").write_text(
        f"export DIE_AREA  = 0 0 {um(die_width)} {um(die_height)}\n"
        f"export CORE_AREA = {um(margin_x)} {um(margin_y)} "
        f"{um(margin_x + core_width)} {um(margin_y + core_height)}\n"
    )

    strap_list = " ".join("{" + um(a) + " " + um(b) + "}" for a, b in straps)
    settings = [
        ("tile_rows", rows),
        ("tile_sites", sites),
        ("tile_pin_layers", "{" + " ".join(pin_layers) + "}"),
        ("tile_control_layer", args.control_layer),
        ("tile_strap_layer", args.strap_layer),
        ("tile_strap_width", um(strap_width)),
        ("tile_strap_spacing", um(strap_spacing)),
        ("tile_strap_pitch", um(strap_pitch)),
        ("tile_strap_offset", um(strap_offset)),
        ("tile_strap_spans", "{" + strap_list + "}"),
    ]
    for edge, slot in edge_slots.items():
        settings += [
            (f"tile_{edge}_count", slot["count"]),
            (f"tile_{edge}_pitch", um(slot["pitch"])),
            (f"tile_{edge}_start", um(slot["start"])),
        ]
    width = max(len(name) for name, _ in settings)
    lines = ["# Generated by floorplan.py from the netlist, LEF and track data"]
    lines += [f"set {name:<{width}} {value}" for name, value in settings]
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    figures = {
        "design": args.top,
        "cells": sum(cells.values()),
        "scan_flops": scan_flops,
        "cell_area_um2": round(area / dbu ** 2, 2),
        "scan_area_um2": round(scan_delta / dbu ** 2, 2),
        "floorplan_area_um2": round(placed_area / dbu ** 2, 2),
        "target_utilization": args.utilization,
        "target_aspect": args.aspect,
        "die_um": [float(um(die_width)), float(um(die_height))],
        "core_um": [float(um(margin_x)), float(um(margin_y)),
                    float(um(margin_x + core_width)), float(um(margin_y + core_height))],
        "utilization": round(utilization, 4),
        "aspect": round(die_width / die_height, 4),
        "rows": rows,
        "sites": sites,
        "quantum_um": [float(um(quantum_x)), float(um(quantum_y))],
        "straps": {"pairs": pairs, "pitch_um": float(um(strap_pitch)),
                   "pitch_limit_um": round(pitch_limit / dbu, 2),
                   "rail_drop_mv": round(rail_drop * 1000.0, 3)},
        "pins": {edge: {"count": s["count"], "pitch_um": float(um(s["pitch"]))}
                 for edge, s in edge_slots.items()},
    }
    (out / "floorplan.json").write_text(json.dumps(figures, indent=2) + "\n")

    print(f"floorplan: {figures['cells']} cells, {figures['floorplan_area_um2']} um2 with "
          f"{scan_flops} scan flops (+{figures['scan_area_um2']} um2)")
    print(f"floorplan: die {um(die_width)} x {um(die_height)} um, core {um(core_width)} x "
          f"{um(core_height)} um, {rows} rows, utilization {utilization:.1%}, "
          f"aspect {die_width / die_height:.3f}")
    print(f"floorplan: {pairs} strap pairs at {um(strap_pitch)} um "
          f"(limit {pitch_limit / dbu:.1f} um, rail drop {rail_drop * 1000:.2f} mV)")
    for edge, slot in edge_slots.items():
        print(f"floorplan: {edge:5} {slot['count']:5} pins at {um(slot['pitch'])} um")


if __name__ == "__main__":
    main()
