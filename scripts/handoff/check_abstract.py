"""Check the top's abstract against the layout's shapes and report the M6 and M7 tracks that it leaves open over each tile."""

import argparse
import re
import sys

import klayout.db as db

from abstract_shapes import Shapes, fail


def read_lef(path, units):
    try:
        text = open(path).read()
    except OSError as error:
        fail(error)
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        fail(f"no MACRO in {path}")
    body = macro.group(2)

    def rects(part, where):
        found = []
        for layer, block in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)*)", part):
            for rect in re.findall(r"RECT\s+([^;]*);", block):
                values = rect.split()
                if len(values) != 4:
                    fail(f"{where}: unparsed RECT {rect.strip()}")
                found.append((layer, db.Box(*(round(float(value) * units) for value in values))))
        leftover = re.sub(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)*)", "", part)
        leftover = re.sub(r"\b(PORT|END|DIRECTION \w+ ;|USE \w+ ;|SHAPE \w+ ;)", "", leftover)
        if leftover.strip():
            fail(f"{where}: unparsed text {leftover.strip()[:60]}")
        return found

    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        pins.extend((match.group(1), layer, box) for layer, box in rects(match.group(2), f"pin {match.group(1)}"))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if not obstruction:
        fail(f"no OBS in {path}")
    closed = {}
    for layer, box in rects(obstruction.group(1), "OBS"):
        closed.setdefault(layer, db.Region()).insert(box)
    return pins, closed


