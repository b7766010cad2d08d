import math
from dataclasses import dataclass
from functools import lru_cache

# CRC24C, TS 38.212 section 5.1
CRC_EXPONENTS = (24, 23, 21, 20, 17, 15, 13, 12, 8, 4, 2, 1, 0)
CRC_POLYNOMIAL = sum(1 << e for e in CRC_EXPONENTS)
CRC_LENGTH = 24

A_MAX = 140
K_MAX = A_MAX + CRC_LENGTH
N_MAX_LOG2 = 9
N_MIN_LOG2 = 5

# Sub-block interleaver pattern, TS 38.212 table 5.4.1.1-1
SUBBLOCK_PATTERN = (
    0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31,
)

# Polarization weight base
PW_BETA = 2.0 ** 0.25

# Table map
TABLE_WORDS = 256
ORDER_BASE = 0
ORDER_WORDS_PER_SIZE = 21
MASK_BASE = 84
MASK_WORDS = 80
SIZE_CONFIG_BASE = 164
SHAPE_CONFIG_BASE = 168
COLUMN_BASE = 180
COLUMN_FIRST = 24
COLUMN_LAST = K_MAX - 1
LOADED_WORDS = 250
VALID_BIT = 1 << 63

# Rate-matched lengths E of the three shapes of each size
DEFAULT_SIZES = (
    (140, (216, 432, 864)),
    (40, (108, 216, 432)),
    (64, (108, 216, 432)),
    (12, (32, 56, 108)),
)


