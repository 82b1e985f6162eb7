#!/usr/bin/env python3
"""Clock tuning of the late change: choose the masters of the copied clock buffers

The tuned hook-up (flow/eco_change.py) lists the copied buffers of each small tree from a
port and the registers on it. flow/eco_tune.tcl times those registers on the routed ECO
database at one corner: as they are, with each buffer given each candidate master in turn,
and with sets of masters to try together. This script reads the three corners' tables.

  choose: predicts each register's latency under every set of masters as the sum of the single
          swaps' changes, and writes the best sets by that prediction, one a line, for timing.
  pick:   takes the set whose timed latencies cost least, and writes it ("buffer master" lines).

Cost of a set, compared in this order: whether any register on the tree, new or closed, lies
farther outside the closed slice's range at any corner than the farthest does as routed (such a
set loses to any that does not: in a trial without this rule, the step took fewer latencies
outside the range but one register 0.081 ns after it, beyond the 0.05 ns that the insertion
delays may move); the count of new registers' latencies (a register at a
corner) outside the closed slice's range of their clock; the sum over all registers on the tree,
new and closed, of the squared distance outside that range; the sum of the squared distances of
the new registers from the middle of the range, so that among sets that lie inside, the one with
most room at both ends wins. The set as routed ("base") is always a candidate, so the step never
makes the cost worse by its own timing.
"""

import argparse
import itertools
import sys

CORNERS = ("slow", "typ", "fast")


def fail(message):
    print(f"eco_tune: {message}", file=sys.stderr)
    sys.exit(1)


def read_list(path):
    buffers, registers = [], {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "B" and len(fields) == 2:
                buffers.append(fields[1])
            elif fields[0] in ("N", "C") and len(fields) == 3:
                registers[fields[1]] = (fields[2], fields[0] == "N")
            else:
                fail(f"unreadable line in {path}: {line.strip()}")
    if not buffers or not registers:
        fail(f"{path} lists no buffer or no register")
    return buffers, registers


def read_table(path, registers):
    ranges, trials, current = {}, {}, None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "R" and len(fields) == 4:
                ranges[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "T":
                current = " ".join(fields[1:])
                trials[current] = {}
            elif fields[0] == "A" and len(fields) == 3 and current is not None:
                trials[current][fields[1]] = float(fields[2])
            else:
                fail(f"unreadable line in {path}: {line.strip()}")
    if "base" not in trials:
        fail(f"{path} has no base timing")
    for trial, arrivals in trials.items():
        missing = [r for r in registers if r not in arrivals]
        if missing:
            fail(f"{path}: trial '{trial}' misses {len(missing)} registers, {missing[0]} first")
    for clock, _ in registers.values():
        if clock not in ranges:
            fail(f"{path} has no closed range of {clock}")
    return ranges, trials


def cost(latency, registers, ranges, limit=None):
    """latency[corner][register] -> (beyond the limit, new latencies outside, squared misses, squared
    offsets, farthest miss); limit is the farthest miss as routed"""
    outside, misses, offsets, worst = 0, 0.0, 0.0, 0.0
    for corner in CORNERS:
        for name, (clock, new) in registers.items():
            low, high = ranges[corner][clock]
            value = latency[corner][name]
            miss = max(0.0, low - value, value - high)
            worst = max(worst, miss)
            misses += miss * miss
            if new:
                outside += 1 if miss > 0 else 0
                offsets += (value - (low + high) / 2) ** 2
    beyond = limit is not None and worst > limit + 1e-6
    return beyond, outside, misses, offsets, worst


def describe(value):
    return (f"{value[1]} new register latencies outside, squared misses {value[2]:.3g}, offsets {value[3]:.3g} ns2, "
            f"farthest {value[4]:.3f} ns{' (beyond the farthest as routed)' if value[0] else ''}")


def key_of(choice, masters):
    """A set of masters as the trial line that eco_tune.tcl reads: changed buffers only"""
    return " ".join(f"{b} {m}" for b, m in sorted(choice.items()) if m != masters[b])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("choose", "pick"))
    parser.add_argument("--list", required=True)
    parser.add_argument("--tables", nargs=3, required=True, help="slow, typical and fast tables")
    parser.add_argument("--masters", required=True, help="buffer master lines as routed")
    parser.add_argument("--candidates", required=True, help="candidate masters, space separated")
    parser.add_argument("--output", required=True)
    parser.add_argument("--keep", type=int, default=6)
    args = parser.parse_args()

    buffers, registers = read_list(args.list)
    masters = {}
    with open(args.masters) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                masters[fields[0]] = fields[1]
    if set(masters) != set(buffers):
        fail(f"{args.masters} does not give the master of every listed buffer")
    ranges, tables = {}, {}
    for corner, path in zip(CORNERS, args.tables):
        ranges[corner], tables[corner] = read_table(path, registers)

    base = {corner: tables[corner]["base"] for corner in CORNERS}
    base_cost = cost(base, registers, ranges)
    limit = base_cost[4]
    print(f"eco_tune: as routed, {describe(base_cost)}")

    if args.step == "choose":
        candidates = args.candidates.split()
        options = {b: sorted(set(candidates) | {masters[b]}, key=lambda m: (m != masters[b], m)) for b in buffers}
        delta = {}
        for corner in CORNERS:
            for b in buffers:
                for m in options[b]:
                    if m == masters[b]:
                        continue
                    trial = tables[corner].get(f"{b} {m}")
                    if trial is None:
                        fail(f"the {corner} table has no single swap '{b} {m}'")
                    delta[corner, b, m] = {r: trial[r] - base[corner][r] for r in registers}
        count = 1
        for b in buffers:
            count *= len(options[b])
        if count > 500000:
            fail(f"{count} sets of masters are too many to search")
        scored = []
        for combination in itertools.product(*(options[b] for b in buffers)):
            choice = dict(zip(buffers, combination))
            latency = {}
            for corner in CORNERS:
                values = dict(base[corner])
                for b, m in choice.items():
                    if m != masters[b]:
                        for r, d in delta[corner, b, m].items():
                            values[r] += d
                latency[corner] = values
            scored.append((cost(latency, registers, ranges, limit), key_of(choice, masters)))
        scored.sort()
        with open(args.output, "w") as handle:
            written = 0
            for value, key in scored:
                if key and written < args.keep:
                    handle.write(key + "\n")
                    print(f"eco_tune: predicted {describe(value)}: {key}")
                    written += 1
        print(f"eco_tune: searched {count} sets of masters of {len(buffers)} buffers")
        return

    best = (base_cost, "base")
    for trial in tables["slow"]:
        if trial == "base" or any(trial not in tables[c] for c in CORNERS):
            continue
        latency = {corner: tables[corner][trial] for corner in CORNERS}
        value = cost(latency, registers, ranges, limit)
        if value < best[0]:
            best = (value, trial)
    value, trial = best
    fields = trial.split() if trial != "base" else []
    choice = dict(zip(fields[0::2], fields[1::2]))
    with open(args.output, "w") as handle:
        for b, m in sorted(choice.items()):
            handle.write(f"{b} {m}\n")
    print(f"eco_tune: picked {trial if trial != 'base' else 'the masters as routed'}: {describe(value)}")
    latency = {corner: tables[corner][trial] for corner in CORNERS}
    for name, (clock, new) in sorted(registers.items()):
        if new:
            text = " ".join(f"{corner} {latency[corner][name]:.3f}" for corner in CORNERS)
            print(f"eco_tune: {name.replace(chr(92), '')} {clock} {text}")


if __name__ == "__main__":
    main()
