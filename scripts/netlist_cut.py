#!/usr/bin/env python3
# ============================================================================
# netlist_cut.py : tie one pin of a netlist to a constant
# ============================================================================

import argparse
import re
import sys


class CutError(Exception):
    pass


def read_case(path):
    """Lines of NAME VALUE, with the instance named as its register."""
    case = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in ("instance", "pin", "value"):
                raise CutError(f"{path}:{number}: cannot parse '{line}'")
            case[words[0]] = words[1]
    for key in ("instance", "pin", "value"):
        if key not in case:
            raise CutError(f"{path}: no {key}")
    if case["value"] not in ("0", "1"):
        raise CutError(f"{path}: value must be 0 or 1")
    return case


def main():
    parser = argparse.ArgumentParser(description="tie one pin of one instance to a constant")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True, help="instance, pin and value")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    with open(arguments.netlist) as handle:
        text = handle.read()

    # synthesis names a flop after its register and appends its cell type
    # ($_DFFE_PP_), so the name is matched up to that suffix
    name = re.escape(case["instance"])
    statement = re.compile(r"^(\s*\w+\s+\\" + name + r"(?:\$\S*)?\s*\()(.*?)(\);)", re.M | re.S)
    found = statement.findall(text)
    if len(found) != 1:
        raise CutError(f"{len(found)} instances named {case['instance']}, expected one")

    pin = re.compile(r"\.(" + re.escape(case["pin"]) + r")\s*\(\s*[^()]*?\s*\)")

    def cut(match):
        pins, count = pin.subn(lambda pin_match: f".{pin_match.group(1)}(1'b{case['value']})", match.group(2))
        if count != 1:
            raise CutError(f"{case['instance']} has {count} pins named {case['pin']}")
        return match.group(1) + pins + match.group(3)

    text = statement.sub(cut, text)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{case['instance']}.{case['pin']} tied to {case['value']} in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (CutError, OSError) as error:
        print(f"netlist cut: FAIL: {error}")
        sys.exit(1)
