#!/usr/bin/env python3
# =============================================================================
# floorplan.py   Top row, strips, regions and pins from the netlist
# =============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

# The row from west to east. Each column lists the instance prefixes that are
# fenced into it, and the port groups whose buffers it holds.
COLUMNS = {
    "west": ["u_ring", "u_pass_west", "u_reset_sync_ring"],
    "scheduler": ["u_sched", "u_errors", "u_reset_sync_core", "u_sync_iso",
                  "u_sync_sw_rst", "u_sync_plane_mask"],
    "east": ["u_pass_east"],
}
CLAMPS = ["u_clamp6", "u_clamp7", "u_iso_inverter"]
SWITCHED_TILES = ["u_tile6", "u_tile7"]
WEST_TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
EAST_TILES = ["u_tile4", "u_tile5", "u_tile6", "u_tile7"]

SCHEDULER_PORTS = ["req_ready", "req_valid", "req_dest", "clk", "rst_n", "sw_rst_n",
                   "iso_req", "gnt_plane", "gnt_valid", "gnt_dest"]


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


def read_masters(paths, dbu):
    masters = {}
    site = None
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            masters[name] = (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu))
        found = re.search(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S)
        if found and site is None:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            site = (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu))
    return masters, site


def read_block(path, name, dbu):
    text = Path(path).read_text()
    found = re.search(rf"^MACRO\s+{re.escape(name)}\s*\n(.*?)^END\s+{re.escape(name)}", text, re.M | re.S)
    if not found:
        sys.exit(f"floorplan: no macro {name} in {path}")
    body = found.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    block = {"width": round(float(size.group(1)) * dbu),
             "height": round(float(size.group(2)) * dbu), "pins": {}}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin_body):
            continue
        layer = re.search(r"LAYER\s+(\S+)", pin_body).group(1)
        rect = [float(v) for v in re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                             pin_body).groups()]
        x = round((rect[0] + rect[2]) / 2 * dbu)
        y = round((rect[1] + rect[3]) / 2 * dbu)
        block["pins"][pin] = (layer, x, y)
    return block


def read_tracks(path, dbu):
    tracks = {}
    pattern = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                         r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    for line in Path(path).read_text().splitlines():
        found = pattern.search(line)
        if found:
            values = [round(float(v) * dbu) for v in found.groups()[1:]]
            tracks.setdefault(found.group(1), dict(zip(("x_offset", "x_pitch", "y_offset", "y_pitch"), values)))
    return tracks


# =============================================================================
# Netlist
# =============================================================================


def read_netlist(path, top, masters, tile):
    text = Path(path).read_text()
    found = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not found:
        sys.exit(f"floorplan: no module {top} in {path}")
    body = found.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    cells = []
    tiles = []
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        name = name.lstrip("\\")
        if master == tile:
            tiles.append(name)
        elif master in masters:
            cells.append((master, name))
        elif master not in ("module", "input", "output", "wire", "assign"):
            sys.exit(f"floorplan: {name} is a {master}, which no LEF holds")
    return ports, cells, sorted(tiles, key=lambda n: int(re.sub(r"\D", "", n)))


def owner(name):
    return re.split(r"[./]", name, maxsplit=1)[0] if re.search(r"[./]", name) else ""


# =============================================================================
# Grid helpers
# =============================================================================


