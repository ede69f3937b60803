#!/usr/bin/env python3
# ============================================================================
# check_budgets.py : block timing model against the neighbours' port budgets
# ============================================================================

import argparse
import bisect
import fnmatch
import math
import re
import sys

# A model arc may read more pessimistic than the flat timing, because it
# cannot remove the common clock path, but never more optimistic. The
# pessimism is bounded by the derate spread on the clock path to the
# reference register, its late less its early arrival, which is the whole
# credit when a port's register is the reference register itself. Either
# side of that range takes the same 1 ps for the model's table lookup. Late
# arcs are held to the flat setup slack and early arcs to the flat hold slack.
FLAT_OPTIMISM_PS = 1.0


class BudgetError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise BudgetError(f"cannot read the {what} {path}: {error.strerror}") from None


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise BudgetError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token == "\\\n" or token.startswith("/*"):
            continue
        tokens.append(token)
    if position != len(text):
        raise BudgetError(f"{path}: unreadable text at offset {position}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_statements(tokens, index, group, path):
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return index + 1
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            group.attributes[name] = unquote(tokens[index + 2])
            index += 4 if tokens[index + 3:index + 4] == [";"] else 3
        elif following == "(":
            close = tokens.index(")", index + 2)
            arguments = [unquote(token) for token in tokens[index + 2:close] if token != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                child = Group(name, arguments)
                group.groups.append(child)
                index = parse_statements(tokens, close + 2, child, path)
            else:
                group.complex[name] = arguments
                index = close + 2 if after == ";" else close + 1
        else:
            raise BudgetError(f"{path}: statement not understood near '{name} {following}'")
    raise BudgetError(f"{path}: the file ends inside the group {group.kind}")


def read_liberty(path):
    tokens = tokens_of(read_text(path, "Liberty"), path)
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise BudgetError(f"{path} does not start with a library group")
    root = Group("file", [])
    end = parse_statements(tokens + ["}"], 0, root, path)
    if end != len(tokens) + 1 or len(root.groups) != 1:
        raise BudgetError(f"{path}: text after the library group")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Table:
    def __init__(self, group, templates):
        name = group.arguments[0] if group.arguments else "scalar"
        template = templates.get(name)
        if name != "scalar" and template is None:
            raise BudgetError(f"table template {name} is not defined")
        self.variables = []
        self.indexes = []
        for position in (1, 2):
            variable = template.attributes.get(f"variable_{position}") if template else None
            if variable is None:
                break
            index = group.complex.get(f"index_{position}") or template.complex.get(f"index_{position}")
            if not index:
                raise BudgetError(f"table template {name} has no index_{position}")
            self.variables.append(variable)
            self.indexes.append(numbers(index[0]))
        rows = [numbers(row) for row in group.complex.get("values", [])]
        if not rows:
            raise BudgetError(f"a table of template {name} has no values")
        if len(self.variables) == 2:
            self.values = rows
        elif len(self.variables) == 1:
            self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        else:
            self.values = rows[0][0]
        expected = [len(index) for index in self.indexes]
        shape = ([len(self.values)] if len(self.variables) == 1 else
                 [len(self.values), len(self.values[0])] if len(self.variables) == 2 else [])
        if shape != expected:
            raise BudgetError(f"a table of template {name} holds {shape} values for indexes of {expected}")

    def at(self, point):
        if not self.variables:
            return self.values
        positions = [point[variable] for variable in self.variables]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.values, positions[0])
        column = [interpolate(self.indexes[1], row, positions[1]) for row in self.values]
        return interpolate(self.indexes[0], column, positions[0])


def interpolate(index, values, position):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, position), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    share = (position - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def model_pins(library, cell_name, path):
    cells = [cell for cell in library.children("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise BudgetError(f"{path} has {len(cells)} cells named {cell_name}")
    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins[pin.arguments[0]] = pin
    templates = {template.arguments[0]: template for template in library.children("lu_table_template")}
    return pins, templates


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
PORT = re.compile(r"\[get_ports \{([^}]+)\}\]")
CLOCK = re.compile(r"\[get_clocks \{([^}]+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


def read_sdc(path):
    constraints = {"clocks": {}, "uncertainty": {}, "input": {}, "output": {}, "load": {},
                   "derate": {}, "drivers": []}
    text = read_text(path, "constraints").replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command == "create_clock":
            name = words[words.index("-name") + 1]
            period = float(words[words.index("-period") + 1])
            sources = PORT.findall(line)
            constraints["clocks"][name] = (period, sources[0] if sources else None)
        elif command == "set_clock_uncertainty" and "-setup" in words:
            constraints["uncertainty"][(words[-1], "setup")] = float(words[words.index("-setup") + 1])
        elif command == "set_clock_uncertainty" and "-hold" in words:
            constraints["uncertainty"][(words[-1], "hold")] = float(words[words.index("-hold") + 1])
        elif command in ("set_input_delay", "set_output_delay"):
            side = "max" if "-max" in words else "min" if "-min" in words else None
            clocks = CLOCK.findall(line)
            ports = PORT.findall(line)
            references = REFERENCE.findall(line)
            if side is None or len(clocks) != 1 or len(ports) != 1:
                raise BudgetError(f"{path}, line {number}: port delay not understood: {line.strip()}")
            kind = "input" if command == "set_input_delay" else "output"
            entry = constraints[kind].setdefault(ports[0], {})
            entry[side] = (float(words[1]), clocks[0], references[0] if references else None)
        elif command == "set_load":
            for port in PORT.findall(line):
                constraints["load"][port] = float(words[words.index("-pin_load") + 1])
        elif command == "set_timing_derate" and "[" not in line:
            if "-clock" in words or "-data" in words:
                raise BudgetError(f"{path}, line {number}: a derate by path type is not read: {line.strip()}")
            side = "early" if "-early" in words else "late"
            value = float(words[words.index(f"-{side}") + 1])
            for kind in [kind for kind in ("cell", "net") if f"-{kind}_delay" in words] or ["cell", "net"]:
                constraints["derate"][(kind, side)] = value
        elif command in ("set_driving_cell", "set_input_transition"):
            constraints["drivers"].append(f"line {number}: {line.strip()}")
    if not constraints["clocks"]:
        raise BudgetError(f"{path} creates no clock")
    return constraints


def read_references(path):
    references = {}
    flat = {}
    for number, line in enumerate(read_text(path, "port figures").splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "port" and len(fields) in (6, 7):
            setup, hold = (None if math.isinf(float(value)) else float(value) for value in fields[3:5])
            tied = len(fields) == 7 and fields[6] == "1"
            if len(fields) == 7 and fields[6] not in ("0", "1"):
                raise BudgetError(f"{path}:{number}: unreadable tie flag {fields[6]!r}")
            flat[fields[1]] = (setup, hold, int(fields[5]), tied)
        elif fields[0] == "port":
            raise BudgetError(f"{path}:{number}: unreadable port record")
    if not references:
        raise BudgetError(f"{path} has no reference record")
    return references, flat


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
def arcs(pin, clock_port, kinds):
    return [timing for timing in pin.children("timing")
            if timing.attributes.get("related_pin") == clock_port
            and timing.attributes.get("timing_type") in kinds]


def table_extreme(timings, names, templates, point, pick):
    values = []
    for timing in timings:
        for table in timing.groups:
            if table.kind in names:
                values.append(Table(table, templates).at(point))
    if not values:
        return None
    return pick(values)


def check_port(name, direction, pin, constraints, references, templates, budget):
    delays = constraints[direction].get(name, {})
    if "max" not in delays:
        return None, [f"{name}: the constraints give it no {direction} delay"]
    delay, clock, reference = delays["max"]
    minimum = delays.get("min", (0.0, clock, reference))[0]
    faults = []
    if abs(delay - budget) > 1e-6:
        faults.append(f"{name}: {direction} delay {delay} ps in the constraints, {budget} ps in the budget")
    if clock not in constraints["clocks"] or constraints["clocks"][clock][1] is None:
        return None, faults + [f"{name}: clock {clock} has no source port"]
    period, clock_port = constraints["clocks"][clock]
    setup_margin = constraints["uncertainty"].get((clock, "setup"), 0.0)
    hold_margin = constraints["uncertainty"].get((clock, "hold"), 0.0)
    if clock not in references:
        return None, faults + [f"{name}: no reference arrival for clock {clock}"]
    reference_pin, late, early = references[clock]
    if reference != reference_pin:
        faults.append(f"{name}: counts from {reference}, the figures from {reference_pin}")
    left = period - setup_margin - delay

    if direction == "input":
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        setup = table_extreme(arcs(pin, clock_port, ["setup_rising"]), ("rise_constraint", "fall_constraint"),
                              templates, point, max)
        hold = table_extreme(arcs(pin, clock_port, ["hold_rising"]), ("rise_constraint", "fall_constraint"),
                             templates, point, max)
        if setup is None or hold is None:
            return None, faults + [f"{name}: the model has no setup or hold arc to {clock_port}"]
        inside = late + setup
        hold_slack = early + minimum - hold - hold_margin
    else:
        # The timer adds the model pin's own capacitance, the block's port
        # wire, to the load that the constraints set.
        if "capacitance" not in pin.attributes:
            return None, faults + [f"{name}: the model gives the output no capacitance"]
        load = constraints["load"].get(name, 0.0) + float(pin.attributes["capacitance"])
        point = {"input_net_transition": 0.0, "related_pin_transition": 0.0,
                 "total_output_net_capacitance": load}
        timings = arcs(pin, clock_port, ["rising_edge"])
        early_timings = [timing for timing in timings if "sdf_cond" in timing.attributes] or timings
        late_timings = [timing for timing in timings if "sdf_cond" not in timing.attributes] or timings
        slowest = table_extreme(late_timings, ("cell_rise", "cell_fall"), templates, point, max)
        fastest = table_extreme(early_timings, ("cell_rise", "cell_fall"), templates, point, min)
        if slowest is None or fastest is None:
            return None, faults + [f"{name}: the model has no clock-to-output arc from {clock_port}"]
        inside = constraints["derate"].get(("cell", "late"), 1.0) * slowest - early
        hold_slack = (constraints["derate"].get(("cell", "early"), 1.0) * fastest
                      - late - hold_margin + minimum)
    if inside > left:
        faults.append(f"{name}: {inside:.1f} ps inside the block, {left:.1f} ps left by the {delay:g} ps budget")
    if hold_slack < 0:
        faults.append(f"{name}: misses hold by {-hold_slack:.1f} ps against a {minimum:g} ps minimum delay")
    return (clock, delay, inside, left, hold_slack), faults


def main():
    parser = argparse.ArgumentParser(description="Check the block's timing model against the port budgets.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints that the model was written with")
    parser.add_argument("--figures", required=True, help="port figures of the session that wrote the model")
    parser.add_argument("--budget", action="append", required=True, help="PATTERN=PS")
    parser.add_argument("--cell", default="nene_dau")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults = []
    rows = []
    differences = []
    unread = []
    tied = []
    try:
        budgets = []
        for entry in arguments.budget:
            pattern, _, value = entry.partition("=")
            budgets.append((pattern, float(value)))
        library = read_liberty(arguments.liberty)
        pins, templates = model_pins(library, arguments.cell, arguments.liberty)
        constraints = read_sdc(arguments.sdc)
        references, flat = read_references(arguments.figures)
        faults += [f"the constraints set a driver, which the model leaves out: {line}"
                   for line in constraints["drivers"]]

        names = set(pins) | set(constraints["input"]) | set(constraints["output"])
        for pattern, budget in budgets:
            matched = sorted(name for name in names if fnmatch.fnmatchcase(name, pattern))
            if not matched:
                faults.append(f"no port matches the budget {pattern}")
            for name in matched:
                if name not in pins:
                    faults.append(f"{name}: in the constraints, missing from the model")
                    continue
                direction = pins[name].attributes.get("direction")
                if direction not in ("input", "output"):
                    faults.append(f"{name}: the model gives it the direction {direction}")
                    continue
                figures, port_faults = check_port(name, direction, pins[name], constraints, references,
                                                  templates, budget)
                if figures is None and direction == "input" and flat.get(name, (None, None, 1, False))[2] == 0:
                    unread.append(name)
                    continue
                if figures is None and direction == "output" and flat.get(name, (None, None, 1, False))[3]:
                    tied.append(name)
                    continue
                faults += port_faults
                if figures is None:
                    continue
                clock, delay, inside, left, hold_slack = figures
                rows.append((pattern, name, direction, clock, delay, inside, left, hold_slack))
                flat_setup, flat_hold = flat.get(name, (None, None))[:2]
                if clock not in references:
                    raise BudgetError(f"{name}: no reference record for clock {clock}")
                spread = references[clock][1] - references[clock][2]
                for check, model_slack, flat_slack in (("setup", left - inside, flat_setup),
                                                       ("hold", hold_slack, flat_hold)):
                    if flat_slack is None:
                        continue
                    difference = model_slack - flat_slack
                    differences.append((difference, check, name))
                    if difference > FLAT_OPTIMISM_PS or difference < -spread - FLAT_OPTIMISM_PS:
                        faults.append(f"{name}: model {check} slack {model_slack:.1f} ps, "
                                      f"flat {check} slack {flat_slack:.1f} ps, "
                                      f"derate spread {spread:.1f} ps")
    except (BudgetError, ValueError, IndexError, KeyError) as error:
        print(f"check_budgets: FAIL: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as stream:
        stream.write("# generated by check_budgets.py: port, direction, clock, budget, inside, left, hold slack (ps)\n")
        for pattern, name, direction, clock, delay, inside, left, hold_slack in rows:
            stream.write(f"{name}\t{direction}\t{clock}\t{delay:g}\t{inside:.2f}\t{left:.2f}\t{hold_slack:.2f}\n")

    for pattern, _ in budgets:
        for direction in ("input", "output"):
            group = [row for row in rows if row[0] == pattern and row[2] == direction]
            if not group:
                continue
            worst = max(group, key=lambda row: row[5] - row[6])
            print(f"check_budgets: {pattern:10s} {direction:6s} {len(group):4d} ports, budget {worst[4]:g} ps, "
                  f"worst {worst[1]} {worst[5]:.1f} of {worst[6]:.1f} ps inside, "
                  f"least hold slack {min(row[7] for row in group):.1f} ps")
    for check in ("setup", "hold"):
        group = [entry for entry in differences if entry[1] == check]
        if group:
            worst = max(group)
            print(f"check_budgets: model {check} slack against flat: {len(group)} ports, "
                  f"most optimistic {worst[2]} {worst[0]:+.1f} ps, most pessimistic {min(group)[0]:+.1f} ps")
    for fault in faults[:30]:
        print(f"check_budgets: {fault}", file=sys.stderr)
    if faults:
        print(f"check_budgets: FAIL: {len(faults)} faults", file=sys.stderr)
        return 1
    print(f"check_budgets: PASS: {len(rows)} ports within their budgets, {len(unread)} inputs unread, "
          f"{len(tied)} outputs tied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
