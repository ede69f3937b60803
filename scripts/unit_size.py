#!/usr/bin/env python3
# ============================================================================
# unit_size.py : cells, flops and area of every unit
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

# ----------------------------------------------------------------------------
# Units of the design
# ----------------------------------------------------------------------------
# Each pattern matches the instance path of one unit at the start of a cell
# name. The first match wins, so units inside other units come first. The
# module names the row of the summary.
UNITS = [
    (r"g_lane\[\d+\]\.u_cuckoo_lane\.u_stash",       "lane_stash"),
    (r"g_lane\[\d+\]\.u_cuckoo_lane\.u_full_bits",   "lane_full_bits"),
    (r"g_lane\[\d+\]\.u_cuckoo_lane\.u_count_table", "lane_count_table"),
    (r"g_lane\[\d+\]\.u_cuckoo_lane",                "cuckoo_lane"),
    (r"g_bank\[\d+\]\.u_part_bank",                  "part_bank"),
    (r"g_hash\[\d+\]\.u_hash_unit",                  "hash_unit"),
    (r"u_axi_master\.u_(?:aw|w|ar|r)_slice",         "axi_slice"),
    (r"u_reg_if\.u_\w+_sync",                        "sync_bit"),
    (r"u_(?:core|port)_reset_sync",                  "sync_bit"),
    (r"u_stream_in",                                 "stream_in"),
    (r"u_read_feeder",                               "read_feeder"),
    (r"u_part_alloc",                                "part_alloc"),
    (r"u_part_xbar",                                 "part_xbar"),
    (r"u_spill_engine",                              "spill_engine"),
    (r"u_axi_master",                                "axi_master"),
    (r"u_lane_dealer",                               "lane_dealer"),
    (r"u_writeback",                                 "writeback"),
    (r"u_reg_if",                                    "reg_if"),
    (r"u_csr",                                       "csr"),
    (r"u_pass_west",                                 "pass_station"),
    (r"u_pass_east",                                 "pass_station"),
]
UNIT_PATTERNS = [(re.compile(pattern + r"(?=\.)"), module) for pattern, module in UNITS]

# Generate loops at the top: cells shared by several of their instances
# belong to the loop itself
GROUPS = {"g_hash": "hash_unit", "g_bank": "part_bank", "g_lane": "cuckoo_lane"}

TOP = "top"
TOP_MODULE = "top glue"

# Summary rows in the order of the data flow
MODULE_ORDER = [
    "stream_in", "hash_unit", "part_alloc", "part_xbar", "part_bank", "spill_engine",
    "axi_master", "axi_slice", "read_feeder", "lane_dealer", "cuckoo_lane", "lane_stash",
    "lane_full_bits", "lane_count_table", "writeback", "reg_if", "sync_bit", "csr",
    "pass_station", TOP_MODULE,
]

# Names that synthesis makes up for cells without an RTL name
MADE_UP_NAME = re.compile(r"^_\d+_$|^clockgate\$_\d+$")
TOP_REGISTER = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\$.*)?$")

# ----------------------------------------------------------------------------
# Cells added by the layout flow, by the names that each step gives them
# ----------------------------------------------------------------------------
# Each entry: kind, name pattern, counted among the placed cells
LAYOUT_KINDS = [
    ("tap",      re.compile(r"^TAP_"),                 False),
    ("boundary", re.compile(r"^PHY_EDGE_ROW_"),        False),
    ("port",     re.compile(r"^(input|output)\d+$"),   True),
    ("tree",     re.compile(r"^clkbuf_|^clk_(root|lane_feed|tap|station_root|station_feed)\d+$"), True),
    ("hold",     re.compile(r"^hold\d+$"),             True),
    ("setup",    re.compile(r"^rebuffer\d+$"),         True),
    ("remap",    re.compile(r"^remap\d+$"),            True),
    ("electric", re.compile(r"^load_slew\d+$"),        True),
    ("lockup",   re.compile(r"^scan_lockup_\d+$"),     True),
]

# Spare cells, by island, kind and index. They are reported apart from the
# placed cells, which keep their figures without them.
SPARE = re.compile(r"^spare_(\d{2,3})_(flop|inv|nand|nor|aoi|oai|xor|buf|hold|tiehi|tielo)(\d+)$")

