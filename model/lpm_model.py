from typing import NamedTuple

TILES = 8
INDEX_ENTRIES = 64
LATENCY = 17
TRAILING_LINES = 20
ID_VALUE = 0x4C50_4D01

DATA_BITS = 56
DATA_MASK = (1 << DATA_BITS) - 1
WORD_MASK = (1 << 64) - 1
COUNT_MASK = 0xFFFF_FFFF

ADDR_ID = 0x0000
ADDR_ENTRIES = 0x0001
ADDR_ECC_CORRECTED = 0x0002
ADDR_ECC_UNCORRECTED = 0x0003
ADDR_ECC_LAST_INDEX = 0x0004

FIELD_VALUE = 0
FIELD_MASK = 1
FIELD_CONTROL = 2
FIELD_RESERVED = 3
ALL_TILES = 8

# hsiao (64,56): data bit i has the i-th weight-3 byte as its column
COLUMNS = tuple(value for value in range(256) if bin(value).count("1") == 3)


class UnknownValue(Exception):
    pass


def entry_address(tile, entry, field):
    return 0x1000 + tile * 0x100 + entry * 4 + field


def nexthop_low_address(index):
    return 0x2000 + index * 2


def nexthop_high_address(index):
    return 0x2000 + index * 2 + 1


def nexthop_raw_address(index):
    return 0x2400 + index * 2 + 1


def counter_address(index):
    return 0x3000 + index


def prefix_mask(length):
    return (COUNT_MASK << (32 - length)) & COUNT_MASK


def secded_check(data):
    check = 0
    for bit, column in enumerate(COLUMNS):
        if data >> bit & 1:
            check ^= column
    return check


def secded_encode(data):
    if not 0 <= data <= DATA_MASK:
        raise ValueError(f"next-hop data {data:#x} is wider than 56 bits")
    return secded_check(data) << DATA_BITS | data


class Decoded(NamedTuple):
    data: int
    status: str
    syndrome: int


def secded_decode(word):
    data = word & DATA_MASK
    syndrome = (word >> DATA_BITS) ^ secded_check(data)
    weight = bin(syndrome).count("1")
    if syndrome == 0:
        return Decoded(data, "clean", syndrome)
    if weight == 1:
        return Decoded(data, "corrected", syndrome)
    if weight == 3:
        return Decoded(data ^ 1 << COLUMNS.index(syndrome), "corrected", syndrome)
    return Decoded(data, "uncorrectable", syndrome)


class Result(NamedTuple):
    valid: int = 0
    tag: int = 0
    hit: int = 0
    index: int = 0
    nexthop: int = 0


def pack_access(address, data):
    return check_width(address, 16, "address") << 32 | check_width(data, 32, "data")


def pack_stim(valid, tag, key):
    return check_width(valid, 1, "key_valid") << 44 | check_width(tag, 12, "key_tag") << 32 | check_width(key, 32, "key_addr")


def unpack_stim(line):
    check_width(line, 45, "stim line")
    return line >> 44 & 1, line >> 32 & 0xFFF, line & COUNT_MASK


def pack_result(result):
    return (result.valid << 78 | result.tag << 66 | result.hit << 65
            | result.index << 56 | result.nexthop)


def check_width(value, bits, what):
    if not isinstance(value, int) or not 0 <= value < 1 << bits:
        raise ValueError(f"{what} {value!r} does not fit in {bits} bits")
    return value


