#!/usr/bin/env python3
# ============================================================================
# stamp.py : content hash of a flow stage's inputs
# ============================================================================

import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stamp file only when the inputs' content changes.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="a setting that is part of the inputs")
    arguments = parser.parse_args()

    lines = []
    for path in arguments.inputs:
        if not os.path.isfile(path):
            print(f"stamp: input {path} missing", file=sys.stderr)
            return 1
        lines.append(f"{digest(path)}  {path}")
    for value in arguments.value:
        lines.append(f"value  {value}")
    text = "\n".join(lines) + "\n"

    # An unchanged stamp keeps its date, so make leaves the stage alone.
    if os.path.exists(arguments.stamp) and open(arguments.stamp).read() == text:
        return 0
    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    with open(arguments.stamp + ".new", "w") as stream:
        stream.write(text)
    os.replace(arguments.stamp + ".new", arguments.stamp)
    print(f"stamp: {arguments.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
