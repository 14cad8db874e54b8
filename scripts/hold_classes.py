#!/usr/bin/env python3
# ==============================================================================
# hold_classes.py
# Hold buffers by the class of path they serve
# ==============================================================================

import argparse
import json
import re
import statistics
import sys
from pathlib import Path

CLASSES = ["scan hop", "port path", "tile pin", "register to register", "reset or synchronizer",
           "no hold check"]
HOLD_BUFFER = re.compile(r"^hold\d+$")
RESET_PINS = {"RESETN", "SETN"}
PICO = 1e12


class ReadError(Exception):
    pass


def read_checks(text, origin):
    # The timer's warnings land in the captured report ahead of the JSON
    start = text.find('{"checks"')
    try:
        return json.loads(text[start:] if start >= 0 else text)["checks"]
    except (ValueError, KeyError, TypeError) as error:
        raise ReadError(f"{origin}: not a path report ({error})")


def base(pin):
    return pin.rsplit("/", 1)[-1]


# ------------------------------------------------------------------------------
# One path
# ------------------------------------------------------------------------------

def path_class(check, macros):
    points = check["source_path"]
    start, end = points[0], points[-1]
    names = [start["instance"], end["instance"]]
    if (check["path_group"] == "asynchronous" or base(end["pin"]) in RESET_PINS
            or any("sync" in name.lower() for name in names)):
        return "reset or synchronizer"
    from_register = start["instance"] and start["cell"] not in macros
    if base(end["pin"]) == "SI" and from_register:
        return "scan hop"
    if not start["instance"] or not end["instance"]:
        return "port path"
    if start["cell"] in macros or end["cell"] in macros:
        return "tile pin"
    return "register to register"


def path_figures(check, launch_clocks, macros):
    points = check["source_path"]
    start = points[0]
    if start["instance"]:
        launch = launch_clocks.get(start["instance"])
    else:
        # An input's delay counts from its reference register's clock, and
        # its minimum is zero on every data port, so the port's own arrival
        # stands for the launch clock.
        launch = start["arrival"] * PICO
    capture_path = check.get("target_clock_path") or []
    capture = capture_path[-1]["arrival"] * PICO if capture_path else None
    required = check["required_time"] * PICO
    crpr = check.get("crpr", 0.0) * PICO
    buffers = []
    delay = 0.0
    for before, after in zip(points, points[1:]):
        if before["instance"] == after["instance"] and HOLD_BUFFER.match(after["instance"]):
            buffers.append(after["instance"])
            delay += (after["arrival"] - before["arrival"]) * PICO
    return dict(
        endpoint=points[-1]["pin"],
        startpoint=start["pin"],
        kind=path_class(check, macros),
        slack=check["slack"] * PICO,
        difference=None if capture is None or launch is None else capture - launch,
        crpr=crpr,
        requirement=None if capture is None else required - capture - crpr,
        buffer_delay=delay,
        buffers=buffers,
    )


# ------------------------------------------------------------------------------
# One session's outputs
# ------------------------------------------------------------------------------

