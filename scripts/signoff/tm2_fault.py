"""Faulty GDS copy for the TopMetal2 spacing check"""

import sys

import klayout.db as kdb


def main():
    source, copy = sys.argv[1], sys.argv[2]
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    layer = layout.find_layer(134, 0)
    if layer is None:
        sys.exit(f"tm2_fault: no TopMetal2 in {source}")

    # Find the longest horizontal TopMetal2 box
    boxes = [polygon.bbox() for polygon in kdb.Region(top.begin_shapes_rec(layer)).each() if polygon.is_box()]
    boxes = [box for box in boxes if box.width() > box.height()]
    if not boxes:
        sys.exit(f"tm2_fault: no horizontal TopMetal2 box in {source}")
    strap = max(boxes, key=lambda box: box.width())

    # Widen it to 6 um and run a 4 um line 4 um above it for 200 um
    um = round(1 / layout.dbu)
    top.shapes(layer).insert(kdb.Box(strap.left, strap.bottom, strap.right, strap.bottom + 6 * um))
    top.shapes(layer).insert(kdb.Box(strap.left, strap.bottom + 10 * um, strap.left + 200 * um, strap.bottom + 14 * um))
    layout.write(copy)
    print(f"tm2_fault: widened the strap at y {strap.bottom * layout.dbu:.2f} um to 6 um, with a line 4 um above it, in {copy}")


if __name__ == "__main__":
    main()
