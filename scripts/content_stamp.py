#!/usr/bin/env python3
# ==============================================================================
# content_stamp.py
# Stamp that changes only when its inputs' content does
# ==============================================================================

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Writes the SHA-256 of each input to STAMP, and leaves STAMP untouched "
                    "when nothing changed, so that make redoes a stage only on new content.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[],
                        help="settings that the stage also depends on, such as a tool version")
    args = parser.parse_args()

    lines = [f"text {hashlib.sha256(text.encode()).hexdigest()}  {text}" for text in args.text]
    for name in args.inputs:
        path = Path(name)
        if not path.is_file():
            print(f"content_stamp: {name} is missing", file=sys.stderr)
            return 1
        lines.append(f"file {hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    content = "\n".join(lines) + "\n"

    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == content:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    return 0


if __name__ == "__main__":
    sys.exit(main())
