#!/usr/bin/env python3
# ============================================================================
# wrong_connection.py : ECO netlist with one spare pin on a wrong net
# ============================================================================
# Writes a copy of the ECO netlist in which the gate that clears
# ERROR.WRITE_BUSY reads write-data bit 5 in place of bit 6, for the case
# that the ECO's equivalence must refuse.
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--prefix", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    gate = None
    for line in open(arguments.plan):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "gate" and fields[3] == "clear":
            gate = fields[1]
            pins = dict(entry.split("=", 1) for entry in fields[4].split())
    if gate is None:
        raise SystemExit("wrong_connection: the plan has no clear gate")

    text = open(arguments.netlist).read()
    register = re.escape(f"{arguments.prefix}u_reg_if.acc_write_data[5]")
    flop = re.search(rf"\\{register}\$\S*\s*\((.*?)\);", text, re.S)
    if not flop:
        raise SystemExit("wrong_connection: no flop of write-data bit 5")
    bit5_n = re.search(r"\.QN\(([^()\s]+)\)", flop.group(1)).group(1)

    cell = re.search(rf"(\s{re.escape(gate)}\s*\()(.*?)(\);)", text, re.S)
    body, count = re.subn(rf"\.B\({re.escape(pins['B'])}\)", f".B({bit5_n})", cell.group(2))
    if count != 1:
        raise SystemExit(f"wrong_connection: pin B of {gate} not found")
    text = text[:cell.start(2)] + body + text[cell.end(2):]
    open(arguments.out, "w").write(text)
    print(f"wrong_connection: {gate}/B moved from {pins['B']} to {bit5_n}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
