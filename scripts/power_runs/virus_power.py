#!/usr/bin/env python3
"""Power of the slice in the virus window at the typical corner, and how each analysis loads it."""

import argparse
import json
import os
import re
import sys
import tomllib

MARGIN = 1.2
# figures that should be equal may differ by this share from rounding in the reports
AGREEMENT = 0.001
TILES = [f"u_tile{index}" for index in range(8)]


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")


def read_report(folder):
    path = os.path.join(folder, "report.json")
    report = json.loads(read_text(path))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path} has no power figure")
    return report


def read_instances(folder):
    """Watts by instance from a sign-off instance table, with its cell."""
    path = os.path.join(folder, "power", "instances.tsv")
    rows = {}
    for number, line in enumerate(read_text(path).splitlines()[1:], 2):
        fields = line.split("\t")
        try:
            rows[fields[0]] = (fields[1], float(fields[5]))
        except (IndexError, ValueError):
            fail(f"{path} line {number} not understood: {line}")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def is_clock_network(name, cell):
    return name.startswith(("clkbuf_", "clkload", "clkinv_")) or cell.startswith("ICG")


def read_sram(path, log):
    rows = []
    for number, line in enumerate(read_text(path).splitlines()[1:], 2):
        fields = line.split("\t")
        try:
            rows.append((fields[0], fields[1], int(fields[2]), int(fields[3]), float(fields[4])))
        except (IndexError, ValueError):
            fail(f"{path} line {number} not understood: {line}")
    text = read_text(log)
    window = {}
    for name in ("virus_window_start_ns", "virus_window_end_ns"):
        match = re.search(rf"^FIGURE {name} (\S+)", text, re.MULTILINE)
        if not match:
            fail(f"{log} gives no {name}")
        window[name] = float(match.group(1))
    return rows, window["virus_window_start_ns"], window["virus_window_end_ns"]


