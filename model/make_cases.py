#!/usr/bin/env python3
import argparse
import filecmp
import pathlib
import random
import sys
import tempfile
import textwrap

import lpm_model as lpm

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
SEEDS = {"lookups": 20261, "ecc": 20262, "counters": 20263}
COMMAND = "python3 model/make_cases.py"


class Case:
    def __init__(self, name):
        self.name = name
        self.random = random.Random(SEEDS[name])
        self.setup = []
        self.stim = []
        self.final = []
        self.notes = []

    def write(self, address, data):
        self.setup.append((address, data))

    def entry(self, tile, entry, value, mask, valid=True):
        self.write(lpm.entry_address(tile, entry, lpm.FIELD_VALUE), value)
        self.write(lpm.entry_address(tile, entry, lpm.FIELD_MASK), mask)
        self.write(lpm.entry_address(tile, entry, lpm.FIELD_CONTROL), int(valid))

    def nexthop(self, index, data):
        self.write(lpm.nexthop_low_address(index), data & lpm.COUNT_MASK)
        self.write(lpm.nexthop_high_address(index), data >> 32)

    def nexthop_raw(self, index, word, stage_low=True):
        if stage_low:
            self.write(lpm.nexthop_low_address(index), word & lpm.COUNT_MASK)
        self.write(lpm.nexthop_raw_address(index), word >> 32)

    def counter(self, index, count):
        self.write(lpm.counter_address(index), count)

    def key(self, key):
        self.stim.append(lpm.pack_stim(1, self.random.getrandbits(12), key))

    def idle(self, cycles, junk=False):
        for _ in range(cycles):
            if junk:
                self.stim.append(lpm.pack_stim(0, self.random.getrandbits(12), self.random.getrandbits(32)))
            else:
                self.stim.append(0)

    def read(self, address):
        if address not in self.final:
            self.final.append(address)

    def configured(self):
        model = lpm.LpmSlice()
        for address, data in self.setup:
            model.write(address, data)
        return model

    def build(self):
        model = self.configured()
        results = model.traffic(self.stim)
        final = [(address, model.read(address)) for address in self.final]
        figures = {
            "setup": len(self.setup),
            "stim": len(self.stim),
            "final": len(final),
            "lookups": model.lookups,
            "hits": model.hits,
            "misses": model.lookups - model.hits,
            "corrected": model.ecc_corrected,
            "uncorrectable": model.ecc_uncorrected,
            "last_index": model.ecc_last_index,
        }
        files = {
            "counts.hex": [f"{len(self.setup):08x}", f"{len(self.stim):08x}", f"{len(final):08x}"],
            "setup.hex": [f"{lpm.pack_access(address, data):012x}" for address, data in self.setup],
            "stim.hex": [f"{line:012x}" for line in self.stim],
            "expect.hex": [f"{lpm.pack_result(result):020x}" for result in results],
            "final.hex": [f"{lpm.pack_access(address, data):012x}" for address, data in final],
        }
        return files, figures


def covered_key(rng, value, mask):
    return (value & mask) | (rng.getrandbits(32) & ~mask & lpm.COUNT_MASK)


def traffic_gaps(case, keys, junk=False):
    rng = case.random
    position = 0
    while position < len(keys):
        if rng.randrange(4) == 0:
            run = rng.randrange(4, 33)
            for key in keys[position:position + run]:
                case.key(key)
            position += run
        else:
            case.key(keys[position])
            position += 1
        case.idle(rng.randrange(4), junk)


# lookups

