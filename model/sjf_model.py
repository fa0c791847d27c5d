import argparse
import math
import sys
from collections import namedtuple

import numpy as np

SLICES = 4
LANES = 4
ROWS = 1024
HASH_BITS = 46
HASH_SEED = 0x2545F491
WORD_MASK = 0xFFFFFFFF
SLICE_NAMES = ("u_slice_nw", "u_slice_ne", "u_slice_se", "u_slice_sw")

PROBE = 0
BUILD = 1
CLEAR = 2
RESERVED = 3

HEAD_VALID = 1 << 15
CHAIN_VALID = 1 << 74

Beat = namedtuple("Beat", "kind lanes valid")
Fields = namedtuple(
    "Fields",
    "hash slice filter_bank filter_word positions bucket head_bank head_word head_lane",
)
ProbeTrace = namedtuple("ProbeTrace", "passed head_valid rows build_row")
Outcome = namedtuple("Outcome", "pairs overflow rows dropped")
Fault = namedtuple("Fault", "macro address bit value")
TestResult = namedtuple("TestResult", "failed macro address element")


def hash_masks():
    state = HASH_SEED
    masks = []
    for index in range(HASH_BITS):
        state ^= (state << 13) & WORD_MASK
        state ^= state >> 17
        state ^= (state << 5) & WORD_MASK
        masks.append(state & 0x00000FFC if index < 2 else state)
    return tuple(masks)


MASKS = hash_masks()


def hash_bits(key):
    value = 0
    for index, mask in enumerate(MASKS):
        value |= ((key & mask).bit_count() & 1) << index
    return value


def parity_array(values):
    values = values.copy()
    for shift in (16, 8, 4, 2, 1):
        values ^= values >> shift
    return values & 1


def slice_array(keys):
    keys = np.asarray(keys, dtype=np.uint64) & WORD_MASK
    low = parity_array(keys & MASKS[0])
    high = parity_array(keys & MASKS[1])
    return ((keys & 3) ^ (low | (high << 1))).astype(np.int64)


def hash_fields(key):
    value = hash_bits(key)
    return Fields(
        hash=value,
        slice=(key & 3) ^ (value & 3),
        filter_bank=(value >> 2) & 1,
        filter_word=(value >> 3) & 0xFF,
        positions=tuple((value >> (11 + 6 * index)) & 63 for index in range(4)),
        bucket=(value >> 35) & 0x7FF,
        head_bank=(value >> 45) & 1,
        head_word=(value >> 37) & 0xFF,
        head_lane=(value >> 35) & 3,
    )


def beat_from_bus(tdata, tkeep, tuser):
    lanes = []
    valid = []
    for lane in range(LANES):
        word = (tdata >> (64 * lane)) & ((1 << 64) - 1)
        lanes.append((word & WORD_MASK, word >> 32))
        valid.append(((tkeep >> (8 * lane)) & 0xFF) == 0xFF)
    return Beat(tuser & 3, tuple(lanes), tuple(valid))


def make_beat(kind, pairs):
    lanes = list(pairs) + [(0, 0)] * (LANES - len(pairs))
    valid = [True] * len(pairs) + [False] * (LANES - len(pairs))
    return Beat(kind, tuple(lanes), tuple(valid))


def beats_of(kind, pairs):
    pairs = list(pairs)
    return [make_beat(kind, pairs[start:start + LANES]) for start in range(0, len(pairs), LANES)]


