#!/usr/bin/env python3
# ============================================================================
# extraction_gap.py : own against sign-off parasitics, one corner
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

PASSES = ("signoff", "own", "repair")

# Hold repair leaves most of its endpoints within this own slack, so the
# gap below it is the one that a repair bound must cover.
NEAR_PS = 20.0


def fail(message):
    print(f"extraction gap: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Figures of the layout session
# ----------------------------------------------------------------------------
def read_figures(path):
    header = {}
    references = {}
    flow_references = {}
    clocks = {name: {} for name in PASSES}
    ends = {(check, name): {} for check in ("hold", "setup") for name in PASSES}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind in ("corner", "layout", "constraints", "signoff_spef", "own_spef") and len(fields) == 2:
                header[kind] = fields[1]
            elif kind == "reference" and len(fields) == 3:
                references[fields[1]] = fields[2]
            elif kind == "flow_reference" and len(fields) == 3:
                flow_references[fields[1]] = fields[2]
            elif kind == "clock" and len(fields) == 7 and fields[1] in PASSES:
                _, name, clock, pin, master, late, early = fields
                clocks[name][pin] = (clock, master, float(late), float(early))
            elif kind in ("hold", "setup") and len(fields) == 10 and fields[1] in PASSES:
                check, name, end, start, path_kind = fields[:5]
                slack, arrival, capture, crpr, margin = map(float, fields[5:])
                # an endpoint captured by two clocks comes once for each path group
                known = ends[check, name].get(end)
                if known is None or slack < known[2]:
                    ends[check, name][end] = (start, path_kind, slack, arrival, capture, crpr, margin)
            else:
                raise ValueError
        except ValueError:
            fail(f"cannot parse line {number} of {path}: {line[:120]}")
    for key in ("corner", "layout", "signoff_spef", "own_spef"):
        if key not in header:
            fail(f"{path} has no {key} line, so its session did not finish")
    for name in PASSES:
        if not clocks[name]:
            fail(f"no register clock pins on {name} parasitics")
        for check in ("hold", "setup"):
            if not ends[check, name]:
                fail(f"no {check} endpoints on {name} parasitics")
    for name in PASSES[1:]:
        if clocks[name].keys() != clocks["signoff"].keys():
            fail(f"the register clock pins on {name} parasitics differ from those on sign-off's")
        for check in ("hold", "setup"):
            if ends[check, name].keys() != ends[check, "signoff"].keys():
                fail(f"the {check} endpoints on {name} parasitics differ from those on sign-off's")
    return header, references, flow_references, clocks, ends


# ----------------------------------------------------------------------------
# Nets of both SPEF files
# ----------------------------------------------------------------------------
# The own parasitics are read over sign-off's, and a net that the own file
# lacks would keep the sign-off value, so the own file must name every net.
def spef_nets(path):
    names = {}
    nets = set()
    design = None
    in_map = False
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET "):
                in_map = False
                name = line.split()[1]
                nets.add(plain(names.get(name, name)))
            elif in_map and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
                elif parts:
                    in_map = False
    if not nets:
        fail(f"{path} holds no nets")
    return design, nets


# ----------------------------------------------------------------------------
# Sign-off timing of the same layout
# ----------------------------------------------------------------------------
def read_signoff_timing(path):
    slacks = {"min": {}, "max": {}}
    sinks = {}
    references = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the sign-off timing {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slack":
                    side, end = fields[1], fields[5]
                    value = float(fields[4]) * 1000.0
                    if side in slacks:
                        slacks[side][end] = min(value, slacks[side].get(end, value))
                elif fields[0] == "sink":
                    sinks[fields[2]] = float(fields[3]) * 1000.0
                elif fields[0] == "reference":
                    references[fields[1]] = fields[2]
            except (IndexError, ValueError):
                fail(f"cannot parse line {number} of {path}: {line[:120]}")
    if not slacks["min"] or not slacks["max"] or not sinks:
        fail(f"{path} holds no endpoint slacks or no clock sinks")
    return slacks, sinks, references


# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------
def percentile(ordered, share):
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    ordered = sorted(values)
    count = len(ordered)
    mean = sum(ordered) / count
    deviation = (sum((value - mean) ** 2 for value in ordered) / count) ** 0.5
    return {"count": count, "mean": mean, "deviation": deviation, "least": ordered[0],
            "p1": percentile(ordered, 0.01), "p99": percentile(ordered, 0.99), "most": ordered[-1]}


def table(title, columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(text).ljust(width) for text, width in zip(columns, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
    lines += [rule, ""]
    print("\n".join(lines))


def ps(value):
    return f"{value:+.2f}"


# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------
def sink_group(pin, master, clock):
    name = plain(pin)
    if name.startswith("u_dau."):
        name = name[len("u_dau."):]
    if clock != "clk":
        return f"{clock} registers"
    if master.startswith("fakeram"):
        return "lane tables"
    if master.startswith("fakeregfile"):
        return "count tables" if re.search(r"lane[^\[]*\[\d+\].*count", name) else "bank macros"
    if name.startswith("spare_"):
        return "spare flops"
    if re.match(r"g_lane\[\d+\]\.", name):
        return "lane flops"
    if name.startswith("u_part_xbar."):
        return "bank queues"
    if name.startswith(("u_pass_west.", "u_pass_east.")):
        return "stations"
    return "other flops"


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
KINDS = ("register", "input", "output")


def difference_row(label, differences, own_slacks, worst_text):
    figures = spread(differences)
    near = [value for value, slack in zip(differences, own_slacks) if slack < NEAR_PS]
    return [label, figures["count"], ps(figures["mean"]), f"{figures['deviation']:.2f}", ps(figures["p1"]),
            ps(figures["p99"]), ps(figures["least"]), ps(figures["most"]),
            sum(abs(value) > 1.0 for value in differences), sum(value > 1.0 for value in differences),
            ps(max(near)) if near else "none", worst_text]


DIFFERENCE_COLUMNS = ["Paths", "Ends", "Mean", "Spread", "1st pct", "99th pct", "Least", "Most", "Over 1 ps",
                      "Above by 1 ps", "Near", "Worst own / sign-off"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--signoff-timing", required=True)
    parser.add_argument("--agreement-ps", type=float, default=1.0)
    arguments = parser.parse_args()

    header, references, flow_references, clocks, ends = read_figures(arguments.figures)
    corner, layout = header["corner"], header["layout"]

    signoff_design, signoff_nets = spef_nets(header["signoff_spef"])
    own_design, own_nets = spef_nets(header["own_spef"])
    for label, design in (("sign-off", signoff_design), ("own", own_design)):
        if design != layout:
            fail(f"the {label} parasitics are of design {design}, the layout is {layout}")
    lacking = signoff_nets - own_nets
    if lacking:
        fail(f"the own parasitics lack {len(lacking)} nets of sign-off's, such as {sorted(lacking)[0]}")

    print(f"Extraction gap of {layout} at {corner}, {header.get('constraints', '')}, propagated clocks, in ps\n")
    print(f"Sign-off parasitics {header['signoff_spef']} ({len(signoff_nets)} nets), own {header['own_spef']} "
          f"({len(own_nets)} nets). The port budgets count from "
          + " and ".join(f"{pin} ({clock})" for clock, pin in references.items())
          + ", picked on the sign-off parasitics and kept for the own ones.\n")

    # this timer on sign-off parasitics against the sign-off timing
    signoff_slacks, signoff_sinks, signoff_references = read_signoff_timing(arguments.signoff_timing)
    faults = []
    reported = {}
    rows = []
    for check, side in (("hold", "min"), ("setup", "max")):
        mine = ends[check, "signoff"]
        theirs = signoff_slacks[side]
        if mine.keys() != theirs.keys():
            faults.append(f"{len(mine)} {check} endpoints here against {len(theirs)} in the sign-off timing, "
                          f"{len(mine.keys() & theirs.keys())} in common")
        for kind in KINDS:
            selected = [end for end, figures in mine.items() if figures[1] == kind and end in theirs]
            if not selected:
                continue
            differences = [mine[end][2] - theirs[end] for end in selected]
            figures = spread(differences)
            worst_mine = min(mine[end][2] for end in selected)
            worst_theirs = min(theirs[end] for end in selected)
            above = sum(value > arguments.agreement_ps for value in differences)
            below = sum(value < -arguments.agreement_ps for value in differences)
            rows.append([check, kind, len(selected), ps(figures["mean"]), ps(figures["least"]), ps(figures["most"]),
                         above, below, f"{worst_mine:+.2f} / {worst_theirs:+.2f}"])
            if check == "hold" and above:
                faults.append(f"{above} {kind} hold endpoints read more than {arguments.agreement_ps} ps above "
                              f"the sign-off timing")
            if check == "hold" and kind == "register" and abs(worst_mine - worst_theirs) > arguments.agreement_ps:
                faults.append(f"worst register hold {worst_mine:+.2f} ps here against {worst_theirs:+.2f} ps")
        reported[check] = theirs
    arrivals = {plain(pin): (late + early) / 2 for pin, (clock, master, late, early) in clocks["signoff"].items()}
    sink_values = {plain(pin): value for pin, value in signoff_sinks.items()}
    common = arrivals.keys() & sink_values.keys()
    if not common:
        fail("no clock sink in common with the sign-off timing")
    differences = [arrivals[pin] - sink_values[pin] for pin in common]
    figures = spread(differences)
    rows.append(["clock", "sinks", len(common), ps(figures["mean"]), ps(figures["least"]), ps(figures["most"]),
                 sum(value > arguments.agreement_ps for value in differences),
                 sum(value < -arguments.agreement_ps for value in differences), ""])
    table("This timer on the sign-off parasitics minus the sign-off timing of the same layout (slack, and the "
          "clock arrival midway between early and late).",
          ["Check", "Paths", "Matched", "Mean", "Least", "Most", f"Above {arguments.agreement_ps}",
           f"Below {arguments.agreement_ps}", "Worst here / sign-off"], rows)

    # port budget registers: the flow's sessions, this one and sign-off
    by_name = {plain(pin): figures for pin, figures in clocks["signoff"].items()}
    rows = []
    for clock, pin in sorted(signoff_references.items()):
        if plain(pin) not in by_name:
            fail(f"the sign-off timing counts port budgets of {clock} from {pin}, which is no register clock pin here")
        _, _, late, early = by_name[plain(pin)]
        for label, chosen in (("sign-off", pin), ("this session", references.get(clock)),
                              ("flow sessions", flow_references.get(clock))):
            if chosen is None or plain(chosen) not in by_name:
                fail(f"no port budget register of {clock} for the {label}")
            _, _, chosen_late, chosen_early = by_name[plain(chosen)]
            rows.append([clock, label, plain(chosen), f"{chosen_early:.2f}", f"{chosen_late:.2f}",
                         ps(chosen_early - early), ps(late - chosen_late)])
    table("Registers whose clock arrival the port budgets count from, with their arrival on the sign-off "
          "parasitics. Input hold moves with the early arrival and output hold against the late one (columns "
          "against the sign-off register).",
          ["Clock", "Picked by", "Register clock pin", "Early", "Late", "Input hold", "Output hold"], rows)

    # the repair's extraction against the own check's
    repair_clock = max(abs(clocks["repair"][pin][index] - clocks["own"][pin][index])
                       for pin in clocks["own"] for index in (2, 3))
    repair_slack = max(abs(ends[check, "repair"][end][2] - ends[check, "own"][end][2])
                       for check in ("hold", "setup") for end in ends[check, "own"])
    print(f"The routed repair's extraction differs from the own check's by at most {repair_clock:.3f} ps in clock "
          f"arrival and {repair_slack:.3f} ps in slack, so the own figures below stand for both.\n")

    # clock arrival at the register clock pins
    groups = defaultdict(lambda: ([], []))
    for pin, (clock, master, late, early) in clocks["signoff"].items():
        _, _, own_late, own_early = clocks["own"][pin]
        for group in (sink_group(pin, master, clock), "all"):
            groups[group][0].append(own_late - late)
            groups[group][1].append(own_early - early)
    rows = []
    for group in sorted(groups, key=lambda key: (key == "all", key)):
        late_figures = spread(groups[group][0])
        early_figures = spread(groups[group][1])
        rows.append([group, late_figures["count"], ps(late_figures["mean"]), f"{late_figures['deviation']:.2f}",
                     ps(late_figures["least"]), ps(late_figures["most"]), ps(early_figures["mean"]),
                     f"{early_figures['deviation']:.2f}", ps(early_figures["least"]), ps(early_figures["most"])])
    table("Clock arrival at the register clock pins, own minus sign-off parasitics (late, then early).",
          ["Group", "Pins", "Late mean", "Spread", "Least", "Most", "Early mean", "Spread", "Least", "Most"], rows)

    # slack by endpoint
    for check in ("hold", "setup"):
        extraction_rows = []
        total_rows = []
        for kind in KINDS:
            selected = [end for end, figures in ends[check, "signoff"].items() if figures[1] == kind]
            if not selected:
                continue
            own_slacks = [ends[check, "own"][end][2] for end in selected]
            differences = [ends[check, "own"][end][2] - ends[check, "signoff"][end][2] for end in selected]
            extraction_rows.append(difference_row(
                kind, differences, own_slacks,
                f"{min(own_slacks):+.2f} / {min(ends[check, 'signoff'][end][2] for end in selected):+.2f}"))
            matched = [end for end in selected if end in reported[check]]
            if matched:
                own_matched = [ends[check, "own"][end][2] for end in matched]
                totals = [ends[check, "own"][end][2] - reported[check][end] for end in matched]
                total_rows.append(difference_row(
                    kind, totals, own_matched,
                    f"{min(own_matched):+.2f} / {min(reported[check][end] for end in matched):+.2f}"))
            switched = sum(ends[check, "own"][end][1] != kind for end in selected)
            if switched:
                print(f"{switched} {kind} {check} endpoints have a worst path of another kind on own parasitics.\n")
        table(f"{check.capitalize()} slack by endpoint, own minus sign-off parasitics, both on this timer. Near is "
              f"the most on endpoints whose own slack is under {NEAR_PS:.0f} ps.", DIFFERENCE_COLUMNS,
              extraction_rows)
        table(f"{check.capitalize()} slack by endpoint, own parasitics on this timer minus the sign-off timing.",
              DIFFERENCE_COLUMNS, total_rows)

    # parts of the register hold difference, as shares of the slack change
    launch_pins = defaultdict(list)
    for pin in clocks["signoff"]:
        launch_pins[instance_of(pin)].append(pin)
    parts = defaultdict(list)
    for end, figures in ends["hold", "signoff"].items():
        own = ends["hold", "own"][end]
        if figures[1] != "register" or own[0] != figures[0]:
            continue
        pins = launch_pins.get(instance_of(figures[0]), [])
        if len(pins) > 1:
            pins = [pin for pin in pins if pin.endswith(("/rclk", "/clk", "/CLK"))]
        if len(pins) != 1:
            continue
        launch = clocks["own"][pins[0]][3] - clocks["signoff"][pins[0]][3]
        parts["launch clock"].append(launch)
        parts["data path"].append(own[3] - figures[3] - launch)
        parts["capture clock"].append(figures[4] - own[4])
        parts["pessimism removed"].append(figures[5] - own[5])
        parts["hold time"].append(figures[6] - own[6])
        parts["slack"].append(own[2] - figures[2])
    if not parts:
        fail("no register hold path keeps its launch register on both parasitics")
    rows = [[part, len(values), ps(spread(values)["mean"]), ps(spread(values)["least"]), ps(spread(values)["most"])]
            for part, values in parts.items()]
    table("Register hold slack, own minus sign-off parasitics, split into the shares of its parts, on the paths "
          "that keep their launch register on both and whose launch register has one clock pin.",
          ["Part", "Paths", "Mean", "Least", "Most"], rows)

    if faults:
        fail("this timer does not stand for the sign-off timing: " + "; ".join(faults))


if __name__ == "__main__":
    main()
