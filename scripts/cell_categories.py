#!/usr/bin/env python3
# ==============================================================================
# cell_categories.py
# Cell counts of a netlist by category and threshold
# ==============================================================================

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

# ------------------------------------------------------------------------------
# Categories
# ------------------------------------------------------------------------------

# Cells added by the layout steps, found by the names that the steps give them.
# The first rule that matches decides.
INSERTED = [
    ("clock tree",   r"^(clkbuf|clkload|clknet|cts|clk_buf)"),
    ("hold buffers", r"^hold(_eco)?\d+"),
    ("port buffers", r"^(input|output)\d+$"),
    ("repeaters",    r"^(rebuffer|split|wire|max_length|max_cap|max_slew|load_slew|repeater|fanout|buffer|gate_sizing)\d+"),
    ("scan",         r"^(scan|lockup)"),
]

CLAMPS = r"^(u_clamp\d|u_iso_inverter)$"
PHYSICAL_CELLS = r"^(TAPCELL|FILLER|FILLERxp|DECAP)"
SLVT = r"_ASAP7_75t_SL$"
VT_SUFFIX = r"_ASAP7_75t_(SL|L|R|SRAM)$"

# ------------------------------------------------------------------------------
# Verilog reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[()\[\]{};,.:=#+\-*/<>!~&|^?@])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text, path):
    at = 0
    while at < len(text):
        found = TOKEN.match(text, at)
        if not found:
            line = text.count("\n", 0, at) + 1
            raise NetlistError(f"{path}:{line}: unreadable text {text[at:at + 20]!r}")
        at = found.end()
        kind = found.lastgroup
        if kind in ("space", "comment", "attribute", "directive"):
            continue
        value = found.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def statements(text, path):
    current = []
    for kind, value in tokens(text, path):
        if kind == "name" and value == "endmodule" and not current:
            yield ["endmodule"]
            continue
        current.append(value)
        if kind == "punct" and value == ";":
            yield current
            current = []
    if current:
        raise NetlistError(f"{path}: text after the last statement")


