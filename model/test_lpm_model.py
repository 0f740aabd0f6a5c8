import itertools
import pathlib
import random
import shutil
import subprocess
import sys
import tempfile
import unittest

import lpm_model as lpm
import make_cases

MODEL_DIR = pathlib.Path(__file__).resolve().parent


def configured(entries=64):
    return lpm.LpmSlice(entries)


def add_entry(model, tile, entry, value, mask, data=0, count=0):
    model.write(lpm.entry_address(tile, entry, lpm.FIELD_VALUE), value)
    model.write(lpm.entry_address(tile, entry, lpm.FIELD_MASK), mask)
    model.write(lpm.entry_address(tile, entry, lpm.FIELD_CONTROL), 1)
    index = tile * 64 + entry
    model.write(lpm.nexthop_low_address(index), data & lpm.COUNT_MASK)
    model.write(lpm.nexthop_high_address(index), data >> 32)
    model.write(lpm.counter_address(index), count)
    return index


class SecdedTest(unittest.TestCase):
    def test_columns(self):
        self.assertEqual(len(lpm.COLUMNS), 56)
        self.assertEqual(lpm.COLUMNS[:6], (0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15))
        self.assertEqual(lpm.COLUMNS[-1], 0xE0)
        self.assertEqual(list(lpm.COLUMNS), sorted(set(lpm.COLUMNS)))

    def test_encoder_values(self):
        self.assertEqual(lpm.secded_encode(0), 0)
        self.assertEqual(lpm.secded_encode(1), 0x07 << 56 | 1)
        self.assertEqual(lpm.secded_encode(1 << 55), 0xE0 << 56 | 1 << 55)
        self.assertEqual(lpm.secded_encode(lpm.DATA_MASK) >> 56, 0xFF)
        with self.assertRaises(ValueError):
            lpm.secded_encode(1 << 56)

    def test_every_single_error(self):
        rng = random.Random(1)
        for data in (0, lpm.DATA_MASK, rng.getrandbits(56), rng.getrandbits(56)):
            word = lpm.secded_encode(data)
            self.assertEqual(lpm.secded_decode(word), (data, "clean", 0))
            for bit in range(64):
                decoded = lpm.secded_decode(word ^ 1 << bit)
                self.assertEqual(decoded.status, "corrected", bit)
                self.assertEqual(decoded.data, data, bit)
                expected = 1 << (bit - 56) if bit >= 56 else lpm.COLUMNS[bit]
                self.assertEqual(decoded.syndrome, expected)

    def test_double_errors(self):
        rng = random.Random(2)
        data = rng.getrandbits(56)
        word = lpm.secded_encode(data)
        pairs = list(itertools.combinations(range(64), 2))
        for first, second in pairs[::7] + [(0, 1), (55, 56), (62, 63), (0, 63)]:
            bad = word ^ 1 << first ^ 1 << second
            decoded = lpm.secded_decode(bad)
            self.assertEqual(decoded.status, "uncorrectable", (first, second))
            self.assertEqual(decoded.data, bad & lpm.DATA_MASK)

    def test_triple_errors_follow_syndrome_weight(self):
        word = lpm.secded_encode(0)
        self.assertEqual(lpm.secded_decode(word ^ 0b111), (0b111, "corrected", 0x01))
        weight_three = sum(1 << lpm.COLUMNS.index(column) for column in (0x07, 0x38, 0x0B))
        decoded = lpm.secded_decode(word ^ weight_three)
        self.assertEqual(decoded, (weight_three ^ 1 << lpm.COLUMNS.index(0x34), "corrected", 0x34))
        weight_five = [lpm.COLUMNS.index(column) for column in (0x07, 0x38, 0x43)]
        bad = word
        for bit in weight_five:
            bad ^= 1 << bit
        self.assertEqual(lpm.secded_decode(bad).status, "uncorrectable")


