#!/usr/bin/env python3
"""Supply network and cells of the slice, or of one tile where it stands, as DEF for the drop analysis.

The view of one tile keeps the top's M7 to M9 wiring over its footprint. Each bump feeds its net's M9
straps within a square about its centre.
"""

import argparse
import re
import sys

SUPPLIES = ("VDD", "VSS")
TOP_LAYERS_OVER_TILE = {"M7", "M8", "M9"}
VIA_LAYERS_OVER_TILE = {"M6", "M7", "M8"}

WIRE = re.compile(r"^\s*(\+ ROUTED|NEW) (M\d) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) "
                  r"(?:\( (\S+) (\S+) \)|(\S+))\s*(;?)\s*$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)\s*;")
MIRROR_X = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def sections(path):
    """Header lines and the statements of each section, as lists of lines."""
    header, found, current, name = [], {}, None, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")
    for line in lines:
        word = line.split(" ", 1)[0]
        if current is None and word in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
                                        "NONDEFAULTRULES", "REGIONS", "GROUPS"):
            name, current = word, []
        elif current is not None and line.startswith("END " + name):
            found[name] = current
            current = None
        elif current is not None:
            current.append(line)
        elif word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
            header.append(line)
    for needed in ("COMPONENTS", "SPECIALNETS"):
        if needed not in found:
            fail(f"{path} has no {needed} section")
    return header, found


def statements(lines):
    statement = []
    for line in lines:
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield statement
            statement = []


def die_area(header, path):
    for line in header:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            return numbers[:4]
    fail(f"{path} has no DIEAREA")


def macro_sizes(lef_paths, units):
    """Size of every LEF macro, and the names of those of class BLOCK."""
    sizes, blocks, macro = {}, set(), None
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"missing input {path}: {error.strerror}")
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
    return sizes, blocks


def wires(lines, path):
    """Supply wiring by net: (layer, width, shape, points, via) for each segment."""
    found = {net: [] for net in SUPPLIES}
    net = None
    for line in lines:
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        match = WIRE.match(line)
        if not match:
            if re.search(r"\b(ROUTED|NEW)\b", line):
                fail(f"{path}: supply wiring not understood: {line.strip()}")
            continue
        if net not in found:
            continue
        _, layer, width, shape, x, y, x2, y2, via, _ = match.groups()
        points = [(int(x), int(y))]
        if via is None:
            points.append((x2, y2))
        found[net].append((layer, int(width), shape, points, via))
    return found


def second_point(points):
    (x, y), (x2, y2) = points
    return (x if x2 == "*" else int(x2), y if y2 == "*" else int(y2))


def rectangle(width, points):
    (x, y), (x2, y2) = points[0], second_point(points)
    half = width // 2
    return (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)


