--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -16,8 +16,9 @@
 
 
 class Case:
-    def __init__(self, name):
+    def __init__(self, name, entries=lpm.INDEX_ENTRIES):
         self.name = name
+        self.entries = entries
         self.random = random.Random(SEEDS[name])
         self.setup = []
         self.stim = []
@@ -59,7 +60,7 @@
             self.final.append(address)
 
     def configured(self):
-        model = lpm.LpmSlice()
+        model = lpm.LpmSlice(self.entries)
         for address, data in self.setup:
             model.write(address, data)
         return model
@@ -89,6 +90,14 @@
         return files, figures
 
 
+# two entries above ENTRIES in each tile, which together cover all of them once at 48
+def absent_entries(entries):
+    span = lpm.INDEX_ENTRIES - entries
+    if span == 0:
+        return []
+    return [(tile, entries + (2 * tile + step) % span) for tile in range(lpm.TILES) for step in range(2)]
+
+
 def covered_key(rng, value, mask):
     return (value & mask) | (rng.getrandbits(32) & ~mask & lpm.COUNT_MASK)
 
@@ -110,14 +119,15 @@
 
 # lookups
 
-def build_lookups():
-    case = Case("lookups")
+def build_lookups(entries=lpm.INDEX_ENTRIES):
+    case = Case("lookups", entries)
     rng = case.random
-    used = {tile: {63} for tile in range(lpm.TILES)}
+    last = entries - 1
+    used = {tile: {last} for tile in range(lpm.TILES)}
     used[0].add(0)
     table = []
 
-    def place(tile, value, mask, valid=True, low=0, high=62):
+    def place(tile, value, mask, valid=True, low=0, high=last - 1):
         free = [entry for entry in range(low, high + 1) if entry not in used[tile]]
         entry = free[rng.randrange(len(free))]
         used[tile].add(entry)
@@ -177,18 +187,37 @@
         else:
             case.entry(row["tile"], row["entry"], row["value"], row["mask"], row["valid"])
 
-    # all-tiles entry 63, then cleared in tiles 0 to 2 and replaced in tile 5
+    # all-tiles last entry, then cleared in tiles 0 to 2 and replaced in tile 5
     shared_mask = lpm.prefix_mask(20)
     shared_value = reachable_value(shared_mask)
-    case.entry(lpm.ALL_TILES, 63, shared_value, shared_mask)
+    case.entry(lpm.ALL_TILES, last, shared_value, shared_mask)
     for tile in range(3):
-        case.write(lpm.entry_address(tile, 63, lpm.FIELD_CONTROL), 0)
+        case.write(lpm.entry_address(tile, last, lpm.FIELD_CONTROL), 0)
     replaced_value = reachable_value(lpm.prefix_mask(28))
-    case.write(lpm.entry_address(5, 63, lpm.FIELD_VALUE), replaced_value)
-    case.write(lpm.entry_address(5, 63, lpm.FIELD_MASK), lpm.prefix_mask(28))
+    case.write(lpm.entry_address(5, last, lpm.FIELD_VALUE), replaced_value)
+    case.write(lpm.entry_address(5, last, lpm.FIELD_MASK), lpm.prefix_mask(28))
     for tile in range(3, lpm.TILES):
         value, mask = (replaced_value, lpm.prefix_mask(28)) if tile == 5 else (shared_value, shared_mask)
-        table.append({"tile": tile, "entry": 63, "value": value, "mask": mask, "valid": True})
+        table.append({"tile": tile, "entry": last, "value": value, "mask": mask, "valid": True})
+
+    # Entries from ENTRIES to 63 are written as valid, in every tile and at the all-tiles address.
+    # Each copies a row of a later tile or holds a value of its own, so that a stored one would
+    # take keys from the table or from its own keys, which must all miss it.
+    absent = absent_entries(entries)
+    absent_rows = []
+    for tile, entry in absent:
+        later = [row for row in table if row["valid"] and row["tile"] > tile]
+        if later and entry % 2 == 0:
+            source = later[rng.randrange(len(later))]
+            value, mask = source["value"], source["mask"]
+        else:
+            mask = lpm.prefix_mask(rng.randrange(8, 33))
+            value = reachable_value(mask)
+        case.entry(tile, entry, value, mask)
+        absent_rows.append({"tile": tile, "entry": entry, "value": value, "mask": mask})
+    if absent:
+        case.entry(lpm.ALL_TILES, entries, 0, 0)
+        case.entry(lpm.ALL_TILES, lpm.INDEX_ENTRIES - 1, 0, 0)
 
     # setup: next-hop words and counters of every valid entry
     valid_indices = sorted(row["tile"] * lpm.INDEX_ENTRIES + row["entry"] for row in table if row["valid"])
