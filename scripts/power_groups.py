#!/usr/bin/env python3
# ==============================================================================
# power_groups.py
# Sign-off power of one level by cell group
# ==============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_categories  # noqa: E402

TOLERANCE = 0.001

GROUPS = ["clock network", "registers", "clock gates", "combinational", "hold buffers",
          "port buffers", "repeaters", "clamps", "tiles", "physical"]
KINDS = ["internal", "switching", "leakage"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

REGISTER = r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)"
CLOCK_GATE = r"^ICG"
BY_NAME = {"clock tree": "clock network", "hold buffers": "hold buffers",
           "port buffers": "port buffers", "repeaters": "repeaters", "clamps": "clamps"}


class PowerError(Exception):
    pass


def group_of(master, name, macros):
    category = cell_categories.categorize(master, name, macros, [])
    if category == "physical":
        return "physical"
    if category == "tile":
        return "tiles"
    if re.match(CLOCK_GATE, master):
        return "clock gates"
    if re.match(REGISTER, master):
        return "registers"
    return BY_NAME.get(category, "combinational")


def read_table(path, macros):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    sums = {group: dict(cells=0, internal=0.0, switching=0.0, leakage=0.0, total=0.0) for group in GROUPS}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise PowerError(f"{path}:1: header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise PowerError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}: {line[:80]!r}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise PowerError(f"{path}:{number}: power is not a number: {line[:80]!r}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise PowerError(f"{path}:{number}: power is not finite: {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise PowerError(f"{path}:{number}: kinds do not add up to the total: {line[:80]!r}")
        entry = sums[group_of(fields[1], fields[0], macros)]
        entry["cells"] += 1
        entry["internal"] += internal * 1e3
        entry["switching"] += switching * 1e3
        entry["leakage"] += leakage * 1e3
        entry["total"] += total * 1e3
    if len(lines) < 2:
        raise PowerError(f"{path}: no instance rows")
    return sums


def read_figures(path):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures") or {}
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise PowerError(f"{path}: no figure {', '.join(missing)}")
    return figures


def compare(label, measured, reference, problems):
    apart = abs(measured - reference) / reference if reference else abs(measured)
    verdict = "ok" if apart <= TOLERANCE else "DIFFERS"
    if verdict != "ok":
        problems.append(f"{label}: sum {measured:.4f} mW against the check's {reference:.4f} mW "
                        f"({100 * apart:.3f}%, limit {100 * TOLERANCE:.1f}%)")
    return verdict, apart


def main():
    parser = argparse.ArgumentParser(description="Splits the power check's instance table by cell group and kind.")
    parser.add_argument("run", help="sign-off output folder of one level (holds power/ and report.json)")
    parser.add_argument("--macro", action="append", default=["xbar_tile"], help="master of a hardened block")
    parser.add_argument("--json", help="write the sums as JSON")
    args = parser.parse_args()

    run = Path(args.run)
    macros = {name: "tile" for name in args.macro}
    try:
        sums = read_table(run / "power" / "instances.tsv", macros)
        figures = read_figures(run / "report.json")
    except (OSError, ValueError, PowerError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 2

    # The check lists each macro with zero power in its table and gives
    # their power as one figure, so the tiles row takes that figure.
    macro_mw = figures["macro_power_mw"]
    if macro_mw and not sums["tiles"]["cells"]:
        print(f"power_groups: {run}: macro power {macro_mw:.3f} mW but no macro instance", file=sys.stderr)
        return 2
    sums["tiles"]["total"] += macro_mw

    problems = []
    print(f"level {run.name}, table {run / 'power' / 'instances.tsv'}")
    print(f"{'group':<16}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}")
    total = sum(entry["total"] for entry in sums.values())
    if total <= 0:
        print(f"power_groups: {run}: the table sums to {total} mW", file=sys.stderr)
        return 1
    for group in GROUPS:
        entry = sums[group]
        if not entry["cells"]:
            continue
        kinds = "".join(f"{entry[kind]:>{width}.3f}" for kind, width in zip(KINDS, (11, 11, 10)))
        if group == "tiles":
            kinds = f"{'-':>11}{'-':>11}{'-':>10}"
        print(f"{group:<16}{entry['cells']:>8}{kinds}{entry['total']:>10.3f}{100 * entry['total'] / total:>7.1f}%")

    print()
    print(f"{'figure':<16}{'sum':>11}{'check':>11}{'apart':>9}  verdict")
    rows = [("total", total, figures["power_mw"])]
    for kind in KINDS:
        rows.append((kind, sum(sums[group][kind] for group in GROUPS), figures[f"{kind}_power_mw"]))
    rows.append(("macro", sums["tiles"]["total"], macro_mw))
    checked = {}
    for label, measured, reference in rows:
        verdict, apart = compare(label, measured, reference, problems)
        checked[label] = dict(sum_mw=measured, check_mw=reference, apart=apart)
        print(f"{label:<16}{measured:>11.4f}{reference:>11.4f}{100 * apart:>8.3f}%  {verdict}")

    if args.json:
        Path(args.json).write_text(json.dumps({"level": run.name, "groups": sums, "figures": checked}, indent=2) + "\n")

    for problem in problems:
        print(f"power_groups: {run}: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
