#!/usr/bin/env python3
# ==============================================================================
# design_files.py
# Files and bench runs of a design description
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Prints a list from designs/LEVEL.json, one entry a line.")
    parser.add_argument("design", help="designs/LEVEL.json")
    parser.add_argument("what", choices=["files", "bench-files", "all-files", "plusargs", "bench-top", "period"])
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    if args.what == "files":
        entries = design["files"]
    elif args.what == "bench-files":
        entries = bench["files"]
    elif args.what == "all-files":
        entries = design["files"] + bench["files"]
    elif args.what == "plusargs":
        entries = bench["plusargs"]
    elif args.what == "bench-top":
        entries = [bench["top"]]
    else:
        entries = [str(design["clocks"][0]["period_ns"])]
    print("\n".join(entries))
    return 0


if __name__ == "__main__":
    sys.exit(main())
