"""Fail hand-off constraints that need a helper, a script or a variable of the layout session."""

import re
import sys

# words that only the helper, the layout session or another script gives meaning to
FORBIDDEN = [
    (re.compile(r"^\s*source\b"), "sources another file"),
    (re.compile(r"\bat_mean_arrival\b"), "calls at_mean_arrival"),
    (re.compile(r"\bmean_clock_arrival\b"), "calls mean_clock_arrival"),
    (re.compile(r"::clock_arrival\b"), "names the helper's namespace"),
    (re.compile(r"\bclock_tree_built\b"), "reads the layout flow's clock_tree_built"),
    (re.compile(r"::env\b"), "reads an environment variable"),
    (re.compile(r"/opt/signoff\b"), "names a file of the sign-off tool"),
    (re.compile(r"\binfo\s+script\b"), "finds files next to itself"),
]
PORT_DELAY = re.compile(r"^\s*set_(input|output)_delay\b")


def check(path):
    failures = []
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        return [f"{path}: cannot read ({error.strerror})"], 0
    clocks = 0
    delays = 0
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        if not code.strip():
            continue
        for pattern, reason in FORBIDDEN:
            if pattern.search(code):
                failures.append(f"{path}:{number}: {reason}: {line.strip()[:100]}")
        if re.match(r"^\s*create_clock\b", code):
            clocks += 1
        if PORT_DELAY.match(code):
            delays += 1
            if "-reference_pin" not in code:
                failures.append(f"{path}:{number}: port delay without a reference pin: {line.strip()[:100]}")
    if clocks == 0:
        failures.append(f"{path}: no create_clock")
    if delays == 0:
        failures.append(f"{path}: no port delay")
    return failures, delays


def main(paths):
    if not paths:
        print("FAIL no constraints given")
        return 1
    failed = 0
    for path in paths:
        failures, delays = check(path)
        if failures:
            failed += 1
            for failure in failures[:20]:
                print(f"FAIL {failure}")
            if len(failures) > 20:
                print(f"FAIL {path}: {len(failures) - 20} more")
        else:
            print(f"PASS {path}: {delays} port delays, each from a reference pin, no helper")
    if failed:
        print(f"FAIL {failed} of {len(paths)} constraint files do not stand alone")
        return 1
    print(f"PASS {len(paths)} constraint files stand alone")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
