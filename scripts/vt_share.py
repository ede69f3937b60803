#!/usr/bin/env python3
# ============================================================================
# vt_share.py : placed cells by threshold flavour and unit
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_size  # noqa: E402
from unit_size import FLAVOURS, SPARES, SizeError, flavour_of, rst_table  # noqa: E402

FLAVOUR_COLUMNS = list(FLAVOURS.values())

# Rows of the table by kind, in flow order
KIND_ROWS = [
    ("register", "Registers and clock gates"),
    ("logic", "Synthesized logic"),
    ("port", "Port buffers"),
    ("tree", "Clock tree buffers"),
    ("hold", "Hold buffers"),
    ("setup", "Setup repair cells"),
    ("tie", "Tie cells"),
    ("other", "Slew repair and scan lockup"),
    ("spare", "Spare cells"),
]


def count_rows(keys, masters, row_of):
    """Cells of each flavour by row."""
    table = {}
    for name, key in keys.items():
        row = table.setdefault(row_of(name, key), dict.fromkeys(FLAVOUR_COLUMNS, 0))
        row[flavour_of(masters[name])] += 1
    return table


def share(values):
    cells = sum(values.values())
    return 100.0 * values["SLVT"] / cells if cells else 0.0


def format_row(label, values):
    return ([label] + [f"{values[flavour]:,}" for flavour in FLAVOUR_COLUMNS]
            + [f"{sum(values.values()):,}", f"{share(values):.2f}"])


def unit_rows(table, labels):
    """Rows by unit and their total, then the spare cells and the total with
    them where the layout holds spares."""
    rows = []
    total = dict.fromkeys(FLAVOUR_COLUMNS, 0)
    for unit in unit_size.placed_order(table):
        rows.append(format_row(labels.get(unit, unit), table[unit]))
        total = {flavour: total[flavour] + table[unit][flavour] for flavour in FLAVOUR_COLUMNS}
    rows.append(format_row("Total", total))
    with_spares = dict(total)
    if SPARES in table:
        rows.append(format_row(labels.get(SPARES, SPARES), table[SPARES]))
        with_spares = {flavour: total[flavour] + table[SPARES][flavour] for flavour in FLAVOUR_COLUMNS}
        rows.append(format_row("Total with spares", with_spares))
    return rows, total, with_spares


def main():
    parser = argparse.ArgumentParser(description="Placed cells by threshold flavour and unit.")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF built from that netlist")
    parser.add_argument("--final", required=True, help="netlist written with that DEF")
    parser.add_argument("--limit-pct", type=float, required=True,
                        help="largest share of SLVT among the placed cells, spares left out")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    try:
        lef, liberty = unit_size.platform_views(args.platform)
        netlist = unit_size.Netlist(args.netlist)
        if not netlist.cells:
            raise SizeError(f"{args.netlist} holds no cells")
        hierarchy, units, _, _, _ = unit_size.attribute(netlist, liberty, lef)
        components = unit_size.read_components(args.layout)
        _, kinds = unit_size.layout_split(components, lef, set(netlist.cells))
        connections, ports = unit_size.read_connections(args.final)
        placed, _ = unit_size.placed_units(kinds, connections, ports, liberty, lef, units)
        keys = unit_size.placed_keys(hierarchy, kinds, placed)
        masters = {name: master for name, master, _ in components}
        labels = unit_size.unit_labels(hierarchy)

        by_unit = count_rows(keys, masters, lambda name, key: key[0])
        rows, total, with_spares = unit_rows(by_unit, labels)
        header = ["Unit"] + FLAVOUR_COLUMNS + ["Cells", "SLVT (%)"]
        print(f"Placed cells by threshold flavour, layout {args.layout}")
        print()
        print(rst_table(header, rows, "l" + "r" * (len(header) - 1)))

        def kind_of(name, key):
            if key[1] == "logic" and liberty[masters[name]]["state"]:
                return "register"
            return key[1]

        by_kind = count_rows(keys, masters, kind_of)
        print()
        print("Placed cells by threshold flavour and kind")
        print()
        print(rst_table(["Kind"] + FLAVOUR_COLUMNS + ["Cells", "SLVT (%)"],
                        [format_row(label, by_kind[kind]) for kind, label in KIND_ROWS if kind in by_kind],
                        "l" + "r" * (len(header) - 1)))
        print()

        if not sum(total.values()):
            raise SizeError(f"{args.layout} holds no placed cells")
        figure = share(total)
        verdict = "FAIL" if figure > args.limit_pct else "PASS"
        spares = f" ({share(with_spares):.2f} % with the spares)" if SPARES in by_unit else ""
        print(f"slvt share: {verdict}: {figure:.2f} % of {sum(total.values()):,} placed cells{spares}, "
              f"limit {args.limit_pct:g} %")
        return 1 if verdict == "FAIL" else 0
    except SizeError as error:
        print(f"slvt share: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
