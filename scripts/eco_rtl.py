#!/usr/bin/env python3
# ============================================================================
# eco_rtl.py : RTL and bench of an ECO copy against main's
# ============================================================================

import argparse
import filecmp
import json
import os
import sys

# Settings of the bench that must be the same for the two to be one bench
BENCH_KEYS = ("top", "defines", "plusargs")


def compare_files(kind, copy_files, main_files):
    failures = []
    copy_names = [os.path.basename(path) for path in copy_files]
    main_names = [os.path.basename(path) for path in main_files]
    if copy_names != main_names:
        failures.append(f"the copy's {kind} files are {' '.join(copy_names)}, main's {' '.join(main_names)}")
        return failures
    for copy_path, main_path in zip(copy_files, main_files):
        if not os.path.isfile(copy_path) or not os.path.isfile(main_path):
            failures.append(f"{copy_path} or {main_path} is missing")
        elif not filecmp.cmp(copy_path, main_path, shallow=False):
            failures.append(f"{copy_path} differs from {main_path}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Require the RTL and bench of a patched copy to equal main's, byte for byte.")
    parser.add_argument("--copy", required=True, help="design description of the patched copy")
    parser.add_argument("--main", required=True, help="main's design description of the same cell")
    arguments = parser.parse_args()

    try:
        with open(arguments.copy) as stream:
            copy = json.load(stream)
        with open(arguments.main) as stream:
            main = json.load(stream)
        failures = []
        if copy["top"] != main["top"]:
            failures.append(f"the copy's top is {copy['top']}, main's {main['top']}")
        failures += compare_files("RTL", copy["files"], main["files"])
        failures += compare_files("bench", copy["bench"]["files"], main["bench"]["files"])
        for key in BENCH_KEYS:
            if copy["bench"].get(key) != main["bench"].get(key):
                failures.append(f"the bench's {key} is {copy['bench'].get(key)} in the copy, {main['bench'].get(key)} in main")
    except (OSError, KeyError, ValueError) as error:
        print(f"eco rtl: FAIL: cannot read the design descriptions: {error}")
        return 1

    for failure in failures:
        print(f"eco rtl: FAIL: {failure}")
    if failures:
        return 1
    print(f"eco rtl: {arguments.copy}: {len(copy['files'])} RTL files, {len(copy['bench']['files'])} bench files "
          f"and {len(copy['bench']['plusargs'])} runs equal to those of {arguments.main}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
