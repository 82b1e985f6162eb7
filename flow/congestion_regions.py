#!/usr/bin/env python3
"""Overflow of a congestion report by region of the top."""
import collections
import re
import sys


def main():
    report, slice_width, slice_height, spine, strip = sys.argv[1], *map(float, sys.argv[2:6])

    def region(x, y):
        if y < slice_height:
            if x < slice_width:
                return "over u_slice0"
            if x > slice_width + spine:
                return "over u_slice1"
            return "spine"
        if y > slice_height + strip:
            return "north half"
        return "strip"

    totals = collections.Counter()
    nets = collections.Counter()
    kind = overflow = None
    sources = []
    cells = 0
    for line in open(report):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        match = re.search(r"overflow:(\d+)", line)
        if match:
            overflow = int(match.group(1))
        match = re.search(r"srcs: (.*)", line)
        if match:
            sources = match.group(1).split()
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if kind is None or overflow is None:
                sys.exit(f"congestion_regions: unparsed entry before '{line.strip()}'")
            x0, y0, x1, y1 = map(float, match.groups())
            place = region((x0 + x1) / 2, (y0 + y1) / 2)
            totals[(place, kind)] += overflow
            for source in sources:
                nets[source] += 1
            cells += 1
            kind = overflow = None
    print(f"congestion_regions: {cells} congested cells, overflow {sum(totals.values())}")
    for (place, what), value in sorted(totals.items()):
        print(f"congestion_regions: {place:14s} {what:24s} {value}")
    for name, count in nets.most_common(10):
        print(f"congestion_regions: net {name} in {count} cells")


if __name__ == "__main__":
    main()
