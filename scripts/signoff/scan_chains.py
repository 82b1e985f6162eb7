#!/usr/bin/env python3
"""Scan chain lengths from a netlist"""

import argparse
import json
import re
import sys

CHAINS = 5

# Cells that pass a scan bit within the same cycle: input, output, inverting
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate4sd\d_1$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
    (re.compile(r"sg13g2_dllrq_1$"), "D", "Q", False),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
SLICE = "tpg_slice"
ECO_LENGTH = re.compile(r"scan chain (\d+): (\d+) flops before, (\d+) after")


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.loads = {}
        for cell_name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell_name, pin, index))

    def port_bit(self, port, index):
        if port not in self.ports or index >= len(self.ports[port]["bits"]):
            fail(f"{self.name} has no port {port}[{index}]")
        return self.ports[port]["bits"][index]


def pass_cell(cell_type, pin):
    for pattern, input_pin, output_pin, inverting in PASS_CELLS:
        if pattern.match(cell_type) and pin == input_pin:
            return output_pin, inverting
    return None


def next_stage(module, bit, chain, blocks):
    """Find the one scan stage that a net feeds, through buffers and latches"""
    end_bit = module.port_bit("scan_out", chain)
    found = []
    queue = [(bit, False, 0)]
    seen = set()
    while queue:
        bit, inverted, latches = queue.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit == end_bit:
            found.append(("port", None, inverted, latches))
        for cell_name, pin, index in module.loads.get(bit, []):
            cell_type = module.cells[cell_name]["type"]
            if SCAN_FLOP.match(cell_type) and pin == "SCD":
                found.append(("flop", cell_name, inverted, latches))
            elif cell_type in blocks and pin == "scan_in":
                if index != chain:
                    fail(f"{module.name} chain {chain} enters {cell_name} at scan_in[{index}]")
                found.append(("block", cell_name, inverted, latches))
            else:
                step = pass_cell(cell_type, pin)
                if step:
                    output_pin, inverting = step
                    latch = int(cell_type.startswith("sg13g2_dllrq"))
                    for out_bit in module.cells[cell_name]["connections"][output_pin]:
                        queue.append((out_bit, inverted != inverting, latches + latch))
    return found


def trace(module, chain, lengths):
    """Count the flops of one chain, descending into blocks"""
    bit = module.port_bit("scan_in", chain)
    flops = 0
    own = []
    latches = 0
    inverted = False
    blocks = []
    for _ in range(1000000):
        found = next_stage(module, bit, chain, lengths)
        if not found:
            fail(f"{module.name} chain {chain}: dead end after {flops} flops")
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            fail(f"{module.name} chain {chain}: forks after {flops} flops into {names}")
        kind, cell_name, stage_inverted, passed = found[0]
        inverted = inverted != stage_inverted
        latches += passed
        if kind == "port":
            return flops, own, latches, inverted, blocks
        cell = module.cells[cell_name]
        if kind == "flop":
            flops += 1
            own.append(cell_name)
            bit = cell["connections"]["Q"][0]
        else:
            flops += lengths[cell["type"]][chain]
            blocks.append(cell_name)
            bit = cell["connections"]["scan_out"][chain]
    fail(f"{module.name} chain {chain}: loops")


def compare_eco(lengths, log):
    """Compare the slice's traced chains with the lengths that the ECO logged"""
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    logged = {}
    for match in ECO_LENGTH.finditer(text):
        chain, after = int(match[1]), int(match[3])
        if logged.get(chain, after) != after:
            fail(f"{log} gives chain {chain} as {logged[chain]} and {after} flops")
        logged[chain] = after
    if sorted(logged) != list(range(CHAINS)):
        fail(f"{log} gives lengths for chains {sorted(logged)}, not for 0 to {CHAINS - 1}")
    if SLICE not in lengths:
        fail(f"no {SLICE} in the netlist to compare with {log}")
    mismatches = 0
    for chain in range(CHAINS):
        traced = lengths[SLICE][chain]
        if traced == logged[chain]:
            print(f"scan_chains: {SLICE} chain {chain}: {traced} flops, as in the ECO log")
        else:
            mismatches += 1
            print(f"scan_chains: FAIL {SLICE} chain {chain}: {traced} flops, the ECO log gives {logged[chain]}")
    if mismatches:
        fail(f"{mismatches} of {CHAINS} {SLICE} chains differ from {log}")
    print(f"scan_chains: {SLICE} chains agree with {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("members")
    parser.add_argument("--eco-log")
    args = parser.parse_args()

    # Read the netlist
    try:
        with open(args.json) as handle:
            design = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.json}: {error}")
    if args.top not in design:
        fail(f"no module {args.top} in {args.json}")

    # Trace the blocks first, then the top
    lengths = {}
    members = {}
    names = [name for name, body in design.items() if body.get("cells") and name != args.top] + [args.top]
    for name in names:
        module = Module(name, design[name])
        if "scan_in" not in module.ports:
            continue
        lengths[name] = {}
        for chain in range(CHAINS):
            flops, own, latches, inverted, blocks = trace(module, chain, lengths)
            if inverted:
                fail(f"{name} chain {chain} inverts, which the testbench does not expect")
            if flops == 0:
                fail(f"{name} chain {chain} holds no flops")
            lengths[name][chain] = flops
            members[name, chain] = own
            inside = f", then {' '.join(blocks)}" if blocks else ""
            print(f"scan_chains: {name} chain {chain}: {flops} flops ({len(own)} own{inside}), "
                  f"lockup latches {latches}")
    if args.top not in lengths:
        fail(f"{args.top} has no scan_in port")
    if args.eco_log:
        compare_eco(lengths, args.eco_log)

    # Write the lengths for the testbench and the top's own flops in order
    with open(args.output, "w") as handle:
        for chain in range(CHAINS):
            handle.write(f"+length{chain}={lengths[args.top][chain]}\n")
    with open(args.members, "w") as handle:
        for chain in range(CHAINS):
            for index, name in enumerate(members[args.top, chain]):
                handle.write(f"{chain} {index} {name}\n")
    print(f"scan_chains: wrote {args.output} and {args.members}")


if __name__ == "__main__":
    main()