LAYOUT_LABELS = {
    "logic":    "Synthesized cells",
    "port":     "Port buffers",
    "tree":     "Clock tree buffers",
    "hold":     "Hold buffers",
    "setup":    "Setup repair buffers and inverters",
    "remap":    "Gates rebuilt by setup repair",
    "electric": "Slew and load repair buffers",
    "tie":      "Tie cells",
    "lockup":   "Scan lockup latch",
    "tap":      "Tap cells",
    "boundary": "Row boundary cells",
    "fill":     "Fill cells",
    "macro":    "SRAM macros",
    "spare":    "Spare cells",
}
LAYOUT_ORDER = ["logic", "port", "tree", "hold", "setup", "remap", "electric", "tie", "lockup",
                "tap", "boundary", "fill", "macro", "spare"]


class SizeError(Exception):
    pass


def plain(name):
    """Instance name without Verilog or DEF escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    name = re.sub(r"\\(.)", r"\1", name)
    # the four-lane top holds the three-lane hierarchy as one instance
    return re.sub(r"^u_dau\.", "", name)


def unit_of_name(name):
    """Unit path and module of a cell named after the RTL, or None."""
    for pattern, module in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return match.group(0), module
    return None


# ----------------------------------------------------------------------------
# Library views
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Class and size of every macro in the LEF files."""
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise SizeError(f"cannot read {path}: {error}")
        name = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            raise SizeError(f"LEF macro {name} has no class or size")
    if not masters:
        raise SizeError("no LEF macros read")
    return masters