class LpmSlice:
    def __init__(self, entries=64):
        if entries % 8 or not 48 <= entries <= 64:
            raise ValueError(f"ENTRIES {entries} is not a multiple of 8 in 48..64")
        self.entries = entries
        self.value = [[None] * INDEX_ENTRIES for _ in range(TILES)]
        self.mask = [[None] * INDEX_ENTRIES for _ in range(TILES)]
        self.valid = [[False] * INDEX_ENTRIES for _ in range(TILES)]
        self.nexthop = [None] * (TILES * INDEX_ENTRIES)
        self.counter = [None] * (TILES * INDEX_ENTRIES)
        self.staged_low = None
        self.lookups = 0
        self.hits = 0
        self.core_reset()

    def core_reset(self):
        for tile in range(TILES):
            self.valid[tile] = [False] * INDEX_ENTRIES
        self.ecc_corrected = 0
        self.ecc_uncorrected = 0
        self.ecc_last_index = 0

    # register port

    def write(self, address, data):
        check_width(address, 16, "address")
        check_width(data, 32, "data")
        region = address >> 12
        if address == ADDR_ECC_CORRECTED:
            self.ecc_corrected = 0
        elif address == ADDR_ECC_UNCORRECTED:
            self.ecc_uncorrected = 0
            self.ecc_last_index = 0
        elif region == 1:
            self._write_entry(address, data)
        elif region == 2:
            self._write_nexthop(address, data)
        elif region == 3 and address < counter_address(TILES * INDEX_ENTRIES):
            self.counter[address & 0x1FF] = data

    def read(self, address):
        check_width(address, 16, "address")
        region = address >> 12
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_ENTRIES:
            return self.entries
        if address == ADDR_ECC_CORRECTED:
            return self.ecc_corrected
        if address == ADDR_ECC_UNCORRECTED:
            return self.ecc_uncorrected
        if address == ADDR_ECC_LAST_INDEX:
            return self.ecc_last_index
        if region == 1:
            return self._read_entry(address)
        if region == 2:
            return self._read_nexthop(address)
        if region == 3 and address < counter_address(TILES * INDEX_ENTRIES):
            return self._known(self.counter[address & 0x1FF], f"counter {address & 0x1FF}")
        return 0

    def _decode_entry(self, address):
        tile = address >> 8 & 0xF
        entry = address >> 2 & 0x3F
        field = address & 3
        return tile, entry, field

    def _write_entry(self, address, data):
        tile, entry, field = self._decode_entry(address)
        if tile > ALL_TILES or entry >= self.entries or field == FIELD_RESERVED:
            return
        tiles = range(TILES) if tile == ALL_TILES else [tile]
        for target in tiles:
            if field == FIELD_VALUE:
                self.value[target][entry] = data
            elif field == FIELD_MASK:
                self.mask[target][entry] = data
            else:
                self.valid[target][entry] = bool(data & 1)

    def _read_entry(self, address):
        tile, entry, field = self._decode_entry(address)
        if tile >= ALL_TILES or entry >= self.entries:
            return 0
        if field == FIELD_VALUE:
            return self._known(self.value[tile][entry], f"value of tile {tile} entry {entry}")
        if field == FIELD_MASK:
            return self._known(self.mask[tile][entry], f"mask of tile {tile} entry {entry}")
        if field == FIELD_CONTROL:
            return int(self.valid[tile][entry])
        return 0

    def _write_nexthop(self, address, data):
        offset = address & 0xFFF
        index = offset >> 1 & 0x1FF
        if offset < 0x400:
            if offset & 1 == 0:
                self.staged_low = data
                return
            low = self._known(self.staged_low, "staged next-hop low half")
            payload = (data & 0xFF_FFFF) << 32 | low
            self.nexthop[index] = secded_encode(payload)
        elif offset < 0x800 and offset & 1:
            low = self._known(self.staged_low, "staged next-hop low half")
            self.nexthop[index] = (data >> 24) << DATA_BITS | (data & 0xFF_FFFF) << 32 | low

    def _read_nexthop(self, address):
        offset = address & 0xFFF
        index = offset >> 1 & 0x1FF
        if offset >= 0x800 or (offset >= 0x400 and offset & 1 == 0):
            return 0
        word = self._known(self.nexthop[index], f"next-hop word {index}")
        return word >> 32 if offset & 1 else word & COUNT_MASK

    @staticmethod
    def _known(value, what):
        if value is None:
            raise UnknownValue(f"{what} was never written")
        return value

    # lookups

    def match(self, key):
        check_width(key, 32, "key")
        for tile in range(TILES):
            for entry in range(self.entries):
                if not self.valid[tile][entry]:
                    continue
                value = self._known(self.value[tile][entry], f"value of tile {tile} entry {entry}")
                mask = self._known(self.mask[tile][entry], f"mask of tile {tile} entry {entry}")
                if (key ^ value) & mask == 0:
                    return tile * INDEX_ENTRIES + entry
        return None

    def lookup(self, key):
        self.lookups += 1
        index = self.match(key)
        if index is None:
            return 0, 0, 0
        self.hits += 1
        decoded = secded_decode(self._known(self.nexthop[index], f"next-hop word {index}"))
        if decoded.status == "corrected":
            self.ecc_corrected = (self.ecc_corrected + 1) & COUNT_MASK
        elif decoded.status == "uncorrectable":
            self.ecc_uncorrected = (self.ecc_uncorrected + 1) & COUNT_MASK
            self.ecc_last_index = 1 << 31 | index
        count = self._known(self.counter[index], f"counter {index}")
        self.counter[index] = (count + 1) & COUNT_MASK
        return 1, index, decoded.data

    def traffic(self, stim):
        results = [Result()] * (len(stim) + TRAILING_LINES)
        for edge, line in enumerate(stim):
            valid, tag, key = unpack_stim(line)
            if valid:
                hit, index, nexthop = self.lookup(key)
                results[edge + LATENCY] = Result(1, tag, hit, index, nexthop)
        return results