def build_lookups():
    case = Case("lookups")
    rng = case.random
    used = {tile: {63} for tile in range(lpm.TILES)}
    used[0].add(0)
    table = []

    def place(tile, value, mask, valid=True, low=0, high=62):
        free = [entry for entry in range(low, high + 1) if entry not in used[tile]]
        entry = free[rng.randrange(len(free))]
        used[tile].add(entry)
        row = {"tile": tile, "entry": entry, "value": value, "mask": mask, "valid": valid}
        table.append(row)
        return row

    def reachable_value(mask):
        while True:
            value = rng.getrandbits(32)
            if value & mask:
                return value if rng.randrange(2) else value & mask

    # prefixes of every length from /1 to /32, and ternary masks
    for length in range(1, 33):
        mask = lpm.prefix_mask(length)
        place(rng.randrange(lpm.TILES), reachable_value(mask), mask)
    for mask in (0xFFFF_00FF, 0xFF00_FFFF, 0xF0F0_F0F0, 0x0FFF_FFF0):
        place(rng.randrange(lpm.TILES), reachable_value(mask), mask)
    ten_slash_eight = place(4, 0x0A00_0000, lpm.prefix_mask(8))

    # duplicates across tiles
    long_rows = [row for row in table if bin(row["mask"]).count("1") >= 12]
    for number in range(3):
        source = long_rows[number * 3]
        target_tile = (source["tile"] + 1 + rng.randrange(lpm.TILES - 1)) % lpm.TILES
        place(target_tile, source["value"], source["mask"])

    # a shorter prefix ahead of a longer one, in one tile and across tiles
    covers = sorted((row for row in table if row["mask"] in {lpm.prefix_mask(n) for n in range(8, 24)}
                     and row["entry"] < 50 and row["tile"] < 7), key=lambda row: row["entry"])
    outer = covers[0]
    length = bin(outer["mask"]).count("1") + 8
    place(outer["tile"], covered_key(rng, outer["value"], outer["mask"]), lpm.prefix_mask(length),
          low=outer["entry"] + 1)
    outer = covers[1]
    length = bin(outer["mask"]).count("1") + 6
    place(rng.randrange(outer["tile"] + 1, lpm.TILES), covered_key(rng, outer["value"], outer["mask"]),
          lpm.prefix_mask(length))
    if outer["tile"] > 0:
        length = min(32, length + 4)
        place(rng.randrange(outer["tile"]), covered_key(rng, outer["value"], outer["mask"]), lpm.prefix_mask(length))

    # invalid entries
    place(7, rng.getrandbits(32), 0, valid=False)
    shadowed = next(row for row in table if row["tile"] > 0 and row["valid"])
    place(0, shadowed["value"], shadowed["mask"], valid=False)
    cleared = place(rng.randrange(lpm.TILES), reachable_value(lpm.prefix_mask(16)), lpm.prefix_mask(16), valid=False)

    assert all(row["value"] & row["mask"] for row in table if row["valid"]), "an entry matches key 0"

    # setup: entries
    for row in sorted(table, key=lambda row: (row["tile"], row["entry"])):
        if row is cleared:
            case.entry(row["tile"], row["entry"], row["value"], row["mask"], True)
            case.write(lpm.entry_address(row["tile"], row["entry"], lpm.FIELD_CONTROL), 0)
        else:
            case.entry(row["tile"], row["entry"], row["value"], row["mask"], row["valid"])

    # all-tiles entry 63, then cleared in tiles 0 to 2 and replaced in tile 5
    shared_mask = lpm.prefix_mask(20)
    shared_value = reachable_value(shared_mask)
    case.entry(lpm.ALL_TILES, 63, shared_value, shared_mask)
    for tile in range(3):
        case.write(lpm.entry_address(tile, 63, lpm.FIELD_CONTROL), 0)
    replaced_value = reachable_value(lpm.prefix_mask(28))
    case.write(lpm.entry_address(5, 63, lpm.FIELD_VALUE), replaced_value)
    case.write(lpm.entry_address(5, 63, lpm.FIELD_MASK), lpm.prefix_mask(28))
    for tile in range(3, lpm.TILES):
        value, mask = (replaced_value, lpm.prefix_mask(28)) if tile == 5 else (shared_value, shared_mask)
        table.append({"tile": tile, "entry": 63, "value": value, "mask": mask, "valid": True})

    # setup: next-hop words and counters of every valid entry
    valid_indices = sorted(row["tile"] * lpm.INDEX_ENTRIES + row["entry"] for row in table if row["valid"])
    for index in valid_indices:
        case.nexthop(index, rng.getrandbits(lpm.DATA_BITS))
    widest = next(row for row in table if row["mask"] == lpm.prefix_mask(1))
    widest_index = widest["tile"] * lpm.INDEX_ENTRIES + widest["entry"]
    for index in valid_indices:
        case.counter(index, 0xFFFF_FFF0 if index == widest_index else rng.getrandbits(32))
    case.counter(0, 0x0BAD_0000)

    # stim: the gap cases of the key shift register first
    case.idle(4, junk=True)
    probe = ten_slash_eight["value"]
    for gap in range(4):
        case.key(probe)
        case.idle(gap, junk=True)
        case.key(0)
        case.idle(2, junk=True)
    exact = next(row for row in table if row["mask"] == lpm.COUNT_MASK and row["valid"])
    for gap in range(4):
        case.key(rng.getrandbits(32))
        case.key(exact["value"])
        case.idle(1 + gap, junk=True)
        case.key(exact["value"] ^ 1)
        case.idle(1, junk=True)

    keys = []
    for _ in range(1100):
        if rng.randrange(2):
            row = table[rng.randrange(len(table))]
            keys.append(covered_key(rng, row["value"], row["mask"]))
        else:
            keys.append(rng.getrandbits(32))
    traffic_gaps(case, keys, junk=True)

    # final reads
    for address in (lpm.ADDR_ID, lpm.ADDR_ENTRIES, lpm.ADDR_ECC_CORRECTED, lpm.ADDR_ECC_UNCORRECTED,
                    lpm.ADDR_ECC_LAST_INDEX):
        case.read(address)
    sample = [widest_index, 0] + [valid_indices[rng.randrange(len(valid_indices))] for _ in range(18)]
    for index in sample:
        case.read(lpm.counter_address(index))
    for row in (exact, shadowed, cleared, table[5]):
        for field in range(4):
            case.read(lpm.entry_address(row["tile"], row["entry"], field))
    for tile in (0, 3, 5, lpm.ALL_TILES):
        for field in range(3):
            case.read(lpm.entry_address(tile, 63, field))
    for index in valid_indices[:2] + valid_indices[-1:]:
        case.read(lpm.nexthop_low_address(index))
        case.read(lpm.nexthop_high_address(index))
        case.read(lpm.nexthop_raw_address(index))
    for address in (0x0005, 0x0FFF, 0x1900, 0x1FFF, 0x2400, 0x2800, 0x2FFF, 0x3200, 0x4000, 0xFFFF):
        case.read(address)
    return case


