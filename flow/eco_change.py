#!/usr/bin/env python3
"""Cone copy of a functional ECO"""

import argparse
import itertools
import json
import os
import random
import re
import sys
from collections import defaultdict, deque

CLOCK_PINS = {"flop": ["CLK"], "gate": ["CLK"], "latch": ["GATE_N", "GATE"], "macro": ["A_CLK"]}
SEQUENTIAL = ("flop", "latch", "gate", "macro")
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?_reg$")
# Registers of a clock tree up to which a new register of that tree is placed among them
SMALL_TREE = 64
# Part of the closed range that a register joining a closed leaf leaves free above its estimate
# (ns): joins came out 0.02 to 0.06 ns later than estimated at the slow corner in a trial, where
# a copy of the leaf beside the register keeps the leaf's latency
JOIN_GUARD = 0.02
# Part of the closed range (ns, at most a quarter of it) that the gated hook-up keeps free above
# the leaves that it offers on a tree from a port
LATE_GUARD = 0.03


def fail(message):
    print(f"eco_change: ERROR {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"eco_change: {message}", flush=True)


def kind(master):
    if not master.startswith("sg13g2_"):
        return "macro"
    base = master[len("sg13g2_"):]
    if base.startswith(("fill", "decap")):
        return "fill"
    if base.startswith("antenna"):
        return "antenna"
    if base.startswith("tie"):
        return "tie"
    if base.startswith(("buf_", "dlygate")):
        return "buffer"
    if re.match(r"s?lgcp", base):
        return "gate"
    if re.match(r"s?df", base):
        return "flop"
    if base.startswith("dl"):
        return "latch"
    return "logic"


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def gate_key(master, out_pin, inputs):
    """Hash a gate by function and inputs, with the pin swaps that leave its function unchanged"""
    base = re.sub(r"_\d+$", "", master)
    family = base[len("sg13g2_"):]
    values = {pin: str(net) for pin, net in inputs.items()}
    if re.fullmatch(r"(and|or|nand|nor|xor|xnor)\d+b?", family):
        negated = tuple(sorted(v for p, v in values.items() if p.endswith("_N")))
        rest = tuple(sorted(v for p, v in values.items() if not p.endswith("_N")))
        return (base, out_pin, negated, rest)
    if re.fullmatch(r"[ao]\d+[a-z]*", family):
        groups = defaultdict(list)
        for pin, value in values.items():
            letter = re.match(r"[A-Z]+", pin).group(0)
            groups[(letter, pin.endswith("_N"))].append(value)
        swappable = sorted(tuple(sorted(v)) for (letter, negated), v in groups.items() if not negated)
        fixed = sorted((letter, tuple(sorted(v))) for (letter, negated), v in groups.items() if negated)
        return (base, out_pin, tuple(fixed), tuple(sorted(swappable, key=lambda g: (len(g), g))))
    return (base, out_pin, tuple(sorted(values.items())))


def liberty_functions(path):
    """Output functions of the combinational cells, from the Liberty"""
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin and "IQ" not in found.group(1):
                functions[cell][pin] = Function(found.group(1))
    return functions


def liberty_timing(path):
    """Input pin capacitances of every cell, and the rise delay and transition tables of the buffers"""
    caps = defaultdict(dict)
    tables = defaultdict(dict)
    cell = pin = table = None
    index = []
    rows = []
    in_values = False
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell, pin, table = found.group(1), None, None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin, table = found.group(1), None
                continue
            found = re.match(r"\s*capacitance\s*:\s*([-0-9.eE]+)", line)
            if found and cell and pin:
                caps[cell][pin] = float(found.group(1))
                continue
            if not (cell and cell.startswith("sg13g2_buf_") and pin == "X"):
                continue
            found = re.match(r"\s*(cell_rise|rise_transition)\s*\(", line)
            if found:
                table, index, rows, in_values = found.group(1), [], [], False
                continue
            if table is None:
                continue
            found = re.match(r'\s*index_[12]\s*\(\s*"([^"]*)"', line)
            if found:
                index.append([float(v) for v in found.group(1).split(",")])
                continue
            if re.match(r"\s*values\s*\(", line):
                in_values = True
            if in_values:
                for text in re.findall(r'"([^"]*)"', line):
                    rows.append([float(v) for v in text.split(",")])
                if ");" in line:
                    if len(index) != 2 or len(rows) != len(index[0]) or any(len(r) != len(index[1]) for r in rows):
                        fail(f"unreadable {table} table of {cell} in {path}")
                    tables[cell][table] = (index[0], index[1], rows)
                    table, in_values = None, False
    return caps, tables


def lookup(table, slew, load):
    """Bilinear interpolation of a Liberty table, extrapolated linearly at its edges"""
    slews, loads, rows = table

    def bracket(axis, value):
        i = 0
        while i < len(axis) - 2 and value > axis[i + 1]:
            i += 1
        return i, (value - axis[i]) / (axis[i + 1] - axis[i])

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * v
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * v
    return low + (high - low) * u


def spanning_length(points):
    """Length of a rectilinear minimum spanning tree over points"""
    if len(points) < 2:
        return 0
    left = {i: abs(points[i][0] - points[0][0]) + abs(points[i][1] - points[0][1]) for i in range(1, len(points))}
    total = 0
    while left:
        nearest = min(left, key=left.get)
        total += left.pop(nearest)
        for i in left:
            gap = abs(points[i][0] - points[nearest][0]) + abs(points[i][1] - points[nearest][1])
            if gap < left[i]:
                left[i] = gap
    return total


def read_latency(path):
    """Clock arrivals of the closed slice's clock pins and the clock wire's values"""
    arrival = {}
    wire = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "A" and len(fields) == 4:
                arrival[fields[1], fields[2]] = float(fields[3])
            elif fields and fields[0] == "W" and len(fields) == 3:
                wire = (float(fields[1]), float(fields[2]))
            elif fields:
                fail(f"unreadable line in {path}: {line.strip()}")
    if wire is None or not arrival:
        fail(f"{path} has no clock wire values or no arrival")
    return {"arrival": arrival, "wire": wire}


class Function:
    """A Liberty function, in which ! binds before ^, ^ before * and * before +"""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|]", text)
        self.position = 0
        self.tree = self.either()
        self.pins = sorted({token for token in self.tokens if re.match(r"[A-Za-z_]", token)})
        self.python = eval(f"lambda v, mask: {self.render(self.tree, lambda pin: f'v[{pin!r}]', 'mask', '(mask ^ {})')}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def either(self):
        terms = [self.both()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.both())
        return ("|", terms)

    def both(self):
        terms = [self.exclusive()]
        while self.peek() in ("*", "&"):
            self.take()
            terms.append(self.exclusive())
        return ("&", terms)

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return ("^", terms)

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("!", self.unary())
        token = self.take()
        if token == "(":
            inner = self.either()
            self.take()
            return inner
        return ("const", token) if token in ("0", "1") else ("pin", token)

    def render(self, node, pin_text, one, negate):
        operator, value = node
        if operator == "pin":
            return pin_text(value)
        if operator == "const":
            return one if value == "1" else "0"
        if operator == "!":
            return negate.format(self.render(value, pin_text, one, negate))
        return "(" + f" {operator} ".join(self.render(v, pin_text, one, negate) for v in value) + ")"

    def verilog(self, pin_text):
        return self.render(self.tree, pin_text, "1'b1", "~{}")


class Database:
    """Signal netlist and placement of the closed database, as the ECO session wrote it"""

    def __init__(self, path):
        self.masters = {}
        self.insts = {}
        self.nets = {}
        self.ports = {}
        self.dbu = 1000
        self.pin_at = {}
        current = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                tag = fields[0]
                if tag == "M":
                    self.masters[fields[1]] = {"w": int(fields[2]), "h": int(fields[3]), "pins": {}}
                elif tag == "T":
                    self.masters[fields[1]]["pins"][fields[2]] = fields[3]
                elif tag == "N":
                    self.nets[fields[1]] = {"type": fields[2], "pins": set(), "ports": set()}
                elif tag == "I":
                    current = fields[1]
                    self.insts[current] = {"master": fields[2], "x": int(fields[3]), "y": int(fields[4]),
                                           "status": fields[5], "pins": {}}
                elif tag == "P":
                    self.insts[current]["pins"][fields[1]] = fields[2]
                    self.nets[fields[2]]["pins"].add((current, fields[1]))
                    if len(fields) == 5:
                        self.pin_at[current, fields[1]] = (int(fields[3]), int(fields[4]))
                elif tag == "B":
                    self.ports[fields[1]] = {"net": fields[2], "dir": fields[3], "x": int(fields[4]), "y": int(fields[5])}
                    self.nets[fields[2]]["ports"].add(fields[1])
                elif tag == "D":
                    self.dbu = int(fields[1])
        self.by_plain = {plain(name): name for name in self.insts}
        self.net_plain = {plain(name) for name in self.nets}
        self.edits = []
        self.added = []
        self.removed = []

    # Connectivity
    def kind(self, inst):
        return kind(self.insts[inst]["master"])

    def direction(self, inst, pin):
        return self.masters[self.insts[inst]["master"]]["pins"].get(pin, "INPUT")

    def driver(self, net):
        for port in self.nets[net]["ports"]:
            if self.ports[port]["dir"] == "INPUT":
                return ("port", port)
        for inst, pin in self.nets[net]["pins"]:
            if self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets[net]["pins"]
                if self.direction(inst, pin) != "OUTPUT" and self.kind(inst) != "antenna"]

    def fanout(self, net):
        """Input pins on a net, antenna cells too, as Liberty's fanout limit counts them"""
        pins = sum(1 for inst, pin in self.nets[net]["pins"] if self.direction(inst, pin) != "OUTPUT")
        return pins + sum(1 for port in self.nets[net]["ports"] if self.ports[port]["dir"] != "INPUT")

    def center(self, inst):
        record = self.insts[inst]
        master = self.masters[record["master"]]
        return (record["x"] + master["w"] // 2, record["y"] + master["h"] // 2)

    def pin_point(self, inst_or_port):
        role, name = inst_or_port
        if role == "port":
            return (self.ports[name]["x"], self.ports[name]["y"])
        return self.center(name)

    def point(self, inst, pin):
        return self.pin_at.get((inst, pin)) or self.center(inst)

    def net_points(self, net):
        points = [self.point(inst, pin) for inst, pin in self.nets[net]["pins"]]
        points += [(self.ports[p]["x"], self.ports[p]["y"]) for p in self.nets[net]["ports"]]
        return points

    def source(self, net, tie_hi):
        """Follow a net up through buffers to the net of its logic driver, or a constant"""
        for _ in range(1000):
            driver = self.driver(net)
            if driver is None or driver[0] == "port":
                return net
            inst, pin = driver
            master = self.insts[inst]["master"]
            role = kind(master)
            if role == "tie":
                return "1" if master == tie_hi else "0"
            if role != "buffer" or "A" not in self.insts[inst]["pins"]:
                return net
            net = self.insts[inst]["pins"]["A"]
        fail(f"buffer loop at {net}")

    # Edits, applied to the model and logged for the session
    def unique(self, stem):
        name = stem
        count = 0
        while name in self.insts or name in self.nets or plain(name) in self.by_plain or plain(name) in self.net_plain:
            count += 1
            name = f"{stem}_{count}"
        return name

    def add_net(self, name, sig_type="SIGNAL"):
        self.nets[name] = {"type": sig_type, "pins": set(), "ports": set(), "new": True}
        self.net_plain.add(plain(name))
        self.edits.append(("net", name, sig_type))
        return name

    def add_inst(self, name, master, x, y):
        if master not in self.masters:
            fail(f"no master {master} in the database's libraries")
        self.insts[name] = {"master": master, "x": x, "y": y, "status": "PLACED", "pins": {}, "new": True}
        self.by_plain[plain(name)] = name
        self.added.append(name)
        self.edits.append(("inst", name))
        return name

    def connect(self, inst, pin, net):
        old = self.insts[inst]["pins"].get(pin)
        if old == net:
            return
        if old is not None:
            self.nets[old]["pins"].discard((inst, pin))
        self.insts[inst]["pins"][pin] = net
        self.nets[net]["pins"].add((inst, pin))
        self.edits.append(("connect", inst, pin, net))

    def remove_inst(self, inst):
        for pin, net in self.insts[inst]["pins"].items():
            self.nets[net]["pins"].discard((inst, pin))
        if self.insts[inst].get("new"):
            self.added.remove(inst)
        else:
            self.removed.append((inst, self.insts[inst]["master"]))
        del self.insts[inst]
        self.edits.append(("remove", inst))

    def discard_new(self, inst):
        """Take back a cell that the change added, with its output net and every edit of either"""
        record = self.insts.pop(inst)
        nets = set()
        for pin, net in record["pins"].items():
            self.nets[net]["pins"].discard((inst, pin))
            if self.nets[net].get("new") and not self.nets[net]["pins"] and not self.nets[net]["ports"]:
                nets.add(net)
        for net in nets:
            del self.nets[net]
        self.added.remove(inst)
        self.edits = [e for e in self.edits if not (e[1] == inst or (e[0] == "net" and e[1] in nets)
                                                    or (e[0] == "connect" and e[3] in nets))]

    def remove_net(self, net):
        del self.nets[net]
        self.edits.append(("drop", net))

    def write(self, path):
        with open(path, "w") as handle:
            for edit in self.edits:
                if edit[0] == "inst":
                    name = edit[1]
                    if name not in self.insts:
                        continue
                    record = self.insts[name]
                    handle.write(f"inst {name} {record['master']} {record['x']} {record['y']}\n")
                elif edit[0] == "net" and edit[1] not in self.nets:
                    continue
                elif edit[0] == "connect" and (edit[1] not in self.insts or edit[3] not in self.nets):
                    continue
                elif edit[0] == "drop" and any(e[0] == "net" and e[1] == edit[1] for e in self.edits):
                    continue
                else:
                    handle.write(" ".join(edit) + "\n")


class Patched:
    """Flat netlist of the patched RTL, from Yosys's JSON"""

    def __init__(self, path, top, tie_hi):
        self.tie_hi = tie_hi
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"cell {name} of {cell['type']} has no pin directions: read the Liberty first")
            self.cells[name] = {"type": cell["type"], "pins": cell["connections"], "dirs": directions}
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        self.ports = {}
        for name, port in module["ports"].items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                term = name if width == 1 else f"{name}[{index}]"
                self.ports[term] = (port["direction"], bit)
                if port["direction"] == "input" and not isinstance(bit, str):
                    self.driver[bit] = ("port", term, 0)
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: len(item[0])):
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str) and bit not in self.names:
                    self.names[bit] = name if width == 1 else f"{name}[{index + offset}]"

    def kind(self, cell):
        return kind(self.cells[cell]["type"])

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["pins"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def source(self, bit):
        """Follow a bit up through buffers, to a constant at a tie cell"""
        for _ in range(1000):
            if isinstance(bit, str):
                return bit
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "port":
                return bit
            if self.kind(driver[0]) == "tie":
                return "1" if self.cells[driver[0]]["type"] == self.tie_hi else "0"
            if self.kind(driver[0]) != "buffer":
                return bit
            bit = self.cells[driver[0]]["pins"]["A"][0]
        fail(f"buffer loop at bit {bit}")


def topological(cells, users, waiting):
    queue = deque(c for c in cells if waiting[c] == 0)
    order = []
    while queue:
        cell = queue.popleft()
        order.append(cell)
        for user in users[cell]:
            waiting[user] -= 1
            if waiting[user] == 0:
                queue.append(user)
    if len(order) != len(cells):
        fail("combinational loop")
    return order


def pin_name(pin, index, width):
    return pin if width == 1 else f"{pin}[{index}]"


def match_registers(patterns, registers, nets):
    """Registers named by the list, by instance or output net, a bus name meaning every bit"""
    chosen = set()
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?(_reg)?$")
        found = {name for name in registers if regex.match(name) or regex.match(nets.get(name, ""))}
        if not found:
            fail(f"{pattern} of the register list matches no register of the patched netlist")
        chosen |= found
    return chosen


class Change:
    def __init__(self, db, patched, settings, functions, hookup, timing=None, latency=None):
        self.functions = functions
        self.db = db
        self.patched = patched
        self.settings = settings
        self.tie_hi, self.tie_hi_pin = settings["TIE_HI"].split()
        self.tie_lo, self.tie_lo_pin = settings["TIE_LO"].split()
        self.limit = int(settings["CTS_CLUSTER_SIZE"])
        self.reach = float(settings["CTS_CLUSTER_DIAMETER"]) * db.dbu
        self.spacing = float(settings["CTS_BUF_DISTANCE"]) * db.dbu
        self.scan_flop = settings["SCAN_FLOP_CELL"]
        self.flop = settings["FLOP_CELL"]
        self.mapped = {}
        self.requests = []
        self.new_cells = {}
        self.count = 0
        self.rewired = 0
        self.branches = 0
        self.current = None
        self.cone_sizes = defaultdict(int)
        self.clocked = []
        self.hookup = hookup
        self.pinned = {}
        self.caps, self.tables = timing or ({}, {})
        self.arrival = dict(latency["arrival"]) if latency else {}
        self.wire_r, self.wire_c = latency["wire"] if latency else (0.0, 0.0)
        self.port_slew = 0.0186
        self.gate_slew = 0.1
        self.slews = {}
        self.copy_of = {}
        self.leaf_copy = {}
        self.ranges = {}
        self.medians = {}

    def source(self, net):
        return self.db.source(net, self.tie_hi)

    # Correspondence of ports, boundary cells and equal gates
    def seed(self):
        db, patched = self.db, self.patched
        for term, (direction, bit) in patched.ports.items():
            if direction == "input" and not isinstance(bit, str):
                if term not in db.ports:
                    fail(f"the database has no port {term}")
                self.mapped[bit] = db.ports[term]["net"]
        self.shared = {}
        for cell, record in patched.cells.items():
            role = patched.kind(cell)
            if role not in SEQUENTIAL or plain(cell) not in db.by_plain:
                continue
            inst = db.by_plain[plain(cell)]
            if db.kind(inst) != role:
                fail(f"{cell} is a {role} in the patched netlist and a {db.kind(inst)} in the database")
            self.shared[cell] = inst
            for pin, bits in record["pins"].items():
                if record["dirs"][pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    net = db.insts[inst]["pins"].get(pin_name(pin, index, len(bits)))
                    if net is not None and not isinstance(bit, str):
                        self.mapped[bit] = net
        report(f"{len(self.shared)} registers, latches, clock gates and macros in both netlists")

        # Hash the database's gates by function and source nets
        index = {}
        for inst, record in db.insts.items():
            if db.kind(inst) != "logic":
                continue
            inputs = {}
            outputs = []
            for pin, direction in db.masters[record["master"]]["pins"].items():
                net = record["pins"].get(pin)
                if direction == "OUTPUT":
                    if net is not None:
                        outputs.append((pin, net))
                else:
                    inputs[pin] = self.source(net) if net is not None else None
            for pin, net in outputs:
                index.setdefault(gate_key(record["master"], pin, inputs), net)

        # Map the patched gates onto them, in topological order
        order = self.gate_order()
        found = 0
        for cell in order:
            record = patched.cells[cell]
            inputs = {}
            for pin, bits in record["pins"].items():
                if record["dirs"][pin] == "output":
                    continue
                value = self.signal_of(bits[0])
                if value is None:
                    break
                inputs[pin] = value
            else:
                for pin, bits in record["pins"].items():
                    if record["dirs"][pin] == "output":
                        net = index.get(gate_key(record["type"], pin, inputs))
                        if net is not None:
                            self.mapped[bits[0]] = net
                            found += 1
        report(f"{found} of {len(order)} patched gates equal a gate of the database")

        # Match the rest by their values in a random simulation from the shared boundary
        patched_values = self.patched_values = self.simulate_patched()
        database_values = self.database_values = self.simulate_database()
        signatures = {}
        for net, value in database_values.items():
            driver = db.driver(net)
            if driver is not None and (driver[0] == "port" or db.kind(driver[0]) != "buffer") and not self.rare(value):
                signatures.setdefault(value, net)
        same = 0
        for cell in order:
            for pin, bits in patched.cells[cell]["pins"].items():
                if patched.cells[cell]["dirs"][pin] != "output" or bits[0] in self.mapped:
                    continue
                value = patched_values.get(bits[0])
                if value is not None and not self.rare(value) and value in signatures:
                    self.mapped[bits[0]] = signatures[value]
                    same += 1
        report(f"{same} more patched gates match a database net in {self.width} random cycles")

    # Random simulation of both netlists, with equal values on the shared boundary
    width = 4096

    def boundary(self, key):
        generator = random.Random(key)
        quarter = self.width // 4

        def word(count):
            return generator.getrandbits(count)
        half = word(2 * quarter)
        low = word(quarter) & word(quarter) & word(quarter)
        high = word(quarter) | word(quarter) | word(quarter)
        return half | (low << (2 * quarter)) | (high << (3 * quarter))

    def rare(self, value):
        ones = bin(value).count("1")
        return ones < 32 or ones > self.width - 32

    def evaluate(self, order, inputs_of, outputs_of, master_of, values):
        mask = (1 << self.width) - 1
        for cell in order:
            functions = self.functions.get(master_of(cell))
            if functions is None:
                fail(f"no Liberty function for {master_of(cell)}")
            inputs = inputs_of(cell, values, mask)
            for pin, key in outputs_of(cell):
                values[key] = functions[pin].python(inputs, mask)
        return values

    def simulate_patched(self):
        patched = self.patched
        values = {}
        for term, (direction, bit) in patched.ports.items():
            if direction == "input" and not isinstance(bit, str):
                values[bit] = self.boundary(f"port {term}")
        for cell, record in patched.cells.items():
            if patched.kind(cell) in SEQUENTIAL:
                for pin, bits in record["pins"].items():
                    if record["dirs"][pin] == "output":
                        for index, bit in enumerate(bits):
                            values[bit] = self.boundary(f"cell {plain(cell)} {pin_name(pin, index, len(bits))}")
        cells = [c for c in patched.cells if patched.kind(c) in ("logic", "buffer", "tie")]
        users = defaultdict(list)
        waiting = {}
        for cell in cells:
            record = patched.cells[cell]
            waiting[cell] = 0
            for pin, bits in record["pins"].items():
                if record["dirs"][pin] != "output" and not isinstance(bits[0], str):
                    driver = patched.driver.get(bits[0])
                    if driver and driver[0] != "port" and patched.kind(driver[0]) in ("logic", "buffer", "tie"):
                        users[driver[0]].append(cell)
                        waiting[cell] += 1
        order = topological(cells, users, waiting)

        def inputs_of(cell, values, mask):
            record = patched.cells[cell]
            result = {}
            for pin, bits in record["pins"].items():
                if record["dirs"][pin] != "output":
                    bit = bits[0]
                    result[pin] = mask if bit == "1" else (0 if isinstance(bit, str) else values.get(bit, 0))
            return result

        def outputs_of(cell):
            record = patched.cells[cell]
            return [(pin, bits[0]) for pin, bits in record["pins"].items() if record["dirs"][pin] == "output"]
        return self.evaluate(order, inputs_of, outputs_of, lambda c: patched.cells[c]["type"], values)

    def simulate_database(self):
        db = self.db
        values = {}
        for term, port in db.ports.items():
            if port["dir"] == "INPUT":
                values[port["net"]] = self.boundary(f"port {term}")
        for inst, record in db.insts.items():
            if db.kind(inst) in SEQUENTIAL:
                for pin, net in record["pins"].items():
                    if db.direction(inst, pin) == "OUTPUT":
                        values[net] = self.boundary(f"cell {plain(inst)} {pin}")
        cells = [i for i in db.insts if db.kind(i) in ("logic", "buffer", "tie")]
        users = defaultdict(list)
        waiting = {}
        for inst in cells:
            waiting[inst] = 0
            for pin, net in db.insts[inst]["pins"].items():
                if db.direction(inst, pin) != "OUTPUT":
                    driver = db.driver(net)
                    if driver and driver[0] != "port" and db.kind(driver[0]) in ("logic", "buffer", "tie"):
                        users[driver[0]].append(inst)
                        waiting[inst] += 1
        order = topological(cells, users, waiting)

        def inputs_of(inst, values, mask):
            return {pin: values.get(net, 0) for pin, net in db.insts[inst]["pins"].items()
                    if db.direction(inst, pin) != "OUTPUT"}

        def outputs_of(inst):
            return [(pin, net) for pin, net in db.insts[inst]["pins"].items() if db.direction(inst, pin) == "OUTPUT"]
        return self.evaluate(order, inputs_of, outputs_of, lambda i: db.insts[i]["master"], values)

    def signal_of(self, bit):
        bit = self.patched.source(bit)
        if isinstance(bit, str):
            return bit if bit in ("0", "1") else "0"
        return self.mapped.get(bit)

    def gate_order(self):
        patched = self.patched
        logic = [c for c in patched.cells if patched.kind(c) == "logic"]
        waiting = {}
        users = defaultdict(list)
        for cell in logic:
            record = patched.cells[cell]
            waiting[cell] = 0
            for pin, bits in record["pins"].items():
                if record["dirs"][pin] == "output":
                    continue
                for bit in bits:
                    bit = patched.source(bit)
                    driver = patched.driver.get(bit) if not isinstance(bit, str) else None
                    if driver and driver[0] != "port" and patched.kind(driver[0]) == "logic":
                        users[driver[0]].append(cell)
                        waiting[cell] += 1
        return topological(logic, users, waiting)

    def confirm(self, listed):
        """Count the unlisted registers and outputs whose inputs equal the database's"""
        db, patched = self.db, self.patched
        counts = defaultdict(int)
        differ = []
        for cell, inst in self.shared.items():
            if patched.kind(cell) != "flop" or cell in listed:
                continue
            for pin in ("D", "RESET_B"):
                want = self.signal_of(patched.cells[cell]["pins"][pin][0])
                have = db.insts[inst]["pins"].get(pin)
                if want is None:
                    counts["unmatched"] += 1
                elif have is not None and self.source(have) == want:
                    counts["equal"] += 1
                else:
                    counts["different"] += 1
                    differ.append(f"{cell}/{pin}")
        for term, (direction, bit) in patched.ports.items():
            if direction != "output" or term.startswith("scan_out"):
                continue
            want = self.signal_of(bit)
            if want is not None and want == self.source(db.ports[term]["net"]):
                counts["ports equal"] += 1
            else:
                counts["ports unmatched"] += 1
                differ.append(term)
        report("unlisted register inputs and outputs: " + ", ".join(f"{v} {k}" for k, v in sorted(counts.items())))
        if differ:
            report(f"WARNING inputs that differ structurally from the database: {' '.join(differ[:20])}")

    # Copy of the cones
    def new_name(self, stem):
        self.count += 1
        return self.db.unique(f"{stem}_{self.count}")

    def net_for(self, bit):
        name = self.patched.names.get(bit)
        if name and not name.startswith("$") and plain(name) not in self.db.net_plain and name not in self.patched.ports:
            return self.db.add_net(self.db.unique(escape(name)))
        return self.db.add_net(self.new_name("eco_net"))

    def resolve(self, bit):
        """Signal of a patched bit in the database, copying its cone where the database lacks it"""
        value = self.signal_of(bit)
        if value is not None:
            return value
        bit = self.patched.source(bit)
        driver = self.patched.driver.get(bit)
        if driver is None:
            fail(f"patched bit {bit} ({self.patched.names.get(bit)}) has no driver")
        cell = driver[0]
        if cell == "port":
            fail(f"port {driver[1]} of the patched netlist has no net in the database")
        if self.patched.kind(cell) in SEQUENTIAL:
            if cell in self.shared:
                fail(f"output {driver[1]} of {cell} is not connected in the database")
            self.create(cell)
            return self.mapped[bit]
        self.create(cell)
        return self.mapped[bit]

    def create(self, cell):
        if cell in self.new_cells:
            return self.new_cells[cell]
        record = self.patched.cells[cell]
        role = self.patched.kind(cell)
        if role == "flop":
            if record["type"] != self.flop:
                fail(f"{cell} is a {record['type']}, which has no scan twin")
            name = self.db.add_inst(escape(cell), self.scan_flop, 0, 0)
        elif role in SEQUENTIAL:
            name = self.db.add_inst(escape(cell), record["type"], 0, 0)
        else:
            name = self.db.add_inst(self.new_name("eco"), record["type"], 0, 0)
        self.new_cells[cell] = name
        owner = self.current
        if role in SEQUENTIAL:
            self.current = cell
        self.cone_sizes[self.current] += 1

        # Map the outputs first, so that loops through registers end here
        for pin, bits in record["pins"].items():
            if record["dirs"][pin] == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    net = self.net_for(bit)
                    self.mapped[bit] = net
                    self.db.connect(name, pin_name(pin, index, len(bits)), net)
        clocks = CLOCK_PINS.get(role, [])
        for pin, bits in record["pins"].items():
            if record["dirs"][pin] == "output" or pin in clocks:
                continue
            for index, bit in enumerate(bits):
                self.requests.append((name, pin_name(pin, index, len(bits)), self.resolve(bit)))
        self.current = owner
        return name

    def change_register(self, cell):
        """Point each input of a changed register at its new cone"""
        record = self.patched.cells[cell]
        inst = self.shared[cell]
        changed = 0
        for pin, bits in record["pins"].items():
            if record["dirs"][pin] == "output" or pin in CLOCK_PINS["flop"]:
                continue
            net = self.db.insts[inst]["pins"].get(pin)
            want = self.signal_of(bits[0])
            if want is None and net is not None:
                want = self.rewire(net, bits[0])
            if want is None:
                want = self.resolve(bits[0])
            if net is None or self.source(net) != want:
                self.requests.append((inst, pin, want))
                changed += 1
        return changed

    def rewire(self, net, bit):
        """Make a changed input from its old net and one signal of its new cone, where one gate does it"""
        target = self.patched_values.get(self.patched.source(bit))
        base = self.database_values.get(self.source(net))
        if target is None or base is None or self.rare(target):
            return None
        mask = (1 << self.width) - 1
        for candidate in self.frontier(bit):
            value = self.patched_values.get(candidate)
            if value is None:
                continue
            for master, function in self.two_input():
                first, second = function.pins
                for old_pin, new_pin in ((first, second), (second, first)):
                    if function.python({old_pin: base, new_pin: value}, mask) != target:
                        continue
                    gate = self.db.add_inst(self.new_name("eco"), master, 0, 0)
                    self.cone_sizes[self.current] += 1
                    output = [p for p, d in self.db.masters[master]["pins"].items() if d == "OUTPUT"][0]
                    result = self.db.add_net(self.new_name("eco_net"))
                    self.db.connect(gate, output, result)
                    self.db.connect(gate, old_pin, net)
                    self.requests.append((gate, new_pin, self.resolve(candidate)))
                    self.rewired += 1
                    return result
        return None

    def frontier(self, bit, limit=64):
        """Signals at the edge of a patched cone that the database has or the change creates, nearest first"""
        found = []
        seen = set()
        queue = deque([self.patched.source(bit)])
        while queue and len(found) < limit:
            bit = queue.popleft()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            driver = self.patched.driver.get(bit)
            if bit in self.mapped or driver is None or driver[0] == "port" or \
                    self.patched.kind(driver[0]) in SEQUENTIAL:
                found.append(bit)
                continue
            record = self.patched.cells[driver[0]]
            for pin, bits in record["pins"].items():
                if record["dirs"][pin] != "output":
                    queue.extend(self.patched.source(b) for b in bits)
        return found

    def two_input(self):
        if not hasattr(self, "gates"):
            dont_use = [re.compile(p.replace("*", ".*") + "$") for p in self.settings["DONT_USE"].split()]
            self.gates = sorted((master, function) for master, pins in self.functions.items()
                                if master.endswith("_1") and kind(master) == "logic" and len(pins) == 1
                                and master in self.db.masters and not any(d.match(master) for d in dont_use)
                                for function in pins.values() if len(function.pins) == 2)
        return self.gates

    # Placement of the new cells near their connections
    def place(self):
        db = self.db
        new = set(db.added)
        members = defaultdict(set)
        anchors = {}
        for inst in new:
            for pin, net in db.insts[inst]["pins"].items():
                members[net].add(inst)
        waiting = defaultdict(list)
        for inst, pin, value in self.requests:
            if value in ("0", "1"):
                continue
            if inst in new:
                members[value].add(inst)
            else:
                waiting[value].append(db.center(inst))
        for net in members:
            points = self.fixed_points(net)
            if points is not None:
                anchors[net] = points + waiting[net]

        # Pull hardest towards macro pins, whose read access binds, and let each
        # register sit at the end of its input cone rather than among its loads
        weight = {}
        for net, cells in members.items():
            macro = net in db.nets and any(db.kind(i) == "macro" for i, _ in db.nets[net]["pins"])
            for inst in cells:
                output = db.insts[inst]["pins"].get("Q") == net or db.insts[inst]["pins"].get("GCLK") == net
                weight[inst, net] = 4.0 if macro else (0.25 if output else 1.0)
        fixed = [point for points in anchors.values() for point in points]
        if not fixed:
            fail("the new cells connect to no placed cell")
        start = (sum(p[0] for p in fixed) // len(fixed), sum(p[1] for p in fixed) // len(fixed))
        position = {inst: start for inst in new}

        # A new register on a small clock tree (a gated tree, or the ring's clock) sits at the
        # median of that tree's registers, where a leaf with room or a copy of one clocks it at
        # their latency. R19's ECO placed the parity registers of each SRAM word by their far
        # read pins, 600 to 730 um from their gated tree, and their clock arrived up to
        # 0.042 ns after the closed slice's latest; those data paths had 1.57 ns of setup slack.
        pinned = {}
        by_inst = {inst: cell for cell, inst in self.new_cells.items()}
        for inst in (new if self.hookup in ("gated", "tuned", "model") else ()):
            cell = by_inst.get(inst)
            if cell is None or self.patched.kind(cell) != "flop":
                continue
            _, root = self.clock_root(cell)
            driver = db.driver(root)
            if self.hookup in ("gated", "tuned") and (driver is None or driver[0] == "port" or db.kind(driver[0]) != "gate"):
                continue
            points = [db.center(i) for net in self.tree(root) for i, _ in db.loads(net)
                      if db.kind(i) == "flop" and not db.insts[i].get("new")]
            if 0 < len(points) <= SMALL_TREE:
                xs = sorted(p[0] for p in points)
                ys = sorted(p[1] for p in points)
                pinned[inst] = (xs[len(xs) // 2], ys[len(ys) // 2])
        position.update(pinned)
        if pinned:
            report(f"{len(pinned)} new registers placed among the registers of their small clock trees")
        nets_of = defaultdict(list)
        for net, cells in members.items():
            for inst in cells:
                nets_of[inst].append(net)
        for _ in range(200):
            for inst in sorted(new):
                if inst in pinned:
                    continue
                x = y = total = 0.0
                for net in nets_of[inst]:
                    cells = members[net]
                    points = list(anchors.get(net, [])) + [position[c] for c in cells if c != inst and c not in pinned]
                    if not points or len(points) > 40:
                        continue
                    share = weight[inst, net]
                    x += share * sum(p[0] for p in points) / len(points)
                    y += share * sum(p[1] for p in points) / len(points)
                    total += share
                if total:
                    position[inst] = (x / total, y / total)
        for inst, (x, y) in position.items():
            master = db.masters[db.insts[inst]["master"]]
            db.insts[inst]["x"] = int(x) - master["w"] // 2
            db.insts[inst]["y"] = int(y) - master["h"] // 2

        self.pinned = pinned

    def repeat_pinned(self):
        """Repeat the data wire of each register placed among its clock tree's registers.
        Such a register does not draw its cone, which stays by the cone's own pins (the read
        pins for a parity register), and unbuffered, an XNOR drove that wire over 700 um at
        1.47 ns of slew and missed setup by 1.26 ns on global routes, where the resizer found
        no move."""
        for inst in sorted(self.pinned):
            self.repeat_input(inst, "D")

    def repeat_input(self, inst, pin):
        """Repeaters along a long wire into one pin: the first beside the wire's driver, which
        may be a weak gate, and one every four times the trunk's buffer distance"""
        db = self.db
        net = db.insts[inst]["pins"].get(pin)
        driver = db.driver(net) if net is not None else None
        if driver is None:
            return
        start = (db.ports[driver[1]]["x"], db.ports[driver[1]]["y"]) if driver[0] == "port" else db.center(driver[0])
        end = db.center(inst)
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        count = -(-int(length) // int(4 * self.spacing)) if length > 2 * self.spacing else 0
        master = self.settings["ECO_REPEATER"]
        size = db.masters[master]
        source = net
        for step in range(1, count + 1):
            share = (step - 1) / count
            x = start[0] + round((end[0] - start[0]) * share) - size["w"] // 2
            y = start[1] + round((end[1] - start[1]) * share) - size["h"] // 2
            buffer = db.add_inst(self.new_name("eco_buf"), master, x, y)
            output = db.add_net(self.new_name("eco_net"))
            db.connect(buffer, "A", source)
            db.connect(buffer, "X", output)
            source = output
        if count:
            db.connect(inst, pin, source)
            self.branches += count

    def fixed_points(self, net):
        db = self.db
        if db.nets[net]["type"] in ("CLOCK", "RESET", "SCAN"):
            return None
        points = [db.point(inst, pin) for inst, pin in db.nets[net]["pins"] if not db.insts[inst].get("new")]
        points += [(db.ports[p]["x"], db.ports[p]["y"]) for p in db.nets[net]["ports"]]
        if len(points) > 16:
            return None
        return points

    # Connection to the nearest copy of a buffered net with room for the load
    def copies(self, net):
        db = self.db
        found = [net]
        queue = [net]
        while queue:
            current = queue.pop()
            for inst, pin in db.loads(current):
                if db.kind(inst) == "buffer" and db.insts[inst]["master"].startswith("sg13g2_buf_"):
                    output = db.insts[inst]["pins"].get("X")
                    if output is not None and output not in found:
                        found.append(output)
                        queue.append(output)
        return found

    def nearest_copy(self, net, point):
        """Net of a buffered signal for a new load: the nearest copy with room, or a new branch"""
        db = self.db
        best = None
        copies = self.copies(net)
        for copy in copies:
            if db.nets[copy]["type"] == "CLOCK" and db.nets[net]["type"] != "CLOCK":
                continue
            # Keep new loads off an input port that the flow has buffered, since
            # every port must reach the logic through its buffer
            source = db.driver(copy)
            if len(copies) > 1 and source is not None and source[0] == "port":
                continue
            points = db.net_points(copy) or [point]
            nearest = min(points, key=lambda p: abs(p[0] - point[0]) + abs(p[1] - point[1]))
            distance = abs(nearest[0] - point[0]) + abs(nearest[1] - point[1])
            key = (db.fanout(copy) >= self.limit, distance)
            if best is None or key < best[0]:
                best = (key, copy, nearest)
        (full, distance), copy, nearest = best
        driver = db.driver(copy)
        macro = driver is not None and driver[0] != "port" and db.kind(driver[0]) == "macro"
        if db.nets[net].get("new") or macro or (not full and distance <= self.reach):
            return copy

        # Start a branch at the copy's nearest pin, so that the copy's own loads see a
        # short stub and the branch buffer drives the way to the new loads
        if full:
            if driver is None or driver[0] == "port" or db.kind(driver[0]) != "buffer":
                return copy
            copy = db.insts[driver[0]]["pins"].get("A")
            if copy is None or db.fanout(copy) >= self.limit:
                return best[1]
        buffer = db.add_inst(self.new_name("eco_buf"), self.settings["CHANNEL_BUFFER"], nearest[0], nearest[1])
        result = db.add_net(self.new_name("eco_net"))
        db.connect(buffer, "A", copy)
        db.connect(buffer, "X", result)
        self.branches += 1
        return result

    def connect_requests(self):
        db = self.db
        ties = 0
        for inst, pin, value in self.requests:
            point = db.center(inst)
            if value in ("0", "1"):
                master, out_pin = (self.tie_hi, self.tie_hi_pin) if value == "1" else (self.tie_lo, self.tie_lo_pin)
                tie = db.add_inst(self.new_name("eco_tie"), master, point[0], point[1])
                net = db.add_net(self.new_name("eco_tie_net"))
                db.connect(tie, out_pin, net)
                db.connect(inst, pin, net)
                ties += 1
            elif db.insts[inst].get("new") or self.source(db.insts[inst]["pins"].get(pin, value)) != value:
                db.connect(inst, pin, self.nearest_copy(value, point))
        return ties

    # Clock tree
    def clock_root(self, cell):
        """Net of the port or clock gate that clocks a patched sequential cell"""
        record = self.patched.cells[cell]
        for pin in CLOCK_PINS[self.patched.kind(cell)]:
            if pin in record["pins"]:
                bit = self.patched.source(record["pins"][pin][0])
                driver = self.patched.driver.get(bit)
                if driver is None or (driver[0] != "port" and self.patched.kind(driver[0]) not in SEQUENTIAL):
                    fail(f"{cell} is clocked through logic, which the ECO does not copy")
                if bit not in self.mapped:
                    self.resolve(bit)
                return pin, self.mapped[bit]
        fail(f"{cell} has no clock pin")

    def tree(self, root):
        """Nets of a clock tree below its root through buffers, with their depth"""
        db = self.db
        depth = {root: 0}
        queue = [root]
        while queue:
            net = queue.pop(0)
            for inst, pin in db.loads(net):
                if db.insts[inst]["master"].startswith("sg13g2_buf_"):
                    output = db.insts[inst]["pins"].get("X")
                    if output is not None and output not in depth:
                        depth[output] = depth[net] + 1
                        queue.append(output)
        return depth

    # Clock delay model. The closed slice's arrivals at the slow corner are read from its
    # own extraction; a buffer stage that the change adds or loads is estimated from the
    # Liberty tables (delay and transition against input slew and load) with the clock
    # wire's resistance and capacitance per um, and each original stage's estimate is
    # calibrated by its loads' real arrivals, so that a copy's estimate errs as its
    # original's does.
    def pin_cap(self, inst, pin):
        return self.caps.get(self.db.insts[inst]["master"], {}).get(pin, 0.0)

    def tree_buffer(self, driver):
        return (driver is not None and driver[0] != "port"
                and self.db.insts[driver[0]]["master"] in self.tables)

    def stage(self, master, slew, net, origin, extra=()):
        """Delay from a buffer's input to each load of the net it drives, and the slew there"""
        db = self.db
        loads = [((inst, pin), db.point(inst, pin), self.pin_cap(inst, pin)) for inst, pin in sorted(db.loads(net))]
        loads += list(extra)
        points = [origin] + [point for _, point, _ in loads]
        length = spanning_length(points) / db.dbu
        load = sum(cap for _, _, cap in loads) + length * self.wire_c
        delay = lookup(self.tables[master]["cell_rise"], slew, load)
        out_slew = lookup(self.tables[master]["rise_transition"], slew, load)
        result = {}
        worst = 0.0
        for key, point, cap in loads:
            span = (abs(point[0] - origin[0]) + abs(point[1] - origin[1])) / db.dbu
            elmore = self.wire_r * span * (self.wire_c * span / 2 + cap)
            result[key] = delay + elmore
            worst = max(worst, elmore)
        return result, (out_slew ** 2 + (2.2 * worst) ** 2) ** 0.5

    def input_slew(self, buffer):
        """Estimated slew at a tree buffer's input, from the stages above it"""
        if buffer in self.slews:
            return self.slews[buffer]
        db = self.db
        driver = db.driver(db.insts[buffer]["pins"]["A"])
        if driver is None or driver[0] == "port":
            slew = self.port_slew
        elif self.tree_buffer(driver):
            upper = driver[0]
            _, slew = self.stage(db.insts[upper]["master"], self.input_slew(upper), db.insts[upper]["pins"]["X"],
                                 db.center(upper))
        else:
            slew = self.gate_slew
        self.slews[buffer] = slew
        return slew

    def calibration(self, buffer):
        """Mean of real less estimated arrival over a closed buffer's loads with a known arrival"""
        db = self.db
        start = self.arrival.get((buffer, "A"))
        if start is None:
            return None
        delays, _ = self.stage(db.insts[buffer]["master"], self.input_slew(buffer), db.insts[buffer]["pins"]["X"],
                               db.center(buffer))
        errors = [self.arrival[key] - start - delay for key, delay in delays.items() if key in self.arrival]
        return sum(errors) / len(errors) if errors else None

    def closed_range(self, root):
        port = self.clock_port(root)
        if port not in self.ranges:
            fail(f"no closed register of clock {port} has a known arrival")
        low, high = self.ranges[port]
        margin = min(0.01, 0.15 * (high - low))
        return low + margin, high - margin

    def leaf_arrival(self, net):
        known = [self.arrival[key] for key in sorted(self.db.loads(net)) if key in self.arrival and self.db.kind(key[0]) == "flop"]
        return sum(known) / len(known) if known else None

    def join_estimate(self, net, inst, pin):
        """Estimated arrival at a register that joins a leaf, and the shift of the leaf's other loads"""
        db = self.db
        driver = db.driver(net)
        if not self.tree_buffer(driver) or (driver[0], "A") not in self.arrival:
            return None
        buffer = driver[0]
        error = self.calibration(buffer)
        if error is None:
            return None
        master, slew, origin = db.insts[buffer]["master"], self.input_slew(buffer), db.center(buffer)
        before, _ = self.stage(master, slew, net, origin)
        after, _ = self.stage(master, slew, net, origin, [((inst, pin), db.center(inst), self.pin_cap(inst, pin))])
        estimate = self.arrival[buffer, "A"] + after[inst, pin] + error
        shifts = {key: after[key] - before[key] for key in before}
        return estimate, shifts

    def hook_clock(self, inst, pin, root):
        """Clock a new register by the nearest leaf (nearest, gated, tuned) or by the latency model"""
        if self.hookup == "model":
            return self.hook_clock_model(inst, pin, root)
        return self.hook_clock_nearest(inst, pin, root)

    def hook_clock_nearest(self, inst, pin, root):
        db = self.db
        depth = self.tree(root)
        leaves = [net for net in depth if any(db.kind(i) == "flop" for i, _ in db.loads(net))]
        point = db.center(inst)

        # With the gated hook-up, a tree that starts at a port offers only leaves whose closed
        # registers arrive early enough in the closed range of its clock to take more load: on
        # the latest leaves of clk, new registers came 0.02 to 0.05 ns after the closed slice's
        # latest at the slow corner in a trial
        if self.hookup in ("gated", "tuned") and db.driver(root) is not None and db.driver(root)[0] == "port":
            low, high = self.ranges[self.clock_port(root)]
            limit = high - min(LATE_GUARD, 0.25 * (high - low))

            def early(net):
                driver = db.driver(net)[0]
                original = self.copy_of.get(driver, driver)
                arrival = self.leaf_arrival(db.insts[original]["pins"]["X"]) if original in db.insts else None
                return arrival is not None and arrival <= limit

            eligible = [net for net in leaves if early(net)]
            if eligible:
                leaves = eligible

        # With the tuned hook-up, new registers on a small tree from a port (the ring's clock)
        # join no closed leaf: they hang on copies of its buffers, the top copy on the port's
        # net at the median of the tree's new registers, so that its input wire from the port
        # gives it a slow input transition at every corner as the port's wire gives the
        # original, and the tuning step after routing sizes the copies against their measured
        # latency. In trial f of R20, joins took the ring's new registers 0.01 to 0.02 ns after
        # the closed range at the slow corner, and a copy beside the port, with no input wire,
        # put its registers at 2.2 to 2.4 times their fast-corner latency at the slow corner,
        # against 2.1 to 2.2 for the closed ring registers, so that no size could put them
        # inside the closed range at both corners.
        templates = leaves
        tuned = self.new_median(root) if self.tuned_tree(root) else None
        if tuned:
            copies = [net for net in leaves if db.driver(net)[0] in self.copy_of]
            templates = copies or leaves
            leaves = copies

        def distance(net):
            points = [db.center(i) for i, _ in db.loads(net) if db.kind(i) == "flop" and i != inst]
            if not points:
                points = db.net_points(net)
            return min(abs(p[0] - point[0]) + abs(p[1] - point[1]) for p in points)

        # Join the nearest leaf with room within the trunk's buffer distance. On a tuned tree, the
        # copied leaves share the new registers within that distance evenly (nine registers take
        # five and four, not eight and one, whose lone register came early at every corner)
        limit = self.limit
        if tuned:
            near = sum(1 for cell, other in self.new_cells.items()
                       if self.patched.kind(cell) in SEQUENTIAL and self.clock_root(cell)[1] == root
                       and abs(db.center(other)[0] - point[0]) + abs(db.center(other)[1] - point[1]) <= self.spacing)
            limit = -(-near // -(-near // self.limit)) if near else self.limit
        open_leaves = sorted((distance(net), net) for net in leaves if db.fanout(net) < limit)
        if open_leaves and open_leaves[0][0] <= self.spacing:
            db.connect(inst, pin, open_leaves[0][1])
            self.clocked.append((inst, pin, open_leaves[0][0], 0))
            return 0

        # Clone the nearest leaf's buffer on its own input net beside the register. Where that
        # net is full or far, its parents are cloned too, spread from the first input net with
        # room to the register, so that the register keeps the leaf's depth and wire lengths.
        for spaced in (True, False):
            for gap, leaf in sorted((distance(net), net) for net in templates):
                clone = self.clone_branch(leaf, point, spaced, tuned)
                if clone is not None:
                    net, added = clone
                    db.connect(inst, pin, net)
                    self.clocked.append((inst, pin, gap, added))
                    report(f"{added} tree buffers cloned from {plain(db.driver(leaf)[0])} for {plain(inst)}, "
                           f"its leaf {gap / db.dbu:.0f} um away")
                    return added
        # Join the nearest leaf with room where no branch has room for a copy
        if open_leaves:
            db.connect(inst, pin, open_leaves[0][1])
            self.clocked.append((inst, pin, open_leaves[0][0], 0))
            report(f"no branch of {plain(root)} has room for a copy beside {plain(inst)}, "
                   f"which joins a leaf {open_leaves[0][0] / db.dbu:.0f} um away")
            return 0
        fail(f"no leaf of the clock tree of {plain(root)} can be cloned beside {plain(inst)}")

    def center_tuned_leaves(self):
        """With the tuned hook-up, move each copied leaf of a small port tree to the mean of its
        registers, which were hooked up one by one beside the first"""
        db = self.db
        moved = 0
        for root in sorted(self.medians):
            for net in sorted(self.tree(root)):
                driver = db.driver(net)
                loads = sorted(db.loads(net))
                if driver is None or driver[0] not in self.copy_of or not loads:
                    continue
                if any(db.kind(i) != "flop" for i, _ in loads):
                    continue
                points = [db.center(i) for i, _ in loads]
                master = db.masters[db.insts[driver[0]]["master"]]
                db.insts[driver[0]]["x"] = sum(p[0] for p in points) // len(points) - master["w"] // 2
                db.insts[driver[0]]["y"] = sum(p[1] for p in points) // len(points) - master["h"] // 2
                moved += 1
        if moved:
            report(f"clock: {moved} copied leaves of small trees from a port moved to the mean of their registers")

    def new_median(self, root):
        """Median point of the new registers that a clock root drives in the patched netlist"""
        if root not in self.medians:
            points = []
            for cell, inst in self.new_cells.items():
                if self.patched.kind(cell) in SEQUENTIAL and self.clock_root(cell)[1] == root:
                    points.append(self.db.center(inst))
            xs = sorted(p[0] for p in points)
            ys = sorted(p[1] for p in points)
            self.medians[root] = (xs[len(xs) // 2], ys[len(ys) // 2])
        return self.medians[root]

    def small_port_tree(self, root):
        """A tree from a port with at most SMALL_TREE closed registers (the ring's clock)"""
        db = self.db
        if db.driver(root) is None or db.driver(root)[0] != "port":
            return False
        closed = sum(1 for net in self.tree(root) for i, _ in db.loads(net)
                     if db.kind(i) == "flop" and not db.insts[i].get("new"))
        return 0 < closed <= SMALL_TREE

    def tuned_tree(self, root):
        """A small tree from a port under the tuned hook-up"""
        return self.hookup == "tuned" and self.small_port_tree(root)

    def write_tune(self, path, roots):
        """Buffers and registers of the trees that the tuning step sizes: 'B buffer' for each copy,
        'N register clock' for each new register and 'C register clock' for each closed one"""
        db = self.db
        lines = []
        for root in sorted(roots):
            clock = self.clock_port(root)
            for net in sorted(self.tree(root)):
                driver = db.driver(net)
                if driver is not None and driver[0] in self.copy_of:
                    lines.append(f"B {driver[0]}")
                for inst, _ in sorted(db.loads(net)):
                    if db.kind(inst) == "flop":
                        lines.append(f"{'N' if db.insts[inst].get('new') else 'C'} {inst} {clock}")
        with open(path, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
        report(f"clock: {sum(1 for l in lines if l[0] == 'B')} buffers and {sum(1 for l in lines if l[0] != 'B')} "
               f"registers on {len(roots)} trees for the tuning step")

    def clone_branch(self, leaf, point, spaced, tuned=None):
        """Copies of the buffers above a leaf net, from the lowest input net with room"""
        db = self.db

        def tree_buffer(driver):
            return driver is not None and driver[0] != "port" and db.insts[driver[0]]["master"].startswith("sg13g2_buf_")

        # Climb to an input net with room, driven by a tree buffer or a port. A clock gate's
        # own net is never taken: its weak output slowed a whole gated tree by 0.44 ns.
        chain = []
        net = leaf
        best = None
        while True:
            driver = db.driver(net)
            if not tree_buffer(driver):
                break
            source = db.insts[driver[0]]["pins"]["A"]
            upper = db.driver(source)
            if upper is None or not (upper[0] == "port" or tree_buffer(upper)):
                break
            chain.append(driver[0])
            attach = min(db.net_points(source), key=lambda p: abs(p[0] - point[0]) + abs(p[1] - point[1]))
            if tuned and upper[0] == "port":
                attach = tuned
            span = abs(attach[0] - point[0]) + abs(attach[1] - point[1])
            if db.fanout(source) < self.limit:
                best = (len(chain), source, attach, span)
                if not spaced or tuned or span <= self.spacing * len(chain):
                    break
            net = source
        if best is None:
            return None
        levels, source, attach, span = best
        chain = chain[:levels]

        # Place the first copy beside the input net and the leaf's copy beside the register,
        # the others evenly between. A single copy that lies far from the register sits at the
        # input net, as the tree's strongest buffer, and drives the wire itself. A copy above
        # the leaf drives one buffer where its original drives up to eight, so it is sized by
        # the wire to the next copy, to keep about the original's delay: the weakest tree
        # buffer within the trunk's buffer distance, the middle one within four times that,
        # and the strongest beyond. (A 560 um wire on the middle one put the ring's new
        # registers 0.06 ns after the latest closed one at the slow corner.)
        far = span > self.reach * levels
        sizes = self.settings["CTS_BUFFERS"].split()
        for level, buffer in enumerate(reversed(chain), start=1):
            share = (level - 1) / (levels - 1) if levels > 1 else (0.0 if far and not tuned else 1.0)
            x = attach[0] + round((point[0] - attach[0]) * share)
            y = attach[1] + round((point[1] - attach[1]) * share)
            if tuned:
                master = db.insts[buffer]["master"]
            elif level < levels:
                segment = span / (levels - 1)
                master = sizes[0] if segment <= self.spacing else sizes[1] if segment <= 4 * self.spacing else sizes[-1]
            elif levels == 1 and far:
                master = sizes[-1]
            else:
                master = db.insts[buffer]["master"]
            clone = db.add_inst(self.new_name("eco_clkbuf"), master, x, y)
            output = db.add_net(self.new_name("eco_clknet"), "CLOCK")
            db.connect(clone, "A", source)
            db.connect(clone, "X", output)
            self.copy_of[clone] = self.copy_of.get(buffer, buffer)
            source = output
        return source, levels

    def hook_clock_model(self, inst, pin, root):
        db = self.db
        depth = self.tree(root)
        leaves = [net for net in depth if any(db.kind(i) == "flop" for i, _ in db.loads(net))]
        point = db.center(inst)
        low, high = self.closed_range(root)

        def distance(net):
            points = [db.center(i) for i, _ in db.loads(net) if db.kind(i) == "flop" and i != inst]
            if not points:
                points = db.net_points(net)
            return min(abs(p[0] - point[0]) + abs(p[1] - point[1]) for p in points)

        # Join the nearest leaf with room within the trunk's buffer distance, where the
        # register's estimated arrival stays inside the closed range of its clock
        for gap, net in sorted((distance(net), net) for net in leaves if db.fanout(net) < self.limit):
            if gap > self.spacing:
                break
            found = self.join_estimate(net, inst, pin)
            if found is None or not low <= found[0] <= high - JOIN_GUARD:
                continue
            estimate, shifts = found
            db.connect(inst, pin, net)
            for key, shift in shifts.items():
                if key in self.arrival:
                    self.arrival[key] += shift
            self.arrival[inst, pin] = estimate
            self.clocked.append((inst, pin, gap, 0))
            return 0

        # Otherwise copy a near leaf whose registers lie inside the range, nearest first
        ranked = []
        for net in leaves:
            if db.driver(net)[0] in self.copy_of:
                continue
            arrival = self.leaf_arrival(net)
            inside = arrival is not None and low <= arrival <= high
            ranked.append((distance(net), net, inside))
        nearest = min(gap for gap, _, _ in ranked)
        ranked = sorted((not inside, gap, net) for gap, net, inside in ranked if gap <= nearest + 2 * self.spacing)
        for _, gap, leaf in ranked:
            clone = self.clone_branch_model(leaf, point)
            if clone is not None:
                net, added = clone
                db.connect(inst, pin, net)
                self.clocked.append((inst, pin, gap, added))
                if added:
                    report(f"{added} tree buffers copied from {plain(db.driver(leaf)[0])} for {plain(inst)}, "
                           f"its leaf {gap / db.dbu:.0f} um away")
                return added
        fail(f"no leaf of the clock tree of {plain(root)} can be copied beside {plain(inst)}")

    def clone_branch_model(self, leaf, point):
        """A copy of a leaf's buffer beside a register, on the lowest net above with room"""
        db = self.db

        # A copy of this leaf's buffer that the change made already, with room, serves
        driver = db.driver(leaf)
        if not self.tree_buffer(driver):
            return None
        for copy, original in self.copy_of.items():
            output = db.insts[copy]["pins"]["X"]
            if original == driver[0] and self.leaf_copy.get(copy) and db.fanout(output) < self.limit:
                center = db.center(copy)
                if abs(center[0] - point[0]) + abs(center[1] - point[1]) <= self.spacing:
                    return output, 0

        # Climb to the lowest input net with room that a tree buffer or a port drives, or
        # to a copy of its buffer that the change made already. A clock gate's own net is
        # never taken: its weak output slowed a whole gated tree by 0.44 ns.
        chain = []
        net = leaf
        source = None
        while True:
            driver = db.driver(net)
            if not self.tree_buffer(driver):
                return None
            chain.append(driver[0])
            above = db.insts[driver[0]]["pins"]["A"]
            upper = db.driver(above)
            if upper is None or not (upper[0] == "port" or self.tree_buffer(upper)):
                return None
            if db.fanout(above) < self.limit:
                source = above
                break
            if upper[0] != "port":
                copies = [c for c, o in self.copy_of.items() if o == upper[0]
                          and db.fanout(db.insts[c]["pins"]["X"]) < self.limit]
                if copies:
                    source = db.insts[min(copies, key=lambda c: abs(db.center(c)[0] - point[0]) +
                                          abs(db.center(c)[1] - point[1]))]["pins"]["X"]
                    break
            net = above

        # Each copy above the leaf sits beside its original, so that the net it hangs on keeps
        # its wire; the leaf's copy sits beside the register. Sizes are set once every
        # register is clocked (size_copies).
        for level, buffer in enumerate(reversed(chain)):
            leaf_level = level == len(chain) - 1
            x, y = point if leaf_level else db.center(buffer)
            driver = db.driver(source)
            if not leaf_level and driver is not None and driver[0] == "port":
                # On a port's net a copy sits at the port: beside the original, at the far end
                # of the port's wire, one buffer input slowed the ring's whole tree by 0.019 ns
                x, y = db.ports[driver[1]]["x"], db.ports[driver[1]]["y"]
            clone = db.add_inst(self.new_name("eco_clkbuf"), db.insts[buffer]["master"], x, y)
            output = db.add_net(self.new_name("eco_clknet"), "CLOCK")
            db.connect(clone, "A", source)
            db.connect(clone, "X", output)
            self.copy_of[clone] = buffer
            self.leaf_copy[clone] = leaf_level
            source = output
        return source, len(chain)

    def copy_stage(self, copy, start=None, slew=None):
        """Estimated arrival at each load of a copy, and the slew there"""
        db = self.db
        original = self.copy_of[copy]
        if start is None:
            above = db.insts[copy]["pins"]["A"]
            driver = db.driver(above)
            if driver is not None and driver[0] == "port":
                start, slew = 0.0, self.port_slew
            elif above == db.insts[original]["pins"]["A"]:
                start, slew = self.arrival[original, "A"], self.input_slew(original)
            else:
                upper = db.driver(above)[0]
                starts, slew = self.copy_stage(upper)
                start = starts[copy, "A"]
        delays, out_slew = self.stage(db.insts[copy]["master"], slew, db.insts[copy]["pins"]["X"], db.center(copy))
        error = self.calibration(original) or 0.0
        return {key: start + delay + error for key, delay in delays.items()}, out_slew

    def size_copies(self):
        """Place each leaf copy among its registers, and choose the number of leaf copies below
        each copy and every copy's size, to bring the registers into the closed range"""
        db = self.db
        if not self.copy_of:
            return
        sizes = [m for m in self.settings["CTS_BUFFERS"].split() if m in self.tables]
        tops = sorted(c for c in self.copy_of if db.driver(db.insts[c]["pins"]["A"])[0] not in self.copy_of)
        for top in tops:
            window = self.closed_range(db.insts[top]["pins"]["A"])
            parents = defaultdict(list)
            for copy in [top] + self.copies_below(top):
                driver = db.driver(db.insts[copy]["pins"]["A"])
                if self.leaf_copy[copy] and driver[0] in self.copy_of:
                    parents[driver[0]].append(copy)
            if not parents:
                self.center_copy(top)
                self.search_sizes(top, window, sizes)
            # A copy that drives a few leaf copies runs ahead of the closed buffer that drives
            # eight, and the sizes step by tens of picoseconds: try each count of leaf copies,
            # the registers shared evenly among them in order of place
            for parent, siblings in sorted(parents.items()):
                # Only a branch from a port, whose copy drives the wire from the port to the
                # registers, gets the search: elsewhere the copies keep their registers
                if db.driver(db.insts[parent]["pins"]["A"])[0] != "port":
                    continue
                registers = sorted(((db.center(i), i, p) for c in siblings
                                    for i, p in db.loads(db.insts[c]["pins"]["X"]) if db.kind(i) == "flop"),
                                   key=lambda t: (t[0], t[1]))
                room = self.limit - (db.fanout(db.insts[parent]["pins"]["X"]) - len(siblings))
                best = None
                for count in range(-(-len(registers) // self.limit), min(room, len(registers)) + 1):
                    siblings = self.set_siblings(parent, siblings, count, registers)
                    value, combination = self.search_sizes(top, window, sizes)
                    if best is None or value < best[0] - 1e-12:
                        best = (value, count, combination)
                siblings = self.set_siblings(parent, siblings, best[1], registers)
                members = [c for c in [top] + self.copies_below(top) if not self.leaf_copy[c]]
                for copy, master in zip(members, best[2]):
                    db.insts[copy]["master"] = master
            below = self.registers_below(top)
            for copy, inst, pin in below:
                self.arrival[inst, pin] = self.copy_stage(copy)[0][inst, pin]
            members = [top] + self.copies_below(top)
            arrivals = [self.arrival[inst, pin] for _, inst, pin in below]
            report(f"clock: copies {' '.join(plain(c) + ' ' + db.insts[c]['master'][len('sg13g2_'):] for c in members)} "
                   f"for {len(below)} registers at {min(arrivals):.3f} to {max(arrivals):.3f} ns, "
                   f"range {window[0]:.3f} to {window[1]:.3f} ns")

    def copies_below(self, top):
        db = self.db
        found = []
        for inst, _ in db.loads(db.insts[top]["pins"]["X"]):
            if inst in self.copy_of:
                found += [inst] + self.copies_below(inst)
        return sorted(found)

    def registers_below(self, copy):
        db = self.db
        found = []
        for inst, pin in sorted(db.loads(db.insts[copy]["pins"]["X"])):
            if inst in self.copy_of:
                found += self.registers_below(inst)
            elif db.kind(inst) == "flop":
                found.append((copy, inst, pin))
        return found

    def center_copy(self, copy):
        db = self.db
        points = [db.center(i) for i, _ in sorted(db.loads(db.insts[copy]["pins"]["X"]))]
        if points and self.leaf_copy[copy]:
            master = db.masters[db.insts[copy]["master"]]
            db.insts[copy]["x"] = sum(p[0] for p in points) // len(points) - master["w"] // 2
            db.insts[copy]["y"] = sum(p[1] for p in points) // len(points) - master["h"] // 2

    def set_siblings(self, parent, siblings, count, registers):
        """Make count leaf copies below a copy, and share its registers among them in order"""
        db = self.db
        siblings = list(siblings)
        while len(siblings) < count:
            first = siblings[0]
            clone = db.add_inst(self.new_name("eco_clkbuf"), db.insts[first]["master"], db.insts[first]["x"],
                                db.insts[first]["y"])
            output = db.add_net(self.new_name("eco_clknet"), "CLOCK")
            db.connect(clone, "A", db.insts[parent]["pins"]["X"])
            db.connect(clone, "X", output)
            self.copy_of[clone] = self.copy_of[first]
            self.leaf_copy[clone] = True
            siblings.append(clone)
        while len(siblings) > count:
            victim = siblings.pop()
            for inst, pin in sorted(db.loads(db.insts[victim]["pins"]["X"])):
                db.connect(inst, pin, db.insts[siblings[0]]["pins"]["X"])
            db.discard_new(victim)
            del self.copy_of[victim]
            del self.leaf_copy[victim]
        first = 0
        for index, copy in enumerate(siblings):
            share = len(registers) // count + (1 if index < len(registers) % count else 0)
            for _, inst, pin in registers[first:first + share]:
                db.connect(inst, pin, db.insts[copy]["pins"]["X"])
            first += share
        for copy in siblings:
            self.center_copy(copy)
        return siblings

    def search_sizes(self, top, window, sizes):
        """Sizes of a copy and the copies below it with the least cost: every combination where
        they are few, since one size at a time stalls (a slower copy above only pays with faster
        ones below), then three rounds of one size at a time"""
        db = self.db
        members = [c for c in [top] + self.copies_below(top) if not self.leaf_copy[c]]

        def cost():
            total = 0.0
            for copy, inst, pin in self.registers_below(top):
                arrival = self.copy_stage(copy)[0][inst, pin]
                target = min(max(self.leaf_arrival_of(copy), window[0]), window[1])
                outside = max(window[0] - arrival, arrival - window[1], 0.0)
                total += 1000.0 * outside ** 2 + (arrival - target) ** 2
            return total

        best = (cost(), tuple(db.insts[c]["master"] for c in members))
        if members and len(sizes) ** len(members) <= 729:
            for combination in itertools.product(sizes, repeat=len(members)):
                for copy, master in zip(members, combination):
                    db.insts[copy]["master"] = master
                value = cost()
                if best is None or value < best[0] - 1e-12:
                    best = (value, combination)
            for copy, master in zip(members, best[1]):
                db.insts[copy]["master"] = master
        for _ in range(3):
            for copy in reversed(members):
                for master in sizes:
                    previous = db.insts[copy]["master"]
                    db.insts[copy]["master"] = master
                    value = cost()
                    if best is None or value < best[0] - 1e-12:
                        best = (value, tuple(db.insts[c]["master"] for c in members))
                    else:
                        db.insts[copy]["master"] = previous
        return best

    def is_below(self, copy, top):
        db = self.db
        net = db.insts[copy]["pins"]["A"]
        for _ in range(100):
            driver = db.driver(net)
            if driver is None or driver[0] == "port" or driver[0] not in self.copy_of:
                return False
            if driver[0] == top:
                return True
            net = db.insts[driver[0]]["pins"]["A"]
        return False

    def leaf_arrival_of(self, copy):
        """Mean closed arrival at the registers of the leaf that a copy copies"""
        original = self.copy_of[copy]
        arrival = self.leaf_arrival(self.db.insts[original]["pins"]["X"])
        return arrival if arrival is not None else 0.0

    def closed_ranges(self):
        """Range of the closed registers' arrivals of each clock"""
        db = self.db
        for (inst, pin), arrival in self.arrival.items():
            if inst in db.insts and db.kind(inst) == "flop" and pin == "CLK":
                port = self.clock_port(db.insts[inst]["pins"]["CLK"])
                if port is not None:
                    low, high = self.ranges.get(port, (arrival, arrival))
                    self.ranges[port] = (min(low, arrival), max(high, arrival))
        for port, (low, high) in sorted(self.ranges.items()):
            report(f"clock: closed registers of {port} at {low:.3f} to {high:.3f} ns at the slow corner")

    def report_clocks(self):
        """Leaf buffer and distance of every register that the change clocked"""
        db = self.db
        farthest = 0
        for inst, pin, gap, added in self.clocked:
            net = db.insts[inst]["pins"][pin]
            leaf = db.driver(net)[0]
            a, b = db.center(inst), db.center(leaf)
            span = abs(a[0] - b[0]) + abs(a[1] - b[1])
            farthest = max(farthest, span)
            if self.hookup != "model":
                how = f"cloned with {added} buffers from a leaf" if added else "joins the leaf"
                report(f"clock: {plain(inst)} leaf {plain(leaf)} {span / db.dbu:.0f} um away, "
                       f"{how} whose nearest flop is {gap / db.dbu:.0f} um away")
                continue
            if leaf in self.copy_of:
                how = f"a copy of {plain(self.copy_of[leaf])} ({db.insts[leaf]['master']})"
            else:
                how = "a closed leaf"
            estimate = self.arrival.get((inst, pin))
            latency = f", estimated latency {estimate:.3f} ns at the slow corner" if estimate is not None else ""
            report(f"clock: {plain(inst)} leaf {plain(leaf)} {span / db.dbu:.0f} um away, {how}, "
                   f"nearest closed leaf register {gap / db.dbu:.0f} um away{latency}")
        if self.clocked:
            report(f"clock: {len(self.clocked)} registers clocked, at most {farthest / db.dbu:.0f} um from their leaf "
                   f"before legalization")

    def clock_port(self, net):
        db = self.db
        for _ in range(100):
            driver = db.driver(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            inst = driver[0]
            pins = db.insts[inst]["pins"]
            net = pins.get("A") if db.kind(inst) == "buffer" else pins.get("CLK")
            if net is None:
                return None
        return None

    # Scan chains
    def chains(self):
        db = self.db
        following = defaultdict(list)
        for inst, record in db.insts.items():
            lockup = kind(record["master"]) == "latch" and plain(inst).startswith("scan_lockup_")
            pin = "SCD" if "SCD" in record["pins"] else ("D" if lockup else None)
            if pin is None:
                continue
            source = self.source(record["pins"][pin])
            driver = db.driver(source)
            if driver is None:
                continue
            key = ("port", driver[1]) if driver[0] == "port" else driver[0]
            following[key].append(inst)
        chains = []
        for index in range(5):
            members = []
            current = ("port", f"scan_in[{index}]")
            while True:
                after = following.get(current, [])
                if len(after) != 1:
                    fail(f"scan chain {index} forks or ends after {len(members)} flops at {current}")
                current = after[0]
                members.append(current)
                if db.kind(current) == "latch":
                    break
                if len(members) > len(db.insts):
                    fail(f"scan chain {index} loops")
            chains.append(members)
        return chains

    def stitch(self, units, chains):
        db = self.db
        domain_of = [self.clock_port(db.insts[members[0]]["pins"]["CLK"]) for members in chains]
        unit_domain = [self.clock_port(db.insts[unit[0]]["pins"]["CLK"]) for unit in units]

        # Share each clock's new flops so that its chains end within one flop of each other
        room = {}
        for domain in set(domain_of):
            indices = sorted((i for i, d in enumerate(domain_of) if d == domain), key=lambda i: -len(chains[i]))
            added = sum(len(unit) for unit, d in zip(units, unit_domain) if d == domain)
            total = sum(len(chains[i]) - 1 for i in indices) + added
            for rank, index in enumerate(indices):
                target = total // len(indices) + (1 if rank < total % len(indices) else 0)
                room[index] = max(0, target - (len(chains[index]) - 1))

        def places(unit, index):
            """Cheapest link of a chain to open for a unit, by added wire"""
            first = db.center(unit[0])
            last = db.center(unit[-1])
            best = None
            previous = ("port", f"scan_in[{index}]")
            for position, member in enumerate(chains[index]):
                if isinstance(previous, tuple) or not FIRST_STAGE.search(plain(previous)):
                    a = db.pin_point(previous) if isinstance(previous, tuple) else db.center(previous)
                    b = db.center(member)
                    cost = (abs(a[0] - first[0]) + abs(a[1] - first[1]) + abs(last[0] - b[0]) + abs(last[1] - b[1])
                            - abs(a[0] - b[0]) - abs(a[1] - b[1]))
                    if best is None or cost < best[0]:
                        best = (cost, position)
                previous = member
            return best

        # Place first the units that lose most by missing their cheapest chain
        costs = []
        for number, (unit, domain) in enumerate(zip(units, unit_domain)):
            options = sorted((places(unit, i)[0], i) for i, d in enumerate(domain_of) if d == domain)
            if not options:
                fail(f"no scan chain on {domain} for {unit[0]}")
            regret = options[1][0] - options[0][0] if len(options) > 1 else 0
            costs.append((-regret, number, [i for _, i in options]))
        lengths = []
        for _, number, order in sorted(costs):
            unit = units[number]
            fitting = [i for i in order if room[i] >= len(unit)]
            index = fitting[0] if fitting else max(order, key=lambda i: room[i])
            if not fitting:
                report(f"scan: no chain on {unit_domain[number]} has room for {len(unit)} more flops")
            room[index] -= len(unit)
            _, position = places(unit, index)
            member = chains[index][position]
            pin = "SCD" if "SCD" in db.insts[member]["pins"] else "D"
            db.connect(unit[0], "SCD", db.insts[member]["pins"][pin])
            for before, after in zip(unit, unit[1:]):
                db.connect(after, "SCD", db.insts[before]["pins"]["Q"])
            db.connect(member, pin, db.insts[unit[-1]]["pins"]["Q"])
            chains[index][position:position] = list(unit)
            lengths.append((unit, index))
        return lengths

    def bypass(self, inst, chains):
        """Take a removed register out of its chain"""
        db = self.db
        for members in chains:
            if inst in members:
                position = members.index(inst)
                after = members[position + 1]
                pin = "SCD" if "SCD" in db.insts[after]["pins"] else "D"
                db.connect(after, pin, db.insts[inst]["pins"]["SCD"])
                members.remove(inst)

    # Removal of gates that drive nothing
    def idle(self):
        """Cells that drove nothing before the change, such as the clock tree's dummy loads"""
        db = self.db
        self.unloaded = set()
        for inst, record in db.insts.items():
            if db.kind(inst) in ("logic", "buffer", "tie"):
                outputs = [net for pin, net in record["pins"].items() if db.direction(inst, pin) == "OUTPUT"]
                if not any(db.loads(net) or db.nets[net]["ports"] for net in outputs):
                    self.unloaded.add(inst)
        return len(self.unloaded)

    def sweep(self):
        db = self.db
        queue = deque(db.insts)
        removed = 0
        while queue:
            inst = queue.popleft()
            if inst not in db.insts or inst in self.unloaded or db.kind(inst) not in ("logic", "buffer", "tie"):
                continue
            outputs = [net for pin, net in db.insts[inst]["pins"].items() if db.direction(inst, pin) == "OUTPUT"]
            if any(db.loads(net) or any(db.ports[p]["dir"] != "INPUT" for p in db.nets[net]["ports"]) for net in outputs):
                continue
            inputs = [net for pin, net in db.insts[inst]["pins"].items() if db.direction(inst, pin) != "OUTPUT"]
            for net in outputs:
                for antenna, _ in list(db.nets[net]["pins"]):
                    if antenna != inst and db.kind(antenna) == "antenna":
                        db.remove_inst(antenna)
            db.remove_inst(inst)
            removed += 1
            for net in outputs:
                if not db.nets[net]["pins"] and not db.nets[net]["ports"]:
                    db.remove_net(net)
            for net in inputs:
                driver = db.driver(net)
                if driver and driver[0] != "port":
                    queue.append(driver[0])
                if db.fanout(net) == 0 and driver is None:
                    for antenna, _ in list(db.nets[net]["pins"]):
                        db.remove_inst(antenna)
                    db.remove_net(net)
        return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--latency")
    parser.add_argument("--hookup", choices=("nearest", "gated", "tuned", "model"), default="nearest")
    parser.add_argument("--top", default="tpg_slice")
    parser.add_argument("--tune", help="where to list the copied buffers and the registers of the small trees "
                        "from a port, for the tuning step")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    settings = {name: os.environ[name] for name in ("TIE_HI", "TIE_LO", "CTS_CLUSTER_SIZE", "CTS_CLUSTER_DIAMETER",
                                                    "CTS_BUF_DISTANCE",
                                                    "CTS_BUFFERS", "SCAN_FLOP_CELL", "FLOP_CELL", "DONT_USE",
                                                    "CHANNEL_BUFFER", "ECO_REPEATER")}

    # Read both netlists and the register list
    db = Database(args.database)
    patched = Patched(args.patched, args.top, settings["TIE_HI"].split()[0])
    report(f"database: {len(db.insts)} cells, {len(db.nets)} nets; patched netlist: {len(patched.cells)} cells")
    with open(args.registers) as handle:
        patterns = [line.split("#")[0].strip() for line in handle]
    patterns = [p for p in patterns if p]
    if not patterns:
        fail(f"{args.registers} names no register")
    flops = {c for c in patched.cells if patched.kind(c) == "flop"}
    q_nets = {c: patched.names.get(patched.pin_bit(c, "Q"), "") for c in flops}
    listed = match_registers(patterns, flops, q_nets)

    # Compare the registers of both netlists
    db_flops = {plain(i) for i in db.insts if db.kind(i) == "flop"}
    added = sorted(c for c in flops if plain(c) not in db_flops)
    unlisted = [c for c in added if c not in listed]
    if unlisted:
        fail(f"{len(unlisted)} new registers are not in the register list: {' '.join(unlisted[:10])}")
    gone = sorted(i for i in db.insts if db.kind(i) == "flop" and plain(i) not in patched.cells)
    report(f"{len(listed)} registers listed: {len(added)} new, {len(listed) - len(added)} changed; "
           f"{len(gone)} registers of the database left out of the patched netlist")

    if args.hookup in ("gated", "tuned", "model"):
        if not args.latency:
            fail(f"the {args.hookup} hook-up needs --latency")
        change = Change(db, patched, settings, liberty_functions(args.liberty), args.hookup,
                        liberty_timing(args.liberty), read_latency(args.latency))
        change.closed_ranges()
    else:
        change = Change(db, patched, settings, liberty_functions(args.liberty), args.hookup)
    report(f"{change.idle()} cells of the database drive nothing and are kept")
    change.seed()
    chains = change.chains()
    before = [len(members) - 1 for members in chains]

    # Create the new registers, then copy every listed register's cones
    for cell in sorted(listed):
        if cell not in change.shared:
            change.current = cell
            change.create(cell)
    change.confirm(listed)
    changed = 0
    for cell in sorted(listed):
        if cell in change.shared:
            change.current = cell
            changed += change.change_register(cell)
    report(f"{len(db.added)} cells copied from the patched netlist, {changed} inputs of changed registers rewired, "
           f"{change.rewired} of them by one gate on their old net")
    groups = defaultdict(lambda: [0, 0])
    for cell, size in change.cone_sizes.items():
        group = re.sub(r"\[\d+\]", "[*]", re.sub(r"_reg$", "", cell))
        groups[group][0] += 1
        groups[group][1] += size
    report("cells by register: " + ", ".join(f"{g} ({n}) {s}" for g, (n, s) in sorted(groups.items())))

    # Place, then connect to the nearest copies and ties
    change.place()
    ties = change.connect_requests()
    change.repeat_pinned()
    report(f"{ties} tie cells for constant inputs")

    # Clock every new sequential cell, and every changed one whose clock moved
    leaf_buffers = 0
    for cell, inst in sorted(change.new_cells.items()):
        role = patched.kind(cell)
        if role in SEQUENTIAL:
            pin, root = change.clock_root(cell)
            leaf_buffers += change.hook_clock(inst, pin, root)
    for cell in sorted(listed):
        if cell in change.shared:
            inst = change.shared[cell]
            pin, root = change.clock_root(cell)
            if db.insts[inst]["pins"].get(pin) not in change.tree(root):
                leaf_buffers += change.hook_clock(inst, pin, root)
    if args.hookup == "model":
        change.size_copies()
        leaf_buffers = len(change.copy_of)
    change.center_tuned_leaves()
    report(f"{leaf_buffers} buffers added to the clock trees")
    change.report_clocks()
    if args.tune:
        roots = set()
        for cell in change.new_cells:
            if patched.kind(cell) in SEQUENTIAL:
                _, root = change.clock_root(cell)
                if change.small_port_tree(root):
                    roots.add(root)
        change.write_tune(args.tune, roots)

    # Enable and stitch the new scan flops, each synchronizer's stages together
    scan_enable = db.ports["scan_en"]["net"]
    new_flops = [change.new_cells[c] for c in sorted(change.new_cells) if patched.kind(c) == "flop"]
    for inst in new_flops:
        db.connect(inst, "SCE", change.nearest_copy(scan_enable, db.center(inst)))
    units = []
    by_inst = {inst: cell for cell, inst in change.new_cells.items()}
    for inst in new_flops:
        if FIRST_STAGE.search(by_inst[inst]):
            loads = patched.loads[patched.pin_bit(by_inst[inst], "Q")]
            partner = [c for c, p, _ in loads if p == "D" and patched.kind(c) == "flop"]
            if len(partner) != 1 or partner[0] not in change.new_cells:
                fail(f"{by_inst[inst]} is a first stage without a new second stage")
            units.append([inst, change.new_cells[partner[0]]])
    paired = {inst for unit in units for inst in unit}
    units += [[inst] for inst in new_flops if inst not in paired]
    for inst in gone:
        change.bypass(inst, chains)
    placed = change.stitch(units, chains)
    for unit, index in placed:
        report(f"scan: {' '.join(plain(u) for u in unit)} joins chain {index}")
    for index, members in enumerate(chains):
        report(f"scan chain {index}: {before[index]} flops before, {len(members) - 1} after")

    # Remove the registers that the patch dropped and every gate left driving nothing
    for inst in gone:
        db.remove_inst(inst)
    swept = change.sweep()
    undriven = [net for net, record in db.nets.items() if db.fanout(net) > 0 and db.driver(net) is None]
    if undriven:
        fail(f"{len(undriven)} nets have loads and no driver after the change: {' '.join(undriven[:10])}")
    added_kinds = defaultdict(int)
    for inst in db.added:
        added_kinds[kind(db.insts[inst]["master"])] += 1
    removed_kinds = defaultdict(int)
    for _, master in db.removed:
        removed_kinds[kind(master)] += 1
    report(f"{change.branches} branch buffers on existing nets for far or full loads")
    report(f"added {len(db.added)} cells ({', '.join(f'{v} {k}' for k, v in sorted(added_kinds.items()))})")
    report(f"removed {len(db.removed)} cells ({', '.join(f'{v} {k}' for k, v in sorted(removed_kinds.items()))}), "
           f"{swept} of them driving nothing")
    db.write(args.edits)
    report(f"wrote {len(db.edits)} edits to {args.edits}")


if __name__ == "__main__":
    main()
