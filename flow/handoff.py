#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff.py   Pin, clock and manifest tables of the hand-off
# -----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import re
import statistics
import sys
import textwrap
from collections import defaultdict
from datetime import datetime, timezone
from pathlib import Path


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# =============================================================================
# Pins by interface
# =============================================================================

# First match wins. Lanes are grouped by plane, so each group sits over one tile.
# The last field names the ports in the integration notes.
INTERFACES = [
    (r"lane_in_\w+_p(\d)", "lane inputs, plane {}", "``lane_in_*``"),
    (r"lane_out_\w+_p(\d)", "lane outputs, plane {}", "``lane_out_*``"),
    (r"clk", "clock clk", "``clk``"),
    (r"ring_clk", "clock ring_clk", "``ring_clk``"),
    (r"rst_n|sw_rst_n|iso_req", "resets and isolation", "``rst_n``, ``sw_rst_n``, ``iso_req``"),
    (r"req_valid|req_dest", "requests", "``req_valid``, ``req_dest``"),
    (r"req_ready|gnt_\w+", "grants", "``req_ready``, ``gnt_*``"),
    (r"ring_rst_n|ring_in_\w+", "ring inputs and reset", "``ring_rst_n``, ``ring_in_*``"),
    (r"ring_out_\w+", "ring outputs", "``ring_out_*``"),
    (r"scan_en|test_mode|scan_in", "scan inputs", "``scan_en``, ``test_mode``, ``scan_in``"),
    (r"scan_out", "scan outputs", "``scan_out``"),
    (r"pt_in", "pass-through input", "``pt_in``"),
    (r"pt_out", "pass-through output", "``pt_out``"),
    (r"VDD|VDD_SW|VSS", "supply {}", "``{}``"),
]


def interface_entry(port):
    base = port.split("[")[0]
    for pattern, label, ports in INTERFACES:
        match = re.fullmatch(pattern, base)
        if match:
            fields = match.groups() or (base,)
            return label.format(*fields), ports.format(*fields)
    raise HandoffError(f"port {port} belongs to no interface")


def interface_of(port):
    return interface_entry(port)[0]


def pins(args):
    groups = defaultdict(list)
    with open(args.pins, newline="") as stream:
        for row in csv.DictReader(stream):
            groups[interface_of(row["port"])].append(row)
    if not groups:
        raise HandoffError(f"{args.pins}: no pins")
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["interface", "ports", "shapes", "edge", "layers", "x_min_um", "x_max_um",
                         "y_min_um", "y_max_um"])
        for label, rows in sorted(groups.items(), key=lambda item: min(float(r["x_um"]) for r in item[1])):
            xs = [float(row["x_um"]) for row in rows]
            ys = [float(row["y_um"]) for row in rows]
            writer.writerow([label, len({row["port"] for row in rows}), len(rows),
                             "+".join(sorted({row["edge"] for row in rows})),
                             "+".join(sorted({row["layer"] for row in rows})),
                             f"{min(xs):.3f}", f"{max(xs):.3f}", f"{min(ys):.3f}", f"{max(ys):.3f}"])


# =============================================================================
# Pin tables of the integration notes
# =============================================================================