def layout_layers(path, names):
    """GDS layer and datatype of each named layer, from the layer map of a KLayout technology file."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(error)
    found = {}
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text):
        if name in names:
            found.setdefault(name, (int(layer), int(datatype)))
    missing = set(names) - set(found)
    if missing:
        fail(f"no GDS layer for {' '.join(sorted(missing))} in {path}")
    return found


def layout_shapes(path, layer_map, shapes):
    """Shapes of each layer in the GDS, the top's own and the tiles', with the scale to the shapes file's units."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(error)
    top = layout.top_cell()
    skipped = [layout.cell_by_name(name) for name in shapes.masters if layout.has_cell(name)]
    if len(skipped) != len(shapes.masters):
        fail(f"no cell of {' '.join(sorted(shapes.masters))} in {path}")
    scale = 1 / (shapes.units * layout.dbu)
    found = {}
    for name, (layer, datatype) in layer_map.items():
        index = layout.find_layer(layer, datatype)
        own = db.Region()
        own.merged_semantics = False
        tiles = db.Region()
        tiles.merged_semantics = False
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            iterator.unselect_cells(skipped)
            own.insert(iterator)
            iterator = top.begin_shapes_rec(index)
            iterator.unselect_all_cells()
            iterator.select_cells(skipped)
            tiles.insert(iterator)
        found[name] = (own, tiles, scale)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    args = parser.parse_args()

    shapes = Shapes(args.shapes)
    pins, closed = read_lef(args.lef, shapes.units)
    layout = layout_shapes(args.gds, layout_layers(args.layer_map, shapes.layers), shapes)
    faults = []
    die = db.Region(shapes.die)

    # pins as placed in the layout
    layout_pins = {(name, layer, box) for name, layer, box in shapes.pins}
    abstract_pins = set(pins)
    for name, layer, box in sorted(layout_pins - abstract_pins, key=str)[:5]:
        faults.append(f"pin {name} {layer} at {shapes.at(box)} missing from the abstract")
    for name, layer, box in sorted(abstract_pins - layout_pins, key=str)[:5]:
        faults.append(f"pin {name} {layer} at {shapes.at(box)} in the abstract is not in the layout")
    print(f"abstract pins layout {len(layout_pins)} abstract {len(abstract_pins)} "
          f"missing {len(layout_pins - abstract_pins)}")

    # layers that stay closed over the whole die, up to the top's highest pin layer
    highest = max(shapes.routing.index(layer) for name, layer, box in shapes.pins)
    for layer in shapes.routing[:highest + 1]:
        if layer in shapes.layers:
            continue
        uncovered = die - closed.get(layer, db.Region())
        if not uncovered.is_empty():
            faults.append(f"{layer} open over {uncovered.area() / shapes.units ** 2:.3f} um2, it must stay closed")

    # M6 and M7: open only where the tiles allow, closed around every top shape
    for layer, rules in shapes.layers.items():
        opened = (die - closed.get(layer, db.Region())).merged()
        allowed = db.Region()
        for name in shapes.tiles:
            allowed += shapes.reserved(layer, name)
        allowed += shapes.reach(layer)
        stray = opened - allowed
        if not stray.is_empty():
            box = stray.bbox()
            faults.append(f"{layer} open over {stray.area() / shapes.units ** 2:.3f} um2 outside the tiles' reserved "
                          f"area, within {shapes.at(box)}")
        if not shapes.top[layer]:
            faults.append(f"no top shapes on {layer} in {args.shapes}")
        spacing = rules["spacing"]
        grown = db.Region()
        grown.merged_semantics = False
        owners = {}
        for kind, net, box in shapes.top[layer]:
            grown.insert(box.enlarged(spacing, spacing))
            owners.setdefault(box.enlarged(spacing, spacing), (kind, net, box))
        uncovered = grown.overlapping(opened)
        for polygon in list(uncovered.each())[:5]:
            kind, net, box = owners[polygon.bbox()]
            faults.append(f"{layer} {kind} shape of {net} at {shapes.at(box)} is not closed "
                          f"{shapes.um(spacing)} um around")
        print(f"abstract {layer} top_shapes {len(shapes.top[layer])} uncovered {uncovered.count()} "
              f"open_um2 {opened.area() / shapes.units ** 2:.1f}")
        if uncovered.count() > 5:
            faults.append(f"{layer} {uncovered.count()} top shapes in all are not closed around")

        # the same in the GDS, for the top and for the tiles inside it
        drawn, tile_drawn, scale = layout[layer]
        opened_drawn = opened.transformed(db.ICplxTrans(scale))
        for owner, region in (("top", drawn), ("tile", tile_drawn)):
            drawn_uncovered = region.sized(round(spacing * scale)).overlapping(opened_drawn)
            for polygon in list(drawn_uncovered.each())[:5]:
                box = polygon.bbox().transformed(db.ICplxTrans(1 / scale))
                faults.append(f"{layer} {owner} shape of the GDS grown by {shapes.um(spacing)} um to {shapes.at(box)} "
                              f"overlaps the open area")
            print(f"abstract {layer} gds_{owner}_shapes {region.count()} uncovered {drawn_uncovered.count()}")
        if not drawn.count():
            faults.append(f"no top shapes on {layer} in {args.gds}")

        # tracks over each tile that a wire of minimum width can use from edge to edge
        axis, tracks = shapes.tracks[layer]
        half = rules["width"] // 2
        for name, (orient, bbox) in shapes.tiles.items():
            reserved = shapes.reserved(layer, name)
            tile_open = opened & db.Region(bbox)
            candidates = db.Region()
            candidates.merged_semantics = False
            if axis == "y":
                thin = db.Region()
                thin.merged_semantics = False
                for track in tracks:
                    if bbox.bottom < track < bbox.top:
                        thin.insert(db.Box(bbox.left, track - 1, bbox.right, track + 1))
                listed = [polygon.bbox().center().y for polygon in thin.overlapping(reserved.sized(-1)).each()]
                for track in listed:
                    candidates.insert(db.Box(bbox.left, track - half, bbox.right, track + half))
            else:
                listed = [track for track in tracks if bbox.left + half <= track <= bbox.right - half]
                for track in listed:
                    candidates.insert(db.Box(track - half, bbox.bottom, track + half, bbox.top))
            free = candidates.inside(tile_open).count()
            print(f"abstract tile {name} {orient} {layer} tracks {len(listed)} free {free} "
                  f"open_um2 {tile_open.area() / shapes.units ** 2:.1f}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS abstract {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
