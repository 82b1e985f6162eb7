"""TopMetal2 spacing of wide lines"""

import argparse
import sys

import klayout.db as kdb

# TopMetal2 drawing and fill in the kit's GDS layer map
LAYERS = [(134, 0), (134, 22)]
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"tm2_spacing: FAIL {message}")
    sys.exit(1)


def read_gds(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    region = kdb.Region()
    for layer, datatype in LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(kdb.Region(tops[0].begin_shapes_rec(index)))
    return region, layout.dbu


def read_boxes(path):
    dbu = 0.001
    region = kdb.Region()
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path} line {number} is not a box: {line.strip()}")
                x0, y0, x1, y1 = (round(float(value) / dbu) for value in fields)
                region.insert(kdb.Box(x0, y0, x1, y1))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return region, dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input", help="a GDS file, or boxes in um written from a database")
    parser.add_argument("--min-shapes", type=int, default=0)
    args = parser.parse_args()

    # Merge the shapes into separate lines
    if args.input.endswith((".gds", ".gds.gz")):
        region, dbu = read_gds(args.input)
    else:
        region, dbu = read_boxes(args.input)
    region.merge()
    lines = list(region.each())
    print(f"tm2_spacing: {len(lines)} TopMetal2 shapes in {args.input}")
    if len(lines) < args.min_shapes:
        fail(f"{len(lines)} shapes, at least {args.min_shapes} expected")

    # Keep the parts of each line wider than 5 um and measure from them to every other line
    half = round(WIDE_UM / 2 / dbu)
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu) + 1
    violations = []
    wide_lines = 0
    for line in lines:
        own = kdb.Region(line)
        wide = own.sized(-half).sized(half)
        if wide.is_empty():
            continue
        wide_lines += 1
        others = region.interacting(wide.sized(space)) - own
        pairs = wide.separation_check(others, space, False, kdb.Metrics.Projection, None, run, None)
        for pair in pairs.each():
            violations.append(pair)
    print(f"tm2_spacing: {wide_lines} shapes wider than {WIDE_UM:g} um")

    # Report every pair closer than 5 um over a run of more than 50 um
    for pair in violations[:20]:
        box = pair.bbox()
        gap = pair.distance() * dbu
        length = max(pair.first.length(), pair.second.length()) * dbu
        print(f"tm2_spacing: FAIL gap {gap:.2f} um over {length:.1f} um at "
              f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if violations:
        fail(f"{len(violations)} gaps under {SPACE_UM:g} um beside lines wider than {WIDE_UM:g} um")
    print(f"tm2_spacing: PASS no gap under {SPACE_UM:g} um over more than {RUN_UM:g} um beside a line wider than {WIDE_UM:g} um")


if __name__ == "__main__":
    main()