class SliceTable:
    def __init__(self):
        self.chains = [[0] * 256 for _ in range(4)]
        self.clear()

    def clear(self):
        self.filter = [[0] * 256 for _ in range(2)]
        self.heads = [[0] * 256 for _ in range(2)]
        self.rows = 0
        self.overflow = False

    def head(self, fields):
        word = self.heads[fields.head_bank][fields.head_word]
        return (word >> (16 * fields.head_lane)) & 0xFFFF

    def filter_passes(self, fields):
        word = self.filter[fields.filter_bank][fields.filter_word]
        return all((word >> position) & 1 for position in fields.positions)

    def insert(self, key, build_row, fields):
        if self.rows == ROWS:
            self.overflow = True
            return False

        word = self.filter[fields.filter_bank][fields.filter_word]
        for position in fields.positions:
            word |= 1 << position
        self.filter[fields.filter_bank][fields.filter_word] = word

        old_head = self.head(fields)
        row = self.rows
        chain = key | (build_row << 32) | ((old_head & 0x3FF) << 64)
        if old_head & HEAD_VALID:
            chain |= CHAIN_VALID
        self.chains[row & 3][row >> 2] = chain

        shift = 16 * fields.head_lane
        heads = self.heads[fields.head_bank]
        heads[fields.head_word] &= ~(0xFFFF << shift)
        heads[fields.head_word] |= (HEAD_VALID | row) << shift
        self.rows += 1
        return True

    def probe(self, key, fields):
        if not self.filter_passes(fields):
            return ProbeTrace(False, False, (), None)

        head = self.head(fields)
        if not head & HEAD_VALID:
            return ProbeTrace(True, False, (), None)

        rows = []
        row = head & 0x3FF
        while True:
            rows.append(row)
            chain = self.chains[row & 3][row >> 2]
            if chain & WORD_MASK == key:
                return ProbeTrace(True, True, tuple(rows), (chain >> 32) & WORD_MASK)
            if not chain & CHAIN_VALID:
                return ProbeTrace(True, True, tuple(rows), None)
            row = (chain >> 64) & 0x3FF


class Engine:
    def __init__(self):
        self.slices = [SliceTable() for _ in range(SLICES)]
        self.dropped = []

    def clear(self):
        for table in self.slices:
            table.clear()

    def run(self, beats):
        pairs = []
        for index, beat in enumerate(beats):
            if beat.kind == CLEAR:
                self.clear()
                continue
            if beat.kind == RESERVED:
                continue

            for lane in range(LANES):
                if not beat.valid[lane]:
                    continue
                key, row = beat.lanes[lane]
                fields = hash_fields(key)
                table = self.slices[fields.slice]
                if beat.kind == BUILD:
                    if not table.insert(key, row, fields):
                        self.dropped.append((index, lane))
                else:
                    trace = table.probe(key, fields)
                    if trace.build_row is not None:
                        pairs.append((row, trace.build_row))

        return Outcome(
            pairs=pairs,
            overflow=[table.overflow for table in self.slices],
            rows=[table.rows for table in self.slices],
            dropped=list(self.dropped),
        )


# march c- elements as (direction, operations)
MARCH_C_MINUS = (
    ("up", (("write", 0),)),
    ("up", (("read", 0), ("write", 1))),
    ("up", (("read", 1), ("write", 0))),
    ("down", (("read", 0), ("write", 1))),
    ("down", (("read", 1), ("write", 0))),
    ("up", (("read", 0),)),
)
SLICE_MEMORY_WIDTHS = (64, 64, 64, 64, 128, 128, 128, 128)
SLICE_MEMORY_DEPTH = 256
TOP_MEMORY_WIDTHS = (46, 46, 46, 46)
TOP_MEMORY_DEPTH = 32


def memory_test(depth, widths, faults):
    stuck = {}
    for fault in faults:
        clear_mask, set_mask = stuck.get((fault.macro, fault.address), (0, 0))
        clear_mask |= 1 << fault.bit
        set_mask = (set_mask & ~(1 << fault.bit)) | (fault.value << fault.bit)
        stuck[(fault.macro, fault.address)] = (clear_mask, set_mask)

    words = [[0] * depth for _ in widths]
    for element, (direction, operations) in enumerate(MARCH_C_MINUS):
        addresses = range(depth) if direction == "up" else range(depth - 1, -1, -1)
        for address in addresses:
            for operation, value in operations:
                failing = []
                for macro, width in enumerate(widths):
                    solid = (1 << width) - 1 if value else 0
                    if operation == "write":
                        words[macro][address] = solid
                        continue
                    clear_mask, set_mask = stuck.get((macro, address), (0, 0))
                    word = (words[macro][address] & ~clear_mask) | set_mask
                    if word != solid:
                        failing.append(macro)
                if failing:
                    return TestResult(True, min(failing), address, element)

    return TestResult(False, None, None, None)


