#!/usr/bin/env python3
"""Worst case of each rail over several drop reports, at the judged load and the reference load."""

import argparse
import sys

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    """Drop lines of one report, by rail and load scale."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")
    found = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) < 4 or words[2] not in RAILS:
            fail(f"{path}: line not understood: {line}")
        figures = dict(zip(words[3::2], words[4::2]))
        figures.update(view=words[0], case=words[1], rail=words[2], text=line)
        for key in ("scale", "drop_pct", "drop_mv", "x_um", "y_um", "layer", "instance", "block", "current_ma"):
            if key not in figures:
                fail(f"{path}: no {key} in: {line}")
        found[(words[2], float(figures["scale"]))] = figures
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--scale", type=float, required=True, help="judged load, times the virus power")
    parser.add_argument("--reference-scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    reports = {path: read_report(path) for path in options.reports}
    lines = []
    for rail in RAILS:
        for path, found in reports.items():
            for scale in (options.scale, options.reference_scale):
                if (rail, scale) not in found:
                    fail(f"{path} has no {rail} figure at {scale} times the load")

        # the case is chosen at the judged load, and its reference figure stands beside it
        worst = max(reports.values(), key=lambda found: float(found[(rail, options.scale)]["drop_pct"]))
        judged, reference = worst[(rail, options.scale)], worst[(rail, options.reference_scale)]
        cases = " ".join(f"{found[(rail, options.scale)]['view']}/{found[(rail, options.scale)]['case']}"
                         f"={found[(rail, options.scale)]['drop_pct']}" for found in reports.values())
        lines.append(f"worst {rail} {judged['view']} {judged['case']} "
                     f"x{options.scale:g} {judged['drop_pct']}% {judged['drop_mv']} mV "
                     f"x{options.reference_scale:g} {reference['drop_pct']}% {reference['drop_mv']} mV "
                     f"at ({judged['x_um']}, {judged['y_um']}) um {judged['layer']} "
                     f"instance {judged['instance']} block {judged['block']} "
                     f"current {judged['current_ma']} mA x{options.scale:g}, "
                     f"{reference['current_ma']} mA x{options.reference_scale:g}")
        lines.append(f"cases {rail} x{options.scale:g}: {cases}")

    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