class LookupTest(unittest.TestCase):
    def test_mask_semantics(self):
        model = configured()
        add_entry(model, 2, 5, 0x0A0B_0C0D, 0xFF00_FF00)
        self.assertEqual(model.match(0x0AFF_0CFF), 2 * 64 + 5)
        self.assertIsNone(model.match(0x0BFF_0CFF))
        self.assertIsNone(model.match(0x0AFF_0DFF))

        model = configured()
        add_entry(model, 0, 1, 0xFFFF_FFFF, 0)
        self.assertEqual(model.match(0x1234_5678), 1)

        model = configured()
        add_entry(model, 0, 1, 0xC0A8_0101, lpm.prefix_mask(32))
        self.assertEqual(model.match(0xC0A8_0101), 1)
        self.assertIsNone(model.match(0xC0A8_0100))
        self.assertEqual(lpm.prefix_mask(0), 0)
        self.assertEqual(lpm.prefix_mask(8), 0xFF00_0000)

    def test_priority(self):
        model = configured()
        add_entry(model, 5, 0, 0x0A00_0000, lpm.prefix_mask(32))
        add_entry(model, 3, 60, 0x0A00_0000, lpm.prefix_mask(8))
        add_entry(model, 3, 61, 0x0A00_0000, lpm.prefix_mask(24))
        self.assertEqual(model.match(0x0A00_0000), 3 * 64 + 60)
        model.write(lpm.entry_address(3, 60, lpm.FIELD_CONTROL), 0)
        self.assertEqual(model.match(0x0A00_0000), 3 * 64 + 61)
        model.write(lpm.entry_address(3, 61, lpm.FIELD_CONTROL), 0)
        self.assertEqual(model.match(0x0A00_0000), 5 * 64)

    def test_all_tiles_write(self):
        model = configured()
        for field, data in ((0, 0x0102_0304), (1, 0xFFFF_0000), (2, 1)):
            model.write(lpm.entry_address(lpm.ALL_TILES, 9, field), data)
        for tile in range(8):
            self.assertEqual(model.read(lpm.entry_address(tile, 9, 0)), 0x0102_0304)
            self.assertEqual(model.read(lpm.entry_address(tile, 9, 2)), 1)
        self.assertEqual(model.read(lpm.entry_address(lpm.ALL_TILES, 9, 0)), 0)
        self.assertEqual(model.match(0x0102_9999), 9)

    def test_entries_above_parameter(self):
        model = configured(entries=48)
        model.write(lpm.entry_address(0, 50, 0), 0x1234)
        model.write(lpm.entry_address(0, 50, 2), 1)
        self.assertEqual(model.read(lpm.entry_address(0, 50, 0)), 0)
        self.assertEqual(model.read(lpm.ADDR_ENTRIES), 48)
        self.assertIsNone(model.match(0x1234))

    def test_latency_and_miss(self):
        model = configured()
        add_entry(model, 1, 2, 0xC000_0000, lpm.prefix_mask(2), data=0xAB_CDEF_0123_4567, count=7)
        stim = [lpm.pack_stim(1, 0x123, 0xC100_0000), 0, lpm.pack_stim(1, 0xFFF, 0x0000_0001),
                lpm.pack_stim(0, 0x555, 0xC000_0000)]
        results = model.traffic(stim)
        self.assertEqual(len(results), len(stim) + 20)
        self.assertEqual(results[17], lpm.Result(1, 0x123, 1, 66, 0xAB_CDEF_0123_4567))
        self.assertEqual(results[19], lpm.Result(1, 0xFFF, 0, 0, 0))
        self.assertEqual(sum(result.valid for result in results), 2)
        self.assertEqual(model.read(lpm.counter_address(66)), 8)
        self.assertEqual(lpm.pack_result(results[17]) >> 78, 1)
        self.assertEqual(lpm.pack_result(results[17]) >> 66 & 0xFFF, 0x123)