# CRC
def crc_remainder(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ bit
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC_POLYNOMIAL & 0xFFFFFF
    return register


def crc_column(degree):
    value = 1
    for _ in range(degree):
        value <<= 1
        if value & (1 << 24):
            value ^= CRC_POLYNOMIAL
    return value


def initial_syndrome(a):
    return crc_remainder([1] * CRC_LENGTH + [0] * a)


def crc_parity(payload):
    remainder = crc_remainder([1] * CRC_LENGTH + list(payload))
    return [(remainder >> (23 - k)) & 1 for k in range(CRC_LENGTH)]


def rnti_mask(rnti):
    return [0] * 8 + [(rnti >> (15 - k)) & 1 for k in range(16)]


def attach_crc(payload, rnti):
    parity = crc_parity(payload)
    mask = rnti_mask(rnti)
    return list(payload) + [p ^ r for p, r in zip(parity, mask)]


# DECODE ORDER
@lru_cache(maxsize=None)
def crc_dependencies():
    dependencies = []
    for k in range(CRC_LENGTH):
        positions = []
        for i in range(A_MAX):
            if (crc_column(A_MAX - 1 - i + CRC_LENGTH) >> (23 - k)) & 1:
                positions.append(i)
        dependencies.append(positions)
    return dependencies


@lru_cache(maxsize=None)
def base_interleaver():
    # Each CRC bit is placed right after the payload bits it still needs, taken in parity order.
    pattern = []
    placed = set()
    for k, positions in enumerate(crc_dependencies()):
        for i in positions:
            if i not in placed:
                pattern.append(i)
                placed.add(i)
        pattern.append(A_MAX + k)
    pattern.extend(i for i in range(A_MAX) if i not in placed)
    return tuple(pattern)


def decode_order(k):
    offset = K_MAX - k
    return [v - offset for v in base_interleaver() if v >= offset]


# RELIABILITY AND FROZEN SET
def polarization_weight(index):
    return sum(PW_BETA ** j for j in range(N_MAX_LOG2 + 1) if (index >> j) & 1)


@lru_cache(maxsize=None)
def reliability_sequence(n):
    return tuple(sorted(range(1 << n), key=lambda i: (polarization_weight(i), i)))


def subblock_index(n, k):
    length = 1 << n
    block = length // 32
    return SUBBLOCK_PATTERN[(32 * k) // length] * block + k % block


def code_length(k, e, n_max=N_MAX_LOG2, n_min=N_MIN_LOG2):
    log2_e = math.ceil(math.log2(e))
    if e <= 9 / 8 * 2 ** (log2_e - 1) and k / e < 9 / 16:
        n1 = log2_e - 1
    else:
        n1 = log2_e
    n2 = math.ceil(math.log2(k * 8))
    return max(min(n1, n2, n_max), n_min)


def is_punctured(k, e):
    return k / e <= 7 / 16


def information_set(k, e, n):
    length = 1 << n
    frozen = set()
    if e < length:
        if is_punctured(k, e):
            frozen.update(subblock_index(n, j) for j in range(length - e))
            if e >= 3 * length / 4:
                frozen.update(range(math.ceil(3 * length / 4 - e / 2)))
            else:
                frozen.update(range(math.ceil(9 * length / 16 - e / 4)))
        else:
            frozen.update(subblock_index(n, j) for j in range(e, length))
    candidates = [i for i in reliability_sequence(n) if i not in frozen]
    return sorted(candidates[-k:] if k <= len(candidates) else candidates)


# TABLE IMAGE
@dataclass(frozen=True)
class SizeEntry:
    a: int
    k: int
    order: tuple
    initial_syndrome: int


@dataclass(frozen=True)
class ShapeEntry:
    size: int
    shape: int
    e: int
    log2_n: int
    information: tuple
    mask_base: int


@dataclass
class CodeTable:
    sizes: list
    shapes: dict
    words: list

    def loaded_words(self):
        return [(address, self.words[address]) for address in range(LOADED_WORDS)]


def build_table(sizes=DEFAULT_SIZES):
    words = [0] * TABLE_WORDS
    size_entries = []
    shape_entries = {}
    next_mask = MASK_BASE

    for s, (a, shape_lengths) in enumerate(sizes):
        k = a + CRC_LENGTH
        order = tuple(decode_order(k))
        syndrome = initial_syndrome(a)
        size_entries.append(SizeEntry(a, k, order, syndrome))

        # decode order bytes
        for j, position in enumerate(order):
            address = ORDER_BASE + ORDER_WORDS_PER_SIZE * s + j // 8
            words[address] |= position << (8 * (j % 8))

        words[SIZE_CONFIG_BASE + s] = a | (k << 8) | (syndrome << 16) | VALID_BIT

        for h, e in enumerate(shape_lengths):
            log2_n = code_length(k, e)
            length = 1 << log2_n
            information = tuple(information_set(k, e, log2_n))
            base = next_mask
            next_mask += max(1, length // 64)
            if next_mask > MASK_BASE + MASK_WORDS:
                raise ValueError("frozen masks exceed their 80 words")
            for i in information:
                words[base + i // 64] |= 1 << (i % 64)
            words[SHAPE_CONFIG_BASE + 3 * s + h] = log2_n | (base << 8) | VALID_BIT
            shape_entries[(s, h)] = ShapeEntry(s, h, e, log2_n, information, base)

    # CRC columns
    for d in range(COLUMN_FIRST, COLUMN_LAST + 1):
        address = COLUMN_BASE + (d - COLUMN_FIRST) // 2
        shift = 32 if d % 2 else 0
        words[address] |= crc_column(d) << shift

    return CodeTable(size_entries, shape_entries, words)


# TABLE READ-BACK
@dataclass(frozen=True)
class SizeConfig:
    valid: bool
    a: int
    k: int
    initial_syndrome: int


@dataclass(frozen=True)
class ShapeConfig:
    valid: bool
    log2_n: int
    mask_base: int


class TableView:
    def __init__(self, words):
        self.words = list(words) + [0] * (TABLE_WORDS - len(words))

    def size_config(self, size):
        word = self.words[SIZE_CONFIG_BASE + size]
        return SizeConfig(bool(word >> 63), word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFFFFFF)

    def shape_config(self, size, shape):
        word = self.words[SHAPE_CONFIG_BASE + 3 * size + shape]
        return ShapeConfig(bool(word >> 63), word & 0xF, (word >> 8) & 0xFF)

    def order(self, size, k):
        base = ORDER_BASE + ORDER_WORDS_PER_SIZE * size
        return [(self.words[base + j // 8] >> (8 * (j % 8))) & 0xFF for j in range(k)]

    def mask(self, base, length):
        return [(self.words[(base + i // 64) % TABLE_WORDS] >> (i % 64)) & 1 for i in range(length)]

    def column(self, degree):
        word = self.words[COLUMN_BASE + (degree - COLUMN_FIRST) // 2]
        return (word >> (32 if degree % 2 else 0)) & 0xFFFFFF