def read_session(folder, macros):
    for name in ("paths.json", "buffers.tsv", "through.json", "clocks.tsv", "session.txt"):
        if not (folder / name).is_file():
            raise ReadError(f"{folder / name} is missing")

    launch_clocks = {}
    for number, line in enumerate((folder / "clocks.tsv").read_text().splitlines()[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ReadError(f"{folder / 'clocks.tsv'}:{number}: unparsed row {line!r}")
        instance = fields[0].rsplit("/", 1)[0]
        launch_clocks.setdefault(instance, float(fields[2]))

    ends = {}
    for check in read_checks((folder / "paths.json").read_text(), folder / "paths.json"):
        path = path_figures(check, launch_clocks, macros)
        known = ends.get(path["endpoint"])
        if known is None or path["slack"] < known["slack"]:
            ends[path["endpoint"]] = path
    if not ends:
        raise ReadError(f"{folder / 'paths.json'}: no hold path")

    through = {}
    sections = re.split(r"^buffer (\S+)\n", (folder / "through.json").read_text(), flags=re.M)
    for name, text in zip(sections[1::2], sections[2::2]):
        checks = read_checks(text, f"{folder / 'through.json'} ({name})")
        through[name] = path_figures(checks[0], launch_clocks, macros) if checks else None

    buffers = {}
    lines = (folder / "buffers.tsv").read_text().splitlines()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ReadError(f"{folder / 'buffers.tsv'}:{number}: unparsed row {line!r}")
        buffers[fields[0]] = fields[1]

    # Each buffer belongs to the worst endpoint whose path holds it, or to
    # the endpoint of the search through it when that endpoint is worse.
    worst = {}
    for path in ends.values():
        for name in path["buffers"]:
            if name not in worst or path["slack"] < worst[name]["slack"]:
                worst[name] = path
    for name, path in through.items():
        if path is None:
            worst[name] = None
        elif name not in worst or path["slack"] < worst[name]["slack"]:
            worst[name] = ends.get(path["endpoint"], path) | {"kind": path["kind"]}
    missing = sorted(set(buffers) - set(worst))
    if missing:
        raise ReadError(f"{folder}: {len(missing)} hold buffers on no path, first {missing[0]}")
    return ends, worst, buffers


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return dict(min=min(values), median=statistics.median(values), max=max(values))


def summarize(ends, worst):
    served = {}
    counts = {kind: 0 for kind in CLASSES}
    for name, path in worst.items():
        kind = path["kind"] if path else "no hold check"
        counts[kind] += 1
        if path:
            served[path["endpoint"]] = ends.get(path["endpoint"], path)
    for path in ends.values():
        if path["buffers"]:
            served[path["endpoint"]] = path
    rows = {}
    for kind in CLASSES:
        members = [path for path in served.values() if path["kind"] == kind]
        every = [path for path in ends.values() if path["kind"] == kind]
        rows[kind] = dict(
            buffers=counts[kind],
            endpoints=len(members),
            all_endpoints=len(every),
            difference=spread(path["difference"] for path in members),
            difference_all=spread(path["difference"] for path in every),
            crpr=spread(path["crpr"] for path in members),
            net_difference=spread(path["difference"] + path["crpr"] for path in members
                                  if path["difference"] is not None),
            requirement=spread(path["requirement"] for path in members),
            buffer_delay=spread(path["buffer_delay"] for path in members),
            slack=spread(path["slack"] for path in members),
        )
    return rows


def cell(figure, key):
    return f"{figure[key]:7.1f}" if figure else f"{'-':>7}"


def main():
    parser = argparse.ArgumentParser(description="Sorts hold buffers by the class of their worst endpoint.")
    parser.add_argument("sessions", nargs="+", help="output folders of hold_classes.tcl")
    parser.add_argument("--macro", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--json", help="write the classes as JSON")
    args = parser.parse_args()

    summary = {}
    for folder in map(Path, args.sessions):
        try:
            ends, worst, buffers = read_session(folder, set(args.macro))
        except (OSError, ValueError, ReadError) as error:
            print(f"hold_classes: {error}", file=sys.stderr)
            return 2
        rows = summarize(ends, worst)
        summary[folder.name] = dict(buffers=len(buffers), endpoints=len(ends), classes=rows)

        print(f"{folder.name}: {len(buffers)} hold buffers, {len(ends)} endpoints")
        print(f"{'class':<24}{'buffers':>8}{'ends':>6}{'of':>7}"
              f"{'clock difference':>24}{'all ends':>9}{'crpr':>8}{'net':>8}"
              f"{'requirement':>24}{'buffer delay':>24}{'slack':>16}")
        print(f"{'':<45}{'min':>8}{'median':>8}{'max':>8}{'median':>9}{'median':>8}{'median':>8}"
              f"{'min':>8}{'median':>8}{'max':>8}{'min':>8}{'median':>8}{'max':>8}{'min':>8}{'median':>8}")
        for kind, row in rows.items():
            if not row["buffers"] and not row["all_endpoints"]:
                continue
            print(f"{kind:<24}{row['buffers']:>8}{row['endpoints']:>6}{row['all_endpoints']:>7}"
                  f" {cell(row['difference'], 'min')} {cell(row['difference'], 'median')} {cell(row['difference'], 'max')}"
                  f"  {cell(row['difference_all'], 'median')} {cell(row['crpr'], 'median')}"
                  f" {cell(row['net_difference'], 'median')}"
                  f" {cell(row['requirement'], 'min')} {cell(row['requirement'], 'median')} {cell(row['requirement'], 'max')}"
                  f" {cell(row['buffer_delay'], 'min')} {cell(row['buffer_delay'], 'median')} {cell(row['buffer_delay'], 'max')}"
                  f" {cell(row['slack'], 'min')} {cell(row['slack'], 'median')}")
        print()

    if args.json:
        Path(args.json).write_text(json.dumps(summary, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
