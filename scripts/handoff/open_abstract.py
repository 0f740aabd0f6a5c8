"""Open the top's closed abstract on M6 inside the tiles' bands and on M7 over the tiles, around the top's own shapes."""

import argparse
import re
import sys

import klayout.db as db

from abstract_shapes import Shapes, fail


def obstruction_lines(region, units):
    lines = []
    for piece in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        if not piece.is_box():
            fail(f"obstruction piece {piece} is not a rectangle")
        box = piece.bbox()
        lines.append(f"     RECT  {box.left / units:.3f} {box.bottom / units:.3f} {box.right / units:.3f} {box.top / units:.3f} ;\n")
    return sorted(lines, key=lambda line: [float(value) for value in line.split()[1:5]])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--closed", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shapes = Shapes(args.shapes)
    try:
        text = open(args.closed).read()
    except OSError as error:
        fail(error)

    lines = text.splitlines(keepends=True)
    try:
        start = lines.index("  OBS\n")
        end = lines.index("  END\n", start)
    except ValueError:
        fail(f"no OBS section in {args.closed}")

    result = lines[:start + 1]
    index = start + 1
    done = set()
    while index < end:
        match = re.match(r"    LAYER (\S+) ;", lines[index])
        if not match:
            fail(f"{args.closed}:{index + 1}: unparsed line {lines[index].strip()}")
        layer = match.group(1)
        index += 1
        body = []
        while index < end and not lines[index].startswith("    LAYER"):
            body.append(lines[index])
            index += 1
        result.append(lines[index - len(body) - 1])
        if layer not in shapes.layers:
            result.extend(body)
            continue

        # open area: the tiles' reserved parts and the strips to the die edges, less the top's shapes
        opened = db.Region()
        for name in shapes.tiles:
            opened += shapes.reserved(layer, name)
        opened += shapes.reach(layer)
        opened = (opened - shapes.keep_out(layer)).merged()
        closed = db.Region(shapes.die) - opened
        rects = obstruction_lines(closed, shapes.units)
        result.extend(rects)
        done.add(layer)
        print(f"{layer} open_um2 {opened.area() / shapes.units ** 2:.1f} obstruction_rects {len(rects)}")
    missing = set(shapes.layers) - done
    if missing:
        fail(f"no obstruction on {' '.join(sorted(missing))} in {args.closed}")
    result.extend(lines[end:])

    with open(args.out, "w") as handle:
        handle.writelines(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