class TilePipelineTest(unittest.TestCase):
    def traffic(self, shift_on_stage_valid):
        rng = random.Random(4)
        rows = []
        for number in range(16):
            mask = lpm.prefix_mask(rng.randrange(1, 33)) if number % 4 else rng.getrandbits(32)
            rows.append((rng.getrandbits(32), mask, number % 5 != 0))
        tile = lpm.TilePipeline(rows, shift_on_stage_valid)
        stim = []
        for _ in range(400):
            value, mask, _ = rows[rng.randrange(len(rows))]
            key = (value & mask) | (rng.getrandbits(32) & ~mask & lpm.COUNT_MASK)
            stim.append((1, key if rng.randrange(2) else rng.getrandbits(32)))
            stim += [(0, rng.getrandbits(32))] * rng.randrange(4)
        stim += [(0, 0)] * 10
        outputs = [tile.clock(valid, key) for valid, key in stim]
        mismatches = 0
        for edge, (valid, key) in enumerate(stim):
            if not valid:
                self.assertEqual(outputs[edge + 10][0] if edge + 10 < len(outputs) else 0, 0)
                continue
            found = [number for number, (value, mask, entry_valid) in enumerate(rows)
                     if entry_valid and (key ^ value) & mask == 0]
            expected = (1, int(bool(found)), found[0] if found else 0)
            mismatches += outputs[edge + 10] != expected
        return mismatches

    def test_matches_the_atomic_lookup_across_gaps(self):
        self.assertEqual(self.traffic(shift_on_stage_valid=True), 0)

    def test_input_gated_key_shift_fails(self):
        self.assertGreater(self.traffic(shift_on_stage_valid=False), 0)
        tile = lpm.TilePipeline([(0x0A00_0000, lpm.prefix_mask(8), True)], shift_on_stage_valid=False)
        outputs = [tile.clock(valid, key) for valid, key in [(1, 0x0A00_0000), (0, 0), (1, 0)] + [(0, 0)] * 10]
        self.assertEqual((outputs[10], outputs[12]), ((1, 0, 0), (1, 1, 0)))


class RegisterMapTest(unittest.TestCase):
    def test_nexthop_commit_and_raw(self):
        model = configured()
        model.write(lpm.nexthop_low_address(300), 0x8765_4321)
        model.write(lpm.nexthop_high_address(300), 0xFF12_3456)
        word = lpm.secded_encode(0x12_3456_8765_4321)
        self.assertEqual(model.read(lpm.nexthop_low_address(300)), 0x8765_4321)
        self.assertEqual(model.read(lpm.nexthop_high_address(300)), word >> 32)
        self.assertEqual(model.read(lpm.nexthop_raw_address(300)), word >> 32)
        model.write(lpm.nexthop_raw_address(301), 0x5A00_0001)
        self.assertEqual(model.read(lpm.nexthop_high_address(301)), 0x5A00_0001)
        self.assertEqual(model.read(lpm.nexthop_low_address(301)), 0x8765_4321)
        self.assertEqual(model.read(0x2400 + 2 * 301), 0)

    def test_ecc_status(self):
        model = configured()
        index = add_entry(model, 6, 37, 0xDEAD_BEEF, lpm.COUNT_MASK, data=0x1234)
        word = lpm.secded_encode(0x1234)
        model.write(lpm.nexthop_raw_address(index), (word >> 32) ^ 1 << 31)
        self.assertEqual(model.lookup(0xDEAD_BEEF), (1, index, 0x1234))
        model.write(lpm.nexthop_low_address(index), 0x1234 ^ 0b11)
        model.write(lpm.nexthop_raw_address(index), word >> 32)
        self.assertEqual(model.lookup(0xDEAD_BEEF), (1, index, 0x1234 ^ 0b11))
        self.assertEqual(model.read(lpm.ADDR_ECC_CORRECTED), 1)
        self.assertEqual(model.read(lpm.ADDR_ECC_UNCORRECTED), 1)
        self.assertEqual(model.read(lpm.ADDR_ECC_LAST_INDEX), 1 << 31 | 0x1A5)
        model.write(lpm.ADDR_ECC_CORRECTED, 0xFFFF)
        self.assertEqual(model.read(lpm.ADDR_ECC_CORRECTED), 0)
        self.assertEqual(model.read(lpm.ADDR_ECC_LAST_INDEX), 1 << 31 | 0x1A5)
        model.write(lpm.ADDR_ECC_UNCORRECTED, 0)
        self.assertEqual(model.read(lpm.ADDR_ECC_UNCORRECTED), 0)
        self.assertEqual(model.read(lpm.ADDR_ECC_LAST_INDEX), 0)

    def test_fixed_and_unmapped(self):
        model = configured()
        self.assertEqual(model.read(lpm.ADDR_ID), 0x4C50_4D01)
        model.write(lpm.ADDR_ID, 0)
        self.assertEqual(model.read(lpm.ADDR_ID), 0x4C50_4D01)
        for address in (0x0005, 0x1900, 0x2800, 0x3200, 0xFFFF):
            model.write(address, 0xFFFF_FFFF)
            self.assertEqual(model.read(address), 0)
        add_entry(model, 7, 63, 0, 0, count=0xFFFF_FFFF)
        model.lookup(0x1234_5678)
        self.assertEqual(model.read(lpm.counter_address(511)), 0)

    def test_core_reset(self):
        model = configured()
        index = add_entry(model, 0, 3, 0x0100_0000, lpm.prefix_mask(8), count=9)
        model.lookup(0x0100_0000)
        model.core_reset()
        self.assertIsNone(model.match(0x0100_0000))
        self.assertEqual(model.read(lpm.counter_address(index)), 10)
        self.assertEqual(model.read(lpm.entry_address(0, 3, 0)), 0x0100_0000)


