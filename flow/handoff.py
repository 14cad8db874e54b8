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
INTERFACES = [
    (r"lane_in_\w+_p(\d)", "lane inputs, plane {}"),
    (r"lane_out_\w+_p(\d)", "lane outputs, plane {}"),
    (r"clk", "clock clk"),
    (r"ring_clk", "clock ring_clk"),
    (r"rst_n|sw_rst_n|iso_req", "resets and isolation"),
    (r"req_valid|req_dest", "requests"),
    (r"req_ready|gnt_\w+", "grants"),
    (r"ring_rst_n|ring_in_\w+", "ring inputs and reset"),
    (r"ring_out_\w+", "ring outputs"),
    (r"scan_en|test_mode|scan_in", "scan inputs"),
    (r"scan_out", "scan outputs"),
    (r"pt_in", "pass-through input"),
    (r"pt_out", "pass-through output"),
    (r"VDD|VDD_SW|VSS", "supply {}"),
]


def interface_of(port):
    base = port.split("[")[0]
    for pattern, label in INTERFACES:
        match = re.fullmatch(pattern, base)
        if match:
            return label.format(*(match.groups() or (base,)))
    raise HandoffError(f"port {port} belongs to no interface")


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
