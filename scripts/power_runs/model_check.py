#!/usr/bin/env python3
"""Check the pin-toggle power model of power_windows.py against exact power over whole runs.

usage: model_check.py POWER_RUNS_DIR TOP_NETLIST TILE_NETLIST TOP_POWER TILE_POWER

POWER_RUNS_DIR is the folder of the power-runs check, whose activity files and
table give each run's exact power of u_tile0.
"""

import os
import re
import sys

import numpy

import power_windows


def main():
    folder, top_netlist, tile_netlist, top_table, tile_table = sys.argv[1:6]
    index = power_windows.instance_index(
        power_windows.read_power(top_table), power_windows.read_power(tile_table),
        power_windows.connections(top_netlist), power_windows.connections(tile_netlist))
    names, levels, cells, dynamic, leakage, nets, pin_cell, pin_net, _ = index
    tile = levels == "u_tile0"

    def activity(label):
        path = os.path.join(folder, "runs", f"{label}.saif")
        with open(path) as handle:
            duration = int(re.search(r"\(DURATION (\d+)\)", handle.read(4000)).group(1)) / 1000.0
        counts = power_windows.net_toggles(path, nets)
        return numpy.bincount(pin_cell, weights=counts[pin_net], minlength=len(names)), duration

    exact = {}
    with open(os.path.join(folder, "power_runs.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].startswith("test=") and len(fields) > 5:
                exact[fields[0][5:]] = float(fields[5])
    if "virus" not in exact:
        sys.exit("MODEL FAIL the power-runs table has no virus run")

    # energy per pin toggle from the virus window, as in power_windows.py
    toggles, duration = activity("virus")
    rate = toggles / duration
    energy = numpy.zeros(len(names))
    known = tile & (rate > 0)
    energy[known] = dynamic[known] / rate[known]
    for cell in set(cells[tile & ~known]):
        same = known & (cells == cell)
        energy[tile & ~known & (cells == cell)] = energy[same].mean() if same.any() else energy[known].mean()

    # exact figures are scaled so that both agree on the virus window
    scale = (dynamic[tile].sum() + leakage[tile].sum()) * 1e3 / exact["virus"]
    print(f"{'run':<14} {'model mW':>9} {'exact mW':>9} {'ratio':>6}")
    for label, watts in exact.items():
        toggles, duration = activity(label)
        model = (energy[tile] @ toggles[tile] / duration + leakage[tile].sum()) * 1e3
        print(f"{label:<14} {model:>9.4f} {watts * scale:>9.4f} {model / (watts * scale):>6.3f}")


if __name__ == "__main__":
    main()
