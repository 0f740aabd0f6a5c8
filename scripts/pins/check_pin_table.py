#!/usr/bin/env python3
"""Compare a DEF's signal pins with a committed pin table.

Every signal pin of the DEF (each PINS entry whose USE is not POWER or GROUND) must
have the table's name, direction, layer, rectangle, location, orientation, status
and place in the order of the signal pins, and the DEF must have no pin that the
table lacks and lack none that it has. The DEF's units, design name and die area
must be the table's as well.

Exit status: 0 when the DEF holds the table, 1 with a list of the differences, and
2 when the DEF or the table cannot be read, is empty, or holds no signal pin.

    python3 scripts/pins/check_pin_table.py [--table flow/castlebar_lpm_1250/pin_table.tsv] DEF
"""
import argparse
import os
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from def_pins import PinError, read_def, read_table  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = "flow/castlebar_lpm_1250/pin_table.tsv"
SHOWN = 50  # differences listed in full; the rest are counted


def compare(design, table):
    differences = []
    if str(design.units) != table.header["units"]:
        # every coordinate would differ; one line says why
        return [f"units: DEF {design.units}, table {table.header['units']} per um"]
    if "design" in table.header and design.name != table.header["design"]:
        differences.append(f"design: DEF {design.name}, table {table.header['design']}")
    if "die" in table.header:
        die = " ".join(str(value) for value in design.die) if design.die else "none"
        if die != table.header["die"]:
            differences.append(f"die area: DEF {die}, table {table.header['die']}")

    signals = design.signal_pins()
    pins = {pin.name: pin for pin in signals}
    rows = {row["name"]: row for row in table.rows}
    for row in table.rows:
        if row["name"] not in pins:
            differences.append(f"{row['name']}: missing from the DEF (table order {row['order']})")
    for pin in signals:
        if pin.name not in rows:
            differences.append(f"{pin.name}: in the DEF (PINS entry {pin.index}) but not in the table")

    # order among the pins that both hold, so that one missing pin is not counted
    # again as a move of every pin after it
    common_rows = [row["name"] for row in table.rows if row["name"] in pins]
    common_def = [pin.name for pin in signals if pin.name in rows]
    if common_rows != common_def:
        moved = [name for name, other in zip(common_def, common_rows) if name != other]
        first = next(place for place, (name, other) in enumerate(zip(common_def, common_rows)) if name != other)
        differences.append(f"order: {len(moved)} pins out of the table's order, the first at place"
                           f" {first + 1}: DEF {common_def[first]}, table {common_rows[first]}")

    for order, pin in enumerate(signals, 1):
        row = rows.get(pin.name)
        if row is None:
            continue
        if (pin.direction or "") != row["direction"]:
            differences.append(f"{pin.name}: direction {pin.direction}, table {row['direction']}")
        if len(pin.ports) != 1 or len(pin.ports[0].shapes) != 1 or pin.ports[0].others:
            shapes = sum(len(port.shapes) + len(port.others) for port in pin.ports)
            differences.append(f"{pin.name}: {len(pin.ports)} ports and {shapes} shapes, table one rectangle")
            continue
        port = pin.ports[0]
        layer, x1, y1, x2, y2 = port.shapes[0]
        if layer != row["layer"]:
            differences.append(f"{pin.name}: layer {layer}, table {row['layer']}")
        if (x1, y1, x2, y2) != (row["x1"], row["y1"], row["x2"], row["y2"]):
            differences.append(f"{pin.name}: rectangle ({x1} {y1}) ({x2} {y2}), table"
                               f" ({row['x1']} {row['y1']}) ({row['x2']} {row['y2']})")
        if port.status is None:
            differences.append(f"{pin.name}: not placed, table {row['status']} at ({row['x']} {row['y']})")
            continue
        if (port.x, port.y) != (row["x"], row["y"]):
            differences.append(f"{pin.name}: location ({port.x} {port.y}), table ({row['x']} {row['y']}),"
                               f" moved by ({port.x - row['x']} {port.y - row['y']})")
        if port.orient != row["orient"]:
            differences.append(f"{pin.name}: orientation {port.orient}, table {row['orient']}")
        if port.status != row["status"]:
            differences.append(f"{pin.name}: status {port.status}, table {row['status']}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", help=f"pin table (default {TABLE} of the checkout)")
    parser.add_argument("def_path", metavar="DEF", help="DEF of the top whose pins are compared")
    args = parser.parse_args()
    if args.table is None:
        args.table = os.path.relpath(ROOT / TABLE) if str(pathlib.Path.cwd()).startswith(str(ROOT)) else str(ROOT / TABLE)
    try:
        table = read_table(args.table)
        design = read_def(args.def_path)
        if not design.signal_pins():
            raise PinError(f"{args.def_path}: no signal pin in PINS")
    except PinError as error:
        print(f"check_pin_table: ERROR {error}")
        return 2

    differences = compare(design, table)
    label = f"{args.def_path} against {args.table}"
    if differences:
        count = len(differences)
        print(f"check_pin_table: FAIL {label}: {count} difference{'' if count == 1 else 's'}")
        for line in differences[:SHOWN]:
            print(f"  {line}")
        if len(differences) > SHOWN:
            print(f"  ... and {len(differences) - SHOWN} more")
        return 1
    print(f"check_pin_table: PASS {label}: {len(table.rows)} signal pins, each with the table's name,"
          " direction, layer, rectangle, location, orientation, status and order; none extra or missing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
