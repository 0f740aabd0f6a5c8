"""Figures of the hand-off views for the integration notes: outline, pins, bumps, bands, tracks and clocks."""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(error)


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def lef_macro(text):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail("no SIZE in the tile's abstract")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)(.*?)^  END \1", text, re.S | re.M):
        layers = re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", match.group(2))
        shapes = []
        for layer, rects in layers:
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                shapes.append((layer, tuple(float(value) for value in rect)))
        use = re.search(r"USE (\w+)", match.group(2))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^  OBS(.*?)^  END", text, re.S | re.M)
    m6 = []
    if obstruction:
        part = re.search(r"LAYER M6 ;(.*?)(?:LAYER|\Z)", obstruction.group(1), re.S)
        if part:
            m6 = [tuple(float(value) for value in rect)
                  for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", part.group(1))]
    return float(size.group(1)), float(size.group(2)), pins, m6


def edge(box, width, height):
    x1, y1, x2, y2 = box
    if y1 <= 0.001:
        return "south"
    if y2 >= height - 0.001:
        return "north"
    if x1 <= 0.001:
        return "west"
    if x2 >= width - 0.001:
        return "east"
    return "inside"


def def_sections(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, die


def def_components(text, masters):
    found = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if match.group(2) in masters:
            found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return found


def def_pins(text):
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        fail("no PINS in the top's DEF")
    pins = []
    for block in section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        for layer, x1, y1, x2, y2, x, y in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                block):
            pins.append((name, use.group(1) if use else "SIGNAL", layer, int(x), int(y)))
    return pins


def def_shapes(text, layers):
    """Every wire and strap on the given layers as (layer, x1, y1, x2, y2, net kind)."""
    default_width = {"M6": 32, "M7": 32}
    shapes = []
    for kind, section_name in (("signal", "NETS"), ("supply", "SPECIALNETS")):
        section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.S | re.M)
        if not section:
            fail(f"no {section_name} in the top's DEF")
        for piece in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", section.group(1)):
            tokens = piece.split()
            if not tokens or tokens[0] not in layers:
                continue
            layer = tokens[0]
            width = default_width[layer]
            at = 1
            if kind == "supply" and at < len(tokens) and tokens[at].isdigit():
                width = int(tokens[at])
                at += 1
            points = []
            last = [0, 0]
            for point in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", " ".join(tokens[at:])):
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                points.append((x, y))
                last = [x, y]
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                half = width // 2
                shapes.append((layer, min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half, kind))
    return shapes