def ceil_to(value, quantum):
    return -(-value // quantum) * quantum


def tile_residues(block, tracks, direction_of):
    # Every pin layer must hold its pins on one track phase.
    residues = {}
    for pin, (layer, x, y) in block["pins"].items():
        vertical = direction_of[layer] == "VERTICAL"
        coordinate = x if vertical else y
        pitch = tracks[layer]["x_pitch" if vertical else "y_pitch"]
        residues.setdefault(layer, set()).add(coordinate % pitch)
    for layer, found in residues.items():
        if len(found) > 1:
            sys.exit(f"floorplan: tile pins on {layer} sit on {len(found)} track phases")
    return {layer: found.pop() for layer, found in residues.items()}


def origin_fits(origin, mirrored, width, residues, tracks, direction_of, axis):
    for layer, residue in residues.items():
        vertical = direction_of[layer] == "VERTICAL"
        if vertical != (axis == "x"):
            continue
        key = "x" if axis == "x" else "y"
        pitch = tracks[layer][f"{key}_pitch"]
        offset = tracks[layer][f"{key}_offset"]
        local = (width - residue) if mirrored else residue
        if (origin + local - offset) % pitch:
            return False
    return True


def place_origin(low, grid_origin, step, mirrored, width, residues, tracks, direction_of, axis):
    start = grid_origin + ceil_to(low - grid_origin, step)
    for candidate in range(start, start + 1000 * step, step):
        if origin_fits(candidate, mirrored, width, residues, tracks, direction_of, axis):
            return candidate
    sys.exit(f"floorplan: no {axis} origin puts the tile pins on tracks")


# =============================================================================
# Pins
# =============================================================================


def spread_along(targets, layers, tracks, key, low, high, blocked=None):
    # Pins alternate between the two layers and each takes the nearest free
    # track at or beyond its target, so the order along the edge is kept. A
    # track that blocked() names for the layer is skipped.
    placed = []
    last = {layer: None for layer in layers}
    for index, (name, target) in enumerate(targets):
        layer = layers[index % len(layers)]
        pitch = tracks[layer][f"{key}_pitch"]
        offset = tracks[layer][f"{key}_offset"]
        floor = max(low, target if last[layer] is None else max(target, last[layer] + pitch))
        position = offset + ceil_to(floor - offset, pitch)
        while blocked is not None and blocked(layer, position):
            position += pitch
        if position > high:
            sys.exit(f"floorplan: pin {name} runs past the edge segment on {layer}")
        last[layer] = position
        placed.append((name, layer, position))
    return placed


class StrapPlan:
    """The top's M7 straps, which the rows of the strips, columns and channels
    rise to. They lie under the gaps of the M9 pattern, whose VDD strap is
    centred on the core's west edge with VSS one third of the pitch east of it
    and VDD_SW two thirds, each 1 um wide; away from the switched tiles VDD and
    VSS take the VDD_SW slot's halves, which leaves gaps centred one sixth and
    four sixths of the pitch east of each VDD strap. VDD's M7 strap takes the
    first gap and VSS's the second."""

    def __init__(self, core_x0, m9_pitch, width, clearance):
        self.core_x0 = core_x0
        self.pitch = m9_pitch
        self.width = width
        self.clearance = clearance
        self.offset = m9_pitch // 6
        self.step = m9_pitch // 2

    def blocks(self, x):
        # A pin track within the strap or its clearance is taken, on M7 by the
        # strap and on M5 by the stacks that bring the rails up to it.
        if x < self.core_x0:
            return False
        relative = (x - self.core_x0 - self.offset) % self.step
        distance = min(relative, self.step - relative)
        return distance < self.width // 2 + self.clearance


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Compute the floorplan of the top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True, help="master name of the hardened tile")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--margin", type=float, required=True, help="die to core, um")
    parser.add_argument("--halo-x", type=float, required=True, help="row keep-out beside tiles, um")
    parser.add_argument("--halo-y", type=float, required=True, help="row keep-out above and below tiles, um")
    parser.add_argument("--column-utilization", type=float, required=True)
    parser.add_argument("--strip-utilization", type=float, required=True)
    parser.add_argument("--channel-utilization", type=float, required=True)
    parser.add_argument("--channel-track-share", type=float, required=True,
                        help="share of a channel's vertical tracks given to the control drops")
    parser.add_argument("--channel-limit", type=float, required=True, help="um")
    parser.add_argument("--min-row-piece", type=float, required=True,
                        help="shortest piece of row that still meets a strap of each supply, um")
    parser.add_argument("--port-buffer", required=True)
    parser.add_argument("--repeater", required=True)
    parser.add_argument("--tree-fanout", type=int, required=True)
    parser.add_argument("--scan-map", required=True, help="pairs FLOP:SCANFLOP of master stems")
    parser.add_argument("--lane-layers", default="M5 M7")
    parser.add_argument("--side-layers", default="M4 M6")
    parser.add_argument("--drop-layers", default="M5 M7")
    parser.add_argument("--m9-pitch", type=float, required=True, help="repeat of the M9 pattern, um")
    parser.add_argument("--m7-strap-width", type=float, required=True, help="um")
    parser.add_argument("--m7-strap-clearance", type=float, required=True,
                        help="room kept free of pins beside each M7 strap, um")
    parser.add_argument("--bump-pitch", type=float, required=True, help="um")
    parser.add_argument("--bump-pad", type=float, required=True, help="um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu, direction_of = read_tech(args.tech_lef)
    masters, (site_width, row_height) = read_masters(args.cell_lef, dbu)
    tracks = read_tracks(args.tracks, dbu)
    tile = read_block(args.tile_lef, args.tile, dbu)
    ports, cells, tiles = read_netlist(args.netlist, args.top, masters, args.tile)
    if tiles != WEST_TILES + EAST_TILES:
        sys.exit(f"floorplan: expected u_tile0 to u_tile7, found {tiles}")

    def area(master):
        width, height = masters[master]
        return width * height

    # ---- Cell area by group, with scan flops in place of plain ones ---------
    scan_map = dict(pair.split(":") for pair in args.scan_map.split())
    group_of = {prefix: column for column, prefixes in COLUMNS.items() for prefix in prefixes}
    group_of.update({prefix: "clamp" for prefix in CLAMPS})
    group_area = {name: 0 for name in list(COLUMNS) + ["clamp", "loose"]}
    group_cells = {name: 0 for name in group_area}
    scan_flops = 0
    for master, name in cells:
        group = group_of.get(owner(name), "loose")
        size = area(master)
        stem, flavour = re.match(r"(.*?)(_ASAP7_75t_\w+)$", master).groups()
        if stem in scan_map:
            size = masters[scan_map[stem] + flavour][0] * row_height
            scan_flops += 1
        group_area[group] += size
        group_cells[group] += 1
    clamp_bits = sum(1 for master, name in cells if owner(name) in CLAMPS and master.startswith("AND"))

    # ---- Port buffers by edge -------------------------------------------------
    buffer_area = area(args.port_buffer)
    lane_in = [p for p in ports if p.startswith("lane_in_")]
    lane_out = [p for p in ports if p.startswith("lane_out_")]
    east_ports = [p for p in ports if p.startswith("pt_out")]
    west_ports = [p for p in ports if p not in lane_in + lane_out + east_ports + SCHEDULER_PORTS]
    missing = [p for p in SCHEDULER_PORTS if p not in ports]
    if missing:
        sys.exit(f"floorplan: scheduler ports {missing} are not in the netlist")

    def width_of(names):
        return sum(ports[name][1] for name in names)

    group_area["west"] += width_of(west_ports) * buffer_area
    group_area["scheduler"] += width_of(SCHEDULER_PORTS) * buffer_area
    group_area["east"] += width_of(east_ports) * buffer_area
    lanes_per_tile_in = width_of(lane_in) // len(tiles)
    lanes_per_tile_out = width_of(lane_out) // len(tiles)

    # ---- Channel between tiles --------------------------------------------------
    # A channel carries the control drops of the tile whose control edge faces
    # it, on the vertical layers, and one repeater for each pass-through bit and
    # each control net that crosses it.
    control_pins = [p for p, (layer, x, y) in tile["pins"].items() if x < tile["width"] // 2
                    and direction_of[layer] == "HORIZONTAL"]
    pass_bits = ports["pt_in"][1]
    drop_tracks_per_um = sum(dbu / tracks[layer]["x_pitch"] for layer in args.drop_layers.split())
    drop_width = round(len(control_pins) / drop_tracks_per_um / args.channel_track_share * dbu)
    repeater_area = (pass_bits + len(control_pins)) * area(args.repeater)
    repeater_width = round(repeater_area / (tile["height"] * args.channel_utilization))
    halo_x = round(args.halo_x * dbu)
    halo_y = round(args.halo_y * dbu)
    min_piece = round(args.min_row_piece * dbu)
    channel = ceil_to(2 * halo_x + max(drop_width + repeater_width, min_piece), site_width)
    if channel > round(args.channel_limit * dbu):
        sys.exit(f"floorplan: channels need {channel / dbu:.2f} um, over the limit")

    # ---- Strips -------------------------------------------------------------------
    # Each strip holds one buffer a lane along the tile's width. Below the
    # switched tiles the clamps and their tree come on top of the buffers.
    tile_pitch = tile["width"] + channel
    lane_band_in = ceil_to(round(lanes_per_tile_in * buffer_area / (tile_pitch * args.strip_utilization)),
                           row_height)
    lane_band_out = round(lanes_per_tile_out * buffer_area / (tile_pitch * args.strip_utilization))
    tree_area = math.ceil(clamp_bits / args.tree_fanout) * area(args.repeater)
    clamp_span = len(SWITCHED_TILES) * tile["width"] + channel
    clamp_band = round((group_area["clamp"] + tree_area) / (clamp_span * args.strip_utilization))
    south_band = ceil_to(lane_band_out + clamp_band, row_height)
    north_strip = lane_band_in + halo_y
    south_strip = south_band + halo_y

    # ---- Outline in y ------------------------------------------------------------
    margin = round(args.margin * dbu)
    core_y0 = ceil_to(margin, row_height)
    # The top's M4 and M5 tracks take the phase of the tiles' pins on them.
    # With the kit's phases a mirrored copy can never have M3 and M5 pins on
    # tracks, and M4 would hold the tile row to steps of 2.16 um.
    residues = tile_residues(tile, tracks, direction_of)
    tile_y = core_y0 + ceil_to(south_strip, row_height)
    rephased = {}
    if "M5" in residues:
        tracks["M5"]["x_offset"] = residues["M5"]
        rephased["M5"] = ("x", residues["M5"])
    if "M4" in residues:
        tracks["M4"]["y_offset"] = (tile_y + residues["M4"]) % tracks["M4"]["y_pitch"]
        rephased["M4"] = ("y", tracks["M4"]["y_offset"])
    tile_y = place_origin(tile_y, core_y0, row_height, False, tile["width"],
                          residues, tracks, direction_of, "y")
    core_y1 = tile_y + tile["height"] + ceil_to(north_strip, row_height)
    core_height = core_y1 - core_y0
    die_y1 = core_y1 + margin

    # ---- Outline in x ------------------------------------------------------------
    def column_width(name):
        width = round(group_area[name] / (core_height * args.column_utilization))
        return ceil_to(max(width, min_piece), site_width)

    core_x0 = ceil_to(margin, site_width)
    widths = {name: column_width(name) for name in COLUMNS}
    origins = {}
    x = core_x0 + widths["west"] + halo_x
    for name in WEST_TILES:
        x = place_origin(x, core_x0, site_width, True, tile["width"], residues, tracks, direction_of, "x")
        origins[name] = (x, tile_y, "MY")
        x += tile["width"] + channel
    x += halo_x - channel + widths["scheduler"] + halo_x
    for name in EAST_TILES:
        x = place_origin(x, core_x0, site_width, False, tile["width"], residues, tracks, direction_of, "x")
        origins[name] = (x, tile_y, "R0")
        x += tile["width"] + channel
    # The bump array puts a pad wholly inside the last tile, which is switched,
    # and needs one more column past it for the always-on cells at the east
    # end, which would else draw VDD from bumps over u_tile5. The east column
    # is widened until that column's pad lies inside the die with 1 um to
    # spare.
    bump_pitch = round(args.bump_pitch * dbu)
    bump_pad = round(args.bump_pad * dbu)
    east_die = origins[EAST_TILES[-1]][0] + bump_pad + bump_pitch + dbu
    east_column = east_die - margin - (x - channel + halo_x)
    widths["east"] = max(widths["east"], ceil_to(east_column, site_width))
    core_x1 = x - channel + halo_x + widths["east"]
    die_x1 = core_x1 + margin

    # ---- Regions ----------------------------------------------------------------
    first = origins[WEST_TILES[0]][0]
    last_west = origins[WEST_TILES[-1]][0] + tile["width"]
    first_east = origins[EAST_TILES[0]][0]
    # The strips are regions too, so that the lane buffers keep their rows
    # and the repeaters of long nets go to the channels.
    west_x1 = first - halo_x
    scheduler_x0 = last_west + halo_x
    scheduler_x1 = first_east - halo_x
    east_x0 = origins[EAST_TILES[-1]][0] + tile["width"] + halo_x
    clamp_x0 = origins[SWITCHED_TILES[0]][0]
    clamp_x1 = origins[SWITCHED_TILES[-1]][0] + tile["width"]
    north_y0 = tile_y + tile["height"] + halo_y
    south_y1 = tile_y - halo_y
    regions = {
        "west": [(core_x0, core_y0, west_x1, core_y1)],
        "scheduler": [(scheduler_x0, core_y0, scheduler_x1, core_y1)],
        "east": [(east_x0, core_y0, core_x1, core_y1)],
        "north": [(west_x1, north_y0, scheduler_x0, core_y1), (scheduler_x1, north_y0, east_x0, core_y1)],
        "south": [(west_x1, core_y0, scheduler_x0, south_y1), (scheduler_x1, core_y0, clamp_x0, south_y1)],
        "clamp": [(clamp_x0, core_y0, clamp_x1, south_y1)],
    }
    prefixes = dict(COLUMNS, clamp=CLAMPS, north=[], south=[])
    switched_outputs = sorted(p for p in lane_out if p.endswith(tuple(f"_p{t[-1]}" for t in SWITCHED_TILES)))
    region_ports = {
        "west": sorted(west_ports),
        "scheduler": SCHEDULER_PORTS,
        "east": sorted(east_ports),
        "north": sorted(lane_in),
        "south": sorted(p for p in lane_out if p not in switched_outputs),
        "clamp": switched_outputs,
    }

    # ---- Pins over the tiles ------------------------------------------------------
    # Lane and scheduler pins keep off the top's M7 straps and the stacks
    # under them, which run through the strips beside the pins.
    lane_layers = args.lane_layers.split()
    side_layers = args.side_layers.split()
    straps = StrapPlan(core_x0, round(args.m9_pitch * dbu), round(args.m7_strap_width * dbu),
                       round(args.m7_strap_clearance * dbu))

    def strap_blocked(layer, x):
        return layer in lane_layers and straps.blocks(x)

    pins = []
    track_counts = {}
    for name, (origin_x, origin_y, orient) in origins.items():
        plane = name.replace("u_tile", "")
        low = origin_x - channel // 2
        high = origin_x + tile["width"] + channel // 2
        for prefix, y in (("lane_in_", die_y1), ("lane_out_", 0)):
            targets = []
            for port in (p for p in ports if p.startswith(prefix) and p.endswith(f"_p{plane}")):
                tile_port = port[: -len(f"_p{plane}")]
                for index in range(ports[port][1]):
                    layer, pin_x, _ = tile["pins"][f"{tile_port}[{index}]"]
                    local = tile["width"] - pin_x if orient == "MY" else pin_x
                    targets.append((f"{port}[{index}]", origin_x + local))
            targets.sort(key=lambda entry: entry[1])
            placed = spread_along(targets, lane_layers, tracks, "x", low, high, strap_blocked)
            pins += [(n, l, p, y) for n, l, p in placed]
            if prefix == "lane_in_":
                counts = {}
                for layer in lane_layers:
                    pitch = tracks[layer]["x_pitch"]
                    offset = tracks[layer]["x_offset"]
                    first = offset + ceil_to(low - offset, pitch)
                    free = sum(1 for x in range(first, high + 1, pitch) if not straps.blocks(x))
                    used = sum(1 for _, pin_layer, _ in placed if pin_layer == layer)
                    counts[layer] = {"pins": used, "free_tracks": free,
                                     "all_tracks": len(range(first, high + 1, pitch))}
                track_counts[name] = counts

    # ---- Pins of the scheduler column --------------------------------------------
    scheduler_bits = []
    for port in SCHEDULER_PORTS:
        width = ports[port][1]
        scheduler_bits += [port] if width == 1 else [f"{port}[{index}]" for index in range(width)]
    x0, _, x1, _ = regions["scheduler"][0]
    step = (x1 - x0) // (len(scheduler_bits) + 1)
    targets = [(name, x0 + (index + 1) * step) for index, name in enumerate(scheduler_bits)]
    pins += [(n, l, p, die_y1) for n, l, p in spread_along(targets, lane_layers, tracks, "x", x0, x1, strap_blocked)]

    # ---- Pins of the west and east edges -----------------------------------------
    # The bus bits take the middle of the edge, level with the tiles, so that
    # pt_in and pt_out of one bit sit on the same track and the bus runs
    # straight. Ring ports go above it and scan ports below.
    def expand(names):
        result = []
        for port in names:
            width = ports[port][1]
            result += [port] if width == 1 else [f"{port}[{index}]" for index in range(width)]
        return result

    ring = expand(sorted(p for p in west_ports if p.startswith("ring_")))
    scan = expand(sorted(p for p in west_ports if not p.startswith(("ring_", "pt_in"))))
    bus = expand(["pt_in"])
    west_order = list(reversed(scan)) + list(reversed(bus)) + list(reversed(ring))
    step = core_height // (len(west_order) + 1)
    targets = [(name, core_y0 + (index + 1) * step) for index, name in enumerate(west_order)]
    west_pins = spread_along(targets, side_layers, tracks, "y", core_y0, core_y1)
    pins += [(n, l, 0, p) for n, l, p in west_pins]
    pins += [(n.replace("pt_in", "pt_out"), l, die_x1, p) for n, l, p in west_pins if n.startswith("pt_in")]

    expected = sum(width for direction, width in ports.values())
    if len(pins) != expected or len({name for name, *_ in pins}) != expected:
        sys.exit(f"floorplan: {len(pins)} pins placed for {expected} port bits")

    # ---- Outputs -------------------------------------------------------------------
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def um(value):
        return f"{value / dbu:.3f}"

    def box(values):
        return "{" + " ".join(um(v) for v in values) + "}"

    (out / "floorplan.mk").write_text(
        f"export DIE_AREA          = 0 0 {um(die_x1)} {um(die_y1)}\n"
        f"export CORE_AREA         = {um(core_x0)} {um(core_y0)} {um(core_x1)} {um(core_y1)}\n"
        f"export MACRO_ROWS_HALO_X = {um(halo_x)}\n"
        f"export MACRO_ROWS_HALO_Y = {um(halo_y)}\n"
        f"export MACRO_PLACE_HALO  = {um(halo_x)} {um(halo_y)}\n"
    )

    lines = ["# Generated by floorplan.py from the netlist, LEF and track data", ""]
    phases = " ".join(f"{layer} {{{axis} {um(offset)}}}" for layer, (axis, offset) in rephased.items())
    lines.append(f"set fc_track_phase {{{phases}}}")
    lines.append(f"set fc_halo        {{{um(halo_x)} {um(halo_y)}}}")
    lines.append("set fc_tiles {")
    for name, (origin_x, origin_y, orient) in origins.items():
        lines.append(f"  {name:<8} {{{um(origin_x)} {um(origin_y)} {orient}}}")
    lines.append("}")
    lines.append("set fc_regions {")
    for name, values in regions.items():
        lines.append(f"  {name} {{")
        lines.append(f"    boxes    {{{' '.join(box(values_one) for values_one in values)}}}")
        lines.append(f"    prefixes {{{' '.join(prefixes[name])}}}")
        lines.append(f"    ports    {{{' '.join(region_ports[name])}}}")
        lines.append("  }")
    lines.append("}")
    lines.append(f"set fc_m7_straps   {{offset {um(straps.offset)} pitch {um(2 * straps.step)} "
                 f"width {um(straps.width)}}}")
    lines.append(f"set fc_pins_file {out.resolve() / 'pins.txt'}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    (out / "pins.txt").write_text("".join(f"{name} {layer} {um(x)} {um(y)}\n" for name, layer, x, y in pins))

    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    tile_area = tile["width"] * tile["height"] * len(tiles)
    cell_area = sum(group_area.values()) + tree_area
    port_buffers = width_of(lane_in + lane_out + east_ports + west_ports + SCHEDULER_PORTS)
    figures = {
        "design": args.top,
        "die_um": [0.0, 0.0, float(um(die_x1)), float(um(die_y1))],
        "core_um": [float(um(v)) for v in (core_x0, core_y0, core_x1, core_y1)],
        "aspect": round(die_x1 / die_y1, 3),
        "tile_um": [float(um(tile["width"])), float(um(tile["height"]))],
        "tiles": {name: [float(um(x)), float(um(y)), orient] for name, (x, y, orient) in origins.items()},
        "channel_um": float(um(channel)),
        "channel_parts_um": {"halos": float(um(2 * halo_x)), "control_drops": float(um(drop_width)),
                             "repeaters": float(um(repeater_width)), "control_pins": len(control_pins)},
        "north_strip_um": float(um(core_y1 - tile_y - tile["height"])),
        "south_strip_um": float(um(tile_y - core_y0)),
        "south_parts_um": {"lane_buffers": float(um(lane_band_out)), "clamps": float(um(clamp_band))},
        "column_um": {name: float(um(width)) for name, width in widths.items()},
        "regions_um": {name: [[float(um(v)) for v in one] for one in values] for name, values in regions.items()},
        "group_area_um2": {name: round(value / dbu ** 2, 1) for name, value in group_area.items()},
        "group_cells": group_cells,
        "scan_flops": scan_flops,
        "clamp_bits": clamp_bits,
        "port_buffers": port_buffers,
        "pins": len(pins),
        "m7_straps_um": {"offset": float(um(straps.offset)), "pitch": float(um(2 * straps.step)),
                         "width": float(um(straps.width)), "clearance": float(um(straps.clearance))},
        "lane_pin_tracks": track_counts,
        "cell_area_um2": round(cell_area / dbu ** 2, 1),
        "utilization_estimate": round((cell_area + tile_area) / core_area, 3),
        "utilization_outside_tiles": round(cell_area / (core_area - tile_area), 3),
    }
    (out / "floorplan.json").write_text(json.dumps(figures, indent=2) + "\n")

    print(f"floorplan: die {um(die_x1)} x {um(die_y1)} um, aspect {figures['aspect']}")
    print(f"floorplan: columns west {um(widths['west'])}, scheduler {um(widths['scheduler'])}, "
          f"east {um(widths['east'])} um, channels {um(channel)} um")
    print(f"floorplan: north strip {figures['north_strip_um']} um, south strip {figures['south_strip_um']} um")
    print(f"floorplan: {len(pins)} pins, {port_buffers} port buffers, {clamp_bits} clamps")


if __name__ == "__main__":
    main()
