#!/usr/bin/env python3
# ============================================================================
# eco_design.py : writes the design description of a patched copy
# ============================================================================

import argparse
import json
import os
import sys

# Runs that the ECO adds to the locked bench, one per ECO
ECO_RUNS = {
    "write_busy": ["+test=write_busy"],
}

# The sign-off command takes twelve bench runs at most
MAX_RUNS = 12


def in_copy(copy, path):
    return os.path.join(copy, path)


def eco_description(design, copy, flow, eco, locked_only):
    description = json.loads(json.dumps(design))
    description["files"] = [in_copy(copy, path) for path in design["files"]]
    description["model"] = in_copy(copy, design["model"])
    if flow:
        description["flow"]["config"] = in_copy(flow, design["flow"]["config"])
        description["flow"]["sdc"] = [in_copy(flow, path) for path in design["flow"]["sdc"]]

    bench = description["bench"]
    bench["files"] = [in_copy(copy, path) for path in design["bench"]["files"]]
    bench["data"] = [in_copy(copy, path) for path in design["bench"]["data"]]
    if not locked_only:
        repeated = [run for run in ECO_RUNS[eco] if run in design["bench"]["plusargs"]]
        if repeated:
            raise ValueError(f"the bench holds the ECO's runs already ({' '.join(repeated)}), so it is not the frozen one")
        bench["plusargs"] = design["bench"]["plusargs"] + ECO_RUNS[eco]
    if len(bench["plusargs"]) > MAX_RUNS:
        raise ValueError(f"{len(bench['plusargs'])} bench runs, the sign-off takes {MAX_RUNS}")
    return description


def main():
    parser = argparse.ArgumentParser(description="Write the design description of an ECO's patched copy.")
    parser.add_argument("--design", required=True, help="design description of the frozen sources")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--flow", help="tree of the frozen design whose flow settings and constraints the copy takes")
    parser.add_argument("--eco", required=True, choices=sorted(ECO_RUNS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--locked-only", action="store_true", help="keep the locked bench runs alone")
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)
    try:
        description = eco_description(design, arguments.copy, arguments.flow, arguments.eco, arguments.locked_only)
    except (KeyError, ValueError) as error:
        print(f"eco_design: {arguments.design}: {error}", file=sys.stderr)
        return 1

    # Every file that the description names must stand in the copy
    named = description["files"] + description["bench"]["files"] + description["bench"]["data"]
    if arguments.flow:
        named += [description["flow"]["config"]] + description["flow"]["sdc"]
    missing = [path for path in named + [description["model"]] if not os.path.exists(path)]
    if missing:
        print(f"eco_design: not in the patched copy: {' '.join(missing)}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out + ".new", "w") as stream:
        json.dump(description, stream, indent=2)
        stream.write("\n")
    os.replace(arguments.out + ".new", arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
