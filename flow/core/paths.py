#!/usr/bin/env python3
# =============================================================================
# paths.py   Cause of each worst path in a timing report
# =============================================================================

import re
import sys
from pathlib import Path

# A path whose nets take more than this share of its delay, or with a net
# slower than this, is set down to its wires. Mostly buffers and inverters
# mean a long or wide net, many other stages mean deep logic.
WIRE_SHARE = 0.35
SLOW_NET_PS = 60.0
REPEATER_SHARE = 0.6
DEEP_STAGES = 14

PIN_LINE = re.compile(r"^\s*(\d+)?\s+(?:[\d.]+\s+)*?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")


def unit(name):
    found = re.match(r"\\?([^./\\\[]+)[./\\]", name)
    return found.group(1) if found else name.split("[")[0]


def parse(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"Startpoint: (\S+)\s+\((.*?)\)", block, re.S)
        end = re.search(r"Endpoint: (\S+)\s+\((.*?)\)", block, re.S)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not (start and end and slack) or "Path Type: min" in block:
            continue
        cell = wire = worst_net = 0.0
        stages = repeaters = 0
        previous = None
        for line in block.split("data arrival time")[0].splitlines():
            found = PIN_LINE.match(line)
            if not found or found.group(5) in ("net", "in", "out"):
                continue
            _, delay, _, pin, master = found.groups()
            delay = float(delay)
            instance = pin.rsplit("/", 1)[0]
            # Each cell shows its input pin with the wire delay, then its
            # output pin with its own delay. The first pin is the clock pin.
            if previous is not None and instance == previous:
                cell += delay
                stages += 1
                repeaters += master.startswith(("BUF", "INV", "HB"))
            elif previous is not None:
                wire += delay
                worst_net = max(worst_net, delay)
            previous = instance
        paths.append({
            "slack": float(slack.group(1)), "group": group.group(1) if group else "",
            "start": start.group(1), "start_kind": start.group(2),
            "end": end.group(1), "end_kind": end.group(2),
            "cell": cell, "wire": wire, "stages": stages, "repeaters": repeaters,
            "worst_net": worst_net,
        })
    return paths


def cause(path):
    total = path["cell"] + path["wire"]
    reasons = []
    if "input port" in path["start_kind"]:
        reasons.append("input port budget")
    if "output port" in path["end_kind"]:
        reasons.append("output port budget")
    if total and (path["wire"] / total > WIRE_SHARE or path["worst_net"] > SLOW_NET_PS):
        reasons.append(f"wire {path['wire']:.0f} ps, worst net {path['worst_net']:.0f} ps")
    if path["stages"] and path["repeaters"] / path["stages"] > REPEATER_SHARE:
        reasons.append(f"{path['repeaters']} of {path['stages']} stages are repeaters")
    elif path["stages"] > DEEP_STAGES:
        reasons.append(f"logic depth, {path['stages']} stages")
    return ", ".join(reasons) or "cell delay"


def main():
    paths = sorted(parse(Path(sys.argv[1]).read_text()), key=lambda path: path["slack"])
    if not paths:
        sys.exit(f"paths: no path found in {sys.argv[1]}")
    print(f"{'slack':>8} {'group':<12} {'stages':>6} {'cell':>7} {'wire':>7}  {'from':<16} {'to':<16} cause")
    for path in paths:
        print(f"{path['slack']:8.1f} {path['group']:<12} {path['stages']:6d} {path['cell']:7.1f} "
              f"{path['wire']:7.1f}  {unit(path['start']):<16} {unit(path['end']):<16} {cause(path)}")
    print()
    for path in paths[:5]:
        print(f"{path['slack']:.1f} ps  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
