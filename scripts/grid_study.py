#!/usr/bin/env python3
# ==============================================================================
# grid_study.py
# Static drop of the top for each grid and bump plan
# ==============================================================================

import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
NETS = ["VDD", "VSS", "VDD_SW"]
SUPPLY_V = 0.7
NAMES = {"D": "VDD", "S": "VSS", "W": "VDD_SW"}

# Bump columns: the first column's x, then the nets of the south and north
# row of each column (D = VDD, S = VSS, W = VDD_SW). The release map is the
# first entry.
RELEASE_MAP = "44.5:DS,SD,DS,SD,DS,SD,DS,SD,DS,SW,WS,SD"
BOTH_SWITCHED = "44.5:DS,SD,DS,SD,DS,SD,DS,SD,DS,WW,WW,SD"
VDD_OVER_SWITCHED = "44.5:DS,SD,DS,SD,DS,SD,DS,SD,DS,DW,WD,SD"
TWO_FOR_TILE7 = "44.5:DS,SD,DS,SD,DS,SD,DS,SD,DS,SW,WW,SD"

# Name, bump map, grid edits, layer scales, pad size (um)
VARIANTS = [
    ("release grid and bumps", RELEASE_MAP, [], "", 16),
    ("M9 at half resistance", RELEASE_MAP, [], "M9=0.5", 16),
    ("M8 at half resistance", RELEASE_MAP, [], "M8=0.5", 16),
    ("M7 at half resistance", RELEASE_MAP, [], "M7=0.5", 16),
    ("M5 (tile pins) at half", RELEASE_MAP, [], "M5=0.5", 16),
    ("V5 to V7 at half", RELEASE_MAP, [], "V5=0.5,V6=0.5,V7=0.5", 16),
    ("M1 to V4 at half", RELEASE_MAP, [], "M1=0.5,V1=0.5,M2=0.5,V2=0.5,M3=0.5,V3=0.5,M4=0.5,V4=0.5", 16),
    ("pads of 30 um", RELEASE_MAP, [], "", 30),
    ("both switched columns VDD_SW", BOTH_SWITCHED, [], "", 16),
    ("VDD over the switched tiles", VDD_OVER_SWITCHED, [], "", 16),
    ("M8 over tiles at kit density", RELEASE_MAP, ["m8_tiles.tcl"], "", 16),
    ("M8 x0.5 and M9 x0.75, a bound", RELEASE_MAP, [], "M8=0.5,M9=0.75", 16),
    ("M8 across the core", RELEASE_MAP, ["m8_core.tcl"], "", 16),
    ("same, two VDD_SW bumps on u_tile7", TWO_FOR_TILE7, ["m8_core.tcl"], "", 16),
    ("same, two on each switched tile", BOTH_SWITCHED, ["m8_core.tcl"], "", 16),
]


# The plan of release 1.2: M8 across the core on the grid that the layout
# flow builds, read from a database whose grid is the flow's (--odb), with the
# bump maps weighed for it. An array from 12.68 um puts a column over the
# middle of u_tile7 and none past it.
PLAN_VARIANTS = [
    ("plan, release bumps", RELEASE_MAP, [], "", 16),
    ("plan, two VDD_SW bumps on u_tile7", TWO_FOR_TILE7, [], "", 16),
    ("plan, array on u_tile7's middle", "12.68:DS,SD,DS,SD,DS,SD,DS,SD,DS,SD,SW,WS", [], "", 16),
    ("plan, same, two VDD_SW on u_tile7", "12.68:DS,SD,DS,SD,DS,SD,DS,SD,DS,SD,SW,WW", [], "", 16),
    ("plan, both switched columns VDD_SW", BOTH_SWITCHED, [], "", 16),
]


class StudyError(Exception):
    pass


