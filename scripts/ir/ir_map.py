#!/usr/bin/env python3
"""Picture of one rail's static drop over the slice, from the node voltages of the drop analysis."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy

# turbo-like colour scale, low drop dark blue, high drop dark red
SCALE = [
    (0.00, (48, 18, 59)),
    (0.15, (70, 107, 227)),
    (0.30, (40, 187, 236)),
    (0.45, (49, 242, 153)),
    (0.60, (162, 252, 60)),
    (0.75, (237, 208, 58)),
    (0.90, (251, 128, 34)),
    (1.00, (122, 4, 3)),
]
NO_NODE = (96, 96, 96)
MARGIN, TITLE, LEGEND = 10, 28, 52


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def colours(fractions):
    stops = numpy.array([stop for stop, _ in SCALE])
    rgb = numpy.array([colour for _, colour in SCALE], dtype=float)
    return numpy.stack([numpy.interp(fractions, stops, rgb[:, channel]) for channel in range(3)],
                       axis=-1).astype(numpy.uint8)


def read_drops(path, rail, supply):
    xs, ys, drops = [], [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")
    for line in lines[1:]:
        fields = line.rsplit(",", 5)
        if len(fields) != 6:
            fail(f"{path}: line not understood: {line}")
        volts = float(fields[5])
        xs.append(float(fields[3]))
        ys.append(float(fields[4]))
        drops.append(supply - volts if rail == "VDD" else volts)
    if not drops:
        fail(f"{path} holds no node")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def read_blocks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")
    blocks = []
    for line in lines[1:]:
        name, master, *box = line.split("\t")
        blocks.append((name, master, *map(float, box)))
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", nargs="+", help="node voltage files of the cases; the worst one is drawn")
    parser.add_argument("--rail", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--blocks", required=True, help="outlines of the tiles and SRAMs, in um")
    parser.add_argument("--die", default="400x200", help="die size in um")
    parser.add_argument("--um-per-bin", type=float, default=1.0)
    parser.add_argument("--zoom", type=int, default=2, help="pixels a bin")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cases = {path: read_drops(path, options.rail, options.supply) for path in options.voltages}
    path = max(cases, key=lambda name: cases[name][2].max())
    xs, ys, drops = cases[path]
    case = re.sub(r"_(VDD|VSS)_x.*$", "", os.path.basename(path)).replace("flat_", "")
    scale = re.search(r"_x([\d.]+)\.csv$", path)
    worst = int(drops.argmax())

    # worst drop of the nodes in each bin, north at the top, then drawn at zoom pixels a bin
    width_um, height_um = map(float, options.die.split("x"))
    bins_x = round(width_um / options.um_per_bin)
    bins_y = round(height_um / options.um_per_bin)
    bin_x = numpy.clip((xs / options.um_per_bin).astype(int), 0, bins_x - 1)
    bin_y = numpy.clip(bins_y - 1 - (ys / options.um_per_bin).astype(int), 0, bins_y - 1)
    grid = numpy.full((bins_y, bins_x), -1.0)
    numpy.maximum.at(grid, (bin_y, bin_x), drops)
    top = drops.max()
    image = colours(numpy.clip(grid / top, 0.0, 1.0))
    image[grid < 0] = NO_NODE
    image = image.repeat(options.zoom, axis=0).repeat(options.zoom, axis=1)
    rows, columns = image.shape[:2]
    um_per_pixel = options.um_per_bin / options.zoom

    # outlines of tiles and SRAMs, and the worst node
    def pixel(x, y):
        return (min(max(int(x / um_per_pixel), 0), columns - 1),
                min(max(rows - 1 - int(y / um_per_pixel), 0), rows - 1))

    blocks = read_blocks(options.blocks)
    for name, master, x1, y1, x2, y2 in blocks:
        left, bottom = pixel(x1, y1)
        right, upper = pixel(x2, y2)
        image[upper:bottom + 1, [left, right]] = 255
        image[[upper, bottom], left:right + 1] = 255
    worst_column, worst_row = pixel(xs[worst], ys[worst])
    for offset in range(-7, 8):
        for across in (-1, 0, 1):
            image[min(max(worst_row + offset, 0), rows - 1), min(max(worst_column + across, 0), columns - 1)] = 255
            image[min(max(worst_row + across, 0), rows - 1), min(max(worst_column + offset, 0), columns - 1)] = 255

    # canvas with the map, a title strip and the colour bar under it
    canvas = numpy.full((TITLE + rows + LEGEND, columns + 2 * MARGIN, 3), 255, dtype=numpy.uint8)
    canvas[TITLE:TITLE + rows, MARGIN:MARGIN + columns] = image
    bar_width, bar_top = columns // 2, TITLE + rows + 8
    canvas[bar_top:bar_top + 12, MARGIN:MARGIN + bar_width] = colours(numpy.linspace(0.0, 1.0, bar_width))[None, :, :]

    title = (f"{options.rail} static drop at {scale.group(1) if scale else '?'} times the virus power, "
             f"{case} case: worst {top * 1e3:.2f} mV ({100 * top / options.supply:.3f}%), "
             f"limit {options.limit_pct:g}%")
    labels = [(MARGIN, 19, title)]
    for fraction in (0.0, 0.5, 1.0):
        labels.append((MARGIN + round(fraction * (bar_width - 1)) - (0 if fraction == 0 else 18), bar_top + 28,
                       f"{fraction * top * 1e3:.2f}"))
    labels.append((MARGIN + bar_width + 24, bar_top + 11, "drop in mV; grey: no cell pin; cross: worst node"))
    for name, master, x1, y1, x2, y2 in blocks:
        if master == "lpm_tile":
            left, upper = pixel(x1, y2)
            labels.append((MARGIN + left + 5, TITLE + upper + 15, name))

    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "map.ppm")
        with open(raw, "wb") as out:
            out.write(f"P6 {canvas.shape[1]} {canvas.shape[0]} 255\n".encode())
            out.write(canvas.tobytes())
        command = ["convert", raw, "-font", "DejaVu-Sans", "-pointsize", "12"]
        for x, y, text in labels:
            colour = "white" if TITLE <= y < TITLE + rows else "black"
            command += ["-fill", colour, "-annotate", f"+{x}+{y}", text]
        command += ["-colors", "128", "-strip", "-define", "png:compression-level=9", options.out]
        try:
            subprocess.run(command, check=True)
        except (OSError, subprocess.CalledProcessError) as error:
            fail(f"convert did not write {options.out}: {error}")
    size = os.path.getsize(options.out)
    print(f"{options.out}: {options.rail} from {path}, worst {top * 1e3:.2f} mV at "
          f"({xs[worst]:.3f}, {ys[worst]:.3f}) um, {size // 1024} kB")


if __name__ == "__main__":
    main()