# DEF orientations by the names the notes use, and how each maps a point
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def orient_point(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


HEADER_STATEMENTS = {"DESIGN", "UNITS", "DIEAREA"}


def def_statements(path, blocks):
    """Yields (keyword, line, words) for the header, each block's count line and each statement in a block."""
    remaining = set(blocks)
    block = None
    words = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            head = line.split()
            if not head or head[0].startswith("#"):
                continue
            if block is None:
                if head[0] in HEADER_STATEMENTS:
                    yield head[0], number, head
                elif head[0] in remaining:
                    block = head[0]
                    yield block, number, head
                continue
            if head[0] == "END" and head[1:2] == [block]:
                if words:
                    raise HandoffError(f"{path}:{start}: statement in {block} has no closing ';'")
                remaining.discard(block)
                block = None
                if not remaining:
                    return
                continue
            if not words:
                start = number
            words.extend(head)
            if words[-1] == ";":
                yield block, start, words
                words = []
    if block is not None:
        raise HandoffError(f"{path}: ends inside {block}")
    raise HandoffError(f"{path}: no {' or '.join(sorted(remaining))} section")


def read_point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise ValueError
    return (int(words[index + 1]), int(words[index + 2])), index + 4


def read_pin(words, where):
    pin = {"name": words[1], "use": "SIGNAL", "ports": []}
    port = None
    index = at = 2
    try:
        while words[index] != ";":
            at = index
            if words[index] != "+":
                raise ValueError
            key = words[index + 1]
            index += 2
            if key == "USE":
                pin["use"] = words[index]
            if key in ("NET", "DIRECTION", "USE"):
                index += 1
            elif key == "SPECIAL":
                pass
            elif key == "PORT":
                port = {"rects": []}
                pin["ports"].append(port)
            elif key == "LAYER":
                if port is None:
                    port = {"rects": []}
                    pin["ports"].append(port)
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                low, index = read_point(words, index)
                high, index = read_point(words, index)
                port["rects"].append((layer, *low, *high))
            elif key in ("FIXED", "PLACED") and port is not None and "x" not in port:
                (port["x"], port["y"]), index = read_point(words, index)
                port["orient"] = words[index]
                if port["orient"] not in ORIENT_NAMES:
                    raise ValueError
                index += 1
            else:
                raise ValueError
    except (IndexError, ValueError):
        raise HandoffError(f"{where}: pin {pin['name']} cannot be read at '{' '.join(words[at:at + 6])}'") \
            from None
    if not pin["ports"]:
        raise HandoffError(f"{where}: pin {pin['name']} has no port")
    for port in pin["ports"]:
        if not port["rects"] or "x" not in port:
            raise HandoffError(f"{where}: pin {pin['name']} has a port without a shape or a placement")
    return pin


def read_component(words, where):
    try:
        name, cell = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("FIXED", "PLACED") and words[index - 1] == "+":
                (x, y), after = read_point(words, index + 1)
                if words[after] not in ORIENT_NAMES:
                    raise ValueError
                return {"name": name, "cell": cell, "x": x, "y": y, "orient": words[after]}
    except (IndexError, ValueError):
        raise HandoffError(f"{where}: component statement cannot be read") from None
    return {"name": name, "cell": cell}


def declared_count(words, where):
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise HandoffError(f"{where}: cannot read '{' '.join(words)}'")
    return int(words[1])


def read_def(path, blocks=("COMPONENTS", "PINS")):
    layout = {"pins": [], "components": []}
    declared = {}
    for keyword, line, words in def_statements(path, blocks):
        where = f"{path}:{line}"
        if keyword == "DESIGN":
            layout["design"] = words[1]
        elif keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                raise HandoffError(f"{where}: cannot read '{' '.join(words)}'")
            layout["units"] = int(words[3])
        elif keyword == "DIEAREA":
            points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(points) < 4:
                raise HandoffError(f"{where}: cannot read '{' '.join(words)}'")
            xs, ys = points[0::2], points[1::2]
            layout["die"] = [min(xs), min(ys), max(xs), max(ys)]
        elif words[0] == keyword:
            declared[keyword] = declared_count(words, where)
        elif words[0] != "-" or len(words) < 3:
            raise HandoffError(f"{where}: cannot read '{' '.join(words[:6])}' in {keyword}")
        elif keyword == "PINS":
            layout["pins"].append(read_pin(words, where))
        else:
            layout["components"].append(read_component(words, where))
    for keyword, key in (("DESIGN", "design"), ("UNITS", "units"), ("DIEAREA", "die")):
        if key not in layout:
            raise HandoffError(f"{path}: no {keyword}")
    for keyword, count in declared.items():
        found = len(layout[keyword.lower()])
        if found != count:
            raise HandoffError(f"{path}: {keyword} declares {count:,} and holds {found:,}")
    if not layout["pins"]:
        raise HandoffError(f"{path}: no pins")
    return layout


def pin_shapes(pin):
    """Yields (layer, x_min, y_min, x_max, y_max) in die coordinates."""
    for port in pin["ports"]:
        for layer, x1, y1, x2, y2 in port["rects"]:
            corners = [orient_point(port["orient"], x, y) for x, y in ((x1, y1), (x2, y2))]
            xs = [port["x"] + x for x, _ in corners]
            ys = [port["y"] + y for _, y in corners]
            yield layer, min(xs), min(ys), max(xs), max(ys)


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    gaps = {"West": x1 - die[0], "East": die[2] - x2, "South": y1 - die[1], "North": die[3] - y2}
    return min(gaps, key=gaps.get), min(gaps.values())


def number(value, digits=3):
    return f"{value:,.{digits}f}"


def length(value):
    return f"{value:,.3f}".rstrip("0").rstrip(".")


def count_words(value):
    words = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten", "eleven",
             "twelve"]
    return words[value] if value < len(words) else f"{value:,}"


