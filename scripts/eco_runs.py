#!/usr/bin/env python3
# ============================================================================
# eco_runs.py : ECO bench runs against the frozen RTL
# ============================================================================

import argparse
import json
import sys

from eco_design import ECO_RUNS


def run_name(plusargs):
    """The sign-off command's name of a bench run."""
    return ",".join(word[1:] if word.startswith("+") else word for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser(description="Require the ECO's runs to fail and the locked runs to pass.")
    parser.add_argument("--report", required=True, help="report.json of a bench run on the frozen RTL")
    parser.add_argument("--design", required=True, help="design description with the locked runs")
    parser.add_argument("--eco", required=True, choices=sorted(ECO_RUNS))
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as stream:
            items = json.load(stream)["checks"]["bench"]["items"]
        with open(arguments.design) as stream:
            locked = json.load(stream)["bench"]["plusargs"]
    except (OSError, KeyError, ValueError) as error:
        print(f"eco runs: FAIL: cannot read the run results: {error}")
        return 1
    status = {item["name"]: item["status"] for item in items}

    failures = []
    for plusargs in locked:
        name = run_name(plusargs)
        if status.get(f"run/{name}") != "pass":
            failures.append(f"locked run {name} is {status.get(f'run/{name}', 'missing')} on the frozen RTL")
    for plusargs in ECO_RUNS[arguments.eco]:
        name = run_name(plusargs)
        if status.get(f"run/{name}") != "fail":
            failures.append(f"ECO run {name} is {status.get(f'run/{name}', 'missing')} on the frozen RTL")

    for failure in failures:
        print(f"eco runs: FAIL: {failure}")
    if failures:
        return 1
    names = ", ".join(run_name(plusargs) for plusargs in ECO_RUNS[arguments.eco])
    print(f"eco runs: the {len(locked)} locked runs pass and every ECO run fails on the frozen RTL ({names})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
