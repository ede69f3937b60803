#!/usr/bin/env python3
# ============================================================================
# check_messages.py : constraints that matched nothing, from a stage log
# ============================================================================

import re
import sys

# The timer warns, and goes on, for an object that a constraint names and the
# design lacks, and for an exception whose lists came out empty.
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|matched no|no objects)", re.I)
FINISHED = "place check:"


def main():
    if len(sys.argv) != 2:
        print("usage: check_messages.py LOG")
        return 2
    try:
        lines = open(sys.argv[1], errors="replace").read().splitlines()
    except OSError as error:
        print(f"MESSAGE CHECK ERROR: {error}")
        return 2
    if not any(line.startswith(FINISHED) for line in lines):
        print(f"MESSAGE CHECK ERROR: {sys.argv[1]} holds no result of the placement checks")
        return 2
    unmatched = [line for line in lines if UNMATCHED.search(line)]
    for line in unmatched:
        print(f"FAIL: {line}")
    print(f"{len(unmatched)} constraint warnings for objects that match nothing")
    return 1 if unmatched else 0


if __name__ == "__main__":
    sys.exit(main())
