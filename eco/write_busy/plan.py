#!/usr/bin/env python3
# ============================================================================
# plan.py : spare-cell connections of the WRITE_BUSY change
# ============================================================================
# Reads the routed netlist and DEF of release 1.4 and writes the connections
# that the ECO stage makes. No cell is added: every gate is a spare, and the
# existing cells only have pins moved to new nets.
import argparse
import glob
import gzip
import math
import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1
ADDR_ERROR = 0x3
ADDRESSES = {"base_lo": 0x4, "base_hi": 0x5, "stride": 0x6, "partition": 0xB, "seed": 0xE}


class PlanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist, cell functions and places
# ----------------------------------------------------------------------------
def read_netlist(path, top):
    text = open(path).read()
    module = re.search(rf"module\s+{re.escape(top)}\b.*?endmodule", text, re.S)
    if not module:
        raise PlanError(f"module {top} not found in {path}")
    body = module.group(0)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins))
        cells[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\") for pin, net in connections.items()})
    return cells


def read_functions(platform):
    folder = f"{platform}/lib/NLDM"
    paths = []
    for flavour in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            paths += glob.glob(f"{folder}/asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib.gz")
        paths += glob.glob(f"{folder}/asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    if len(paths) < 10:
        raise PlanError(f"cell libraries missing in {folder}")
    functions = {}
    outputs = {}
    for path in paths:
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
        parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
        for name, body in zip(parts[1::2], parts[2::2]):
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S):
                pin_name, pin_body = pin.groups()
                if re.search(r"direction\s*:\s*\"?output", pin_body):
                    outputs.setdefault(name, set()).add(pin_name)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                    if function:
                        functions[(name, pin_name)] = function.group(1)
    return functions, outputs


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise PlanError(f"cell function '{function}' not understood")
    return expression


def read_places(path):
    places = {}
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise PlanError(f"no placed components in {path}")
    return places


# ----------------------------------------------------------------------------
# Nets by structure
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, cells, functions, outputs):
        self.cells = cells
        self.functions = functions
        self.outputs = outputs
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()) or self.is_output_pin(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output_pin(self, master, pin):
        if master.startswith("fake"):
            return pin.startswith("rd_out")
        return False

    def register(self, name):
        found = [cell for cell in self.cells if cell == name or cell.startswith(name + "$")]
        if len(found) != 1:
            raise PlanError(f"register {name}: {len(found)} cells match")
        return found[0]

    def registers(self, prefix, low, high):
        found = []
        for bit in range(low, high + 1):
            found.append(self.register(f"{prefix}[{bit}]"))
        return found

    def pin_net(self, cell, pin):
        net = self.cells[cell][1].get(pin)
        if net is None:
            raise PlanError(f"{cell} has no pin {pin}")
        return net

    def clock_gate(self, flop):
        """The clock gate above a flop's clock pin, through the tree's buffers."""
        net = self.pin_net(flop, "CLK")
        for _ in range(30):
            if net not in self.driver:
                return None
            cell, pin = self.driver[net]
            master = self.cells[cell][0]
            if master.startswith("ICG"):
                return cell
            if not master.startswith(("BUF", "INV", "HB")):
                return None
            net = self.pin_net(cell, "A")
        return None


# ----------------------------------------------------------------------------
# Nets by function
# ----------------------------------------------------------------------------
def cone(design, nets, depth):
    found = set()
    frontier = set(nets)
    for _ in range(depth):
        following = set()
        for net in frontier:
            if net in found:
                continue
            found.add(net)
            if net not in design.driver:
                continue
            cell, _ = design.driver[net]
            master, pins = design.cells[cell]
            if master.startswith(("DFF", "SDF", "ICG", "fake", "TIE")):
                continue
            for pin, source in pins.items():
                if source not in design.driver or design.driver[source][0] != cell:
                    following.add(source)
        frontier = following
    return found


def free_value(net):
    """The same random vector for a free net in every simulation."""
    return random.Random("free " + net).getrandbits(VECTORS)


def simulate(design, nets, sources):
    values = dict(sources)

    def value(net):
        if net in values:
            return values[net]
        if net not in design.driver:
            values[net] = free_value(net)
            return values[net]
        cell, pin = design.driver[net]
        master, pins = design.cells[cell]
        function = design.functions.get((master, pin))
        if master.startswith(("DFF", "SDF", "ICG", "fake")) or function is None:
            values[net] = free_value(net)
            return values[net]
        scope = {name: value(source) for name, source in pins.items() if name != pin}
        values[net] = eval(python_expression(function), {}, scope) & MASK
        return values[net]

    sys.setrecursionlimit(100000)
    return {net: value(net) for net in nets}


def find_function(design, nets, sources, target, what):
    if target in (0, MASK) or bin(target).count("1") < VECTORS // 50:
        raise PlanError(f"the vectors do not exercise {what}")
    results = simulate(design, nets, sources)
    plain = [net for net, result in results.items() if result == target]
    inverted = [net for net, result in results.items() if result == (~target & MASK)]
    if not plain and not inverted:
        raise PlanError(f"no net carries {what}")
    return (plain[0], False) if plain else (inverted[0], True)


def endpoints(design, flops):
    """D pins of the flops and enable pins of their clock gates."""
    pins = set()
    for flop in flops:
        pins.add((flop, "D"))
        gate = design.clock_gate(flop)
        if gate:
            pins.add((gate, "ENA"))
    return pins


def forward_ends(design, net, limit=5000):
    """Sequential and clock-gate pins that a net reaches through logic."""
    ends = set()
    seen = set()
    frontier = [net]
    while frontier and len(seen) < limit:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, pin in design.loads.get(current, []):
            master, pins = design.cells[cell]
            if master.startswith(("DFF", "SDF", "ICG", "fake", "DLL")):
                ends.add((cell, pin))
                continue
            for out_pin in design.outputs.get(master, ()):
                if out_pin in pins:
                    frontier.append(pins[out_pin])
    return ends


def exclusive_enable(design, flops, sources, write_enable, in_reset, label, valid_n):
    """The net nearest the source that carries the write enable and feeds only
    this register's update."""
    if bin(write_enable).count("1") < VECTORS // 50:
        raise PlanError(f"{label}: the vectors do not exercise the write enable")
    targets = endpoints(design, flops)
    required = {(design.clock_gate(flop), "ENA") if design.clock_gate(flop) else (flop, "D") for flop in flops}
    region = cone(design, [design.pin_net(cell, pin) for cell, pin in targets], 40)
    results = simulate(design, region, sources)
    forms = {"we": write_enable, "we and not reset": write_enable & ~in_reset & MASK,
             "we or reset": write_enable | in_reset}
    # With the access valid nowhere, every update point takes its idle value.
    # A net dominates the write enable when forcing it to its idle value alone
    # gives the same.
    end_nets = [design.pin_net(cell, pin) for cell, pin in sorted(required)]
    idle_sources = dict(sources)
    idle_sources[valid_n] = MASK
    idle = simulate(design, region, idle_sources)
    idle_ends = [idle[net] for net in end_nets]
    # A net may also feed other registers. Only its loads whose every
    # register lies in this one are moved.
    def local_loads(net):
        found = []
        for cell, pin in design.loads.get(net, []):
            master, pins = design.cells[cell]
            if (cell, pin) in targets:
                found.append((cell, pin))
                continue
            if master.startswith(("DFF", "SDF", "ICG", "fake", "DLL")):
                continue
            outputs = [pins[name] for name in design.outputs.get(master, ()) if name in pins]
            if outputs and all(forward_ends(design, output) <= targets for output in outputs):
                found.append((cell, pin))
        return found

    def reached(net, loads):
        ends = set()
        for cell, pin in loads:
            if (cell, pin) in targets:
                ends.add((cell, pin))
                continue
            master, pins = design.cells[cell]
            for name in design.outputs.get(master, ()):
                if name in pins:
                    ends |= forward_ends(design, pins[name])
        return ends

    candidates = []
    for net, result in results.items():
        for form, value in forms.items():
            for inverted, wanted in ((False, value), (True, ~value & MASK)):
                if result != wanted:
                    continue
                loads = local_loads(net)
                if loads:
                    candidates.append((len(cone(design, [net], 40)), net, inverted, form, loads))
    candidates.sort(key=lambda entry: entry[:2])

    def dominates(chosen):
        moved = []
        forced = dict(sources)
        for _, net, _, _, loads in chosen:
            copy = net + "@local"
            forced[copy] = idle[net]
            for cell, pin in loads:
                moved.append((cell, pin, net))
                design.cells[cell][1][pin] = copy
        try:
            pin_nets = [design.cells[cell][1][pin] for cell, pin in sorted(required)]
            forced_results = simulate(design, pin_nets, forced)
        finally:
            for cell, pin, net in moved:
                design.cells[cell][1][pin] = net
        return [forced_results[net] for net in pin_nets] == idle_ends

    # one net if one serves, else the smallest pair
    for entry in candidates:
        if required <= reached(entry[1], entry[4]) and dominates([entry]):
            return [entry[1:]]
    for first in range(len(candidates)):
        for second in range(first + 1, len(candidates)):
            pair = [candidates[first], candidates[second]]
            ends = reached(pair[0][1], pair[0][4]) | reached(pair[1][1], pair[1][4])
            if required <= ends and dominates(pair):
                return [entry[1:] for entry in pair]
    raise PlanError(f"{label}: no net or pair of nets carries the write enable to this register alone")


def nearest_copy(design, places, net, target):
    """The net of a buffer tree, same polarity as its root, whose driver stands
    nearest the driver of the target net."""
    target_cell = design.driver[target][0]
    tx, ty = places[target_cell][1:]
    copies = []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if not inverted:
            driver = design.driver[current][0]
            if driver in places:
                copies.append((math.hypot(places[driver][1] - tx, places[driver][2] - ty), current))
        for cell, pin in design.loads.get(current, []):
            master, pins = design.cells[cell]
            if master.startswith(("BUF", "HB")) and "Y" in pins:
                frontier.append((pins["Y"], inverted))
            elif master.startswith("INV") and "Y" in pins:
                frontier.append((pins["Y"], not inverted))
    if not copies:
        raise PlanError(f"no copy of {net} found")
    return min(copies)[1]


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
class Plan:
    def __init__(self, design, places, spares):
        self.design = design
        self.places = places
        self.free = spares
        self.gates = []
        self.rewires = []
        self.used = []
        self.count = 0
        self.notes = []

    def place_of_net(self, net):
        points = []
        if net in self.design.driver:
            cell = self.design.driver[net][0]
            if cell in self.places:
                points.append(self.places[cell][1:])
        for gate in self.gates:
            if gate["output"] == net:
                points.append(gate["place"])
        return points

    def gate(self, kind, inputs, label, near=None):
        """A spare of the kind, its pins on the given nets, near them, or near
        the driver of one net where a long wire there would slow a path."""
        self.count += 1
        output = f"eco_write_busy_{label}"
        points = []
        for net in ([near] if near else inputs.values()):
            if net not in ("LOW", "HIGH"):
                points += self.place_of_net(net)
        if not points:
            raise PlanError(f"gate {label} has no placed input")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        choices = [name for name in self.free if re.match(rf"spare_\d+_{kind}\d+$", name)]
        if not choices:
            raise PlanError(f"no spare {kind} left")
        best = min(choices, key=lambda name: math.hypot(self.places[name][1] - x, self.places[name][2] - y))
        self.free.remove(best)
        self.used.append(best)
        self.gates.append({"cell": best, "inputs": inputs, "output": output, "place": self.places[best][1:],
                           "label": label})
        return output

    def rewire(self, cell, pin, net):
        self.rewires.append((cell, pin, net))


def build(design, places, prefix):
    csr = f"{prefix}u_csr"
    reg_if = f"{prefix}u_reg_if"
    spares = sorted(name for name in places if name.startswith("spare_"))
    plan = Plan(design, places, spares)

    # Named sources
    reset = design.pin_net(design.register(f"{prefix}u_core_reset_sync.data_out"), "QN")
    partition_busy_n = design.pin_net(design.register(f"{csr}.partition_busy_q"), "QN")
    pass_busy_n = design.pin_net(design.register(f"{csr}.pass_busy_q"), "QN")
    write_n = design.pin_net(design.register(f"{reg_if}.acc_write"), "QN")
    valid_n = design.pin_net(design.register(f"{reg_if}.acc_valid"), "QN")
    data6_n = design.pin_net(design.register(f"{reg_if}.acc_write_data[6]"), "QN")
    address_n = {bit: design.pin_net(design.register(f"{reg_if}.acc_address[{bit}]"), "QN") for bit in range(2, 16)}

    # Locks by phase, each low in reset
    # The phase flops start long paths (pass_busy_q to the hash units), so the
    # lock gates stand at the flops, and take the reset from the net of its
    # buffer tree nearest to them.
    locked_spill = plan.gate("nor", {"A": partition_busy_n,
                                     "B": nearest_copy(design, places, reset, partition_busy_n)},
                             "lock_spill", near=partition_busy_n)
    locked_partition = plan.gate("nor", {"A": pass_busy_n,
                                         "B": nearest_copy(design, places, reset, pass_busy_n)},
                                 "lock_partition", near=pass_busy_n)
    free_seed = plan.gate("nor", {"A": locked_spill, "B": locked_partition}, "free_seed")
    locked_seed = plan.gate("inv", {"A": free_seed}, "lock_seed")

    # Register updates held while locked
    groups = [
        ("seed", design.registers(f"{csr}.hash_seed", 0, 31), locked_seed),
        ("base_lo", design.registers(f"{csr}.spill_base_q", 8, 31), locked_spill),
        ("base_hi", design.registers(f"{csr}.spill_base_q", 32, 39), locked_spill),
        ("stride", design.registers(f"{csr}.spill_stride_q", 8, 31), locked_spill),
        ("partition", design.registers(f"{csr}.agg_partition", 0, 3), locked_partition),
    ]
    # Sources for the functional search: the address mostly one of the
    # registers of the change, the reset asserted in a fifth of the vectors
    random.seed(1)
    sources = {}
    word = []
    for _ in range(VECTORS):
        word.append(random.choice(list(ADDRESSES.values()) + [ADDR_ERROR]) if random.random() < 0.6
                    else random.getrandbits(14))
    for bit in range(2, 16):
        value = 0
        for index, entry in enumerate(word):
            if not (entry >> (bit - 2)) & 1:
                value |= 1 << index
        sources[address_n[bit]] = value
    sources[valid_n] = random.getrandbits(VECTORS) & random.getrandbits(VECTORS)
    sources[write_n] = random.getrandbits(VECTORS)
    in_reset = random.getrandbits(VECTORS) & random.getrandbits(VECTORS) & random.getrandbits(VECTORS)
    sources[reset] = in_reset
    valid = ~sources[valid_n] & MASK
    write = ~sources[write_n] & MASK

    def selected(address):
        value = 0
        for index, entry in enumerate(word):
            if entry == address:
                value |= 1 << index
        return value

    # Register updates held while locked: the one net that carries the
    # register's write enable and feeds nothing else is gated
    updates = {}
    lock_n = {}
    for label, flops, lock in groups:
        write_enable = valid & write & selected(ADDRESSES[label])
        for index, (net, inverted, form, loads) in enumerate(
                exclusive_enable(design, flops, sources, write_enable, in_reset, label, valid_n)):
            name = label if index == 0 else f"{label}_{index}"
            plan.notes.append(f"{label}: write enable {'complement ' if inverted else ''}{form} on {net}")
            if not inverted:
                net_n = plan.gate("inv", {"A": net}, f"{name}_enable_n")
                held = plan.gate("nor", {"A": net_n, "B": lock}, f"{name}_enable")
                positive = net
            else:
                if lock not in lock_n:
                    lock_n[lock] = plan.gate("inv", {"A": lock}, f"{name}_lock_n")
                positive = plan.gate("inv", {"A": net}, f"{name}_enable_p")
                held = plan.gate("nand", {"A": positive, "B": lock_n[lock]}, f"{name}_enable")
            updates.setdefault(label, positive)
            for cell, pin in loads:
                plan.rewire(cell, pin, held)

    selected_error = selected(ADDR_ERROR)

    error_cone = set()
    for bit in range(6):
        error_cone |= cone(design, [design.pin_net(design.register(f"{csr}.error_q[{bit}]"), "D"),
                                    design.pin_net(design.register(f"{csr}.acc_read_data[{bit}]"), "D")], 10)
    write_error, write_error_inverted = find_function(design, error_cone, sources, valid & write & selected_error,
                                                      "a write to ERROR")
    read_error, read_error_inverted = find_function(design, error_cone, sources, selected_error, "the ERROR address")

    # Set and clear of WRITE_BUSY
    if write_error_inverted:
        clear = plan.gate("nor", {"A": write_error, "B": data6_n}, "clear")
    else:
        write_error_n = plan.gate("inv", {"A": write_error}, "write_error_n")
        clear = plan.gate("nor", {"A": write_error_n, "B": data6_n}, "clear")

    flop = min((name for name in plan.free if re.match(r"spare_\d+_flop\d+$", name)),
               key=lambda name: math.hypot(places[name][1] - places[design.driver[updates["seed"]][0]][1],
                                           places[name][2] - places[design.driver[updates["seed"]][0]][2]))
    plan.free.remove(flop)
    plan.used.append(flop)
    busy_n = design.pin_net(flop, "QN")

    refused_seed = plan.gate("aoi", {"A1": updates["seed"], "A2": locked_seed,
                                     "B1": updates["partition"], "B2": locked_partition}, "refused_a")
    refused_base = plan.gate("aoi", {"A1": updates["base_lo"], "A2": locked_spill,
                                     "B1": updates["base_hi"], "B2": locked_spill}, "refused_b")
    refused_stride = plan.gate("nand", {"A": updates["stride"], "B": locked_spill}, "refused_c")
    refused_ab = plan.gate("nand", {"A": refused_seed, "B": refused_base}, "refused_ab")
    kept = plan.gate("oai", {"A1": busy_n, "A2": clear, "B1": refused_stride, "B2": "LOW"}, "kept")
    idle = plan.gate("nor", {"A": refused_ab, "B": kept}, "idle")
    next_state = plan.gate("nor", {"A": nearest_copy(design, places, reset, busy_n), "B": idle}, "next")
    plan.rewire(flop, "D", next_state)

    # status_error and the ERROR read-back
    status_flop = design.register(f"{csr}.core_error")
    status_next = design.pin_net(status_flop, "D")
    status_next_n = plan.gate("inv", {"A": status_next}, "status_n")
    status_new = plan.gate("oai", {"A1": nearest_copy(design, places, reset, status_next), "A2": busy_n,
                                   "B1": status_next_n, "B2": "LOW"}, "status")
    plan.rewire(status_flop, "D", status_new)

    read_flop = design.register(f"{csr}.acc_read_data[6]")
    read_next = design.pin_net(read_flop, "D")
    if read_error_inverted:
        read_select = plan.gate("inv", {"A": read_error}, "read_select")
    else:
        read_select = read_error
    read_miss = plan.gate("nand", {"A": read_select, "B": write_n}, "read_miss")
    read_next_n = plan.gate("inv", {"A": read_next}, "read_n")
    read_new = plan.gate("oai", {"A1": read_miss, "A2": busy_n, "B1": read_next_n, "B2": "LOW"}, "read")
    plan.rewire(read_flop, "D", read_new)

    plan.flop = flop
    plan.found = {"write to ERROR": (write_error, write_error_inverted),
                  "ERROR address": (read_error, read_error_inverted)}
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        functions, outputs = read_functions(arguments.platform)
        design = Design(read_netlist(arguments.netlist, arguments.top), functions, outputs)
        places = read_places(arguments.def_file)
        plan = build(design, places, arguments.prefix)
    except PlanError as error:
        print(f"eco plan: FAIL: {error}")
        return 1

    with open(arguments.out, "w") as out:
        out.write("# WRITE_BUSY connections, written by eco/write_busy/plan.py\n")
        out.write(f"flop\t{plan.flop}\n")
        for gate in plan.gates:
            out.write(f"gate\t{gate['cell']}\t{gate['output']}\t{gate['label']}\t"
                      + " ".join(f"{pin}={net}" for pin, net in gate["inputs"].items()) + "\n")
        for cell, pin, net in plan.rewires:
            out.write(f"rewire\t{cell}\t{pin}\t{net}\n")
        for what, (net, inverted) in plan.found.items():
            out.write(f"# {what}: {'complement on ' if inverted else ''}{net}\n")
        for note in getattr(plan, "notes", []):
            out.write(f"# {note}\n")
    kinds = {}
    for name in plan.used:
        kind = re.match(r"spare_\d+_([a-z]+)", name).group(1)
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"eco plan: {len(plan.used)} spares ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(plan.rewires)} pins moved, flop {plan.flop}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