# ecc

def flip(word, *bits):
    for bit in bits:
        word ^= 1 << bit
    return word


def triple_with_weight(rng, weight):
    while True:
        bits = sorted(rng.sample(range(lpm.DATA_BITS), 3))
        syndrome = 0
        for bit in bits:
            syndrome ^= lpm.COLUMNS[bit]
        if bin(syndrome).count("1") == weight:
            return bits


def build_ecc():
    case = Case("ecc")
    rng = case.random
    plans = [("clean", ())] * 3 + [("clean raw", ())]
    plans += [("data", (bit,)) for bit in (0, 1, 31, 32, 54, 55, rng.randrange(2, 31), rng.randrange(33, 54))]
    plans += [("check", (56 + bit,)) for bit in (0, 3, 5, 7)]
    plans += [("double", (3, 40)), ("double", (10, 11)), ("double", (20, 58)), ("double", (57, 62))]
    plans += [("triple", tuple(triple_with_weight(rng, weight))) for weight in (1, 3, 5)]
    plans += [("overwritten", (44,)), ("staged", (50,)), ("double", (0, 55))]

    last_uncorrectable = 0x1A5
    pool = [index for index in range(510) if index != last_uncorrectable]
    indices = rng.sample(pool, len(plans) - 1) + [last_uncorrectable]

    rows = []
    for (kind, bits), index in zip(plans, indices):
        if rng.randrange(2):
            mask = lpm.COUNT_MASK
        else:
            mask = lpm.prefix_mask(20 + rng.randrange(12))
        value = (rng.getrandbits(31) | 1 << 31) & mask
        rows.append({"kind": kind, "bits": bits, "index": index, "value": value, "mask": mask,
                     "data": rng.getrandbits(lpm.DATA_BITS)})

    for row in sorted(rows, key=lambda row: row["index"]):
        case.entry(row["index"] >> 6, row["index"] & 63, row["value"], row["mask"])

    previous = None
    for row in rows:
        clean = lpm.secded_encode(row["data"])
        if row["kind"] == "clean":
            case.nexthop(row["index"], row["data"])
        elif row["kind"] == "staged":
            row["data"] = row["data"] & ~lpm.COUNT_MASK | previous["data"] & lpm.COUNT_MASK
            clean = lpm.secded_encode(row["data"])
            case.nexthop_raw(row["index"], flip(clean, *row["bits"]), stage_low=False)
        else:
            if row["kind"] == "overwritten":
                case.nexthop(row["index"], row["data"])
            case.nexthop_raw(row["index"], flip(clean, *row["bits"]))
        previous = row
    for row in rows:
        case.counter(row["index"], rng.getrandbits(32))

    model = case.configured()
    for row in rows:
        assert model.match(row["value"]) == row["index"], row

    def hit_key(row):
        return covered_key(rng, row["value"], row["mask"])

    def miss_key():
        while True:
            key = rng.getrandbits(32)
            if model.match(key) is None:
                return key

    keys = []
    for row in rows[:-1]:
        keys += [row] * rng.randrange(12, 31)
    keys += [None] * 80
    rng.shuffle(keys)
    position = 0
    while position < len(keys):
        row = keys[position]
        if row is None:
            case.key(miss_key())
        else:
            case.key(hit_key(row))
            if row["kind"] not in ("clean", "clean raw") and rng.randrange(2):
                case.key(miss_key())
        if rng.randrange(3):
            case.idle(rng.randrange(4))
        position += 1

    # the last uncorrectable lookup, in bank 1, then clean hits and misses
    clean_rows = [row for row in rows if row["kind"] == "clean"]
    case.key(hit_key(rows[-1]))
    case.key(miss_key())
    for row in clean_rows:
        case.key(hit_key(row))
    case.idle(2)
    case.key(miss_key())

    for address in (lpm.ADDR_ECC_CORRECTED, lpm.ADDR_ECC_UNCORRECTED, lpm.ADDR_ECC_LAST_INDEX):
        case.read(address)
    for row in rows:
        if row["kind"] != "data" or row["bits"][0] in (0, 31, 32, 55):
            case.read(lpm.nexthop_low_address(row["index"]))
            case.read(lpm.nexthop_high_address(row["index"]))
    case.read(lpm.nexthop_raw_address(rows[-1]["index"]))
    case.read(0x2400 + 2 * rows[-1]["index"])
    for row in rows[::4]:
        case.read(lpm.counter_address(row["index"]))
    return case


