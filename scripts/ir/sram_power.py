#!/usr/bin/env python3
"""SRAM power of the virus run, from each macro's accesses in its power window."""

import argparse
import re
import sys
import tomllib

# The locked limits give each macro's power with all its ports busy in every
# cycle: the single port of a 256x64, the read and the write port of a 128x64.
FROZEN_LIMITS = "signoff/castlebar_lpm.limits.toml"
PORTS = {"fakeram_256x64": 1, "fakeregfile_128x64": 2}
MACROS = {
    "u_nh_ram0.u_ram": "fakeram_256x64",
    "u_nh_ram1.u_ram": "fakeram_256x64",
    "u_cnt_ram0.u_ram": "fakeregfile_128x64",
    "u_cnt_ram1.u_ram": "fakeregfile_128x64",
}


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def access_mw(limits):
    """mW for one access a cycle of each macro, from the [power] macro_mw of a limits file."""
    try:
        with open(limits, "rb") as handle:
            figures = tomllib.load(handle)["power"]["macro_mw"]
    except OSError as error:
        fail(f"missing input {limits}: {error.strerror}")
    except (KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{limits} gives no [power] macro_mw: {error}")
    missing = [cell for cell in PORTS if not isinstance(figures.get(cell), (int, float))]
    if missing:
        fail(f"{limits} gives no power for {', '.join(missing)}")
    return {cell: figures[cell] / ports for cell, ports in PORTS.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the virus run with the access probes")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--limits", default=FROZEN_LIMITS, help=f"locked limits of the top (default {FROZEN_LIMITS})")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    power = access_mw(options.limits)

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
            watts = power[cell] * rate * 1e-3
            out.write(f"{name}\t{cell}\t{accesses[name]}\t{cycles:.0f}\t{watts:.6g}\n")
            print(f"{name:18} {cell:20} {rate:5.3f} accesses a cycle {watts * 1e3:6.3f} mW")


if __name__ == "__main__":
    main()
