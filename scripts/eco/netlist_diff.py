#!/usr/bin/env python3
"""Compares an ECO's final netlist with its frozen start, instance by instance.

Passes only if no start instance was removed or changed its cell, every added
instance matches --added, and the pins that changed their net are exactly those
that --changed names, each pin at most once.
"""
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    text = open(path).read()
    start = text.find("module ")
    if start < 0:
        sys.exit(f"{path}: no module")
    end = text.find("endmodule", start)
    body = text[text.find(";", start) + 1:end]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in {"input", "output", "inout", "wire", "assign"}:
            continue
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(connections)}
        if name in instances:
            sys.exit(f"{path}: instance {name} twice")
        instances[name] = (cell, pins)
    if not instances:
        sys.exit(f"{path}: no instances read")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--added", required=True, help="pattern of the instances the ECO may add")
    parser.add_argument("--changed", required=True, action="append",
                        help="INSTANCE_PATTERN/PIN that must change its net; repeatable")
    parser.add_argument("--expect-changed", type=int, required=True, help="number of pins that must change")
    args = parser.parse_args()

    start = read_netlist(args.start)
    final = read_netlist(args.final)
    faults = []
    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    for name in removed:
        faults.append(f"removed {name}")
    for name in added:
        if not fnmatch.fnmatchcase(name, args.added):
            faults.append(f"added {name} outside {args.added}")

    changed = []
    for name in sorted(set(start) & set(final)):
        cell, pins = start[name]
        new_cell, new_pins = final[name]
        if cell != new_cell:
            faults.append(f"cell of {name}: {cell} to {new_cell}")
        for pin in sorted(set(pins) | set(new_pins)):
            if pins.get(pin) != new_pins.get(pin):
                changed.append(f"{name}/{pin}")
    allowed = [pattern.rsplit("/", 1) for pattern in args.changed]
    for item in changed:
        name, pin = item.rsplit("/", 1)
        if not any(fnmatch.fnmatchcase(name, inst) and pin == want for inst, want in allowed):
            faults.append(f"changed {item}, not in the patch")
    if len(changed) != args.expect_changed:
        faults.append(f"{len(changed)} pins changed, {args.expect_changed} expected")

    print(f"start_instances {len(start)}")
    print(f"final_instances {len(final)}")
    print(f"instances_added {len(added)}")
    print(f"instances_removed {len(removed)}")
    print(f"pins_changed {len(changed)}")
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    print("PASS" if not faults else f"FAIL {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