# one counter bank by edges: K14 read, K15 capture, K16 count, K17 write
class CounterBankPipeline:
    def __init__(self, history_depth=3):
        self.history_depth = history_depth
        self.memory = [0] * 128
        self.read_stage = None
        self.capture_stage = None
        self.history = [None] * history_depth
        self.returned = []

    def clock(self, operation=None):
        read_stage = None
        if operation is not None:
            read_stage = (operation, self.memory[operation[1] >> 1])

        newest = self.history[0]
        if newest is not None:
            counter, count = newest
            shift = 32 * (counter & 1)
            word = self.memory[counter >> 1]
            self.memory[counter >> 1] = word & ~(COUNT_MASK << shift) | count << shift

        result = None
        if self.capture_stage is not None:
            (kind, counter, *data), word = self.capture_stage
            count = word >> 32 * (counter & 1) & COUNT_MASK
            for age in self.history:
                if age is not None and age[0] == counter:
                    count = age[1]
                    break
            if kind == "hit":
                result = (counter, (count + 1) & COUNT_MASK)
            elif kind == "write":
                result = (counter, data[0])
            else:
                self.returned.append((counter, count))

        self.history = [result] + self.history[:-1]
        self.capture_stage = self.read_stage
        self.read_stage = read_stage

    def drain(self):
        for _ in range(self.history_depth + 3):
            self.clock()


# one tile by edges, from its input register (K2) to its output register (K12)
class TilePipeline:
    def __init__(self, rows, shift_on_stage_valid=True):
        self.rows = rows
        self.shift_on_stage_valid = shift_on_stage_valid
        self.key_valid = [0] * 9
        self.key = [0] * 8
        self.match = [[0] * 9 for _ in rows]
        self.encoded = (0, 0, 0)
        self.output = (0, 0, 0)

    def clock(self, valid, key):
        match = [[0] * 9 for _ in self.rows]
        for number, (value, mask, entry_valid) in enumerate(self.rows):
            previous = int(entry_valid) & self.key_valid[0]
            for stage in range(1, 9):
                shift = 32 - 4 * stage
                nibble_mask = mask >> shift & 0xF
                compare = ((self.key[stage - 1] ^ value) >> shift & nibble_mask) == 0
                match[number][stage] = previous & compare
                previous = self.match[number][stage]
            match[number][8] &= int(entry_valid)

        found = [number for number in range(len(self.rows)) if self.match[number][8]]
        output = self.encoded
        encoded = (self.key_valid[8], int(bool(found)), found[0] if found else 0)

        keys = list(self.key)
        for stage in range(1, 8):
            enable = self.key_valid[stage - 1] if self.shift_on_stage_valid else valid
            if enable:
                keys[stage] = self.key[stage - 1]
        if valid:
            keys[0] = key

        self.key = keys
        self.key_valid = [valid] + self.key_valid[:-1]
        self.match = match
        self.encoded = encoded
        self.output = output
        return output