def slice_memory_test(faults):
    return memory_test(SLICE_MEMORY_DEPTH, SLICE_MEMORY_WIDTHS, faults)


def top_memory_test(faults):
    return memory_test(TOP_MEMORY_DEPTH, TOP_MEMORY_WIDTHS, faults)


def slice_loads(keys):
    return np.bincount(slice_array(keys), minlength=SLICES)


def offset_check(large_starts):
    span = np.arange(4096, dtype=np.uint64)
    failures = []
    starts = list(range(4096)) + list(large_starts)
    for first in range(0, len(starts), 256):
        block = np.array(starts[first:first + 256], dtype=np.uint64)
        keys = (block[:, None] + span[None, :]) & WORD_MASK
        slices = slice_array(keys)
        for slice_number in range(SLICES):
            counts = (slices == slice_number).sum(axis=1)
            for start, count in zip(block, counts):
                if count != ROWS:
                    failures.append((int(start), slice_number, int(count)))
    return len(starts), failures


def overflow_share(keys_per_build, builds, seed, chunk=500):
    generator = np.random.default_rng(seed)
    overflowed = 0
    for done in range(0, builds, chunk):
        count = min(chunk, builds - done)
        keys = generator.integers(0, 1 << 32, size=(count, keys_per_build), dtype=np.uint64)
        slices = slice_array(keys)
        loads = np.stack([(slices == number).sum(axis=1) for number in range(SLICES)], axis=1)
        overflowed += int((loads.max(axis=1) > ROWS).sum())
    return overflowed / builds


def exact_overflow_share(keys_per_build):
    # exact multinomial from independent poisson cells conditioned on their sum
    mean = keys_per_build / SLICES
    counts = np.arange(ROWS + 1)
    log_pmf = counts * math.log(mean) - mean - np.array([math.lgamma(k + 1) for k in counts])
    pmf = np.exp(log_pmf)
    total = pmf
    for _ in range(SLICES - 1):
        total = np.convolve(total, pmf)
    if keys_per_build >= len(total):
        return 1.0
    log_sum = (
        keys_per_build * math.log(keys_per_build)
        - keys_per_build
        - math.lgamma(keys_per_build + 1)
    )
    return 1.0 - total[keys_per_build] / math.exp(log_sum)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--builds", type=int, default=100000)
    args = parser.parse_args(argv)
    status = 0

    print(f"mask 0 0x{MASKS[0]:08X} mask 1 0x{MASKS[1]:08X}")
    if MASKS[0] != 0x00000638 or MASKS[1] != 0x000004A8:
        print("FAIL first two hash masks differ from 0x00000638 and 0x000004A8")
        status = 1

    loads = slice_loads(range(1, 4097))
    print("keys 1 to 4096, rows per slice:")
    for number, load in enumerate(loads):
        print(f"  slice {number} {SLICE_NAMES[number]:<11} {int(load)}")

    large_starts = (0x00010000, 0x12345678, 0x7FFFF801, 0x89ABCDEF, 0xFFFFF000, 0xFFFFF800)
    windows, failures = offset_check(large_starts)
    if failures:
        status = 1
        print(f"FAIL offset check, {len(failures)} uneven slice loads, first {failures[:4]}")
    else:
        print(f"offset check: {windows} windows of 4096 consecutive keys "
              f"(every key[11:0] offset and {len(large_starts)} large starts), "
              "every slice exactly 1024")

    for keys_per_build in (3800, 4096):
        simulated = overflow_share(keys_per_build, args.builds, args.seed)
        exact = exact_overflow_share(keys_per_build)
        print(f"overflow share, {keys_per_build} uniform keys: simulated {100 * simulated:.3f}% "
              f"over {args.builds} builds (seed {args.seed}), exact {100 * exact:.4f}%")

    return status


if __name__ == "__main__":
    sys.exit(main())
