#!/usr/bin/env python3
# ==============================================================================
# feco_compare.py
# Cells added, removed, resized and moved by the ECO
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

SIZE_SUFFIX = re.compile(r"(x\d+(p\d+)?f?)?_ASAP7_75t_(L|R|SL)$")


def read_cells(path):
    cells = {}
    for line in Path(path).read_text().splitlines():
        words = tcl_words(line)
        name, master, x, y, orient, kind, clock = words
        cells[name] = (master, int(x), int(y), orient, kind, clock == "1")
    return cells


def tcl_words(line):
    words = []
    for match in re.finditer(r"\{((?:[^{}\\]|\\.)*)\}|(\S+)", line):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def main():
    parser = argparse.ArgumentParser(
        description="Compares the cell tables of the start and final databases of the ECO and writes "
                    "the figures and the names of every cell that changed, fill left aside.")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--cones", required=True, help="report of the cone comparison")
    parser.add_argument("--logs", nargs=2, metavar=("START", "FINAL"), default=[],
                        help="logs of the sessions that wrote the cell tables and routed them afresh")
    parser.add_argument("--table", required=True)
    parser.add_argument("--except", dest="except_list", required=True)
    args = parser.parse_args()

    start = read_cells(args.start)
    final = read_cells(args.final)
    physical = ("core_spacer",)
    start_logic = {name: cell for name, cell in start.items() if cell[4] not in physical}
    final_logic = {name: cell for name, cell in final.items() if cell[4] not in physical}

    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    common = set(start_logic) & set(final_logic)
    resized = sorted(name for name in common if start_logic[name][0] != final_logic[name][0])
    moved = sorted(name for name in common if start_logic[name][1:4] != final_logic[name][1:4])
    blocks = sorted(name for name in common if start_logic[name][4] == "block"
                    and start_logic[name][:4] != final_logic[name][:4])
    clock_moved = sorted(name for name in moved + resized if start_logic[name][5])
    fill_start = len(start) - len(start_logic)
    fill_final = len(final) - len(final_logic)
    fill_kept = sum(1 for name, cell in start.items() if cell[4] in physical and final.get(name) == cell)

    cone_cells = 0
    for line in Path(args.cones).read_text().splitlines():
        match = re.match(r"cone cells (\d+)", line)
        if match:
            cone_cells = int(match.group(1))

    overflows = []
    for log in args.logs:
        text = Path(log).read_text()
        match = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", text)
        if match:
            overflows.append(f"{match[-1][1]} tracks on {match[-1][0]} edges")
        elif "GRT-9010" not in text and re.search(r"GRT-90\d\d", text) is None:
            overflows.append("0 tracks")
        else:
            overflows.append("unread")
    if "unread" in overflows:
        print(f"feco_compare: no overflow figure in {' or '.join(args.logs)}", file=sys.stderr)
        return 1

    rows = [
        ("Cells of the patch's synthesized cones", cone_cells),
        ("Cells added", len(added)),
        ("Cells removed", len(removed)),
        ("Cells resized", len(resized)),
        ("Cells moved", len(moved)),
        ("Clock tree cells moved or resized", len(clock_moved)),
        ("Tiles moved or changed", len(blocks)),
    ]
    for label, overflow in zip(("Global route overflow, start", "Global route overflow, final"), overflows):
        rows.append((label, overflow))
    rows.append(("Fill cells kept in place", f"{fill_kept} of {fill_start} ({fill_final} now)"))
    with open(args.table, "w") as table:
        width = max(len(label) for label, _ in rows)
        for label, value in rows:
            table.write(f"{label:<{width}}  {value}\n")
    with open(args.except_list, "w") as names:
        for name in sorted(set(added) | set(removed) | set(resized) | set(moved)):
            names.write(name.replace("\\", "") + "\n")
    print(Path(args.table).read_text(), end="")
    if blocks:
        print(f"feco_compare: tiles changed: {' '.join(blocks)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