def read_netlist(path):
    """Returns {module: [(master, instance)]}."""
    text = Path(path).read_text()
    modules = {}
    body = None
    declarations = {"input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam",
                    "defparam", "specify", "endspecify"}
    for statement in statements(text, path):
        head = statement[0]
        if head == "module":
            if body is not None:
                raise NetlistError(f"{path}: module {statement[1]} inside another")
            body = modules.setdefault(statement[1], [])
        elif head == "endmodule":
            if body is None:
                raise NetlistError(f"{path}: endmodule without module")
            body = None
        elif body is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:4])}")
        elif head in declarations:
            continue
        else:
            master = head
            rest = statement[1:]
            if rest and rest[0] == "#":
                depth = 0
                for index, word in enumerate(rest[1:], 1):
                    depth += word == "("
                    depth -= word == ")"
                    if depth == 0:
                        rest = rest[index + 1:]
                        break
            if len(rest) < 3 or rest[1] not in ("(", "["):
                raise NetlistError(f"{path}: not an instance: {' '.join(statement[:6])}")
            body.append((master, rest[0]))
    if body is not None:
        raise NetlistError(f"{path}: module without endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def flatten(modules, top):
    """Leaf cells of top as (master, path), modules expanded in place."""
    leaves = []
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for master, instance in modules[module]:
            name = prefix + instance
            if master in modules:
                pending.append((master, name + "/"))
            else:
                leaves.append((master, name))
    return leaves


# ------------------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------------------

def unit_of(name):
    first = re.split(r"[./]", name, maxsplit=1)[0]
    return re.sub(r"\[\d+\]$", "", first)


def categorize(master, name, macros, extra_rules):
    if re.match(PHYSICAL_CELLS, master):
        return "physical"
    if master in macros:
        return macros[master]
    for category, pattern in extra_rules + INSERTED:
        if re.match(pattern, name):
            return category
    unit = unit_of(name)
    if re.match(CLAMPS, unit):
        return "clamps"
    if unit == name or unit.startswith("_"):
        return "logic: top"
    return f"logic: {unit}"


def count(leaves, macros, extra_rules):
    categories = Counter()
    thresholds = Counter()
    for master, name in leaves:
        category = categorize(master, name, macros, extra_rules)
        categories[category] += 1
        if category == "physical" or master in macros:
            continue
        found = re.search(VT_SUFFIX, master)
        thresholds[found.group(1) if found else "other"] += 1
    return categories, thresholds


def slvt_percent(thresholds):
    cells = sum(thresholds.values())
    return 100.0 * thresholds["SL"] / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a netlist by category.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module; default: the one that no other instantiates")
    parser.add_argument("--macro", action="append", default=[], metavar="NAME[=NETLIST]",
                        help="a hardened block, counted as one category; with its netlist its cells join the totals")
    parser.add_argument("--rule", action="append", default=[], metavar="CATEGORY=REGEX",
                        help="a category for instance names, tried before the built-in ones")
    parser.add_argument("--max-slvt-pct", type=float, help="fail above this share of SLVT cells")
    parser.add_argument("--json", help="also write the counts as JSON")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
        instantiated = {master for cells in modules.values() for master, _ in cells}
        tops = [name for name in modules if name not in instantiated]
        top = args.top or (tops[0] if len(tops) == 1 else None)
        if top not in modules:
            raise NetlistError(f"{args.netlist}: top module not found (candidates: {', '.join(tops)})")

        macros = {}
        macro_netlists = {}
        for entry in args.macro:
            name, _, netlist = entry.partition("=")
            macros[name] = "tile" if name == "xbar_tile" else f"macro: {name}"
            if netlist:
                macro_netlists[name] = netlist

        extra_rules = []
        for entry in args.rule:
            category, _, pattern = entry.partition("=")
            re.compile(pattern)
            extra_rules.append((category, pattern))

        leaves = flatten(modules, top)
        if not leaves:
            raise NetlistError(f"{args.netlist}: {top} holds no cell")
        categories, thresholds = count(leaves, macros, extra_rules)

        totals = Counter(thresholds)
        for name, netlist in macro_netlists.items():
            inner = read_netlist(netlist)
            inner_leaves = flatten(inner, name)
            _, inner_thresholds = count(inner_leaves, {}, extra_rules)
            copies = sum(1 for master, _ in leaves if master == name)
            for vt, cells in inner_thresholds.items():
                totals[vt] += cells * copies
    except (OSError, NetlistError, re.error) as error:
        print(f"cell_categories: {error}", file=sys.stderr)
        return 2

    logic = sum(cells for category, cells in categories.items() if category != "physical")
    print(f"{'category':<28}{'cells':>9}{'share':>9}")
    for category in sorted(categories):
        share = 100.0 * categories[category] / logic if category != "physical" else 0.0
        print(f"{category:<28}{categories[category]:>9}{share:>8.1f}%")
    print(f"{'all but physical':<28}{logic:>9}")
    print()
    print(f"{'threshold':<28}{'cells':>9}{'share':>9}")
    level_cells = sum(thresholds.values())
    for vt in sorted(thresholds):
        print(f"{vt:<28}{thresholds[vt]:>9}{100.0 * thresholds[vt] / level_cells:>8.1f}%")
    share = slvt_percent(thresholds)
    print(f"SLVT share of {top}: {share:.1f}%")
    total_share = None
    if macro_netlists:
        total_share = slvt_percent(totals)
        print(f"SLVT share with the blocks' cells: {total_share:.1f}% of {sum(totals.values())}")

    if args.json:
        Path(args.json).write_text(json.dumps({
            "top": top,
            "categories": dict(categories),
            "thresholds": dict(thresholds),
            "slvt_pct": round(share, 2),
            "slvt_total_pct": None if total_share is None else round(total_share, 2),
        }, indent=2) + "\n")

    if args.max_slvt_pct is not None:
        worst = max(share, total_share or 0.0)
        if worst > args.max_slvt_pct:
            print(f"SLVT share {worst:.1f}% is over {args.max_slvt_pct}%", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
