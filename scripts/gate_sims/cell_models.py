#!/usr/bin/env python3
# ==============================================================================
# cell_models.py
# Run-time cell models for every threshold flavour
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")

# A register output gets a small delay, because with zero-delay models a flop
# on a deeper branch of a clock tree would otherwise see its neighbour's new
# value in the same edge and a chain would shift two places at once.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)

# Taps, fillers and decaps have no signal pins and no model of their own
PHYSICAL = re.compile(r"^MACRO\s+((?:TAPCELL|FILLER|DECAP)\w*)", re.M)


def flavour_text(text, flavour, delay):
    def rename(found):
        body = found.group(0)
        base = found.group(1)
        body = body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1)
        if SEQUENTIAL.match(base):
            body, count = OUTPUT_BUFFER.subn(rf"\1buf #{delay} (\2, \3);", body)
            if count != 1:
                raise ValueError(f"no single output buffer in {base}")
        return body

    return MODULE.subn(rename, text)


def main():
    parser = argparse.ArgumentParser(
        description="Writes the kit's RVT cell models into OUT once for each flavour (R, L, SL), "
                    "renamed for that flavour and with a register output delay.")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--delay", default="0.02", help="register output delay in ns")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF whose physical cells get empty models")
    args = parser.parse_args()

    sources = sorted(Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        print(f"cell_models: no RVT models in {args.kit}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    cells = 0
    for source in sources:
        text = source.read_text()
        for flavour in FLAVOURS:
            target = out / source.name.replace("_RVT_", f"_{flavour}VT_")
            try:
                models, count = flavour_text(text, flavour, args.delay)
            except ValueError as error:
                print(f"cell_models: {source.name}: {error}", file=sys.stderr)
                return 1
            if count == 0:
                print(f"cell_models: no cell model in {source.name}", file=sys.stderr)
                return 1
            target.write_text(models)
            written.append(target)
            cells += count

    physical = sorted({name for lef in args.lef for name in PHYSICAL.findall(Path(lef).read_text())})
    if physical:
        target = out / "asap7sc7p5t_physical.v"
        target.write_text("".join(f"module {name};\nendmodule\n\n" for name in physical))
        written.append(target)

    (out / "models.txt").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"cell_models: {cells // len(FLAVOURS)} cells in {len(FLAVOURS)} flavours, {len(written)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