@@ -200,6 +229,12 @@
         case.counter(index, 0xFFFF_FFF0 if index == widest_index else rng.getrandbits(32))
     case.counter(0, 0x0BAD_0000)
 
+    # the SRAM words of absent entries stay plain registers, which no lookup reaches
+    absent_indices = [tile * lpm.INDEX_ENTRIES + entry for tile, entry in absent]
+    for index in absent_indices:
+        case.nexthop(index, rng.getrandbits(lpm.DATA_BITS))
+        case.counter(index, rng.getrandbits(32))
+
     # stim: the gap cases of the key shift register first
     case.idle(4, junk=True)
     probe = ten_slash_eight["value"]
@@ -223,6 +258,9 @@
             keys.append(covered_key(rng, row["value"], row["mask"]))
         else:
             keys.append(rng.getrandbits(32))
+    for row in absent_rows:
+        for _ in range(4):
+            keys.insert(rng.randrange(len(keys) + 1), covered_key(rng, row["value"], row["mask"]))
     traffic_gaps(case, keys, junk=True)
 
     # final reads
@@ -237,7 +275,15 @@
             case.read(lpm.entry_address(row["tile"], row["entry"], field))
     for tile in (0, 3, 5, lpm.ALL_TILES):
         for field in range(3):
-            case.read(lpm.entry_address(tile, 63, field))
+            case.read(lpm.entry_address(tile, last, field))
+    for tile, entry in absent:
+        for field in range(4):
+            case.read(lpm.entry_address(tile, entry, field))
+    for index in absent_indices:
+        case.read(lpm.counter_address(index))
+    for index in absent_indices[::4]:
+        case.read(lpm.nexthop_low_address(index))
+        case.read(lpm.nexthop_high_address(index))
     for index in valid_indices[:2] + valid_indices[-1:]:
         case.read(lpm.nexthop_low_address(index))
         case.read(lpm.nexthop_high_address(index))
@@ -265,8 +311,8 @@
             return bits
 
 
-def build_ecc():
-    case = Case("ecc")
+def build_ecc(entries=lpm.INDEX_ENTRIES):
+    case = Case("ecc", entries)
     rng = case.random
     plans = [("clean", ())] * 3 + [("clean raw", ())]
     plans += [("data", (bit,)) for bit in (0, 1, 31, 32, 54, 55, rng.randrange(2, 31), rng.randrange(33, 54))]
@@ -276,7 +322,7 @@
     plans += [("overwritten", (44,)), ("staged", (50,)), ("double", (0, 55))]
 
     last_uncorrectable = 0x1A5
-    pool = [index for index in range(510) if index != last_uncorrectable]
+    pool = [index for index in range(510) if index != last_uncorrectable and index % lpm.INDEX_ENTRIES < entries]
     indices = rng.sample(pool, len(plans) - 1) + [last_uncorrectable]
 
     rows = []
@@ -309,6 +355,16 @@
     for row in rows:
         case.counter(row["index"], rng.getrandbits(32))
 
+    # absent entries over words with double errors, whose keys miss and leave the ECC status alone
+    absent_keys = []
+    for tile, entry in absent_entries(entries)[2::5]:
+        index = tile * lpm.INDEX_ENTRIES + entry
+        value = rng.getrandbits(32) | 1 << 31
+        case.entry(tile, entry, value, lpm.COUNT_MASK)
+        case.nexthop_raw(index, flip(lpm.secded_encode(rng.getrandbits(lpm.DATA_BITS)), 4, 9))
+        case.counter(index, rng.getrandbits(32))
+        absent_keys.append(value)
+
     model = case.configured()
     for row in rows:
         assert model.match(row["value"]) == row["index"], row
@@ -326,12 +382,16 @@
     for row in rows[:-1]:
         keys += [row] * rng.randrange(12, 31)
     keys += [None] * 80
+    keys += [value for value in absent_keys for _ in range(6)]
     rng.shuffle(keys)
     position = 0
     while position < len(keys):
         row = keys[position]
         if row is None:
             case.key(miss_key())
