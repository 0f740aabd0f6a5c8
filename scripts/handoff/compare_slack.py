"""Compare the integrator's worst slacks with the sign-off report's timing figures."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance-ns", type=float, required=True)
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            signed = json.load(handle)["figures"]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL no sign-off figures in {args.report}: {error}")
        return 1

    measured = {}
    for path in args.figures:
        try:
            with open(path) as handle:
                lines = [line.split() for line in handle if line.strip()]
        except OSError as error:
            print(f"FAIL {error}")
            return 1
        for fields in lines:
            if len(fields) != 2:
                print(f"FAIL unparsed line in {path}: {' '.join(fields)}")
                return 1
            measured[fields[0]] = float(fields[1])

    # every mode at both corners, setup and hold
    expected = [f"{check}_slack_{mode}_{corner}_ns"
                for mode in ("func", "shift") for corner in ("SS", "FF") for check in ("setup", "hold")]
    failures = 0
    print(f"{'figure, ps':28} {'hand-off':>10} {'sign-off':>10} {'diff':>8}")
    for name in expected:
        if name not in measured or name not in signed:
            where = "hand-off session" if name not in measured else "sign-off report"
            print(f"{name:28} missing in the {where}")
            failures += 1
            continue
        difference = measured[name] - float(signed[name])
        verdict = "" if abs(difference) <= args.tolerance_ns else "  over tolerance"
        failures += bool(verdict)
        print(f"{name:28} {measured[name] * 1e3:10.2f} {float(signed[name]) * 1e3:10.2f} {difference * 1e3:+8.2f}{verdict}")
    if failures:
        print(f"FAIL {failures} of {len(expected)} figures differ by more than {args.tolerance_ns * 1e3:g} ps or are missing")
        return 1
    print(f"PASS {len(expected)} figures within {args.tolerance_ns * 1e3:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
