#!/usr/bin/env python3
"""SRAM power table with each macro's load moved to its twin in the other bank."""

import argparse
import re
import sys

BANK = re.compile(r"^(u_\w+_ram)([01])(\W.*)?$")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instance, cell, ..., total_w a line, tab separated, with a header")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        lines = open(options.table).read().splitlines()
    except OSError as error:
        fail(f"missing input {options.table}: {error.strerror}")
    if len(lines) < 2:
        fail(f"{options.table} holds no macro")

    # each row keeps its cell and figures and takes the other bank's name
    header, rows = lines[0], [line.split("\t") for line in lines[1:] if line.strip()]
    names = {row[0] for row in rows}
    swapped = []
    for row in rows:
        match = BANK.match(row[0])
        if not match:
            fail(f"{options.table}: {row[0]} names no bank 0 or 1")
        twin = match.group(1) + str(1 - int(match.group(2))) + (match.group(3) or "")
        if twin not in names:
            fail(f"{options.table} has {row[0]} but not {twin}")
        swapped.append([twin] + row[1:])

    with open(options.out, "w") as out:
        out.write(header + "\n")
        for row in sorted(swapped):
            out.write("\t".join(row) + "\n")
            print(f"{row[0]:18} {row[1]:20} {float(row[-1]) * 1e3:6.3f} mW")


if __name__ == "__main__":
    main()
