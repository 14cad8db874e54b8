#!/usr/bin/env python3
# ==============================================================================
# slvt_slack.py
# SLVT cells by group with their setup slack
# ==============================================================================

import argparse
import json
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_groups import GROUPS, group_of  # noqa: E402

MARGINS = (50.0, 100.0)


def read_table(path, macros):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    groups = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "slack_ps"]:
        raise ValueError(f"{path}:1: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: unparsed row {line!r}")
        group = group_of(fields[1], fields[0], macros)
        # A pin on no constrained path reads as empty or INF
        slack = float(fields[2]) if fields[2] not in ("", "INF") else None
        if slack is not None and abs(slack) > 1e20:
            slack = None
        groups.setdefault(group, []).append(slack)
    return groups


def main():
    parser = argparse.ArgumentParser(description="Summarizes the setup slack through SLVT cells by group.")
    parser.add_argument("sessions", nargs="+", help="output folders of slvt_slack.tcl")
    parser.add_argument("--macro", action="append", default=["xbar_tile"], help="master of a hardened block")
    parser.add_argument("--json", help="write the summary as JSON")
    args = parser.parse_args()

    summary = {}
    macros = {name: "tile" for name in args.macro}
    for folder in map(Path, args.sessions):
        try:
            groups = read_table(folder / "slvt.tsv", macros)
        except (OSError, ValueError) as error:
            print(f"slvt_slack: {error}", file=sys.stderr)
            return 2
        logic = sum(len(slacks) for group, slacks in groups.items() if group != "physical")
        print(f"{folder.name}: {logic} SLVT cells besides physical cells")
        print(f"{'group':<16}{'cells':>7}{'timed':>7}{'worst':>9}{'median':>9}{'> 50 ps':>9}{'> 100 ps':>9}")
        rows = {}
        for group in GROUPS:
            if group not in groups or group == "physical":
                continue
            slacks = [slack for slack in groups[group] if slack is not None]
            row = dict(cells=len(groups[group]), timed=len(slacks),
                       worst=min(slacks) if slacks else None,
                       median=statistics.median(slacks) if slacks else None,
                       above=[sum(slack > margin for slack in slacks) for margin in MARGINS])
            rows[group] = row
            worst = f"{row['worst']:9.1f}" if slacks else f"{'-':>9}"
            median = f"{row['median']:9.1f}" if slacks else f"{'-':>9}"
            print(f"{group:<16}{row['cells']:>7}{row['timed']:>7}{worst}{median}{row['above'][0]:>9}{row['above'][1]:>9}")
        if "physical" in groups:
            print(f"{'physical':<16}{len(groups['physical']):>7}  (decaps and fillers, not timed)")
        print()
        summary[folder.name] = rows

    if args.json:
        Path(args.json).write_text(json.dumps(summary, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
