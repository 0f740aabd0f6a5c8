#!/usr/bin/env python3
"""Every design description and macro model names the sources that its level's flow synthesizes.

usage: check_sources.py [--designs DIR] [--configs DIR]

For each of the nine levels, the flow's own source lists are read from make
(make print-sources, with the configuration's GRADE or ECO), and compared,
path for path, with:

- the tile's design description: its files;
- the top's design description: its files, and the model of its lpm_tile macro;
- the top's sign-off configuration: the model of its lpm_tile macro;
- the tile's design description: the RTL among its bench files, which must be
  the top's sources of the same configuration less the tile's own modules.

Every named file must also exist. The patched copies must have been made
first (make eco1-source lp-source d48-source). Exit 1 on a difference, 2 when
a file or list can't be read.
"""

import argparse
import json
import os
import subprocess
import sys
import tomllib

# level pairs: make's options, the tile's level and the top's level
CONFIGURATIONS = [
    ([], "lpm_tile", "castlebar_lpm"),
    (["ECO=castlebar_lpm_eco1"], "lpm_tile", "castlebar_lpm_eco1"),
    (["GRADE=1250"], "lpm_tile_1250", "castlebar_lpm_1250"),
    (["GRADE=lp"], "lpm_tile_lp", "castlebar_lpm_lp"),
    (["GRADE=48"], "lpm_tile_48", "castlebar_lpm_48"),
]


def unreadable(message):
    print(f"SOURCES ERROR {message}")
    sys.exit(2)


def flow_sources(options):
    """The tile's and the top's synthesized sources, as make gives them."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "print-sources"] + options,
                            capture_output=True, text=True)
    if result.returncode != 0:
        unreadable(f"make print-sources {' '.join(options)} failed: {result.stderr.strip()[-300:]}")
    lists = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("tile", "top"):
            lists[words[0]] = (words[1], words[2:])
    if set(lists) != {"tile", "top"} or not lists["tile"][1] or not lists["top"][1]:
        unreadable(f"make print-sources {' '.join(options)} gave no tile or no top sources:\n{result.stdout}")
    return lists


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        unreadable(f"{path}: {error}")


def load_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, ValueError) as error:
        unreadable(f"{path}: {error}")


def tile_model(macros, where):
    models = [macro.get("model") for macro in macros if macro.get("name") == "lpm_tile"]
    if len(models) != 1 or not isinstance(models[0], list):
        unreadable(f"{where} has {len(models)} lpm_tile macros with a model")
    return models[0]


def compare(label, named, wanted, faults):
    named_set, wanted_set = set(named), set(wanted)
    if len(named_set) != len(named):
        faults.append(f"{label}: a file is named twice")
    for path in sorted(named_set - wanted_set):
        faults.append(f"{label}: names {path}, which the flow does not synthesize")
    for path in sorted(wanted_set - named_set):
        faults.append(f"{label}: leaves out {path}, which the flow synthesizes")
    for path in sorted(named_set):
        if not os.path.isfile(path):
            faults.append(f"{label}: {path} does not exist")
    return not (named_set ^ wanted_set)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--designs", default="designs")
    parser.add_argument("--configs", default="signoff")
    arguments = parser.parse_args()
    faults = []
    compared = 0
    for options, tile_level, top_level in CONFIGURATIONS:
        lists = flow_sources(options)
        if lists["tile"][0] != tile_level or lists["top"][0] != top_level:
            unreadable(f"make print-sources {' '.join(options)} names levels {lists['tile'][0]} and "
                       f"{lists['top'][0]}, not {tile_level} and {top_level}")
        tile_rtl, top_rtl = lists["tile"][1], lists["top"][1]
        tile_design = load_json(os.path.join(arguments.designs, f"{tile_level}.json"))
        top_design = load_json(os.path.join(arguments.designs, f"{top_level}.json"))
        top_config = load_toml(os.path.join(arguments.configs, f"{top_level}.toml"))
        tile_modules = {os.path.basename(path) for path in tile_rtl}
        bench_rtl = [path for path in tile_design.get("bench", {}).get("files", [])
                     if path.endswith(".sv") and "/tb/" not in f"/{path}"]
        items = [
            (f"{tile_level} description, files", tile_design.get("files", []), tile_rtl),
            (f"{top_level} description, files", top_design.get("files", []), top_rtl),
            (f"{top_level} description, lpm_tile model", tile_model(top_design.get("macros", []), top_level),
             tile_rtl),
            (f"{top_level} sign-off configuration, lpm_tile model",
             tile_model(top_config.get("macro", []), f"{top_level}.toml"), tile_rtl),
            (f"{tile_level} description, bench RTL", bench_rtl,
             [path for path in top_rtl if os.path.basename(path) not in tile_modules]),
        ]
        if top_level == "castlebar_lpm_eco1":
            # the ECO's tile is release 1.0.1's, whose description the first pair holds
            items = items[1:4]
        for label, named, wanted in items:
            compared += 1
            if compare(label, named, wanted, faults):
                print(f"pass: {label} ({len(named)} files)")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"SOURCES {'FAIL' if faults else 'PASS'}: {compared} lists compared, {len(faults)} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