def overlap(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--view", required=True, help="flat, or the name of one tile instance")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--bump-square", type=float, default=20.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--blocks", help="writes the outline of each tile and SRAM of the view, in um")
    options = parser.parse_args()

    top_header, top = sections(options.top_def)
    tile_header, tile = sections(options.tile_def)
    units = 1000
    for line in top_header:
        if line.startswith("UNITS"):
            units = int(re.findall(r"\d+", line)[0])
    sizes, block_masters = macro_sizes(options.lef, units)
    die = die_area(top_header, options.top_def)
    tile_width, tile_height = die_area(tile_header, options.tile_def)[2:]

    # tile instances and the rest of the top's cells
    tiles, top_cells, top_macros = {}, [], []
    for statement in statements(top["COMPONENTS"]):
        text = " ".join(line.strip() for line in statement)
        match = COMPONENT.match(text)
        if not match:
            fail(f"{options.top_def}: component not understood: {text}")
        name, master, _, x, y, orientation = match.groups()
        if master == "lpm_tile":
            if orientation not in ("N", "FS"):
                fail(f"{name} stands {orientation}; only N and FS are handled")
            tiles[name] = (int(x), int(y), orientation)
        else:
            top_cells.append("    " + text)
            if master in block_masters:
                top_macros.append((name, master, int(x), int(y), orientation))
    if len(tiles) != 8:
        fail(f"{options.top_def} holds {len(tiles)} tile instances, not 8")
    if options.view == "flat":
        placed, region = sorted(tiles), tuple(die)
    elif options.view in tiles:
        placed = [options.view]
        x, y, _ = tiles[options.view]
        region = (x, y, x + tile_width, y + tile_height)
    else:
        fail(f"no tile instance {options.view}")

    def place(tile_name, x, y):
        origin_x, origin_y, orientation = tiles[tile_name]
        if orientation == "N":
            return origin_x + x, origin_y + y
        return origin_x + x, origin_y + tile_height - y

    # cells
    cells = list(top_cells) if options.view == "flat" else []
    tile_components = []
    for statement in statements(tile["COMPONENTS"]):
        text = " ".join(line.strip() for line in statement)
        match = COMPONENT.match(text)
        if not match:
            fail(f"{options.tile_def}: component not understood: {text}")
        tile_components.append(match.groups())
    for tile_name in placed:
        mirrored = tiles[tile_name][2] == "FS"
        for name, master, status, x, y, orientation in tile_components:
            if master not in sizes:
                fail(f"no LEF size for {master}")
            x, y = int(x), int(y)
            if mirrored:
                if orientation not in MIRROR_X:
                    fail(f"{name} stands {orientation}; only N, S, FN and FS are handled")
                x, y = place(tile_name, x, y + sizes[master][1])
                orientation = MIRROR_X[orientation]
            else:
                x, y = place(tile_name, x, y)
            cells.append(f"    - {tile_name}/{name} {master} + {status} ( {x} {y} ) {orientation} ;")

    # vias, the tile's under names of their own
    vias = [line.replace("- ", "- tile_", 1) if line.strip().startswith("- ") else line
            for line in tile.get("VIAS", [])]
    vias += top.get("VIAS", [])

    # supply wiring
    top_wires = wires(top["SPECIALNETS"], options.top_def)
    tile_wires = wires(tile["SPECIALNETS"], options.tile_def)
    routed = {net: [] for net in SUPPLIES}
    for net in SUPPLIES:
        for layer, width, shape, points, via in top_wires[net]:
            if options.view != "flat":
                if via is not None:
                    x, y = points[0]
                    if layer not in VIA_LAYERS_OVER_TILE or not (region[0] < x < region[2] and region[1] < y < region[3]):
                        continue
                else:
                    if layer not in TOP_LAYERS_OVER_TILE:
                        continue
                    box = overlap(rectangle(width, points), region)
                    if box is None:
                        continue
                    (x, y), (x2, y2) = points[0], second_point(points)
                    if y == y2:
                        points = [(max(min(x, x2), region[0]), y), (min(max(x, x2), region[2]), "*")]
                    else:
                        points = [(x, max(min(y, y2), region[1])), ("*", min(max(y, y2), region[3]))]
                    if y == y2 and not region[1] <= y <= region[3] or x == x2 and not region[0] <= x <= region[2]:
                        continue
            routed[net].append((layer, width, shape, points, via))
        for tile_name in placed:
            for layer, width, shape, points, via in tile_wires[net]:
                moved = [place(tile_name, *points[0])]
                if via is None:
                    x2, y2 = points[1]
                    moved.append(("*" if x2 == "*" else place(tile_name, int(x2), 0)[0],
                                  "*" if y2 == "*" else place(tile_name, 0, int(y2))[1]))
                    routed[net].append((layer, width, shape, moved, None))
                else:
                    routed[net].append((layer, width, shape, moved, "tile_" + via))

    # The top's M6 to M7 vias over a tile must land on that tile's M6 straps, or
    # the tile differs from the one whose abstract the top was built with.
    for net in SUPPLIES:
        landed, missed = 0, 0
        for tile_name in placed:
            origin_x, origin_y, _ = tiles[tile_name]
            footprint = (origin_x, origin_y, origin_x + tile_width, origin_y + tile_height)
            straps = []
            for layer, width, shape, points, via in tile_wires[net]:
                if layer == "M6" and via is None:
                    x2, y2 = points[1]
                    moved = [place(tile_name, *points[0]),
                             ("*" if x2 == "*" else place(tile_name, int(x2), 0)[0],
                              "*" if y2 == "*" else place(tile_name, 0, int(y2))[1])]
                    straps.append(rectangle(width, moved))
            for layer, width, shape, points, via in top_wires[net]:
                x, y = points[0]
                if via is None or layer != "M6" or not (footprint[0] < x < footprint[2] and footprint[1] < y < footprint[3]):
                    continue
                if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in straps):
                    landed += 1
                else:
                    missed += 1
        if missed:
            fail(f"{missed} of {landed + missed} {net} vias of the top miss the tiles' M6 straps; "
                 f"the tile layout differs from the abstract that the top was built with")

    # bumps
    squares = {net: [] for net in SUPPLIES}
    pitch = round(options.bump_pitch * units)
    reach = round(options.bump_square * units / 2)
    for i in range(die[2] // pitch):
        for j in range(die[3] // pitch):
            net = SUPPLIES[(i + j) % 2]
            centre = (round((i + 0.5) * pitch), round((j + 0.5) * pitch))
            square = (centre[0] - reach, centre[1] - reach, centre[0] + reach, centre[1] + reach)
            if overlap(square, region) is None:
                continue
            landed = 0
            for layer, width, shape, points, via in routed[net]:
                if layer != "M9" or via is not None:
                    continue
                box = overlap(rectangle(width, points), square)
                box = box and overlap(box, region)
                if box:
                    squares[net].append(box)
                    landed += 1
            if landed == 0:
                fail(f"no {net} strap on M9 under the bump at ({i}, {j})")
    for net in SUPPLIES:
        if not squares[net]:
            fail(f"no {net} bump feeds {options.view}")

    # output
    with open(options.out, "w") as out:
        out.write(f"# generated by scripts/ir/flatten_def.py, view {options.view}\n")
        for line in top_header:
            if line.startswith("DESIGN") and options.view != "flat":
                line = f"DESIGN castlebar_lpm_{options.view} ;"
            out.write(line + "\n")
        out.write(f"VIAS {sum(1 for line in vias if line.strip().startswith('- '))} ;\n")
        out.write("\n".join(vias) + "\nEND VIAS\n")
        out.write(f"COMPONENTS {len(cells)} ;\n" + "\n".join(cells) + "\nEND COMPONENTS\n")
        out.write(f"PINS {len(SUPPLIES)} ;\n")
        for net in SUPPLIES:
            use = "POWER" if net == "VDD" else "GROUND"
            out.write(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}\n")
            for x1, y1, x2, y2 in squares[net]:
                centre_x, centre_y = (x1 + x2) // 2, (y1 + y2) // 2
                out.write(f"      + PORT\n        + LAYER M9 ( {x1 - centre_x} {y1 - centre_y} ) "
                          f"( {x2 - centre_x} {y2 - centre_y} )\n        + FIXED ( {centre_x} {centre_y} ) N\n")
            out.write("      ;\n")
        out.write("END PINS\n")
        out.write(f"SPECIALNETS {len(SUPPLIES)} ;\n")
        for net in SUPPLIES:
            use = "POWER" if net == "VDD" else "GROUND"
            out.write(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {use}\n")
            for index, (layer, width, shape, points, via) in enumerate(routed[net]):
                lead = "+ ROUTED" if index == 0 else "NEW"
                end = f"{via}" if via else f"( {points[1][0]} {points[1][1]} )"
                out.write(f"      {lead} {layer} {width} + SHAPE {shape} ( {points[0][0]} {points[0][1]} ) {end}\n")
            out.write("      ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")

    # outlines of the tiles and SRAMs
    if options.blocks:
        with open(options.blocks, "w") as out:
            out.write("block\tmaster\tx1_um\ty1_um\tx2_um\ty2_um\n")
            outlines = [(name, "lpm_tile", *tiles[name][:2], tile_width, tile_height) for name in placed]
            if options.view == "flat":
                for name, master, x, y, orientation in top_macros:
                    width, height = sizes[master]
                    if orientation in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    outlines.append((name, master, x, y, width, height))
            for name, master, x, y, width, height in outlines:
                out.write(f"{name}\t{master}\t{x / units:.3f}\t{y / units:.3f}\t"
                          f"{(x + width) / units:.3f}\t{(y + height) / units:.3f}\n")

    for net in SUPPLIES:
        print(f"{options.view} {net}: {len(routed[net])} wires and vias, {len(squares[net])} feed shapes on M9")
    print(f"{options.view}: {len(cells)} cells")


if __name__ == "__main__":
    main()