def listing(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def paragraph(text):
    return textwrap.fill(text, width=76, break_on_hyphens=False).splitlines()


def rst_table(header, rows, intro):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return paragraph(intro) + ["", rule, body[0], rule] + body[1:] + [rule, ""]


def file_header(name, title, sources):
    rule = "   " + "=" * 73
    note = paragraph(f"Generated by flow/handoff.py tables (make doc-tables) from {sources}. Do not edit.")
    return ["..", rule, f"   {name}    {title}", rule, "", ".. " + note[0]] + ["   " + line for line in note[1:]] + [""]


def layers_text(layers):
    return ", ".join(sorted(layers, key=lambda name: int(name[1:])))


EDGE_ORDER = {"West": 0, "North": 1, "East": 2, "South": 3}


def signal_groups(layout):
    units = layout["units"]
    groups = defaultdict(lambda: {"ports": set(), "layers": set(), "along": [], "edges": set(),
                                  "offset": 0, "text": ""})
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        label, text = interface_entry(pin["name"])
        group = groups[label]
        group["text"] = text
        for shape in pin_shapes(pin):
            edge, offset = edge_of(shape, layout["die"])
            centre = ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
            group["ports"].add(pin["name"])
            group["layers"].add(shape[0])
            group["edges"].add(edge)
            group["offset"] = max(group["offset"], offset)
            group["along"].append((centre[1] if edge in ("West", "East") else centre[0]) / units)
    for label, group in groups.items():
        if len(group["edges"]) != 1:
            raise HandoffError(f"{label}: pins on the {' and '.join(sorted(group['edges']))} edges")
        group["edge"] = group["edges"].pop()
    return groups


def tile_outline(path):
    layout = read_def(path, ("PINS",))
    units = layout["units"]
    edges = defaultdict(set)
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND") or pin["name"].startswith("lane_"):
            continue
        for shape in pin_shapes(pin):
            edges[edge_of(shape, layout["die"])[0]].add(pin["name"].split("[")[0])
    control = [edge for edge, names in edges.items() if "rv_load" in names]
    if len(control) != 1:
        raise HandoffError(f"{path}: no single edge holds rv_load")
    die = layout["die"]
    return {"design": layout["design"], "control_edge": control[0], "edge_pins": edges,
            "width": (die[2] - die[0]) / units, "height": (die[3] - die[1]) / units}


def tile_pins_text(tile):
    parts = []
    for edge in sorted(tile["edge_pins"], key=EDGE_ORDER.get):
        names = [f"``{name}``" for name in sorted(tile["edge_pins"][edge])]
        parts.append(f"{listing(names)} on its {edge.lower()} edge")
    return listing(parts)


def pins_section(layout, tile, sources):
    groups = signal_groups(layout)
    units = layout["units"]
    die = layout["die"]
    lines = file_header("integration_pins.rst", "Pin tables of the integration notes", sources)

    # Signal pins by edge
    lines += ["Signal pins", "-----------", ""]
    rows = []
    for label, group in sorted(groups.items(), key=lambda item: (EDGE_ORDER[item[1]["edge"]], min(item[1]["along"]))):
        if label.startswith("lane"):
            continue
        axis = "y" if group["edge"] in ("West", "East") else "x"
        low, high = min(group["along"]), max(group["along"])
        span = f"{axis} {number(low)}" if low == high else f"{axis} {number(low)} to {number(high)}"
        rows.append([group["edge"], group["text"], f"{len(group['ports']):,}", layers_text(group["layers"]), span])
    offset = max(group["offset"] for group in groups.values())
    where = ("every signal pin touches the die boundary" if offset == 0 else
             f"every signal pin lies within {number(offset / units)} um of the die boundary")
    lines += rst_table(["Edge", "Ports", "Count", "Layers", "Span (um)"], rows,
                       "The pins of ``xbar_core`` other than the lanes are listed below by edge. Spans "
                       "give the lowest and highest pin centre along the edge, and " + where + ".")

    # Lanes by plane, each under the tile whose span holds them
    tiles = sorted((component for component in layout["components"] if component["cell"] == tile["design"]),
                   key=lambda component: component.get("x", 0))
    if not tiles:
        raise HandoffError(f"no instance of {tile['design']} in the top")
    for component in tiles:
        if "x" not in component:
            raise HandoffError(f"tile {component['name']} is not placed")
        if component["orient"] not in ("N", "FN"):
            raise HandoffError(f"tile {component['name']} has orientation {component['orient']}, "
                               "which the notes do not describe")
    planes = sorted({int(label.split()[-1]) for label in groups if label.startswith("lane")})
    counts = set()
    layers = set()
    rows = []
    for plane in planes:
        lane_in = groups[f"lane inputs, plane {plane}"]
        lane_out = groups[f"lane outputs, plane {plane}"]
        if lane_in["edge"] != "North" or lane_out["edge"] != "South":
            raise HandoffError(f"plane {plane}: lanes on the {lane_in['edge']} and {lane_out['edge']} edges")
        low = min(lane_in["along"] + lane_out["along"])
        high = max(lane_in["along"] + lane_out["along"])
        above = [component["name"] for component in tiles
                 if component["x"] / units <= low and high <= component["x"] / units + tile["width"]]
        if len(above) != 1:
            raise HandoffError(f"plane {plane}: lanes from x {number(low)} to {number(high)} lie over "
                               f"{len(above)} tiles")
        counts |= {len(lane_in["ports"]), len(lane_out["ports"])}
        layers |= lane_in["layers"] | lane_out["layers"]
        rows.append([str(plane), f"``{above[0]}``",
                     f"{number(min(lane_in['along']))} to {number(max(lane_in['along']))}",
                     f"{number(min(lane_out['along']))} to {number(max(lane_out['along']))}"])
    count = f"{counts.pop():,} pins" if len(counts) == 1 else "pins"
    lines += rst_table(["Plane", "Tile", "Inputs, north (x, um)", "Outputs, south (x, um)"], rows,
                       "Each plane's lanes enter on the north edge above its tile and leave on the south "
                       f"edge below it, {count} on each edge on {listing(layers_text(layers).split(', '))}, "
                       "as the next table shows.")

    # Tile placement, one row per orientation
    lines += ["Tile placement", "--------------", ""]
    mirrored = {"West": "East", "East": "West", "North": "North", "South": "South"}
    rows = []
    for orient in dict.fromkeys(component["orient"] for component in tiles):
        members = [component for component in tiles if component["orient"] == orient]
        edge = tile["control_edge"] if orient == "N" else mirrored[tile["control_edge"]]
        names = f"``{members[0]['name']}``"
        if len(members) > 1:
            names += f" to ``{members[-1]['name']}``"
        rows.append([names, ORIENT_NAMES[orient], edge.lower(),
                     ", ".join(number(component["x"] / units) for component in members)])
    lines += rst_table(["Instances", "Orientation", "Control edge", "West edges (x, um)"], rows,
                       f"The die is {length((die[2] - die[0]) / units)} um by "
                       f"{length((die[3] - die[1]) / units)} um and the ``{tile['design']}`` abstract "
                       f"{length(tile['width'])} um by {length(tile['height'])} um. The abstract is drawn "
                       f"unmirrored, with {tile_pins_text(tile)}. Its control edge is the one with "
                       "``rv_load``, and the tiles are placed as follows.")
    lower = sorted({component["y"] for component in tiles})
    edges = ", ".join(length(y / units) for y in lower)
    lines += paragraph(f"Every tile's lower edge is at y = {edges} um." if len(lower) == 1 else
                       f"The tiles' lower edges are at y = {edges} um.") + [""]
    return lines


def read_bumps(path):
    bumps = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if not {"net", "x_um", "y_um"} <= set(reader.fieldnames or []):
            raise HandoffError(f"{path}: no net, x_um and y_um columns")
        for row in reader:
            try:
                bumps.append({"net": row["net"], "x": round(float(row["x_um"]), 3),
                              "y": round(float(row["y_um"]), 3)})
            except (TypeError, ValueError):
                raise HandoffError(f"{path}:{reader.line_num}: cannot read {row}") from None
    if not bumps:
        raise HandoffError(f"{path}: no bumps")
    return bumps


def supplies_section(layout, bumps, sources):
    units = layout["units"]
    die = layout["die"]
    lines = file_header("integration_supplies.rst", "Supply and bump tables of the integration notes", sources)

    # Supply straps
    lines += ["Supply pins", "-----------", ""]
    rows = []
    layers = set()
    for pin in layout["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = list(pin_shapes(pin))
        for shape in shapes:
            if shape[4] - shape[2] <= shape[3] - shape[1]:
                raise HandoffError(f"supply pin {pin['name']} has a shape that does not run from south to "
                                   "north, which the supply table cannot show")
        centres = sorted({(shape[1] + shape[3]) / 2 for shape in shapes})
        layers |= {shape[0] for shape in shapes}
        rows.append([pin["name"], layers_text({shape[0] for shape in shapes}), f"{len(centres):,}",
                     f"{number(centres[0] / units)} to {number(centres[-1] / units)}",
                     f"{number(min(shape[2] for shape in shapes) / units)} to "
                     f"{number(max(shape[4] for shape in shapes) / units)}"])
    if not rows:
        raise HandoffError("the top has no supply pin")
    layer = "Layer" if all("," not in row[1] for row in rows) else "Layers"
    lines += rst_table(["Net", layer, "Straps", "Strap centres (x, um)", "Extent (y, um)"], rows,
                       f"The {count_words(len(rows))} supply nets have their pins on "
                       f"{listing(layers_text(layers).split(', '))} straps that run from south to north, "
                       "as the next table shows.")

    # Bump map, one row per column
    lines += ["Bump map", "--------", ""]
    supplies = {row[0] for row in rows}
    for bump in bumps:
        if bump["net"] not in supplies:
            raise HandoffError(f"bump at ({bump['x']}, {bump['y']}) is on {bump['net']}, which has no pin")
        if not (die[0] <= bump["x"] * units <= die[2] and die[1] <= bump["y"] * units <= die[3]):
            raise HandoffError(f"bump at ({bump['x']}, {bump['y']}) lies outside the die")
    rows_y = sorted({bump["y"] for bump in bumps}, reverse=True)
    columns = sorted({bump["x"] for bump in bumps})
    net_at = {(bump["x"], bump["y"]): bump["net"] for bump in bumps}
    if len(net_at) != len(bumps):
        raise HandoffError("two bumps share a site")
    pitches = sorted({round(b - a, 3) for a, b in zip(columns, columns[1:])} |
                     {round(a - b, 3) for a, b in zip(rows_y, rows_y[1:])})
    pitch = f"on a {length(pitches[0])} um pitch" if len(pitches) == 1 else \
        f"on pitches of {listing([length(value) for value in pitches])} um"
    middle = (die[1] + die[3]) / 2 / units
    centred = ", centred on the die's height" if abs(rows_y[0] + rows_y[-1] - 2 * middle) < 0.001 else ""
    rows = [[number(x, 1)] + [net_at.get((x, y), "none") for y in rows_y] for x in columns]
    lines += rst_table(["x (um)"] + [f"y = {number(y)} um" for y in rows_y], rows,
                       f"The {len(bumps)} bumps sit {pitch} in {count_words(len(columns))} columns and "
                       f"{count_words(len(rows_y))} rows{centred}. The next table gives the net of each "
                       "bump by its centre.")
    return lines


def tables(args):
    layout = read_def(args.top_def)
    tile = tile_outline(args.tile_def)
    bumps = read_bumps(args.bumps)
    sources = args.source or f"{args.top_def}, {args.tile_def} and {args.bumps}"
    pins_text = "\n".join(pins_section(layout, tile, sources)) + "\n"
    supplies_text = "\n".join(supplies_section(layout, bumps, sources)) + "\n"
    for path, text in ((args.pins_out, pins_text), (args.supplies_out, supplies_text)):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(text)
    print(f"handoff: {args.pins_out} and {args.supplies_out} from {len(layout['pins']):,} pins and "
          f"{len(bumps)} bumps")


# =============================================================================
# Clock insertion
# =============================================================================


def read_clocks(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise HandoffError(f"{path}: ends early, the session did not finish")
    corner = None
    sinks = defaultdict(list)
    for line in lines[:-1]:
        words = line.split("\t")
        if words[0] == "session":
            corner = words[1].split()[5]
        elif words[0] == "reg":
            group = "tile registers" if words[2].startswith("u_tile") else "top registers"
            sinks[(words[1], group)].append(float(words[3]))
        elif words[0] == "tileclk":
            sinks[("clk", "tile clock pins")].append(float(words[3]))
        elif words[0] == "untimed":
            raise HandoffError(f"{path}: register clock pin {words[2]} is untimed")
    if corner is None or not sinks:
        raise HandoffError(f"{path}: no session line or no arrivals")
    return corner, sinks


def clocks(args):
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["corner", "clock", "sinks", "count", "min_ps", "mean_ps", "max_ps"])
        for path in args.clocks:
            corner, sinks = read_clocks(path)
            for (clock, group), times in sorted(sinks.items()):
                writer.writerow([corner, clock, group, len(times), f"{min(times):.1f}",
                                 f"{statistics.fmean(times):.1f}", f"{max(times):.1f}"])


# =============================================================================
# Sources and manifest
# =============================================================================


def sources(args):
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["source", "bytes", "sha256", "written_utc"])
        for name in args.files:
            path = Path(name)
            if not path.is_file():
                raise HandoffError(f"{name}: missing")
            written = datetime.fromtimestamp(path.stat().st_mtime, timezone.utc)
            writer.writerow([name, path.stat().st_size, sha256(path), written.strftime("%Y-%m-%dT%H:%M:%SZ")])


def manifest(args):
    root = Path(args.dir)
    out = Path(args.out)
    files = sorted(path for path in root.rglob("*")
                   if path.is_file() and path != out and path.relative_to(root).parts[0] not in args.exclude)
    if not files:
        raise HandoffError(f"{root}: no files")
    for path in files:
        if path.stat().st_size == 0:
            raise HandoffError(f"{path}: empty")
    with open(out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "bytes", "sha256", "commit", "run"])
        for path in files:
            writer.writerow([path.relative_to(root).as_posix(), path.stat().st_size, sha256(path),
                             args.commit, args.run])
    print(f"handoff: {len(files)} files listed in {out}")