GROUP_LINE = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{")
DIRECTION_LINE = re.compile(r"^\s*direction\s*:\s*(\w+)")
STATE_LINE = re.compile(r"^\s*(ff|latch|statetable)\s*\(|^\s*clock_gating_integrated_cell\s*:")


def read_liberty(paths):
    """Pin directions of every cell, and whether it holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                content = handle.read()
        except OSError as error:
            raise SizeError(f"cannot read {path}: {error}")
        lines = re.sub(r"/\*.*?\*/", " ", content, flags=re.DOTALL).splitlines()
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for text in lines:
            group = GROUP_LINE.match(text)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "state": False})
                    cell_depth = depth + 1
                elif cell is not None and depth == cell_depth and pin is None:
                    pin = name
                    pin_depth = depth + 1
            elif cell is not None:
                direction = DIRECTION_LINE.match(text)
                if direction and pin is not None and depth == pin_depth:
                    cell["pins"][pin] = direction.group(1)
                elif STATE_LINE.match(text):
                    cell["state"] = True
            depth += text.count("{") - text.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
        if depth != 0:
            raise SizeError(f"{path}: unbalanced braces")
    if not cells:
        raise SizeError("no Liberty cells read")
    return cells


# ----------------------------------------------------------------------------
# Gate-level netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{},;.:])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise SizeError(f"{path}:{line}: cannot parse {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(kind), position))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.cells = {}
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise SizeError(f"cannot read {path}: {error}")
        self.tokens = tokenize(self.text, path)
        self.index = 0
        self.parse()
        del self.text, self.tokens

    # token access
    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise SizeError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, None)
        return self.tokens[self.index]

    def take(self, value=None):
        kind, text, _ = self.peek()
        if kind is None:
            self.fail("unexpected end of file")
        if value is not None and text != value:
            self.fail(f"expected '{value}', found '{text}'")
        self.index += 1
        return kind, text

    def identifier(self):
        kind, text = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{text}'")
        return plain(text)

    # statements
    def parse(self):
        self.take("module")
        self.top = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, text, _ = self.peek()
            if text == "endmodule":
                self.take()
                break
            if text in ("input", "output", "inout", "wire"):
                self.declaration()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fail(f"unexpected '{text}'")
        if self.peek()[0] is not None:
            self.fail("text after endmodule")

    def declaration(self):
        _, direction = self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        while True:
            name = self.identifier()
            self.widths[name] = width
            if direction != "wire":
                self.ports[name] = direction
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def bits(self, name, width):
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """Net bits of one connection, most significant first; None for a constant."""
        kind, text, _ = self.peek()
        if text == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return nets
        if kind == "constant":
            self.take()
            size = text.split("'")[0]
            return [None] * (int(size) if size else 1)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        if name not in self.widths:
            self.fail(f"undeclared net '{name}'")
        return self.bits(name, self.widths[name])

    def instance(self):
        master = self.identifier()
        name = self.identifier()
        if name in self.cells:
            self.fail(f"instance {name} is defined twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = (master, pins)


# ----------------------------------------------------------------------------
# Attribution of the synthesized cells to units
# ----------------------------------------------------------------------------
class Hierarchy:
    """Unit paths with their parents, up to the top."""

    def __init__(self):
        self.index = {TOP: 0}
        self.paths = [TOP]
        self.parents = [None]
        self.modules = [TOP_MODULE]

    def add(self, path, module):
        if path in self.index:
            return self.index[path]
        parent = 0
        parts = path.split(".")
        for length in range(len(parts) - 1, 0, -1):
            prefix = ".".join(parts[:length])
            unit = unit_of_name(prefix + ".")
            if unit and unit[0] == prefix:
                parent = self.add(*unit)
                break
        else:
            group = re.match(r"^(g_\w+)\[\d+\]$", parts[0])
            if group and group.group(1) in GROUPS:
                parent = self.add(group.group(1) + "[*]", GROUPS[group.group(1)])
        number = len(self.paths)
        self.index[path] = number
        self.paths.append(path)
        self.parents.append(parent)
        self.modules.append(module)
        return number

    def ancestors(self, number):
        chain = []
        while number is not None:
            chain.append(number)
            number = self.parents[number]
        return chain

    def common(self, mask):
        """Lowest unit that holds every unit of the mask."""
        members = [bit for bit in range(mask.bit_length()) if mask >> bit & 1]
        shared = self.ancestors(members[0])
        for member in members[1:]:
            chain = set(self.ancestors(member))
            shared = [node for node in shared if node in chain]
        return shared[0]


def attribute(netlist, liberty, lef):
    """Unit of every cell of the synthesized netlist."""
    hierarchy = Hierarchy()

    # Cells named after the RTL
    named = {}
    for name in netlist.cells:
        if MADE_UP_NAME.match(name):
            continue
        unit = unit_of_name(name)
        if unit is None:
            if "." in name.split("$")[0] or not TOP_REGISTER.match(name):
                raise SizeError(f"cell {name} lies in no known unit")
            named[name] = 0
        else:
            named[name] = hierarchy.add(*unit)

    # Pin directions and the kind of every cell
    drivers = {}
    loads = {}
    kinds = {}
    for name, (master, pins) in netlist.cells.items():
        if master not in lef:
            raise SizeError(f"cell {name}: no LEF view of {master}")
        if master not in liberty:
            raise SizeError(f"cell {name}: no Liberty view of {master}")
        view = liberty[master]
        if lef[master]["class"] == "BLOCK":
            kinds[name] = "macro"
        elif view["state"]:
            kinds[name] = "register"
        else:
            kinds[name] = "logic"
        for pin, nets in pins.items():
            direction = view["pins"].get(pin)
            if direction is None:
                raise SizeError(f"cell {name}: {master} has no pin {pin}")
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    if net in drivers:
                        raise SizeError(f"net {net} has two drivers")
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    port_loads = set()
    for port, direction in netlist.ports.items():
        for net in netlist.bits(port, netlist.widths[port]):
            if direction == "input":
                drivers[net] = (None, port)
            else:
                port_loads.add(net)

    outputs = {}
    inputs = {}
    for name, (master, pins) in netlist.cells.items():
        direction = liberty[master]["pins"]
        outputs[name] = [net for pin, nets in pins.items() if direction[pin] == "output" for net in nets if net]
        inputs[name] = [net for pin, nets in pins.items() if direction[pin] != "output" for net in nets if net]

    def load_cells(name):
        return [load for net in outputs[name] for load, _ in loads.get(net, [])]

    def driver_cells(name):
        return [drivers[net][0] for net in inputs[name] if net in drivers and drivers[net][0]]

    # Inferred clock gates go with the registers and macros that they clock
    units = dict(named)
    gates = [name for name in netlist.cells if name not in units and kinds[name] != "logic"]
    while gates:
        waiting = []
        for name in gates:
            clocked = load_cells(name)
            if not clocked:
                raise SizeError(f"clock gate {name} clocks nothing")
            if any(load not in units for load in clocked):
                waiting.append(name)
                continue
            units[name] = hierarchy.common(sum(set(1 << units[load] for load in clocked)))
        if len(waiting) == len(gates):
            raise SizeError(f"cell {waiting[0]} holds state but has no unit")
        gates = waiting

    # Cones of the combinational cells to the next register or macro and
    # from the last one. A macro input counts on a bit of its own, above
    # those of the registers.
    shift = len(hierarchy.paths)

    def sink_bit(name):
        return 1 << (units[name] + (shift if kinds[name] == "macro" else 0))

    def source_bit(name):
        return 1 << units[name]

    def cone(start, table, neighbours, bit):
        stack = [(start, False)]
        on_path = set()
        while stack:
            name, done = stack.pop()
            if done:
                on_path.discard(name)
                mask = 0
                for other in neighbours(name):
                    mask |= bit(other) if kinds[other] != "logic" else table[other]
                table[name] = mask
                continue
            if name in table:
                continue
            on_path.add(name)
            stack.append((name, True))
            for other in neighbours(name):
                if kinds[other] != "logic" or other in table:
                    continue
                if other in on_path:
                    raise SizeError(f"combinational loop through {name} and {other}")
                stack.append((other, False))

    logic = [name for name in netlist.cells if kinds[name] == "logic"]
    fanout = {}
    fanin = {}
    for name in logic:
        cone(name, fanout, load_cells, sink_bit)
        cone(name, fanin, driver_cells, source_bit)

    # An inverter on a register output restores the register's polarity and
    # goes with it. Other cells go with the registers that they feed, or
    # with those that feed them when the registers fed lie in several units.
    # Logic that feeds macros alone is counted where its inputs come from,
    # because the macros sit in wrappers without logic of their own.
    common = {}

    def lowest(mask):
        if mask not in common:
            common[mask] = hierarchy.common(mask)
        return common[mask]

    registers_out = (1 << shift) - 1
    for name in logic:
        feeders = driver_cells(name)
        if (netlist.cells[name][0].startswith("INV") and len(feeders) == 1
                and kinds[feeders[0]] == "register"):
            units[name] = units[feeders[0]]
            continue
        to_registers = fanout[name] & registers_out
        to_macros = fanout[name] >> shift
        source = lowest(fanin[name]) if fanin[name] else 0
        if to_registers:
            target = lowest(to_registers)
            units[name] = target if target else source
        elif to_macros:
            units[name] = source if source else lowest(to_macros)
        elif fanin[name]:
            units[name] = source
        elif any(loads.get(net) or net in port_loads for net in outputs[name]):
            # logic between ports alone belongs to the top itself
            units[name] = 0
        else:
            raise SizeError(f"cell {name} drives nothing")
    return hierarchy, units, kinds, drivers, loads


def flop_logic(netlist, liberty, drivers, loads):
    """Inverters on register outputs, and cells that feed a register its own value."""
    registers = {name for name, (master, _) in netlist.cells.items()
                 if liberty[master]["state"] and "D" in liberty[master]["pins"]}
    inverters = set()
    holds = set()
    for name in registers:
        master, pins = netlist.cells[name]
        own = set()
        for pin, nets in pins.items():
            if liberty[master]["pins"][pin] == "output":
                own.update(net for net in nets if net)
        for net in list(own):
            for load, _ in loads.get(net, []):
                if netlist.cells[load][0].startswith("INV"):
                    inverters.add(load)
                    own.update(netlist.cells[load][1]["Y"])
        data = pins.get("D", [None])[0]
        feeder = drivers.get(data, (None, None))[0]
        if feeder is None or feeder in registers:
            continue
        feeder_pins = netlist.cells[feeder][1]
        feeder_inputs = {net for pin, nets in feeder_pins.items()
                         if liberty[netlist.cells[feeder][0]]["pins"][pin] != "output" for net in nets}
        if feeder_inputs & own:
            holds.add(feeder)
    return inverters, holds


# ----------------------------------------------------------------------------
# Placed layout
# ----------------------------------------------------------------------------
def read_components(path):
    """Name, master and status of every component of a DEF file."""
    components = []
    declared = None
    try:
        handle = open(path)
    except OSError as error:
        raise SizeError(f"cannot read {path}: {error}")
    with handle:
        inside = False
        statement = []
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise SizeError(f"{path}:{number}: cannot parse {line.strip()!r}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise SizeError(f"{path}:{number}: component without its ';'")
                break
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise SizeError(f"{path}:{number}: cannot parse {' '.join(statement)[:60]!r}")
            status = "UNPLACED"
            for word in ("PLACED", "FIXED", "COVER", "FIRM"):
                if word in statement:
                    status = word
            components.append((plain(statement[1]), statement[2], status))
            statement = []
        else:
            raise SizeError(f"{path}: no complete COMPONENTS section")
    if declared != len(components):
        raise SizeError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


def layout_split(components, lef, synthesized):
    """Cells and area by kind, and the kind of every component; fails on a name
    that no step of the flow gives."""
    split = {}
    kinds = {}
    unplaced = []
    for name, master, status in components:
        if master not in lef:
            raise SizeError(f"component {name}: no LEF view of {master}")
        cell_class = lef[master]["class"]
        if status == "UNPLACED":
            unplaced.append(name)
        if cell_class == "BLOCK":
            kind = "macro"
        elif cell_class.startswith("CORE SPACER"):
            kind = "fill"
        elif name.startswith("spare_"):
            if not SPARE.match(name) or name in synthesized:
                raise SizeError(f"component {name} ({master}) is named as a spare cell but is none")
            kind = "spare"
        elif name in synthesized:
            kind = "logic"
        elif cell_class in ("CORE TIEHIGH", "CORE TIELOW"):
            kind = "tie"
        else:
            kind = None
            for candidate, pattern, _ in LAYOUT_KINDS:
                if pattern.match(name):
                    kind = candidate
                    break
            if kind is None:
                raise SizeError(f"component {name} ({master}) comes from no known step of the flow")
            if (kind in ("tap", "boundary")) != (cell_class == "CORE WELLTAP"):
                raise SizeError(f"component {name} is named as a {kind} cell but is {master}")
        width, height = lef[master]["size"]
        count, area = split.get(kind, (0, 0.0))
        split[kind] = (count + 1, area + width * height)
        kinds[name] = kind
    if unplaced:
        raise SizeError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    return split, kinds


# ----------------------------------------------------------------------------
# Placed cells by unit
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
BUS_BIT = re.compile(r"\\\S+|[^{},\s]+")
PORT_DECLARATION = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;", re.M)

# Rows for cells that serve several units, for the cells that serve spare
# cells alone and for the spare cells, and the endpoints of hold buffers
SHARED = "shared by units"
SERVING = "serving spares"
SPARES = "spare cells"
ENDPOINTS = ["macro input", "scan input", "flop data input", "clock gate enable", "logic", "port",
             "spare cell"]
PLACED_KINDS = [("logic", "Synthesized"), ("port", "Port"), ("tree", "Tree"), ("hold", "Hold"),
                ("setup", "Setup"), ("tie", "Tie"), ("other", "Other")]
SPARE_KIND = ("spare", "Spare")


def read_connections(path):
    """Master and pin nets of every instance, and the ports, of the netlist
    written with the layout."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SizeError(f"cannot read {path}: {error}")
    ports = set(PORT_DECLARATION.findall(text))
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master == "module":
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(body):
            pins[pin] = BUS_BIT.findall(nets) if nets.startswith("{") else [nets] if nets else []
        instances[plain(name)] = (master, pins)
    if not instances:
        raise SizeError(f"{path} holds no instances")
    return instances, ports


def placed_units(kinds, connections, ports, liberty, lef, units):
    """Unit of every placed cell, and the endpoint kind of every hold buffer.

    A cell that the layout added goes with the synthesized cells, macros or
    ports at the end of the buffers it drives, and with the cell that drives
    it when it drives ports alone. Spare cells end the search, so a cell
    that reaches them alone, or drives ports from a spare flop at the end of
    a scan chain, serves the spares."""
    if set(connections) != set(kinds):
        missing = sorted(set(kinds) - set(connections)) or sorted(set(connections) - set(kinds))
        raise SizeError(f"the final netlist does not match the layout, for example at {missing[0]}")
    drivers = {}
    loads = {}
    outputs = {}
    inputs = {}
    for name, (master, pins) in connections.items():
        if kinds[name] in ("fill", "tap", "boundary"):
            continue
        if master not in liberty:
            raise SizeError(f"cell {name}: no Liberty view of {master}")
        direction = liberty[master]["pins"]
        outputs[name] = []
        inputs[name] = []
        for pin, nets in pins.items():
            if pin not in direction:
                raise SizeError(f"cell {name}: {master} has no pin {pin}")
            for net in nets:
                if direction[pin] == "output":
                    drivers[net] = name
                    outputs[name].append(net)
                else:
                    loads.setdefault(net, []).append((name, pin))
                    inputs[name].append(net)

    def is_port(net):
        return not net.startswith("\\") and net.split("[")[0] in ports

    def endpoint(name, pin):
        master = connections[name][0]
        view = liberty[master]
        if lef[master]["class"] == "BLOCK":
            return "macro input"
        if pin == "SI":
            return "scan input"
        if view["state"] and "D" in view["pins"] and pin == "D":
            return "flop data input"
        if view["state"]:
            return "clock gate enable"
        return "logic"

    reach = {}

    def forward(name):
        """Units and endpoint kinds at the end of the buffers driven by a cell."""
        if name in reach:
            return reach[name]
        found_units = set()
        found_ends = set()
        for net in outputs[name]:
            if is_port(net):
                found_ends.add("port")
            for load, pin in loads.get(net, []):
                if kinds[load] == "spare":
                    found_ends.add("spare cell")
                elif kinds[load] == "logic" or kinds[load] == "macro":
                    found_units.add(units[load])
                    found_ends.add(endpoint(load, pin))
                else:
                    more_units, more_ends = forward(load)
                    found_units |= more_units
                    found_ends |= more_ends
        reach[name] = (found_units, found_ends)
        return reach[name]

    def backward(name, seen, spares):
        found = set()
        for net in inputs[name]:
            driver = drivers.get(net)
            if driver is None or driver in seen:
                continue
            if kinds[driver] == "spare":
                spares.add(driver)
            elif kinds[driver] in ("logic", "macro"):
                found.add(units[driver])
            else:
                seen.add(driver)
                found |= backward(driver, seen, spares)
        return found

    placed = {}
    ends = {}
    for name, kind in kinds.items():
        if kind in ("fill", "tap", "boundary", "macro"):
            continue
        if kind == "logic":
            placed[name] = units[name]
            continue
        if kind == "spare":
            placed[name] = SPARES
            continue
        found_units, found_ends = forward(name)
        spares_behind = set()
        if not found_units:
            found_units = backward(name, {name}, spares_behind)
        if not found_units and (found_ends == {"spare cell"} or (found_ends == {"port"} and spares_behind)):
            found_units = SERVING
        elif not found_units:
            raise SizeError(f"component {name} serves no synthesized cell, macro or port")
        placed[name] = found_units
        if kind == "hold":
            ends[name] = found_ends
    return placed, ends


def placed_keys(hierarchy, kinds, placed):
    """Row (unit of the top) and column (kind) of every placed cell."""
    def outer(number):
        while hierarchy.parents[number] and not hierarchy.paths[hierarchy.parents[number]].endswith("[*]"):
            number = hierarchy.parents[number]
        return number

    common = {}

    def row_of(found):
        if isinstance(found, str):
            return found
        if isinstance(found, int):
            return hierarchy.modules[outer(found)]
        key = frozenset(found)
        if key not in common:
            mask = sum(1 << number for number in key)
            lowest = hierarchy.common(mask)
            common[key] = SHARED if lowest == 0 and key != {0} else hierarchy.modules[outer(lowest)]
        return common[key]

    columns = [kind for kind, _ in PLACED_KINDS + [SPARE_KIND]]
    keys = {}
    for name, found in placed.items():
        kind = kinds[name]
        keys[name] = (row_of(found), kind if kind in columns else ("setup" if kind == "remap" else "other"))
    return keys


def placed_order(rows):
    """Rows of the units in data-flow order, then the shared rows; spare
    cells come after the total, in their own row."""
    return ([module for module in MODULE_ORDER if module in rows]
            + [row for row in (SHARED, SERVING) if row in rows])


def placed_columns(keys):
    """Kinds of the table by unit, with a column for spares if there are any."""
    spares = any(column == SPARE_KIND[0] for _, column in keys.values())
    return PLACED_KINDS + ([SPARE_KIND] if spares else [])


def unit_labels(hierarchy):
    """Row label of every unit of the top, with its number of instances."""
    count = {}
    for number in range(1, len(hierarchy.paths)):
        parent = hierarchy.parents[number]
        if hierarchy.paths[number].endswith("[*]") or (parent and not hierarchy.paths[parent].endswith("[*]")):
            continue
        count[hierarchy.modules[number]] = count.get(hierarchy.modules[number], 0) + 1
    labels = {module: f"{module} x{number}" if number > 1 else module for module, number in count.items()}
    for row in (TOP_MODULE, SHARED, SERVING, SPARES):
        labels[row] = row
    return labels


def placed_table(hierarchy, kinds, placed, connections, lef):
    """Placed cells and their area by unit of the top and by kind."""
    keys = placed_keys(hierarchy, kinds, placed)
    kinds_shown = placed_columns(keys)
    columns = [kind for kind, _ in kinds_shown]
    cells = {}
    area = {}
    for name, (row, column) in keys.items():
        width, height = lef[connections[name][0]]["size"]
        cells.setdefault(row, dict.fromkeys(columns, 0))[column] += 1
        area.setdefault(row, dict.fromkeys(columns, 0.0))[column] += width * height
    return placed_order(cells), cells, area, kinds_shown


def placed_rows(order, table, columns, number_format, labels):
    """Rows by unit and their total, then the spare cells and the total with
    them where the layout holds spares."""
    rows = []
    total = dict.fromkeys(columns, 0)
    for row in order + ["Total"] + ([SPARES, "Total with spares"] if SPARES in table else []):
        if row == "Total" or row == "Total with spares":
            values = [total[column] for column in columns]
            rows.append([row] + [number_format(value) for value in values] + [number_format(sum(values))])
            continue
        values = [table[row][column] for column in columns]
        rows.append([labels.get(row, row)] + [number_format(value) for value in values] + [number_format(sum(values))])
        for column in columns:
            total[column] += table[row][column]
    return rows


def endpoint_rows(ends, connections, lef):
    """Hold buffers by the kind of endpoint that their chain ends at."""
    table = {}
    for name, found in ends.items():
        label = " and ".join(end for end in ENDPOINTS if end in found) or "none"
        width, height = lef[connections[name][0]]["size"]
        count, area = table.get(label, (0, 0.0))
        table[label] = (count + 1, area + width * height)
    rows = [[label, f"{count:,}", f"{area:,.1f}"]
            for label, (count, area) in sorted(table.items(), key=lambda item: -item[1][0])]
    rows.append(["Total", f"{sum(count for count, _ in table.values()):,}",
                 f"{sum(area for _, area in table.values()):,.1f}"])
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def rst_table(header, rows, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if aligns[column] == "l" else text.rjust(widths[column]))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def figures_by(netlist, units, liberty, lef, inverters, holds, key_of):
    """Flops, clock gates, flop inverters, hold muxes, cells, area and macros by key."""
    table = {}
    for name, (master, _) in netlist.cells.items():
        row = table.setdefault(key_of(units[name]), [0, 0, 0, 0, 0, 0.0, 0])
        width, height = lef[master]["size"]
        if lef[master]["class"] == "BLOCK":
            row[6] += 1
            continue
        view = liberty[master]
        if view["state"] and "D" in view["pins"]:
            row[0] += 1
        elif view["state"]:
            row[1] += 1
        row[2] += name in inverters
        row[3] += name in holds
        row[4] += 1
        row[5] += width * height
    return table


def format_rows(table, order, label):
    rows = []
    total = [0, 0, 0, 0, 0, 0.0, 0]
    for key in order:
        if key not in table:
            continue
        values = table[key]
        rows.append([label(key)] + [f"{value:,}" for value in values[:5]]
                    + [f"{values[5]:,.1f}", values[6] or ""])
        for column in range(7):
            total[column] += values[column]
    rows.append(["Total"] + [f"{value:,}" for value in total[:5]] + [f"{total[5]:,.1f}", total[6]])
    return rows


def unit_table(netlist, liberty, lef, hierarchy, units, inverters, holds, view):
    """Rows by unit of the top (nested units folded in), by module or by instance."""
    def outer(number):
        while hierarchy.parents[number] and not hierarchy.paths[hierarchy.parents[number]].endswith("[*]"):
            number = hierarchy.parents[number]
        return number

    if view == "instance":
        order = sorted(range(len(hierarchy.paths)),
                       key=lambda number: (MODULE_ORDER.index(hierarchy.modules[number]),
                                           hierarchy.paths[number]))
        table = figures_by(netlist, units, liberty, lef, inverters, holds, lambda number: number)
        return format_rows(table, order, lambda number: hierarchy.paths[number])

    if view == "unit":
        def key_of(number):
            return hierarchy.modules[outer(number)]
        members = [number for number in range(1, len(hierarchy.paths)) if outer(number) == number]
    else:
        def key_of(number):
            return hierarchy.modules[number]
        members = list(range(1, len(hierarchy.paths)))
    count = {}
    for number in members:
        if not hierarchy.paths[number].endswith("[*]"):
            module = hierarchy.modules[number]
            count[module] = count.get(module, 0) + 1

    def label(module):
        return f"{module} x{count[module]}" if count.get(module, 1) > 1 else module

    table = figures_by(netlist, units, liberty, lef, inverters, holds, key_of)
    return format_rows(table, MODULE_ORDER, label)


def layout_table(split):
    counted_kinds = {"logic", "tie"} | {kind for kind, _, counted in LAYOUT_KINDS if counted}
    rows = []
    counted = 0
    counted_area = 0.0
    for kind in LAYOUT_ORDER:
        if kind not in split:
            continue
        number, area = split[kind]
        inside = kind in counted_kinds
        if inside:
            counted += number
            counted_area += area
        rows.append([LAYOUT_LABELS[kind], f"{number:,}", f"{area:,.1f}", "yes" if inside else "no"])
    rows.append(["Placed cells", f"{counted:,}", f"{counted_area:,.1f}", ""])
    if "spare" in split:
        number, area = split["spare"]
        rows.append(["Placed cells with spares", f"{counted + number:,}", f"{counted_area + area:,.1f}", ""])
    return rows


# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# ASAP7 names the flavour in the cell suffix. The layout places LVT and, where
# a configuration opens it to repair, SLVT; both have Liberty views here, so
# a cell of any other flavour fails for want of one.
FLAVOURS = {"L": "LVT", "SL": "SLVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")


def flavour_of(master):
    """Flavour of a standard cell, such as LVT, from its name."""
    match = FLAVOUR_SUFFIX.search(master)
    if not match:
        raise SizeError(f"cell {master} has no flavour suffix")
    if match.group(1) not in FLAVOURS:
        raise SizeError(f"cell {master} is of the flavour {match.group(1)}, which the flow does not place")
    return FLAVOURS[match.group(1)]


def platform_views(platform):
    lef_files = [os.path.join(platform, "lef", name) for name in
                 ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                  "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_128x64.lef")]
    liberty_files = []
    for flavour in FLAVOURS.values():
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                                  f"asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib*")))
            if not found:
                raise SizeError(f"no SS {flavour} Liberty of the {group} cells in {platform}")
            liberty_files.append(found[0])
    liberty_files += [os.path.join(platform, "lib", "NLDM", name)
                      for name in ("fakeram_256x128.lib", "fakeregfile_128x64.lib")]
    return read_lef(lef_files), read_liberty(liberty_files)


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area of every unit.")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--def", dest="layout", help="placed or final DEF built from that netlist")
    parser.add_argument("--final", help="netlist written with that DEF, for the placed cells by unit")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--by", choices=("unit", "module", "instance"), default="unit",
                        help="rows by unit of the top, by module or by unit instance")
    args = parser.parse_args()

    try:
        lef, liberty = platform_views(args.platform)
        netlist = Netlist(args.netlist)
        if not netlist.cells:
            raise SizeError(f"{args.netlist} holds no cells")
        hierarchy, units, _, drivers, loads = attribute(netlist, liberty, lef)
        inverters, holds = flop_logic(netlist, liberty, drivers, loads)
        rows = unit_table(netlist, liberty, lef, hierarchy, units, inverters, holds, args.by)
        header = ["Unit", "Flops", "Clock gates", "Flop inverters", "Hold muxes", "Cells",
                  "Area (um2)", "Macros"]
        print(f"Netlist {args.netlist}: {len(netlist.cells):,} cells")
        print()
        print(rst_table(header, rows, "lrrrrrrr"))

        if args.layout:
            components = read_components(args.layout)
            split, kinds = layout_split(components, lef, set(netlist.cells))
            print()
            print(f"Layout {args.layout}: {len(components):,} components")
            print()
            print(rst_table(["Kind", "Cells", "Area (um2)", "Counted"], layout_table(split), "lrrl"))

        if args.layout and args.final:
            connections, ports = read_connections(args.final)
            placed, ends = placed_units(kinds, connections, ports, liberty, lef, units)
            order, cells, area, kinds_shown = placed_table(hierarchy, kinds, placed, connections, lef)
            columns = [kind for kind, _ in kinds_shown]
            header = ["Unit"] + [label for _, label in kinds_shown] + ["Placed"]
            print()
            print(f"Placed cells by unit, connections from {args.final}")
            print()
            labels = unit_labels(hierarchy)
            print(rst_table(header, placed_rows(order, cells, columns, lambda value: f"{value:,}", labels),
                            "l" + "r" * (len(header) - 1)))
            print()
            print("Placed area by unit (um2)")
            print()
            print(rst_table(header, placed_rows(order, area, columns, lambda value: f"{value:,.1f}", labels),
                            "l" + "r" * (len(header) - 1)))
            print()
            print("Hold buffers by endpoint")
            print()
            print(rst_table(["Endpoint", "Cells", "Area (um2)"], endpoint_rows(ends, connections, lef), "lrr"))
    except SizeError as error:
        print(f"unit size: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