# counters

def build_counters():
    case = Case("counters")
    rng = case.random
    start = {
        6: 0xFFFF_FFFA, 7: 0x1234_5678, 40: 0xFFFF_FFFF, 130: 0x7FFF_FFFF, 255: 0x0000_FFFF,
        256: 0xFFFF_FFF0, 257: 0xFFFF_FFFE, 300: 0x0000_0000, 450: 0x00FF_FFFF, 511: 0xFFFF_FF00,
    }
    untouched = {41: 0x5555_AAAA, 254: 0xA5A5_5A5A, 301: 0xFFFF_FFFF}
    keys = {}
    for index in sorted(start):
        if index == 511:
            value, mask = 0, 0
        else:
            value, mask = rng.getrandbits(32), lpm.COUNT_MASK
            keys[index] = value
        case.entry(index >> 6, index & 63, value, mask)
    for index in sorted(start):
        case.nexthop(index, rng.getrandbits(lpm.DATA_BITS))
    for index, count in sorted({**start, **untouched}.items()):
        case.counter(index, count)

    model = case.configured()
    default_key = rng.getrandbits(32)
    assert model.match(default_key) == 511
    keys[511] = default_key
    for index, key in keys.items():
        assert model.match(key) == index

    # one bank, same word, both banks
    triples = [
        (6, 40, 130), (6, 7, 40), (7, 6, 255), (40, 6, 7),
        (256, 300, 450), (256, 257, 300), (257, 256, 511),
        (6, 256, 257), (256, 6, 40), (300, 7, 6), (511, 255, 6), (255, 511, 256),
    ]
    patterns = []
    for first, second, third in triples:
        patterns += [[first, first], [first, second, first], [first, second, third, first]]
    for index in (6, 256, 40, 511):
        for gap in range(1, 5):
            patterns.append([index] + [None] * gap + [index])
    patterns += [
        [6, 40, 130, 255, 6],
        [256, 300, 450, 511, 256],
        [6] * 12,
        [40] * 3,
        [6, 7] * 8,
        [256, 6] * 5,
        [6, 40, 130, 255] * 5,
        [256, 257, 300] * 4,
        [6, 256, 7, 257] * 4,
    ]

    case.idle(3)
    for _ in range(4):
        order = list(range(len(patterns)))
        rng.shuffle(order)
        for number in order:
            for index in patterns[number]:
                if index is None:
                    case.idle(1)
                else:
                    case.key(keys[index])
            case.idle(rng.randrange(5))

    hot = sorted(keys)
    for _ in range(300):
        case.key(keys[hot[rng.randrange(len(hot))]])
        if rng.randrange(4) == 0:
            case.idle(1)

    for index in sorted({**start, **untouched}):
        case.read(lpm.counter_address(index))
    for address in (lpm.ADDR_ECC_CORRECTED, lpm.ADDR_ECC_UNCORRECTED, lpm.ADDR_ECC_LAST_INDEX):
        case.read(address)
    return case


