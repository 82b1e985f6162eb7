#!/usr/bin/env python3
"""Equivalence of an ECO's netlist with the patched netlist"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_change import SEQUENTIAL, Patched, liberty_functions, pin_name, plain, topological  # noqa: E402

LOCKUP = re.compile(r"^scan_lockup_\d+$")
SCAN_PORTS = re.compile(r"^scan_(in|out)(\[\d+\])?$")


def fail(message):
    print(f"eco_proof: FAIL {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"eco_proof: {message}", flush=True)


class Side:
    """One netlist cut at its registers, latches, clock gates and macros"""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.sequential = {plain(c): c for c in netlist.cells if netlist.kind(c) in SEQUENTIAL}
        self.logic = [c for c in netlist.cells if netlist.kind(c) in ("logic", "buffer", "tie")]
        for cell in self.logic:
            if netlist.cells[cell]["type"] not in functions:
                fail(f"no Liberty function for {netlist.cells[cell]['type']} ({cell})")
        self.cuts = {}
        self.constants = {}

    def order(self):
        netlist = self.netlist
        users = defaultdict(list)
        waiting = {}
        for cell in self.logic:
            record = netlist.cells[cell]
            waiting[cell] = 0
            for pin, bits in record["pins"].items():
                if record["dirs"][pin] == "output":
                    continue
                for bit in bits:
                    driver = netlist.driver.get(bit) if not isinstance(bit, str) else None
                    if driver and driver[0] != "port" and netlist.kind(driver[0]) in ("logic", "buffer", "tie"):
                        users[driver[0]].append(cell)
                        waiting[cell] += 1
        return topological(self.logic, users, waiting)

    def write(self, path, module, cut_keys, points):
        netlist = self.netlist
        index = {key: number for number, key in enumerate(cut_keys)}
        driven = set()
        for cell in self.logic:
            record = netlist.cells[cell]
            for pin, bits in record["pins"].items():
                if record["dirs"][pin] == "output" and not isinstance(bits[0], str):
                    driven.add(bits[0])

        def name(bit):
            if bit == "1":
                return "1'b1"
            if isinstance(bit, str):
                return "1'b0"
            if bit in self.cuts:
                return f"c{index[self.cuts[bit]]}"
            if bit in self.constants:
                return "1'b1" if self.constants[bit] else "1'b0"
            if bit not in driven:
                return "1'b0"
            return f"{module}_{bit}"

        lines = []
        wires = set()
        for cell in self.order():
            record = netlist.cells[cell]
            pins = {pin: name(bits[0]) for pin, bits in record["pins"].items() if record["dirs"][pin] != "output"}
            for pin, bits in record["pins"].items():
                if record["dirs"][pin] == "output" and not isinstance(bits[0], str):
                    target = name(bits[0])
                    if target in wires:
                        fail(f"{module} drives {target} twice")
                    wires.add(target)
                    expression = self.functions[record["type"]][pin].verilog(lambda p: pins.get(p, "1'b0"))
                    lines.append(f"  assign {target} = {expression};")
        outputs = []
        for number, (key, bit) in enumerate(points):
            source = name(bit) if bit is not None else "1'b0"
            outputs.append(f"  assign o{number} = {source};")
        ports = [f"input c{i}" for i in range(len(cut_keys))] + [f"output o{i}" for i in range(len(points))]
        with open(path, "w") as handle:
            handle.write(f"module {module} (\n  " + ",\n  ".join(ports) + "\n);\n")
            for wire in sorted(wires):
                handle.write(f"  wire {wire};\n")
            handle.write("\n".join(lines + outputs) + "\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="tpg_slice")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    functions = liberty_functions(args.liberty)
    tie_hi = os.environ["TIE_HI"].split()[0]
    gold = Side(Patched(args.gold, args.top, tie_hi), functions)
    gate = Side(Patched(args.gate, args.top, tie_hi), functions)

    # Pair the registers, latches, clock gates and macros by name
    missing = sorted(set(gold.sequential) - set(gate.sequential))
    if missing:
        fail(f"{len(missing)} registers or macros of the patched netlist are missing: {' '.join(missing[:10])}")
    extra = sorted(n for n in set(gate.sequential) - set(gold.sequential) if not LOCKUP.match(n))
    if extra:
        fail(f"{len(extra)} registers or macros are not in the patched netlist: {' '.join(extra[:10])}")
    shared = sorted(gold.sequential)
    report(f"{len(shared)} registers, latches, clock gates and macros in both netlists, "
           f"{len(gate.sequential) - len(shared)} lockup latches in the ECO's netlist alone")

    # Cut both at the same points: input ports, and the outputs of every shared cell
    cut_keys = []
    for term, (direction, bit) in sorted(gold.netlist.ports.items()):
        if direction != "input" or SCAN_PORTS.match(term):
            continue
        if gate.netlist.ports.get(term, ("", None))[0] != "input":
            fail(f"input {term} is missing from the ECO's netlist")
        for side in (gold, gate):
            port_bit = side.netlist.ports[term][1]
            if term == "scan_en":
                side.constants[port_bit] = 0
            else:
                side.cuts[port_bit] = f"port {term}"
        if term != "scan_en":
            cut_keys.append(f"port {term}")
    for name in shared:
        for side in (gold, gate):
            cell = side.sequential[name]
            record = side.netlist.cells[cell]
            for pin, bits in record["pins"].items():
                if record["dirs"][pin] == "output":
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            side.cuts[bit] = f"{name} {pin_name(pin, index, len(bits))}"
        record = gold.netlist.cells[gold.sequential[name]]
        for pin, bits in record["pins"].items():
            if record["dirs"][pin] == "output":
                cut_keys.extend(f"{name} {pin_name(pin, i, len(bits))}" for i in range(len(bits)))
    for name in set(gate.sequential) - set(shared):
        record = gate.netlist.cells[gate.sequential[name]]
        for pin, bits in record["pins"].items():
            if record["dirs"][pin] == "output":
                gate.constants.update({bit: 0 for bit in bits if not isinstance(bit, str)})

    # Compare the output ports and every input of the shared cells, with scan held off
    points = {"gold": [], "gate": []}
    for term, (direction, bit) in sorted(gold.netlist.ports.items()):
        if direction == "output" and not SCAN_PORTS.match(term):
            if term not in gate.netlist.ports:
                fail(f"output {term} is missing from the ECO's netlist")
            points["gold"].append((f"port {term}", bit))
            points["gate"].append((f"port {term}", gate.netlist.ports[term][1]))
    for name in shared:
        golden = gold.netlist.cells[gold.sequential[name]]
        other = gate.netlist.cells[gate.sequential[name]]
        for pin, bits in golden["pins"].items():
            if golden["dirs"][pin] == "output":
                continue
            if pin not in other["pins"]:
                fail(f"{name} has no pin {pin} in the ECO's netlist")
            for index, bit in enumerate(bits):
                key = f"{name} {pin_name(pin, index, len(bits))}"
                points["gold"].append((key, bit))
                points["gate"].append((key, other["pins"][pin][index]))
        if "SCE" in other["pins"] and "SCE" not in golden["pins"]:
            points["gold"].append((f"{name} SCE", "0"))
            points["gate"].append((f"{name} SCE", other["pins"]["SCE"][0]))
    report(f"{len(cut_keys)} cut points, {len(points['gold'])} compare points")

    # Write both cut netlists as AIGs with their inputs and outputs in the same order
    with open(f"{args.work}/points.txt", "w") as handle:
        for number, key in enumerate(cut_keys):
            handle.write(f"c{number} {key}\n")
        for number, (key, _) in enumerate(points["gold"]):
            handle.write(f"o{number} {key}\n")
    maps = {}
    for side, module in ((gold, "gold"), (gate, "gate")):
        side.write(f"{args.work}/{module}.v", module, cut_keys, points[module])
        script = (f"read_verilog {args.work}/{module}.v; hierarchy -top {module}; aigmap; "
                  f"write_aiger -map {args.work}/{module}.map {args.work}/{module}.aig")
        result = subprocess.run(["yosys", "-q", "-l", f"{args.work}/{module}_aig.log", "-p", script],
                                env=dict(os.environ, TMPDIR="/tmp"), capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys stopped on the {module} netlist, see {args.work}/{module}_aig.log")
        with open(f"{args.work}/{module}.map") as handle:
            maps[module] = [line.split()[0] + " " + line.split()[-1] for line in handle]
    if maps["gold"] != maps["gate"]:
        fail("the two AIGs order their inputs or outputs differently")

    # Check them with ABC, which must decide every output
    log = f"{args.work}/cec.log"
    with open(log, "w") as handle:
        subprocess.run(["yosys-abc", "-c", f"cec -T 3600 -C 1000000 {args.work}/gold.aig {args.work}/gate.aig"],
                       stdout=handle, stderr=subprocess.STDOUT, text=True)
    with open(log) as handle:
        text = handle.read()
    if "Networks are equivalent" in text:
        report(f"PASS every output port and every register, latch, clock gate and macro input equals "
               f"the patched netlist's, with scan_en at 0 ({len(points['gold'])} points)")
        return
    failed = re.search(r"Verification failed for at least \d+ outputs?:([ \w]+)", text)
    if failed:
        for name in failed.group(1).split()[:20]:
            print(f"eco_proof: differs at {points['gold'][int(name[2:])][0]}")
        fail(f"the ECO's netlist differs from the patched netlist, see {log}")
    fail(f"ABC did not decide the equivalence, see {log}")


if __name__ == "__main__":
    main()