class CounterForwardingTest(unittest.TestCase):
    def run_sequence(self, operations, history_depth=3):
        pipeline = lpm.CounterBankPipeline(history_depth)
        reference = {}
        for counter in range(256):
            reference[counter] = 0xFFFF_FFF0 + counter % 16
            word = counter >> 1
            shift = 32 * (counter & 1)
            pipeline.memory[word] |= reference[counter] << shift
        returned = []
        for operation in operations:
            pipeline.clock(operation)
            if operation is None:
                continue
            kind, counter, *data = operation
            if kind == "hit":
                reference[counter] = (reference[counter] + 1) & lpm.COUNT_MASK
            elif kind == "write":
                reference[counter] = data[0]
            else:
                returned.append((counter, reference[counter]))
        pipeline.drain()
        final = {counter: pipeline.memory[counter >> 1] >> 32 * (counter & 1) & lpm.COUNT_MASK
                 for counter in range(256)}
        return final == reference and pipeline.returned == returned

    def test_named_sequences(self):
        first, same_word, other_word, third = ("hit", 12), ("hit", 13), ("hit", 40), ("hit", 77)
        for sequence in ([first, first], [first, other_word, first], [first, other_word, third, first],
                         [first, same_word, first], [first, same_word, other_word, first],
                         [first, None, first], [first, None, None, first], [first, None, None, None, first],
                         [first, other_word, third, ("hit", 90), first], [first] * 20):
            self.assertTrue(self.run_sequence(sequence), sequence)

    def test_register_access_between_hits(self):
        for gap_before in range(4):
            for gap_after in range(4):
                for access in (("write", 12, 0xFFFF_FFFF), ("read", 12)):
                    sequence = [("hit", 12)] + [None] * gap_before + [access] + [None] * gap_after + [("hit", 12)]
                    self.assertTrue(self.run_sequence(sequence), sequence)

    def test_random_traffic(self):
        rng = random.Random(3)
        counters = [4, 5, 6, 200, 201]
        for _ in range(50):
            sequence = []
            for _ in range(60):
                choice = rng.randrange(10)
                counter = counters[rng.randrange(len(counters))]
                if choice < 6:
                    sequence.append(("hit", counter))
                elif choice == 6:
                    sequence.append(("write", counter, rng.getrandbits(32)))
                elif choice == 7:
                    sequence.append(("read", counter))
                else:
                    sequence.append(None)
            self.assertTrue(self.run_sequence(sequence))

    def test_two_ages_miss_a_b_c_a(self):
        self.assertTrue(self.run_sequence([("hit", 12), ("hit", 40), ("hit", 77), ("hit", 12)]))
        self.assertFalse(self.run_sequence([("hit", 12), ("hit", 40), ("hit", 77), ("hit", 12)], history_depth=2))


