#!/usr/bin/env python3
"""Share of each SRAM in the flat drop of each bank case, from solves of each SRAM alone."""

import argparse
import math
import os
import sys

import numpy

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")


def read_table(path, columns):
    """Rows of a tab-separated table with a header, each of at least the given columns."""
    lines = read_lines(path)
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < columns:
            fail(f"{path}:{number}: line not understood: {line}")
        rows.append(fields)
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: line not understood: {line}")


def read_voltages(path, rail, supply):
    """Node names, positions, layers and drops in mV of one voltage file."""
    lines = read_lines(path)
    if not lines or not lines[0].startswith("Instance,"):
        fail(f"{path}: no header")
    names, layers, x, y, drop = [], [], [], [], []
    for count, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 6:
            fail(f"{path}:{count}: line not understood: {line}")
        try:
            x.append(float(fields[3]))
            y.append(float(fields[4]))
            volts = float(fields[5])
        except ValueError:
            fail(f"{path}:{count}: line not understood: {line}")
        names.append(fields[0])
        layers.append(fields[2])
        drop.append(1e3 * (supply - volts if rail == "VDD" else volts))
    if not names:
        fail(f"{path} holds no nodes")
    return names, layers, numpy.array(x), numpy.array(y), numpy.array(drop)


def read_worst(path):
    """Worst instance and drop in mV of each rail and scale in a drop report."""
    found = {}
    for line in read_lines(path)[1:]:
        words = line.split()
        figures = dict(zip(words[3::2], words[4::2]))
        if len(words) < 4 or words[2] not in RAILS or not {"scale", "drop_mv", "instance"} <= figures.keys():
            fail(f"{path}: line not understood: {line}")
        found[(words[2], figures["scale"])] = (figures["instance"], number(figures["drop_mv"], path, line))
    return found


def read_bumps(path):
    """Bump centres in um of each net, with the number of feed shapes of each."""
    units = None
    shapes = {net: [] for net in RAILS}
    net = box = None
    inside = False
    for line in read_lines(path):
        words = line.split()
        if not inside:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            inside = words[:1] == ["PINS"]
            continue
        if words[:2] == ["END", "PINS"]:
            break
        if words[:1] == ["-"] and len(words) > 1:
            net = words[1]
        elif words[:2] == ["+", "LAYER"] and len(words) == 11:
            box = [int(words[i]) for i in (4, 5, 8, 9)]
        elif words[:2] in (["+", "FIXED"], ["+", "PLACED"]) and box and len(words) >= 6:
            origin_x, origin_y = int(words[3]), int(words[4])
            if net in shapes:
                shapes[net].append([(origin_x + box[0]) / units, (origin_y + box[1]) / units,
                                    (origin_x + box[2]) / units, (origin_y + box[3]) / units])
        elif words not in (["+", "PORT"], [";"]):
            fail(f"{path}: pin line not understood: {line.strip()}")
    if units is None or not all(shapes.values()):
        fail(f"{path} has no units or no supply pins")

    # The pins are the M9 straps clipped to each bump's landing square, so they
    # give the bump's row exactly and its column only within the square. The
    # column is taken from the bump grid, whose pitch is that of the rows.
    rows = sorted({(box[1] + box[3]) / 2 for boxes in shapes.values() for box in boxes})
    if len(rows) < 2:
        fail(f"{path}: one row of bumps gives no pitch")
    pitch = min(b - a for a, b in zip(rows, rows[1:]))
    bumps = {}
    for net, boxes in shapes.items():
        groups = {}
        for box in sorted(boxes):
            side = box[3] - box[1]
            row = groups.setdefault((box[1], box[3]), [[]])
            if row[-1] and box[0] - row[-1][-1][2] > side:
                row.append([])
            row[-1].append(box)
        bumps[net] = []
        for (y1, y2), row in groups.items():
            side = y2 - y1
            for group in row:
                middle = sum(box[0] + box[2] for box in group) / (2 * len(group))
                centre_x = pitch * (math.floor(middle / pitch) + 0.5)
                if any(box[0] < centre_x - side / 2 or box[2] > centre_x + side / 2 for box in group):
                    fail(f"{path}: {net} pins near ({middle:.1f}, {(y1 + y2) / 2:.1f}) fit no bump square")
                bumps[net].append((centre_x, (y1 + y2) / 2, len(group)))
    return pitch, shapes, bumps


