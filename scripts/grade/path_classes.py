#!/usr/bin/env python3
"""Group the endpoints of timing path reports by the blocks they run between,
and split each group's worst path into clock skew, clock-to-output, cells,
wires and the setup check or output budget, all in ps."""
import argparse
import re
import sys
from collections import OrderedDict

MACROS = ("fakeram_256x64", "fakeregfile_128x64", "lpm_tile")


def block(name):
    """u_counters.g_bank[1].forward3$_SDFF_PP0_ -> u_counters.g_bank.forward3"""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    if "/" in name:
        instance, pin = name.rsplit("/", 1)
        return re.sub(r"\d+$", "*", instance) + "/" + pin
    return name


def parse(path):
    text = open(path).read()
    chunks = text.split("Startpoint: ")[1:]
    if not chunks:
        if "No paths found" in text:
            return []
        raise SystemExit(f"{path}: no paths and no 'No paths found' line")
    paths = []
    for chunk in chunks:
        start = chunk.split()[0]
        end = re.search(r"Endpoint: (\S+)", chunk).group(1)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", chunk, re.M)
        if not slack:
            raise SystemExit(f"{path}: path {start} to {end} has no slack line")
        arrival, required = chunk.split("data arrival time", 1)
        paths.append({"start": start, "end": end, "slack": float(slack.group(1)),
                      "arrival": rows(arrival), "required": rows(required.split("data required time", 1)[0])})
    return paths


def rows(text):
    found = []
    for line in text.splitlines():
        pin = re.match(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
        label = re.match(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([a-z].*)$", line)
        if pin:
            found.append((float(pin.group(1)), pin.group(3), pin.group(4)))
        elif label:
            found.append((float(label.group(1)), label.group(3).strip(), None))
    return found


OUTPUT_PINS = re.compile(r"^(Y|QN|Q|CON|SN|GCLK)$")


def split(path):
    """launch and capture clock, launching element, cells and wires of one path (ps)"""
    parts = {"launch": 0.0, "capture": 0.0, "element": "port", "clock_to_out": 0.0,
             "cells": 0.0, "ncells": 0, "wires": 0.0, "check": 0.0}
    first = True
    for delay, name, cell in path["arrival"]:
        if cell is None:
            if name.startswith(("clock network delay", "input external delay")):
                parts["launch"] += delay
            continue
        instance, _, pin = name.rpartition("/")
        if not instance:
            continue
        if pin.upper() == "CLK" or pin == "clk":
            continue
        output = OUTPUT_PINS.match(pin) or cell.startswith(("fakeram", "fakeregfile", "lpm_tile"))
        if output and first:
            parts["clock_to_out"] = delay
            parts["element"] = cell
            first = False
        elif output:
            parts["cells"] += delay
            parts["ncells"] += 1
        else:
            parts["wires"] += delay
            first = False if instance and not output and parts["clock_to_out"] else first
    for delay, name, cell in path["required"]:
        if cell is None and name.startswith(("clock network delay", "clock reconvergence")):
            parts["capture"] += delay
        if cell is None and name.startswith(("library setup", "output external")):
            parts["check"] = -delay
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--fail-below", type=float, default=0.0)
    args = parser.parse_args()
    for report in args.reports:
        paths = parse(report)
        groups = OrderedDict()
        for path in sorted(paths, key=lambda item: item["slack"]):
            key = (block(path["start"]), block(path["end"]))
            groups.setdefault(key, []).append(path)
        print(f"== {report}: {len(paths)} endpoints in the window, "
              f"{sum(p['slack'] < args.fail_below for p in paths)} below {args.fail_below:.0f} ps")
        print(f"{'worst ps':>8} {'ends':>5} {'miss':>5}  {'skew':>6} {'clk>out':>7} {'cells':>6} {'n':>3} "
              f"{'wires':>6} {'check':>6}  from -> to (worst path's launching element)")
        for (start, end), members in groups.items():
            worst = members[0]
            parts = split(worst)
            print(f"{worst['slack']:8.1f} {len(members):5d} {sum(m['slack'] < args.fail_below for m in members):5d}"
                  f"  {parts['launch'] - parts['capture']:6.1f} {parts['clock_to_out']:7.1f} {parts['cells']:6.1f}"
                  f" {parts['ncells']:3d} {parts['wires']:6.1f} {parts['check']:6.1f}  {start} -> {end} ({parts['element']})")
        print()


if __name__ == "__main__":
    sys.exit(main())