BUILDERS = {"lookups": build_lookups, "ecc": build_ecc, "counters": build_counters}


CASE_TEXT = {
    "lookups": (
        "A random prefix table over the eight tiles: one valid prefix of every length from /1 to /32, four "
        "non-prefix masks, copies of entries in other tiles, shorter prefixes ahead of longer ones in one tile "
        "and across tiles, invalid entries (among them a /0), and entry 63 written to all tiles at once, then "
        "cleared in tiles 0 to 2 and replaced in tile 5. Half of the keys come from the table and half are "
        "random, with gaps of 0 to 3 idle cycles and back-to-back runs. Idle cycles carry random key and tag "
        "bits. Final reads cover counters, entry fields, next-hop halves and unmapped addresses."
    ),
    "ecc": (
        "Next-hop words planted through NH_HI_RAW with single data-bit errors, single check-bit errors, "
        "double errors and triple errors whose syndromes have weight 1, 3 and 5, beside clean words. A miss "
        "often follows an erroneous hit back to back. The last uncorrectable lookup hits index 0x1A5 in bank 1. "
        "One word is committed without an NH_LO write of its own and takes the low half staged for the word "
        "before it. Final reads give the ECC counts, the last index and the stored halves of the planted words."
    ),
    "counters": (
        "Hit sequences A,A and A,B,A and A,B,C,A, back to back, on counters of one word, of one bank and of "
        "both banks, the same counter after 1 to 4 idle cycles, and long runs, from counts set near 2^32 so "
        "that several wrap. A /0 entry at index 511 is hit too. The other halves of some counter words are "
        "written and never hit, and final reads check that they are unchanged."
    ),
}