def write_bumps(spec, path):
    x0, columns = spec.split(":")
    with path.open("w") as handle:
        handle.write("net,x_um,y_um\n")
        for index, pair in enumerate(columns.split(",")):
            x = float(x0) + 50.0 * index
            for row, y in enumerate((25.625, 75.625)):
                handle.write(f"{NAMES[pair[row]]},{x:.3f},{y:.3f}\n")


def solve(args, name, bumps, edits, scale, pad, net):
    stem = args.out / f"{name}_{net}"
    env = {
        "GS_NET": net,
        "GS_BUMPS": str(bumps),
        "GS_PAD": str(pad),
        "GS_TILE_MW": str(args.tile_mw),
        "GS_ODB": str(args.odb),
        "GS_POWER": str(args.power),
        "GS_EDITS": ":".join(str(HERE / "grid_study" / edit) for edit in edits),
        "GS_OUT": str(stem),
    }
    if scale:
        env["GS_LAYER_SCALE"] = scale
    command = ["openroad", "-exit", "-no_init", "-threads", "1", str(HERE / "grid_study.tcl")]
    result = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True)
    Path(f"{stem}.log").write_text(result.stdout + result.stderr)
    match = re.search(r"Worstcase IR drop:\s*(\S+)\s*V", result.stdout)
    if result.returncode != 0 or not match:
        raise StudyError(f"{name} {net}: no drop in {stem}.log")
    drop = float(match.group(1))
    worst = worst_node(Path(f"{stem}.voltage.csv"), net)
    return drop, worst


def worst_node(path, net):
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle))[1:]
    if not rows:
        raise StudyError(f"{path}: no nodes")
    reference = 0.0 if net == "VSS" else SUPPLY_V
    node = max(rows, key=lambda row: abs(float(row[5]) - reference))
    return f"{node[0].replace(chr(92), '')} ({float(node[3]):.0f}, {float(node[4]):.0f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True, help="final database as sign-off reads it")
    parser.add_argument("--power", type=Path, required=True, help="instances.tsv of a sign-off power check")
    parser.add_argument("--tile-report", type=Path, required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--only", help="comma-separated variant numbers, from 1")
    parser.add_argument("--plan", action="store_true",
                        help="weigh the bump maps of the plan on a database that has its grid")
    args = parser.parse_args()
    for path in (args.odb, args.power, args.tile_report):
        if not path.is_file():
            print(f"grid study: {path} is missing", file=sys.stderr)
            return 1
    try:
        args.tile_mw = float(json.loads(args.tile_report.read_text())["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError) as error:
        print(f"grid study: {args.tile_report} has no power_mw figure ({error})", file=sys.stderr)
        return 1
    args.out.mkdir(parents=True, exist_ok=True)

    variants = PLAN_VARIANTS if args.plan else VARIANTS
    chosen = range(1, len(variants) + 1)
    if args.only:
        chosen = [int(item) for item in args.only.split(",")]
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for number in chosen:
            label, spec, edits, scale, pad = variants[number - 1]
            name = f"v{number:02d}"
            bumps = args.out / f"{name}_bumps.csv"
            write_bumps(spec, bumps)
            for net in NETS:
                jobs[(number, net)] = pool.submit(solve, args, name, bumps, edits, scale, pad, net)
    failed = False
    print(f"{'#':>2}  {'Variant':36}  {'VDD':>6}  {'VSS':>6}  {'VDD_SW':>6}  Worst node of the worst net")
    for number in chosen:
        label = variants[number - 1][0]
        shares = {}
        places = {}
        for net in NETS:
            try:
                drop, place = jobs[(number, net)].result()
            except StudyError as error:
                print(f"grid study: {error}", file=sys.stderr)
                failed = True
                continue
            shares[net] = 100.0 * drop / SUPPLY_V
            places[net] = place
        if len(shares) < len(NETS):
            continue
        worst = max(NETS, key=lambda net: shares[net])
        print(f"{number:>2}  {label:36}  {shares['VDD']:5.2f}%  {shares['VSS']:5.2f}%  "
              f"{shares['VDD_SW']:5.2f}%  {worst}: {places[worst]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
