#!/usr/bin/env python3
"""Figures of an ECO from the DEF before and after it"""

import re
import sys


def fail(message):
    print(f"eco_change: FAIL {message}", flush=True)
    sys.exit(1)


def sections(path):
    """Header lines, pins text, components and nets of a DEF"""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if match is None:
            fail(f"{path} has no {name} section")
        found[name] = match.group(1)
    found["DIEAREA"] = re.search(r"^DIEAREA .*$", text, re.M).group(0)
    found["ROW"] = sorted(re.findall(r"^ROW .*$", text, re.M))
    return found


def entries(text):
    result = {}
    for entry in re.split(r";\s*\n(?=\s*- )", text):
        entry = entry.strip()
        if entry.startswith("- "):
            name = entry.split()[1]
            result[name] = entry
    return result


def main():
    start_path, final_path, fill, output = sys.argv[1:5]
    fill_cells = set(fill.split())
    start = sections(start_path)
    final = sections(final_path)

    # Check the frozen pins and outline
    frozen = []
    for key, label in (("DIEAREA", "die area"), ("ROW", "rows"), ("PINS", "pins")):
        if start[key] != final[key]:
            frozen.append(label)

    # Count the cells added, removed, resized and moved, fill aside
    def components(text):
        cells = {}
        for name, entry in entries(text).items():
            fields = entry.split()
            if fields[2] in fill_cells:
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            cells[name] = (fields[2], place.groups() if place else None)
        return cells
    before = components(start["COMPONENTS"])
    after = components(final["COMPONENTS"])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = set(before) & set(after)
    resized = sorted(n for n in kept if before[n][0] != after[n][0])
    moved = sorted(n for n in kept if before[n][0] == after[n][0] and before[n][1] != after[n][1])

    # Count the nets whose wires changed
    def routes(text):
        return {name: entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else "" for name, entry in entries(text).items()}
    wires_before = routes(start["NETS"])
    wires_after = routes(final["NETS"])
    rerouted = sorted(n for n in set(wires_before) & set(wires_after) if wires_before[n] != wires_after[n])
    new_nets = sorted(set(wires_after) - set(wires_before))
    gone_nets = sorted(set(wires_before) - set(wires_after))
    special = "identical" if start["SPECIALNETS"] == final["SPECIALNETS"] else "changed"

    figures = [("cells_added", len(added)), ("cells_removed", len(removed)), ("cells_resized", len(resized)),
               ("cells_moved", len(moved)), ("nets_rerouted", len(rerouted)), ("nets_added", len(new_nets)),
               ("nets_removed", len(gone_nets)), ("special_nets", special),
               ("pins_outline", "changed: " + ", ".join(frozen) if frozen else "identical")]
    with open(output, "w") as handle:
        for key, value in figures:
            print(f"eco_change: {key} {value}")
            handle.write(f"{key} {value}\n")
        for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            for name in names:
                handle.write(f"{label} {name} {before.get(name, after.get(name))[0]} {after.get(name, ('',))[0]}\n")
    if frozen:
        fail(f"the change moved the frozen {', '.join(frozen)}")


if __name__ == "__main__":
    main()