def tracks(text, layer, axis):
    match = re.search(rf"^TRACKS {axis} (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.M)
    if not match:
        fail(f"no {axis} tracks for {layer}")
    start, count, step = (int(value) for value in match.groups())
    return [start + step * index for index in range(count)]


def clock_tree(lib_text, pin, slew_index):
    block = re.search(rf'pin\("{re.escape(pin)}"\)(.*?)\n    \}}', lib_text, re.S)
    if not block:
        fail(f"no pin {pin} in a Liberty view")
    delays = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(\w+\) \{{\s*values\(\"([^\"]*)\"\)",
                          block.group(1))
        if not match:
            fail(f"no {kind} clock tree path on {pin}")
        delays[kind] = float(match.group(1).split(",")[slew_index])
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top-def", required=True)
    args = parser.parse_args()

    tile_lef = read(f"{args.views}/lpm_tile/lpm_tile.lef")
    width, height, tile_pins, m6_closed = lef_macro(tile_lef)
    top = read(args.top_def)
    units, die = def_sections(top)
    um = lambda value: value / units

    print(f"top die_um {um(die[0]):.3f} {um(die[1]):.3f} {um(die[2]):.3f} {um(die[3]):.3f}")
    print(f"tile size_um {width:.3f} {height:.3f}")

    # tile pins by edge and layer
    groups = collections.OrderedDict()
    for name, (use, shapes) in tile_pins.items():
        for layer, box in shapes:
            key = ("supply" if use in ("POWER", "GROUND") else "signal", bus(name), layer,
                   "straps" if use in ("POWER", "GROUND") else edge(box, width, height))
            groups.setdefault(key, []).append(box)
    for (kind, name, layer, side), boxes in groups.items():
        xs = [box[0] for box in boxes]
        print(f"tile pin {kind} {name} {layer} {side} {len(boxes)} x {min(xs):.3f}..{max(xs):.3f}")

    # reserved bands, the M6 gaps of the tile's abstract
    closed = sorted((rect[1], rect[3]) for rect in m6_closed)
    bands = [(a[1], b[0]) for a, b in zip(closed, closed[1:]) if b[0] > a[1]]
    if not bands:
        fail("no M6 bands in the tile's abstract")
    m6_pitch = 0.064
    for low, high in bands:
        print(f"tile band_um {low:.3f} {high:.3f} tracks {round((high - low) / m6_pitch)}")
    print(f"tile band_share_pct {100 * sum(high - low for low, high in bands) / height:.1f}")

    # tiles, SRAMs and the bands in the top's coordinates
    tiles = def_components(top, {"lpm_tile"})
    srams = def_components(top, {"fakeram_256x64", "fakeregfile_128x64"})
    if len(tiles) != 8:
        fail(f"{len(tiles)} tiles in the top's DEF")
    for name, (master, x, y, orient) in sorted(list(tiles.items()) + list(srams.items())):
        print(f"top instance {name} {master} {um(x):.3f} {um(y):.3f} {orient}")
    m6_y = tracks(top, "M6", "Y")
    m7_x = tracks(top, "M7", "X")
    shapes = def_shapes(top, {"M6", "M7"})
    for name, (master, x, y, orient) in sorted(tiles.items()):
        x1, x2 = x, x + round(width * units)
        y_base = y
        for index, (low, high) in enumerate(bands):
            if orient in ("FS", "MX", "S"):
                low, high = height - high, height - low
            b1, b2 = y_base + round(low * units), y_base + round(high * units)
            band_tracks = [track for track in m6_y if b1 < track < b2]
            used = set()
            length = 0
            for layer, sx1, sy1, sx2, sy2, kind in shapes:
                if layer != "M6" or sx2 <= x1 or sx1 >= x2 or sy2 <= b1 or sy1 >= b2:
                    continue
                length += min(sx2, x2) - max(sx1, x1)
                used.update(track for track in band_tracks if sy1 <= track <= sy2)
            print(f"top band {name} {index} y_um {um(b1):.3f} {um(b2):.3f} tracks {len(band_tracks)} "
                  f"used {len(used)} wire_um {um(length):.1f}")
        over = [track for track in m7_x if x1 <= track <= x2]
        taken = {"signal": set(), "supply": set()}
        y1, y2 = y, y + round(height * units)
        for layer, sx1, sy1, sx2, sy2, kind in shapes:
            if layer != "M7" or sy2 <= y1 or sy1 >= y2 or sx2 <= x1 or sx1 >= x2:
                continue
            taken[kind].update(track for track in over if sx1 <= track <= sx2)
        busy = taken["signal"] | taken["supply"]
        print(f"top m7 {name} tracks {len(over)} supply {len(taken['supply'])} signal {len(taken['signal'] - taken['supply'])} "
              f"free {len(over) - len(busy)}")

    # top pins by edge and layer, and the bumps
    die_w, die_h = die[2], die[3]
    groups = collections.OrderedDict()
    bumps = collections.Counter()
    for name, use, layer, x, y in def_pins(top):
        if use in ("POWER", "GROUND"):
            bumps[(name, layer)] += 1
            continue
        side = "south" if y <= 200 else "north" if y >= die_h - 200 else "west" if x <= 200 else "east" if x >= die_w - 200 else "inside"
        along = x if side in ("south", "north") else y
        groups.setdefault((bus(name), layer, side), []).append(along)
    for (name, layer, side), places in groups.items():
        print(f"top pin {name} {layer} {side} {len(places)} at {um(min(places)):.3f}..{um(max(places)):.3f}")
    for (name, layer), count in sorted(bumps.items()):
        print(f"top supply_pin {name} {layer} {count}")

    # bump sites: each supply pin lies within the 20 um square of a site at
    # (25 + 50 i, 25 + 50 j) um, VDD where i + j is even
    sites = collections.defaultdict(set)
    for name, use, layer, x, y in def_pins(top):
        if use not in ("POWER", "GROUND"):
            continue
        i, j = round((um(x) - 25) / 50), round((um(y) - 25) / 50)
        if abs(um(x) - 25 - 50 * i) > 10 or abs(um(y) - 25 - 50 * j) > 10:
            fail(f"supply pin {name} at ({um(x)}, {um(y)}) um is off every bump square")
        sites[(i, j)].add(name)
    wrong = [site for site, names in sites.items() if names != {"VDD" if sum(site) % 2 == 0 else "VSS"}]
    if wrong:
        fail(f"bump sites off the checkerboard: {sorted(wrong)}")
    for net in ("VDD", "VSS"):
        print(f"top bumps {net} {sum(1 for names in sites.values() if net in names)}")

    # clock insertion at the ports, from the Liberty views at 20 ps input transition
    slew_index = 3
    for corner in ("slow", "typical", "fast"):
        top_lib = read(f"{args.views}/castlebar_lpm/castlebar_lpm_{corner}.lib")
        tile_lib = read(f"{args.views}/lpm_tile/lpm_tile_{corner}.lib")
        for level, lib, pin in (("castlebar_lpm", top_lib, "clk"), ("castlebar_lpm", top_lib, "reg_clk"),
                                ("lpm_tile", tile_lib, "clk")):
            delays = clock_tree(lib, pin, slew_index)
            print(f"clock {level} {pin} {corner} insertion_ps min {delays['min']:.1f} max {delays['max']:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