+        elif isinstance(row, int):
+            assert model.match(row) is None
+            case.key(row)
         else:
             case.key(hit_key(row))
             if row["kind"] not in ("clean", "clean raw") and rng.randrange(2):
@@ -364,17 +424,20 @@
 
 # counters
 
-def build_counters():
-    case = Case("counters")
+def build_counters(entries=lpm.INDEX_ENTRIES):
+    case = Case("counters", entries)
     rng = case.random
+    # the last entries of tiles 3 and 7, 255 and 511 at 64 entries
+    end3 = 3 * lpm.INDEX_ENTRIES + entries - 1
+    end7 = 7 * lpm.INDEX_ENTRIES + entries - 1
     start = {
-        6: 0xFFFF_FFFA, 7: 0x1234_5678, 40: 0xFFFF_FFFF, 130: 0x7FFF_FFFF, 255: 0x0000_FFFF,
-        256: 0xFFFF_FFF0, 257: 0xFFFF_FFFE, 300: 0x0000_0000, 450: 0x00FF_FFFF, 511: 0xFFFF_FF00,
+        6: 0xFFFF_FFFA, 7: 0x1234_5678, 40: 0xFFFF_FFFF, 130: 0x7FFF_FFFF, end3: 0x0000_FFFF,
+        256: 0xFFFF_FFF0, 257: 0xFFFF_FFFE, 300: 0x0000_0000, 450: 0x00FF_FFFF, end7: 0xFFFF_FF00,
     }
     untouched = {41: 0x5555_AAAA, 254: 0xA5A5_5A5A, 301: 0xFFFF_FFFF}
     keys = {}
     for index in sorted(start):
-        if index == 511:
+        if index == end7:
             value, mask = 0, 0
         else:
             value, mask = rng.getrandbits(32), lpm.COUNT_MASK
@@ -385,33 +448,43 @@
     for index, count in sorted({**start, **untouched}.items()):
         case.counter(index, count)
 
+    # absent entries with exact keys, ahead of every tile's entries, whose keys hit the /0 entry
+    absent = {0 * lpm.INDEX_ENTRIES + 63: None, 4 * lpm.INDEX_ENTRIES + entries: None} if entries < lpm.INDEX_ENTRIES else {}
+    for index in absent:
+        absent[index] = rng.getrandbits(32)
+        case.entry(index >> 6, index & 63, absent[index], lpm.COUNT_MASK)
+        case.nexthop(index, rng.getrandbits(lpm.DATA_BITS))
+        case.counter(index, 0xFFFF_FFF0)
+
     model = case.configured()
     default_key = rng.getrandbits(32)
-    assert model.match(default_key) == 511
-    keys[511] = default_key
+    assert model.match(default_key) == end7
+    keys[end7] = default_key
     for index, key in keys.items():
         assert model.match(key) == index
+    for key in absent.values():
+        assert model.match(key) == end7
 
     # one bank, same word, both banks
     triples = [
-        (6, 40, 130), (6, 7, 40), (7, 6, 255), (40, 6, 7),
-        (256, 300, 450), (256, 257, 300), (257, 256, 511),
-        (6, 256, 257), (256, 6, 40), (300, 7, 6), (511, 255, 6), (255, 511, 256),
+        (6, 40, 130), (6, 7, 40), (7, 6, end3), (40, 6, 7),
+        (256, 300, 450), (256, 257, 300), (257, 256, end7),
+        (6, 256, 257), (256, 6, 40), (300, 7, 6), (end7, end3, 6), (end3, end7, 256),
     ]
     patterns = []
     for first, second, third in triples:
         patterns += [[first, first], [first, second, first], [first, second, third, first]]
-    for index in (6, 256, 40, 511):
+    for index in (6, 256, 40, end7):
         for gap in range(1, 5):
             patterns.append([index] + [None] * gap + [index])
     patterns += [
-        [6, 40, 130, 255, 6],
-        [256, 300, 450, 511, 256],
+        [6, 40, 130, end3, 6],
+        [256, 300, 450, end7, 256],
         [6] * 12,
         [40] * 3,
         [6, 7] * 8,
         [256, 6] * 5,
-        [6, 40, 130, 255] * 5,
+        [6, 40, 130, end3] * 5,
         [256, 257, 300] * 4,
         [6, 256, 7, 257] * 4,
     ]