# =============================================================================
# Command line
# =============================================================================


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("pins", help="pins grouped by interface")
    command.add_argument("pins")
    command.add_argument("--out", required=True)
    command.set_defaults(action=pins)

    command = commands.add_parser("tables", help="pin, supply and bump tables of the integration notes")
    command.add_argument("--top-def", required=True)
    command.add_argument("--tile-def", required=True)
    command.add_argument("--bumps", required=True)
    command.add_argument("--source", help="databases named in the tables' header")
    command.add_argument("--pins-out", required=True)
    command.add_argument("--supplies-out", required=True)
    command.set_defaults(action=tables)

    command = commands.add_parser("clocks", help="clock arrival at the sinks at each corner")
    command.add_argument("clocks", nargs="+")
    command.add_argument("--out", required=True)
    command.set_defaults(action=clocks)

    command = commands.add_parser("sources", help="databases and views the hand-off was built from")
    command.add_argument("files", nargs="+")
    command.add_argument("--out", required=True)
    command.set_defaults(action=sources)

    command = commands.add_parser("manifest", help="size and hash of every hand-off file")
    command.add_argument("--dir", required=True)
    command.add_argument("--exclude", nargs="*", default=[])
    command.add_argument("--commit", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(action=manifest)

    args = parser.parse_args()
    try:
        args.action(args)
    except (HandoffError, OSError) as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
