#!/usr/bin/env python3
"""SRAM power of the virus run, from each macro's accesses in its power window."""

import argparse
import re
import sys

# mW for one access a cycle
ACCESS_MW = {"fakeram_256x64": 4.0, "fakeregfile_128x64": 3.0}
MACROS = {
    "u_nh_ram0.u_ram": "fakeram_256x64",
    "u_nh_ram1.u_ram": "fakeram_256x64",
    "u_cnt_ram0.u_ram": "fakeregfile_128x64",
    "u_cnt_ram1.u_ram": "fakeregfile_128x64",
}


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the virus run with the access probes")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        text = open(options.log).read()
    except OSError as error:
        fail(f"missing input {options.log}: {error.strerror}")
    if "BENCH PASS" not in text:
        fail(f"{options.log}: the virus run did not pass")
    window = {}
    for name in ("virus_window_start_ns", "virus_window_end_ns"):
        match = re.search(rf"^FIGURE {name} (\S+)", text, re.MULTILINE)
        if not match:
            fail(f"{options.log} gives no {name}")
        window[name] = float(match.group(1))
    start, end = window["virus_window_start_ns"], window["virus_window_end_ns"]
    cycles = (end - start) / options.period_ns
    if cycles < 100:
        fail(f"the power window holds only {cycles:.0f} cycles")

    # accesses within the window, by macro instance
    accesses = {name: 0 for name in MACROS}
    for match in re.finditer(r"^SRAM_ACCESS \S*?dut\.(\S+)\.u_\w+_probe (\w+) (\S+)", text, re.MULTILINE):
        name, time = match.group(1), float(match.group(3))
        if name not in accesses:
            fail(f"access of an unknown macro {name}")
        if start <= time < end:
            accesses[name] += 1

    with open(options.out, "w") as out:
        out.write("instance\tcell\taccesses\tcycles\ttotal_w\n")
        for name, cell in MACROS.items():
            rate = accesses[name] / cycles
            watts = ACCESS_MW[cell] * rate * 1e-3
            out.write(f"{name}\t{cell}\t{accesses[name]}\t{cycles:.0f}\t{watts:.6g}\n")
            print(f"{name:18} {cell:20} {rate:5.3f} accesses a cycle {watts * 1e3:6.3f} mW")


if __name__ == "__main__":
    main()
