#!/usr/bin/env python3
# ==============================================================================
# ir_map.py
# Static drop maps from a sign-off run
# ==============================================================================

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import matplotlib

matplotlib.use("Agg")

import matplotlib.pyplot as plt
import numpy as np
from matplotlib.lines import Line2D
from matplotlib.patches import Patch, Rectangle

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BINS_ALONG_LONG_SIDE = 250
BIN_STEP_UM = 0.25

# The nodes are cell supply pins, whose rails alternate from row to row, so a
# bin under two rows (1.08 um in ASAP7) leaves empty stripes across the map.
SMALLEST_BIN_UM = 1.25
BUMP_JOIN_UM = 8.0


class InputError(Exception):
    pass


# ==============================================================================
# Readers
# ==============================================================================


def read_voltages(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    nodes = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}:1: header is {header}, not {VOLTAGE_HEADER}")
        for row in reader:
            line = reader.line_num
            if len(row) != len(VOLTAGE_HEADER):
                raise InputError(f"{path}:{line}: {len(row)} fields, not {len(VOLTAGE_HEADER)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f"{path}:{line}: cannot read {row[3:]} as numbers") from None
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise InputError(f"{path}:{line}: value is not finite")
            nodes.append((row[0], x, y, volts))
    if not nodes:
        raise InputError(f"{path}: no nodes")
    return nodes


def read_rail(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", path.read_text(), re.M)
    if not match:
        raise InputError(f"{path}: no supply voltage line")
    try:
        return float(match.group(1))
    except ValueError:
        raise InputError(f"{path}: cannot read supply voltage {match.group(1)!r}") from None


def read_report(path, database=None):
    """The DEF that the run read, its SHA-256 and the sign-off version."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path}: no list of inputs") from None
    layouts = [(name, digest) for name, digest in inputs.items() if name.endswith(".def")]
    # An ECO's run also reads the start of its frozen table
    if len(layouts) > 1 and database is not None:
        layouts = [(name, digest) for name, digest in layouts
                   if Path(name).resolve() == database.resolve() or database.as_posix().endswith(name)]
    if len(layouts) != 1:
        raise InputError(f"{path}: {len(layouts)} DEF files among the inputs, not one")
    return *layouts[0], report.get("version", "unknown")


def read_lef_blocks(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"{path}: missing")
        text = path.read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            if not re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise InputError(f"{path}: macro {name} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_statements(path):
    """Yields (section, tokens) of each statement up to the end of PINS."""
    section = None
    tokens = []
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    continue
                if words[0] in ("SPECIALNETS", "NETS"):
                    return
                yield None, words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if tokens:
                    raise InputError(f"{path}: unterminated statement in {section}")
                if section == "PINS":
                    return
                section = None
                continue
            tokens.extend(words)
            if tokens[-1] == ";":
                yield section, tokens
                tokens = []


def place_rect(rect, origin, orient):
    (x0, y0), (x1, y1) = rect
    ox, oy = origin
    flips = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
    if orient not in flips:
        raise InputError(f"pin orientation {orient} is not handled")
    sx, sy = flips[orient]
    xs = sorted((ox + sx * x0, ox + sx * x1))
    ys = sorted((oy + sy * y0, oy + sy * y1))
    return xs[0], ys[0], xs[1], ys[1]


def read_def(path, block_sizes, nets):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    design = None
    units = None
    die = None
    blocks = []
    pins = {net: [] for net in nets}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: DIEAREA is not a rectangle")
                die = numbers
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            if master not in block_sizes:
                continue
            at = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
            if at is None:
                raise InputError(f"{path}: block {name} is not placed")
            x, y, orient = float(words[at + 2]), float(words[at + 3]), words[at + 5]
            width, height = block_sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((name, x, y, width, height))
        elif section == "PINS":
            text = " ".join(words)
            net = re.search(r"\+\s+NET\s+(\S+)", text)
            if not net or net.group(1) not in pins:
                continue
            for port in re.split(r"\+\s+PORT\b", text):
                rects = re.findall(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                if rects and not place:
                    raise InputError(f"{path}: pin of {net.group(1)} has no location")
                for rect in rects:
                    numbers = [float(value) for value in rect]
                    pins[net.group(1)].append(place_rect(
                        ((numbers[0], numbers[1]), (numbers[2], numbers[3])),
                        (float(place.group(1)), float(place.group(2))), place.group(3)))
    if design is None or units is None or die is None:
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA")
    scale = 1.0 / units
    die = [value * scale for value in die]
    blocks = [(name, x * scale, y * scale, width, height) for name, x, y, width, height in blocks]
    pins = {net: [[value * scale for value in rect] for rect in rects] for net, rects in pins.items()}
    return design, die, sorted(blocks), pins


def read_sources(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        table = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    sources = table.get("power", {}).get("sources", {})
    points = {}
    for net, entries in sources.items():
        for entry in entries:
            if len(entry) != 3 or not all(isinstance(value, (int, float)) for value in entry[1:]):
                raise InputError(f"{path}: source {entry} of {net} is not [layer, x, y]")
        points[net] = [(float(entry[1]), float(entry[2])) for entry in entries]
    return points


# ==============================================================================
# Bumps
# ==============================================================================


def join_bumps(points):
    """Joins the feed points under one pad into a bump at their centre."""
    parent = list(range(len(points)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, (xi, yi) in enumerate(points):
        for j in range(i):
            xj, yj = points[j]
            if abs(xi - xj) <= BUMP_JOIN_UM and abs(yi - yj) <= BUMP_JOIN_UM:
                parent[root(i)] = root(j)
    groups = {}
    for i, point in enumerate(points):
        groups.setdefault(root(i), []).append(point)
    return [tuple(np.mean(group, axis=0)) for group in groups.values()]


# ==============================================================================
# Map
# ==============================================================================


def bin_size(die):
    span = max(die[2] - die[0], die[3] - die[1])
    return max(SMALLEST_BIN_UM, math.ceil(span / BINS_ALONG_LONG_SIDE / BIN_STEP_UM) * BIN_STEP_UM)


def worst_per_bin(die, drops, xs, ys, step):
    columns = max(1, math.ceil((die[2] - die[0]) / step))
    rows = max(1, math.ceil((die[3] - die[1]) / step))
    column = np.clip(((xs - die[0]) / step).astype(int), 0, columns - 1)
    row = np.clip(((ys - die[1]) / step).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), drops)
    return np.where(np.isfinite(grid), grid, np.nan)


def draw(args, design, die, blocks, pins, bumps, net, nodes, rail, caption):
    names = [node[0] for node in nodes]
    xs = np.array([node[1] for node in nodes])
    ys = np.array([node[2] for node in nodes])
    volts = np.array([node[3] for node in nodes])
    drops = (rail - volts if rail > 0 else volts) * 1e3
    base = rail if rail > 0 else args.supply
    worst = int(np.argmax(drops))
    worst_mv = float(drops[worst])
    worst_pct = worst_mv / (base * 1e3) * 100

    # A hardened block's current enters at one node per supply pin, which a
    # bin would hide, so those nodes are drawn as markers of their own.
    block_names = {block[0] for block in blocks}
    in_block = np.array([name in block_names for name in names])
    cells = ~in_block
    step = args.bin or bin_size(die)
    grid = worst_per_bin(die, drops[cells], xs[cells], ys[cells], step)
    width, height = die[2] - die[0], die[3] - die[1]
    wide = width > 2 * height

    # ---- Figure layout ----------------------------------------------------------
    if wide:
        figure, axes = plt.subplots(figsize=(14, 14 * height / width + 2.6))
    else:
        figure, axes = plt.subplots(figsize=(7 * width / height + 2.4, 8))
    axes.set_facecolor("#d0d0d0")
    top = max(worst_mv, 1e-3)
    image = axes.imshow(grid, origin="lower", extent=(die[0], die[2], die[1], die[3]),
                        cmap="turbo", vmin=0.0, vmax=top, interpolation="nearest")
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")

    # ---- Tiles ------------------------------------------------------------------
    for name, x, y, block_width, block_height in blocks:
        axes.add_patch(Rectangle((x, y), block_width, block_height, fill=False,
                                 edgecolor="black", linewidth=1.0))
        axes.text(x + block_width / 2, y + block_height - 1.0, name, ha="center", va="top",
                  fontsize=7, color="black")

    # ---- Supply pins of the tiles -------------------------------------------------
    legend = []
    if in_block.any():
        axes.scatter(xs[in_block], ys[in_block], c=drops[in_block], cmap="turbo", vmin=0.0, vmax=top,
                     marker="s", s=70, edgecolors="black", linewidths=0.8, zorder=3)
        legend.append(Line2D([], [], marker="s", linestyle="", markerfacecolor="#d0d0d0",
                             markeredgecolor="black", label="supply pin node of a block"))

    # ---- Feed -------------------------------------------------------------------
    if bumps:
        for other, centres in sorted(bumps.items()):
            if other == net or not centres:
                continue
            axes.scatter(*zip(*centres), s=40, facecolors="none", edgecolors="#404040", linewidths=0.8)
        legend.append(Line2D([], [], marker="o", linestyle="", markerfacecolor="none",
                             markeredgecolor="#404040", label="bump of another net"))
        if bumps.get(net):
            axes.scatter(*zip(*bumps[net]), s=40, facecolors="white", edgecolors="black", linewidths=0.8)
            legend.append(Line2D([], [], marker="o", linestyle="", markerfacecolor="white",
                                 markeredgecolor="black", label=f"{net} bump ({len(bumps[net])})"))
    else:
        for x0, y0, x1, y1 in pins.get(net, []):
            axes.add_patch(Rectangle((x0, y0), max(x1 - x0, step / 4), y1 - y0, fill=False,
                                     edgecolor="white", linewidth=0.6))
        if pins.get(net):
            legend.append(Patch(facecolor="white", edgecolor="#404040", label=f"{net} pin shape (feed)"))

    axes.plot(xs[worst], ys[worst], marker="x", color="black", markersize=9, markeredgewidth=2, zorder=4)
    legend.append(Line2D([], [], marker="x", color="black", linestyle="", markeredgewidth=2,
                         label=f"worst node ({xs[worst]:.1f}, {ys[worst]:.1f})"))
    axes.legend(handles=legend, loc="upper center", bbox_to_anchor=(0.5, -0.24 if wide else -0.07),
                ncol=len(legend), fontsize=8, frameon=False)

    axes.set_title(f"{design} {net}: static drop, worst {worst_mv:.1f} mV "
                   f"({worst_pct:.2f}% of {base:.2f} V) at {names[worst]}", fontsize=10)

    # ---- Colour scale -----------------------------------------------------------
    scale = figure.colorbar(image, ax=axes, orientation="horizontal" if wide else "vertical",
                            fraction=0.08 if wide else 0.06, pad=0.36 if wide else 0.16,
                            aspect=50 if wide else 30)
    scale.set_label("drop (mV), worst node in each %.2f um bin" % step)
    to_pct = (lambda mv: mv / (base * 1e3) * 100, lambda pct: pct * base * 1e3 / 100)
    if wide:
        percent = scale.ax.secondary_xaxis("top", functions=to_pct)
        percent.set_xlabel("% of supply")
    else:
        percent = scale.ax.secondary_yaxis("left", functions=to_pct)
        percent.set_ylabel("% of supply")

    shown = caption if wide else caption.replace(", on ", ",\non ")
    figure.text(0.01, 0.0, shown, fontsize=7, color="#404040", ha="left", va="top")
    out = args.out / f"{design}_{net}.png"
    figure.savefig(out, dpi=args.dpi, bbox_inches="tight",
                   metadata={"Software": "scripts/ir_map.py", "Description": caption})
    plt.close(figure)
    return {"design": design, "net": net, "worst_mv": round(worst_mv, 3),
            "worst_pct": round(worst_pct, 3), "supply_v": base, "instance": names[worst],
            "x_um": xs[worst], "y_um": ys[worst], "nodes": len(nodes), "map": out.name}


# ==============================================================================
# Main
# ==============================================================================


def main():
    parser = argparse.ArgumentParser(description="Draws the static drop of each supply net of a sign-off run.")
    parser.add_argument("run", type=Path, help="folder of a sign-off run that ran the ir check")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="LEF of the hardened blocks whose instances are outlined")
    parser.add_argument("--sources", type=Path, help="feed points that the run was given ([power] sources)")
    parser.add_argument("--database", type=Path, help="DEF that the run must have read, unchanged since")
    parser.add_argument("--supply", type=float, default=0.7,
                        help="supply in V that a ground net's drop is a share of")
    parser.add_argument("--bin", type=float, help="bin size in um")
    parser.add_argument("--dpi", type=int, default=110)
    args = parser.parse_args()

    try:
        if not (args.run / "ir").is_dir():
            raise InputError(f"{args.run / 'ir'}: missing")
        files = sorted((args.run / "ir").glob("*.voltage.csv"))
        if not files:
            raise InputError(f"{args.run / 'ir'}: no NET.voltage.csv")
        nets = [path.name.removesuffix(".voltage.csv") for path in files]
        design_def = args.run / "layout" / "final.def"
        design, die, blocks, pins = read_def(design_def, read_lef_blocks(args.lef), nets)
        bumps = {}
        if args.sources:
            bumps = {net: join_bumps(points) for net, points in read_sources(args.sources).items()}
            if not any(bumps.values()):
                raise InputError(f"{args.sources}: no feed points")

        source_def, digest, version = read_report(args.run / "report.json", args.database)
        if args.database:
            if not args.database.is_file():
                raise InputError(f"{args.database}: missing")
            if hashlib.sha256(args.database.read_bytes()).hexdigest() != digest:
                raise InputError(f"{args.run} read another {source_def} than {args.database} holds now: run it again")
        caption = (f"Generated by scripts/ir_map.py from the ir check of signoff {version} in {args.run.name}, "
                   f"on {source_def} (sha256 {digest[:12]})")

        args.out.mkdir(parents=True, exist_ok=True)
        results = []
        for net, path in zip(nets, files):
            rail = read_rail(args.run / "ir" / f"{net}.log")
            results.append(draw(args, design, die, blocks, pins, bumps, net, read_voltages(path), rail, caption))
    except InputError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1

    # ---- Summary ----------------------------------------------------------------
    summary = args.out / f"{design}.csv"
    with summary.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(results[0]))
        writer.writeheader()
        writer.writerows(results)
    for result in results:
        print(f"{result['design']:<10} {result['net']:<7} {result['worst_mv']:8.2f} mV  "
              f"{result['worst_pct']:6.2f}%  at {result['instance']} "
              f"({result['x_um']:.2f}, {result['y_um']:.2f})  {args.out / result['map']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