class BadInputTest(unittest.TestCase):
    def test_unwritten_storage_is_refused(self):
        model = configured()
        model.write(lpm.entry_address(0, 0, 0), 0x1000_0000)
        model.write(lpm.entry_address(0, 0, 1), lpm.prefix_mask(4))
        model.write(lpm.entry_address(0, 0, 2), 1)
        with self.assertRaises(lpm.UnknownValue):
            model.lookup(0x1000_0000)
        with self.assertRaises(lpm.UnknownValue):
            model.write(lpm.nexthop_high_address(0), 0)
        model.write(lpm.entry_address(1, 0, 2), 1)
        with self.assertRaises(lpm.UnknownValue):
            model.match(0x2000_0000)

    def test_widths_are_checked(self):
        model = configured()
        with self.assertRaises(ValueError):
            model.write(0x1_0000, 0)
        with self.assertRaises(ValueError):
            model.write(0, 1 << 32)
        with self.assertRaises(ValueError):
            lpm.unpack_stim(1 << 45)
        with self.assertRaises(ValueError):
            lpm.pack_stim(1, 0x1000, 0)
        with self.assertRaises(ValueError):
            lpm.LpmSlice(40)

    def test_case_check_finds_an_edited_vector(self):
        with tempfile.TemporaryDirectory() as scratch:
            out = pathlib.Path(scratch) / "cases"
            make_cases.generate(out, list(make_cases.BUILDERS))
            command = [sys.executable, str(MODEL_DIR / "make_cases.py"), "--check", "--out", str(out)]
            self.assertEqual(subprocess.run(command, capture_output=True).returncode, 0)
            expect = out / "ecc" / "expect.hex"
            lines = expect.read_text().splitlines()
            lines[100] = f"{int(lines[100], 16) ^ 1:020x}"
            expect.write_text("\n".join(lines) + "\n")
            self.assertEqual(subprocess.run(command, capture_output=True).returncode, 1)
            shutil.rmtree(out / "counters")
            self.assertEqual(subprocess.run(command, capture_output=True).returncode, 1)


class CaseTest(unittest.TestCase):
    def test_case_sizes_and_format(self):
        for name, builder in make_cases.BUILDERS.items():
            files, figures = builder().build()
            self.assertLess(figures["setup"], 310, name)
            self.assertGreaterEqual(figures["stim"], 1000, name)
            self.assertLessEqual(figures["stim"], 3000, name)
            self.assertEqual(len(files["expect.hex"]), figures["stim"] + 20)
            self.assertEqual({len(line) for line in files["expect.hex"]}, {20})
            self.assertEqual({len(line) for line in files["stim.hex"] + files["setup.hex"] + files["final.hex"]}, {12})
            self.assertEqual([int(line, 16) for line in files["counts.hex"]],
                             [figures["setup"], figures["stim"], figures["final"]])

    def test_each_case_reaches_its_target(self):
        lookups = make_cases.build_lookups().build()[1]
        self.assertGreater(lookups["misses"], 100)
        self.assertGreater(lookups["hits"], 500)
        ecc = make_cases.build_ecc().build()[1]
        self.assertGreater(ecc["corrected"], 0)
        self.assertGreater(ecc["uncorrectable"], 0)
        self.assertEqual(ecc["last_index"], 1 << 31 | 0x1A5)


if __name__ == "__main__":
    unittest.main()