def ir_power(folder, view):
    """Total, tile and top milliwatts that one IR view loaded, from its log."""
    text = read_text(os.path.join(folder, f"{view}.log"))
    total = re.search(r"^power: (\S+) mW on \d+ instances, (\d+) of them at a mean", text, re.MULTILINE)
    split = re.search(r"^power: (\S+) mW in the tiles, (\S+) mW in the top", text, re.MULTILINE)
    if not total or not split:
        fail(f"{folder}/{view}.log gives no loaded power")
    return float(total.group(1)), float(split.group(1)), float(split.group(2)), int(total.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-signoff", required=True, help="the tile's sign-off folder")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--limits", required=True, help="the top's locked limits")
    parser.add_argument("--sram", required=True, help="SRAM access table of the virus run")
    parser.add_argument("--sram-log", required=True, help="log of that virus run")
    parser.add_argument("--flat-ir", required=True, help="folder of the flat IR analysis")
    parser.add_argument("--tile-ir", required=True, help="folder of the per-tile IR analyses")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    tile_report = read_report(options.tile_signoff)
    top_report = read_report(options.top_signoff)
    with open(options.limits, "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    tile_mw = tile_report["figures"]["power_mw"]
    top_cells = read_instances(options.top_signoff)
    sram_rows, start_ns, end_ns = read_sram(options.sram, options.sram_log)
    cycles = round((end_ns - start_ns) / options.period_ns)
    if any(row[3] != cycles for row in sram_rows):
        fail(f"{options.sram} counts another window than {start_ns} to {end_ns} ns")

    # the account
    clock_mw = 1e3 * sum(watts for name, (cell, watts) in top_cells.items()
                         if "_ASAP7_" in cell and is_clock_network(name, cell))
    other_mw = 1e3 * sum(watts for name, (cell, watts) in top_cells.items()
                         if "_ASAP7_" in cell and not is_clock_network(name, cell))
    rows = [(tile, "lpm_tile", "tile sign-off run, its own cells in the virus window", tile_mw) for tile in TILES]
    rows.append(("top clock network", "", "top sign-off run: clock buffers and clock gates", clock_mw))
    rows.append(("top other cells", "", "top sign-off run: every other standard cell", other_mw))
    for name, cell, accesses, _, watts in sram_rows:
        rows.append((name, cell, f"estimate, {accesses / cycles:.3f} accesses a cycle", watts * 1e3))
    total_mw = sum(row[3] for row in rows)
    sram_mw = sum(row[4] for row in sram_rows) * 1e3

    # what each analysis loads, against the account
    notes = []
    faults = []
    figures = top_report["figures"]
    liberty_sram_mw = 1e3 * sum(watts for cell, watts in top_cells.values() if cell in macro_mw)
    full_sram_mw = sum(macro_mw[row[1]] for row in sram_rows)
    signoff_extra = liberty_sram_mw + full_sram_mw - sram_mw
    signoff_reason = (f"sign-off counts each SRAM at its Liberty clock power ({liberty_sram_mw:.3f} mW for the "
                      f"four) and adds the specification's figure to every instance of a kind "
                      f"({full_sram_mw:.3f} mW, against {sram_mw:.3f} mW by access rate)")
    standard_mw = clock_mw + other_mw
    comparisons = [("top sign-off power", figures["power_mw"], total_mw, signoff_extra, signoff_reason),
                   ("top sign-off IR", figures["power_mw"], total_mw, signoff_extra,
                    "the same load, since sign-off's IR draws its power check's figures"),
                   ("top sign-off standard cells", figures["clock_power_mw"] + figures["sequential_power_mw"]
                    + figures["combinational_power_mw"], standard_mw, 0.0, ""),
                   ("top sign-off clock network", figures["clock_power_mw"], clock_mw, 0.0, ""),
                   ("tile sign-off power and IR", tile_mw, tile_mw, 0.0, "")]
    # the flat analysis runs once with each SRAM bank loaded, at the same access rates
    for case in ("bank0", "bank1"):
        flat_total, flat_tiles, flat_top, flat_mean = ir_power(options.flat_ir, f"flat_{case}")
        comparisons += [(f"flat IR {case}, tiles", flat_tiles, 8 * tile_mw, 0.0, ""),
                        (f"flat IR {case}, top cells and SRAMs", flat_top, standard_mw + sram_mw, 0.0, ""),
                        (f"flat IR {case}, total", flat_total, total_mw, 0.0, "")]
        if flat_mean:
            faults.append(f"flat IR {case}: {flat_mean} instances at a cell mean")
    for tile in TILES:
        tile_total, _, _, mean = ir_power(options.tile_ir, f"{tile}_virus")
        comparisons.append((f"tile IR, {tile}", tile_total, tile_mw, 0.0, ""))
        if mean:
            faults.append(f"tile IR {tile}: {mean} instances at a cell mean")
    for name, measured, account, explained, reason in comparisons:
        expected = account + explained
        if abs(measured - expected) > AGREEMENT * max(abs(expected), 1e-9):
            faults.append(f"{name}: {measured:.3f} mW, the account gives {expected:.3f} mW")
            state = "DIFFERS without a known reason"
        elif explained:
            state = f"{measured - account:+.3f} mW: {reason}"
        else:
            state = "agrees"
        notes.append((name, measured, account, state))

    # report
    lines = [
        "# generated by scripts/power_runs/virus_power.py from the sign-off runs, the SRAM access count and "
        "the IR analyses",
        f"virus window: {start_ns:.3f} to {end_ns:.3f} ns, {cycles} cycles of {options.period_ns} ns, "
        "typical corner",
        *(f"sign-off {level}: {note}" for level, report in (("tile", tile_report), ("top", top_report))
          for note in report["checks"]["power"]["notes"] if note.startswith("activity is counted")),
        "",
        f"{'item':<20} {'cell':<20} {'mW':>8}  source",
    ]
    for name, cell, source, milliwatts in rows:
        lines.append(f"{name:<20} {cell:<20} {milliwatts:>8.3f}  {source}")
    lines += [
        f"{'total':<20} {'':<20} {total_mw:>8.3f}",
        f"{f'{MARGIN} times total':<20} {'':<20} {MARGIN * total_mw:>8.3f}  the IR limit of 3% applies here",
        "",
        "SRAM figures are estimates: the SRAM views are abstract and typical-only, and their power is the",
        "specification's figure per access a cycle, not a characterized one.",
        "",
        f"{'analysis':<30} {'loads mW':>9} {'account mW':>11}  difference",
    ]
    for name, measured, account, state in notes:
        lines.append(f"{name:<30} {measured:>9.3f} {account:>11.3f}  {state}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS virus power {total_mw:.3f} mW, every analysis accounted for")


if __name__ == "__main__":
    main()
