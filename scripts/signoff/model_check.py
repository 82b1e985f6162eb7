#!/usr/bin/env python3
"""Top timing model against flat timing"""

import argparse
import re
import sys


def fail(message):
    print(f"model_check: FAIL {message}")
    sys.exit(1)


def parse_values(text):
    return [float(value) for value in text.replace('"', '').replace('\\', '').split(',') if value.strip()]


def read_model(path):
    """Return {key: (index or None, values)} for the arcs of the model."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    arcs = {}
    kinds = {'setup_rising': 'setup', 'hold_rising': 'hold',
             'min_clock_tree_path': 'min_tree', 'max_clock_tree_path': 'max_tree',
             'rising_edge': 'output', 'falling_edge': 'output'}
    for pin_match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        pin = pin_match.group(1)
        capacitance = re.search(r'^\s*capacitance : ([-0-9.eE]+);', pin_match.group(2), re.M)
        own_load = float(capacitance.group(1)) if capacitance else 0.0
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', pin_match.group(2), re.S):
            body = timing.group(1)
            kind_match = re.search(r'timing_type : (\w+);', body)
            related = re.search(r'related_pin : "([^"]+)";', body)
            if not kind_match or kind_match.group(1) not in kinds:
                fail(f"{path}: pin {pin} has an arc of a kind that the check does not handle")
            timing_type = kind_match.group(1)
            kind = kinds[timing_type]
            for table in re.finditer(r'(\w+)\((\w+)\)\s*\{(.*?)\}', body, re.S):
                group, _, content = table.groups()
                if group.endswith('_transition'):
                    continue
                values = re.search(r'values\(([^)]*)\)', content)
                index = re.search(r'index_1\(([^)]*)\)', content)
                if not values or 'index_2' in content:
                    fail(f"{path}: pin {pin} {group} is a table that the check does not parse")
                rf = 'rise' if group in ('rise_constraint', 'cell_rise') else 'fall'
                values = parse_values(values.group(1))
                index = parse_values(index.group(1)) if index else None
                if (index is None and len(values) != 1) or (index is not None and len(index) != len(values)):
                    fail(f"{path}: pin {pin} {group} has {len(values)} values for its index")
                if kind == 'output':
                    edge = 'rise' if timing_type == 'rising_edge' else 'fall'
                    key = (pin, edge, rf, related.group(1))
                    arcs[('max_output',) + key] = (index, values, own_load)
                    arcs[('min_output',) + key] = (index, values, own_load)
                elif kind in ('min_tree', 'max_tree'):
                    arcs[(kind, pin, rf)] = (index, values, 0.0)
                else:
                    arcs[(kind, pin, rf, related.group(1))] = (index, values, 0.0)
    return arcs


def interpolate(index, values, load):
    """Evaluate a one-dimensional table as Liberty does, linear on the nearest segment."""
    if index is None:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


def read_flat(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    figures = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        try:
            figures[tuple(words[:-1])] = float(words[-1])
        except ValueError:
            fail(f"{path}: cannot parse '{line}'")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', required=True)
    parser.add_argument('--model', required=True)
    parser.add_argument('--flat', required=True)
    parser.add_argument('--load', type=float, required=True)
    parser.add_argument('--tolerance', type=float, required=True)
    args = parser.parse_args()

    model = read_model(args.model)
    flat = read_flat(args.flat)

    # Compare every arc of the model, then look for flat figures that it lacks
    compared = 0
    failed = []
    worst = (0.0, None)
    for key in sorted(model):
        # Read an output table at its pin's own capacitance plus the load. The model gives
        # each output the capacitance of the net inside the block, and a timer adds it to
        # the load that it looks the table up at, as OpenSTA does.
        index, values, own_load = model[key]
        name = ' '.join(key)
        if key not in flat:
            print(f"model_check: FAIL {args.corner} {name} has no flat figure")
            failed.append(name)
            continue
        figure = interpolate(index, values, args.load + own_load)
        difference = figure - flat[key]
        verdict = 'pass' if abs(difference) <= args.tolerance else 'FAIL'
        print(f"model_check: {verdict} {args.corner} {name} model {figure:.5f} flat {flat[key]:.5f} diff {difference:+.5f}")
        compared += 1
        if verdict == 'FAIL':
            failed.append(name)
        if abs(difference) >= abs(worst[0]):
            worst = (difference, name)
    for key in sorted(set(flat) - set(model)):
        print(f"model_check: FAIL {args.corner} {' '.join(key)} is timed flat at {flat[key]:.5f} but has no arc in the model")
        failed.append(' '.join(key))

    # Judge the corner
    if compared == 0:
        fail(f"{args.corner} no item compared")
    if failed:
        print(f"model_check: FAIL {args.corner} {len(failed)} of {compared} items beyond {args.tolerance:.3f} ns or unmatched, "
              f"worst {worst[0]:+.5f} ns ({worst[1]})")
        sys.exit(1)
    print(f"model_check: {args.corner} {compared} items within {args.tolerance:.3f} ns, worst {worst[0]:+.5f} ns ({worst[1]})")


if __name__ == '__main__':
    main()