FILE_ROWS = [
    ("counts.hex", "8", "three lines: the number of setup, stim and final lines"),
    ("setup.hex", "12", "one register write a line, {addr[15:0], data[31:0]}, after reset and before the first key"),
    ("stim.hex", "12", "one core cycle a line, {key_valid, key_tag[11:0], key_addr[31:0]}, line n sampled at edge n"),
    ("expect.hex", "20", "one core cycle a line, {res_valid, res_tag[11:0], res_hit, res_index[8:0], "
                         "res_nexthop[55:0]}"),
    ("final.hex", "12", "one register read a line after the last result, {addr[15:0], rdata[31:0]}"),
]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule]


def readme(figures):
    lines = [
        f".. Generated by model/make_cases.py ({COMMAND}); edit the generator, not this file.",
        "",
        "Test cases",
        "==========",
        "",
        "Each folder holds the vectors of one testbench run (``+test=lookups``, ``+test=ecc`` and",
        "``+test=counters``), written by the reference model ``model/lpm_model.py`` through the generator",
        "``model/make_cases.py``. All three are made from the repository root by one command, each case from",
        "its own fixed seed::",
        "",
        f"    {COMMAND}",
        "",
        f"``{COMMAND} --check`` regenerates them in a temporary folder and fails when a file here",
        "differs from its new copy.",
        "",
        "Cases",
        "-----",
        "",
    ]
    for name, text in CASE_TEXT.items():
        lines += [f"``{name}``", textwrap.fill(text, 100, initial_indent="    ", subsequent_indent="    "), ""]
    rows = [(name, SEEDS[name], figure["setup"], figure["stim"], figure["final"], figure["lookups"],
             figure["hits"], figure["misses"], figure["corrected"], figure["uncorrectable"],
             f"0x{figure['last_index']:08x}") for name, figure in figures.items()]
    lines += table(("case", "seed", "setup", "stim", "final", "lookups", "hits", "misses", "corrected",
                    "uncorrectable", "last index"), rows)
    lines += [
        "",
        "The corrected and uncorrectable columns are the expected ECC_CORRECTED and ECC_UNCORRECTED counts,",
        "and the last column the expected ECC_LAST_INDEX.",
        "",
        "Files",
        "-----",
        "",
        "Every line is hexadecimal with the fields packed right-aligned, most significant first, and no",
        "file can begin with a comment line because the testbench reads them with ``$readmemh``.",
        "",
    ]
    lines += table(("file", "digits", "content"), FILE_ROWS)
    lines += [
        "",
        "Line n of expect.hex holds the result ports between edge n and edge n + 1, and the file runs 20",
        "lines past the last stim line, with the keys idle there. A key sampled at edge n gives its result",
        "on line n + 17. Where res_valid is 0 the other fields of that line are written as 0. Setup writes",
        "every next-hop word and counter that a lookup can reach, so no expected value depends on the",
        "contents of an SRAM at power-up.",
        "",
    ]
    return "\n".join(lines)


def generate(directory, names):
    figures = {}
    for name in names:
        files, figures[name] = BUILDERS[name]().build()
        folder = directory / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, lines in files.items():
            (folder / file_name).write_text("\n".join(lines) + "\n")
    if list(names) == list(BUILDERS):
        (directory / "README.rst").write_text(readme(figures))
    return figures


def compare(reference, candidate):
    differences = []
    for path in sorted(candidate.rglob("*")):
        if path.is_file():
            relative = path.relative_to(candidate)
            if not (reference / relative).is_file():
                differences.append(f"missing {relative}")
            elif not filecmp.cmp(reference / relative, path, shallow=False):
                differences.append(f"differs {relative}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="write the model's vectors for the lookup test cases")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="regenerate and compare with --out")
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(pathlib.Path(scratch), list(BUILDERS))
            differences = compare(arguments.out, pathlib.Path(scratch))
        for line in differences:
            print(f"FAIL {line}")
        print("cases match the model" if not differences else f"{len(differences)} files differ")
        return 1 if differences else 0

    figures = generate(arguments.out, list(BUILDERS))
    for name, figure in figures.items():
        print(name, " ".join(f"{key}={value}" for key, value in figure.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