@@ -433,8 +506,11 @@
         case.key(keys[hot[rng.randrange(len(hot))]])
         if rng.randrange(4) == 0:
             case.idle(1)
+    for _ in range(3 * len(absent)):
+        case.key(list(absent.values())[rng.randrange(len(absent))])
+        case.key(keys[hot[rng.randrange(len(hot))]])
 
-    for index in sorted({**start, **untouched}):
+    for index in sorted({**start, **untouched, **absent}):
         case.read(lpm.counter_address(index))
     for address in (lpm.ADDR_ECC_CORRECTED, lpm.ADDR_ECC_UNCORRECTED, lpm.ADDR_ECC_LAST_INDEX):
         case.read(address)
@@ -468,6 +544,44 @@
     ),
 }
 
+
+def case_text(entries):
+    if entries == lpm.INDEX_ENTRIES:
+        return CASE_TEXT
+    last = entries - 1
+    end7 = 7 * lpm.INDEX_ENTRIES + last
+    planted = [f"{entry} of tile {tile}" for tile, entry in absent_entries(entries)[2::5]]
+    return {
+        "lookups": (
+            "A random prefix table over the eight tiles: one valid prefix of every length from /1 to /32, "
+            "four non-prefix masks, copies of entries in other tiles, shorter prefixes ahead of longer ones in "
+            f"one tile and across tiles, invalid entries (among them a /0), and entry {last} written to all "
+            "tiles at once, then cleared in tiles 0 to 2 and replaced in tile 5. Entries "
+            f"{entries} to 63 of every tile are written as valid, each with a row of a later tile or a prefix "
+            f"of its own, and entries {entries} and 63 as /0 at the all-tiles address. These writes must be "
+            "ignored, the four fields of those entries read 0, and the four keys that cover each of them must "
+            "miss it. Half of the other keys come from the table and half are random, with gaps of 0 to 3 idle "
+            "cycles and back-to-back runs. Idle cycles carry random key and tag bits. Final reads cover "
+            f"counters, entry fields, next-hop halves, the fields, counters and next-hop words of entries "
+            f"{entries} to 63, and unmapped addresses."
+        ),
+        "ecc": (
+            CASE_TEXT["ecc"] + f" Entries {', '.join(planted[:-1])} and {planted[-1]} lie above ENTRIES and "
+            "are written with exact values over next-hop words with double errors. Their keys miss and leave "
+            "the ECC status as it was."
+        ),
+        "counters": (
+            "Hit sequences A,A and A,B,A and A,B,C,A, back to back, on counters of one word, of one bank and "
+            "of both banks, the same counter after 1 to 4 idle cycles, and long runs, from counts set near 2^32 "
+            f"so that several saturate at 0xFFFFFFFF and then hold. A /0 entry at index {end7} (entry {last} "
+            f"of tile 7) is hit too. Entry 63 of tile 0 and entry {entries} of tile 4 lie above ENTRIES and "
+            "are written with exact values. Their keys must hit the /0 entry and leave their own counters at "
+            "0xFFFFFFF0. The other halves of some counter words are written and never hit, and final reads "
+            "check that they are unchanged."
+        ),
+    }
+
+
 FILE_ROWS = [
     ("counts.hex", "8", "three lines: the number of setup, stim and final lines"),
     ("setup.hex", "12", "one register write a line, {addr[15:0], data[31:0]}, after reset and before the first key"),
@@ -487,7 +601,7 @@
     return lines + [rule]
 
 
-def readme(figures):
+def readme(figures, entries):
     lines = [
         f".. Generated by model/make_cases.py ({COMMAND}); edit the generator, not this file.",
         "",
@@ -504,11 +618,35 @@
         f"``{COMMAND} --check`` regenerates them in a temporary folder and fails when a file here",
         "differs from its new copy.",
         "",
+    ]
+    if entries != lpm.INDEX_ENTRIES:
+        title = f"Test cases for {entries} entries a tile"
+        lines = [
+            f".. Generated by model/make_cases.py --entries {entries} (make d48-cases); edit the generator",
+            "   (eco/castlebar_lpm_48/model.patch), not this file.",
+            "",
+            title,
+            "=" * len(title),
+            "",
+            "Each folder holds the vectors of one testbench run (``+test=lookups``, ``+test=ecc`` and",
+            f"``+test=counters``) for tiles of {entries} entries, written by the reference model",
+            "``model/lpm_model.py`` through the generator ``model/make_cases.py`` of release 1.4's patched copy",
+            "of the sources. ``make d48-source`` puts them in the copy's ``tests/cases``, where the testbench",
+            "reads them. All three are made from the repository root by one command, each case from its own",
+            "fixed seed::",
+            "",
+            "    make d48-cases",
+            "",
+            "``make d48-cases-check`` regenerates them in a temporary folder and fails when a file here differs",
+            "from its new copy, or is missing or extra.",
+            "",
+        ]
+    lines += [
         "Cases",
         "-----",
         "",
     ]
-    for name, text in CASE_TEXT.items():
+    for name, text in case_text(entries).items():
         lines += [f"``{name}``", textwrap.fill(text, 100, initial_indent="    ", subsequent_indent="    "), ""]
     rows = [(name, SEEDS[name], figure["setup"], figure["stim"], figure["final"], figure["lookups"],
              figure["hits"], figure["misses"], figure["corrected"], figure["uncorrectable"],
@@ -540,16 +678,16 @@
     return "\n".join(lines)
 
 
-def generate(directory, names):
+def generate(directory, names, entries=lpm.INDEX_ENTRIES):
     figures = {}
     for name in names:
-        files, figures[name] = BUILDERS[name]().build()
+        files, figures[name] = BUILDERS[name](entries).build()
         folder = directory / name
         folder.mkdir(parents=True, exist_ok=True)
         for file_name, lines in files.items():
             (folder / file_name).write_text("\n".join(lines) + "\n")
     if list(names) == list(BUILDERS):
-        (directory / "README.rst").write_text(readme(figures))
+        (directory / "README.rst").write_text(readme(figures, entries))
     return figures
 
 
@@ -569,18 +707,19 @@
     parser = argparse.ArgumentParser(description="write the model's vectors for the lookup test cases")
     parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
     parser.add_argument("--check", action="store_true", help="regenerate and compare with --out")
+    parser.add_argument("--entries", type=int, default=lpm.INDEX_ENTRIES, help="entries a tile, 48 to 64")
     arguments = parser.parse_args()
 
     if arguments.check:
         with tempfile.TemporaryDirectory() as scratch:
-            generate(pathlib.Path(scratch), list(BUILDERS))
+            generate(pathlib.Path(scratch), list(BUILDERS), arguments.entries)
             differences = compare(arguments.out, pathlib.Path(scratch))
         for line in differences:
             print(f"FAIL {line}")
         print("cases match the model" if not differences else f"{len(differences)} files differ")
         return 1 if differences else 0
 
-    figures = generate(arguments.out, list(BUILDERS))
+    figures = generate(arguments.out, list(BUILDERS), arguments.entries)
     for name, figure in figures.items():
         print(name, " ".join(f"{key}={value}" for key, value in figure.items()))
     return 0
--- a/model/test_lpm_model.py
+++ b/model/test_lpm_model.py
@@ -469,6 +469,22 @@
         self.assertGreater(ecc["uncorrectable"], 0)
         self.assertEqual(ecc["last_index"], 1 << 31 | 0x1A5)
 
+    def test_cases_at_48_entries(self):
+        for name, builder in make_cases.BUILDERS.items():
+            files, figures = builder(48).build()
+            results = [int(line, 16) for line in files["expect.hex"]]
+            hits = [result >> 56 & 0x1FF for result in results if result >> 65 & 1]
+            self.assertGreater(len(hits), 500, name)
+            self.assertLess(max(index % lpm.INDEX_ENTRIES for index in hits), 48, name)
+            writes = [int(line, 16) >> 32 for line in files["setup.hex"]]
+            self.assertTrue(any(address >> 12 == 1 and address >> 2 & 63 >= 48 for address in writes), name)
+        files = make_cases.build_lookups(48).build()[0]
+        reads = {int(line, 16) >> 32: int(line, 16) & lpm.COUNT_MASK for line in files["final.hex"]}
+        self.assertEqual(reads[lpm.ADDR_ENTRIES], 48)
+        absent = [data for address, data in reads.items() if address >> 12 == 1 and address >> 2 & 63 >= 48]
+        self.assertEqual(len(absent), 65)
+        self.assertFalse(any(absent))
+
 
 if __name__ == "__main__":
     unittest.main()