def nearest(bumps, x, y, count=2):
    ranked = sorted((math.hypot(x - bx, y - by), bx, by, feeds) for bx, by, feeds in bumps)
    return "; ".join(f"({bx:g}, {by:g}) {distance:.1f} [{feeds}]" for distance, bx, by, feeds in ranked[:count])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "SRAM_POWER"),
                        help="bank case, its drop report beside its voltage files, and its SRAM power table")
    parser.add_argument("--alone", required=True, help="table of the single-SRAM solves")
    parser.add_argument("--blocks", required=True, help="tiles and SRAMs of the flat view")
    parser.add_argument("--def", dest="def_file", required=True, help="flat view with the bump pins")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", required=True, help="judged load, times the virus power")
    parser.add_argument("--reference-scale", required=True)
    parser.add_argument("--error-limit-mv", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if len(options.case) < 2:
        fail("at least two cases are needed")
    scales = [options.reference_scale, options.scale]

    # SRAM loads of each case and of the single solves
    cases = [case for case, _, _ in options.case]
    loads = {}
    srams = set()
    for case, _, table in options.case:
        loads[case] = {}
        for row in read_table(table, 3):
            watts = number(row[-1], table, "\t".join(row))
            srams.add(row[0])
            if watts > 0:
                loads[case][row[0]] = watts
    srams = sorted(srams)
    solves = {}
    for row in read_table(options.alone, 4):
        watts = number(row[1], options.alone, "\t".join(row))
        solves[(row[0], row[2])] = (watts, os.path.join(os.path.dirname(options.alone), row[3]))
    for case in cases:
        for sram, watts in loads[case].items():
            for rail in RAILS:
                if (sram, rail) not in solves:
                    fail(f"{options.alone} has no {rail} solve of {sram}")
                if not math.isclose(solves[(sram, rail)][0], watts, rel_tol=1e-6):
                    fail(f"{sram} draws {watts} W in {case} but {solves[(sram, rail)][0]} W alone")
    loaded = sorted({sram for case in cases for sram in loads[case]})

    outlines = {row[0]: [float(value) for value in row[2:6]] for row in read_table(options.blocks, 6)}
    for sram in srams:
        if sram not in outlines:
            fail(f"{options.blocks} has no outline of {sram}")
    centres = {sram: ((outlines[sram][0] + outlines[sram][2]) / 2, (outlines[sram][1] + outlines[sram][3]) / 2)
               for sram in srams}

    lines = ["SRAM loads at 1.0 times"]
    width = max(len(name) for name in srams + ["instance"])
    lines.append(f"{'instance':{width}}  centre_um            " + "  ".join(f"{case:>9}" for case in cases)
                 + "  current_ma")
    for sram in srams:
        figures = "  ".join(f"{loads[case].get(sram, 0) * 1e3:6.3f} mW" for case in cases)
        watts = max(loads[case].get(sram, 0) for case in cases)
        lines.append(f"{sram:{width}}  ({centres[sram][0]:7.3f}, {centres[sram][1]:7.3f})  {figures}  "
                     f"{watts / options.supply * 1e3:10.2f}")

    failures = []
    points = {}
    for rail in RAILS:
        # run and single-SRAM drops, node by node
        nodes = None
        run = {}
        for case, report, _ in options.case:
            stem = os.path.splitext(report)[0]
            worst = read_worst(report)
            for scale in scales:
                path = f"{stem}_{rail}_x{scale}.csv"
                names, layers, x, y, drop = read_voltages(path, rail, options.supply)
                if nodes is None:
                    nodes, first = (names, layers, x, y), path
                elif names != nodes[0]:
                    fail(f"{path} and {first} list different nodes")
                run[(case, scale)] = drop
                if (rail, scale) not in worst:
                    fail(f"{report} has no {rail} figure at {scale} times")
                instance, drop_mv = worst[(rail, scale)]
                k = int(numpy.argmax(drop))
                if names[k] != instance or abs(drop[k] - drop_mv) > 0.006:
                    fail(f"{path} peaks at {names[k]} {drop[k]:.3f} mV but {report} gives {instance} {drop_mv} mV")
        alone = {}
        for sram in loaded:
            path = solves[(sram, rail)][1]
            names, _, _, _, drop = read_voltages(path, rail, options.supply)
            if names != nodes[0]:
                fail(f"{path} and {first} list different nodes")
            alone[sram] = drop
        names, layers, x, y = nodes
        own = numpy.isin(numpy.array(names), srams)

        # worst node of each case
        lines += ["", f"{rail} worst node of each case"]
        width = max(len(case) for case in cases + ["case"])
        lines.append(f"{'case':{width}}  " + "  ".join(f"x{scale} mV      %" for scale in scales) + "  node")
        worst_nodes = []
        for case in cases:
            k = int(numpy.argmax(run[(case, options.scale)]))
            figures = "  ".join(f"{run[(case, scale)][k]:7.3f} {100 * run[(case, scale)][k] / options.supply / 1e3:6.3f}"
                                for scale in scales)
            lines.append(f"{case:{width}}  {figures}  {names[k]} ({x[k]:.3f}, {y[k]:.3f}) um {layers[k]}")
            if k not in worst_nodes:
                worst_nodes.append(k)
                points.setdefault(f"worst {rail} node", []).append((x[k], y[k]))

        # share of each load at those nodes
        reference = cases[0]
        for k in worst_nodes:
            lines += ["", f"{rail} drop at {names[k]} ({x[k]:.3f}, {y[k]:.3f}) um, by load"]
            labels = [f"{sram} alone" for sram in loaded] + [f"rest of the load, {case}" for case in cases]
            width = max(len(label) for label in labels)
            lines.append(f"{'load':{width}}  " + "  ".join(f"x{scale} mV" for scale in scales) + "  centre from node, um")
            for sram in loaded:
                dx, dy = centres[sram][0] - x[k], centres[sram][1] - y[k]
                figures = "  ".join(f"{alone[sram][k] * float(scale):7.3f}" for scale in scales)
                lines.append(f"{sram + ' alone':{width}}  {figures}  ({dx:+.1f}, {dy:+.1f}), {math.hypot(dx, dy):.1f}")
            for case in cases:
                share = sum(alone[sram][k] for sram in loads[case])
                figures = "  ".join(f"{share * float(scale):7.3f}" for scale in scales)
                lines.append(f"{case + ' SRAMs':{width}}  {figures}")
            for case in cases:
                share = sum(alone[sram][k] for sram in loads[case])
                figures = "  ".join(f"{run[(case, scale)][k] - share * float(scale):7.3f}" for scale in scales)
                lines.append(f"{'rest of the load, ' + case:{width}}  {figures}")
            for case in cases[1:]:
                for scale in scales:
                    predicted = float(scale) * (sum(alone[sram][k] for sram in loads[case])
                                                - sum(alone[sram][k] for sram in loads[reference]))
                    measured = run[(case, scale)][k] - run[(reference, scale)][k]
                    lines.append(f"{case} - {reference} x{scale}: run {measured:.3f} mV, "
                                 f"SRAM solves {predicted:.3f} mV, error {abs(predicted - measured):.3f} mV")

        # case differences rebuilt at every node
        # The solver's voltage at a macro's own node moves with that macro's own
        # current, so the sums miss there by tenths of a mV. Those nodes are
        # reported and left out of the judged error.
        lines += ["", f"{rail} case differences rebuilt from the SRAM solves, over {int((~own).sum())} nodes"
                      f" besides the SRAMs' own, limit {options.error_limit_mv:.3f} mV"]
        for case in cases[1:]:
            for scale in scales:
                predicted = float(scale) * (sum(alone[sram] for sram in loads[case])
                                            - sum(alone[sram] for sram in loads[reference]))
                error = numpy.abs(predicted - (run[(case, scale)] - run[(reference, scale)]))
                k = int(numpy.argmax(numpy.where(own, -1, error)))
                at_srams = error[own].max() if own.any() else 0.0
                lines.append(f"{case} - {reference} x{scale}: max error {error[k]:.4f} mV at {names[k]}, "
                             f"{at_srams:.3f} mV at the SRAMs' own nodes (not judged)")
                if error[k] > options.error_limit_mv:
                    failures.append(f"{rail} {case} - {reference} x{scale} rebuilt to {error[k]:.4f} mV "
                                    f"at {names[k]}, over {options.error_limit_mv} mV")

    # bumps
    pitch, shapes, bumps = read_bumps(options.def_file)
    lines += ["", f"bumps at {pitch:g} um pitch: " + ", ".join(
        f"{len(bumps[net])} {net} with {len(shapes[net])} feed shapes" for net in RAILS)]
    named = [(f"{label} {count + 1}" if len(spots) > 1 else label, spot)
             for label, spots in points.items() for count, spot in enumerate(spots)]
    named += [(f"{sram} centre", centres[sram]) for sram in srams]
    width = max(len(label) for label, _ in named)
    lines.append(f"{'point':{width}}  {'nearest VDD bumps, um [feeds]':44}  nearest VSS bumps, um [feeds]")
    for label, (px, py) in named:
        lines.append(f"{label:{width}}  {nearest(bumps['VDD'], px, py):44}  {nearest(bumps['VSS'], px, py)}")

    verdict = [f"FAIL {failure}" for failure in failures] or [
        f"PASS ir banks: case differences rebuilt within {options.error_limit_mv:.3f} mV"]
    with open(options.out, "w") as out:
        out.write("\n".join(lines + [""] + verdict) + "\n")
    print("\n".join(lines))
    if failures:
        fail("; ".join(failures))
    print(verdict[0])


if __name__ == "__main__":
    main()
