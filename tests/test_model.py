import sys
import traceback
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import tables  # noqa: E402
from model.decoder import (  # noqa: E402
    Descriptor,
    ListDecoder,
    Result,
    decode_candidate,
    f_function,
    g_function,
    noise,
    run_stream,
    schedule_estimate,
    transmit,
)

CASES = ROOT / "tests" / "cases"
RNTI = 0x4A3C


# POLYNOMIAL HELPERS
def polynomial_mod(value, modulus):
    degree = modulus.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= modulus << (value.bit_length() - 1 - degree)
    return value


def bits_to_polynomial(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


# CODE TABLES
def test_crc_polynomial():
    assert tables.CRC_POLYNOMIAL == 0x1B2B117


def test_crc_attach_divisible():
    rng = np.random.default_rng(1)
    for a in (12, 40, 64, 140):
        payload = [int(b) for b in rng.integers(0, 2, a)]
        c = tables.attach_crc(payload, 0)
        assert polynomial_mod(bits_to_polynomial([1] * 24 + c), tables.CRC_POLYNOMIAL) == 0


def test_rnti_mask_on_last_sixteen_bits():
    payload = [1, 0] * 20
    plain = tables.attach_crc(payload, 0)
    masked = tables.attach_crc(payload, 0x8001)
    difference = [x ^ y for x, y in zip(plain, masked)]
    assert difference[:48] == [0] * 48
    assert difference[48:] == [1] + [0] * 14 + [1]


def test_columns_and_syndromes_in_image():
    table = tables.build_table()
    view = tables.TableView(table.words)
    for d in range(24, 164):
        assert view.column(d) == polynomial_mod(1 << d, tables.CRC_POLYNOMIAL)
    for s, entry in enumerate(table.sizes):
        config = view.size_config(s)
        assert config.valid and config.a == entry.a and config.k == entry.a + 24
        assert config.initial_syndrome == polynomial_mod(((1 << 24) - 1) << (entry.a + 24), tables.CRC_POLYNOMIAL)


def test_decode_order_is_distributed():
    for k in range(36, 165):
        a = k - 24
        order = tables.decode_order(k)
        assert sorted(order) == list(range(k))
        where = {position: j for j, position in enumerate(order)}
        for bit in range(24):
            for i in range(a):
                column = polynomial_mod(1 << (a - 1 - i + 24), tables.CRC_POLYNOMIAL)
                if (column >> (23 - bit)) & 1:
                    assert where[i] < where[a + bit], (k, bit, i)


def test_sequences_are_permutations():
    for n in range(5, 10):
        assert sorted(tables.reliability_sequence(n)) == list(range(1 << n))
        assert sorted(tables.subblock_index(n, j) for j in range(1 << n)) == list(range(1 << n))


def test_code_lengths_of_size_zero():
    assert [tables.code_length(164, e) for e in (216, 432, 864)] == [8, 9, 9]


def test_masks_fit_without_overlap():
    table = tables.build_table()
    used = set()
    for (s, h), shape in table.shapes.items():
        length = 1 << shape.log2_n
        words = range(shape.mask_base, shape.mask_base + max(1, length // 64))
        assert not used & set(words)
        used |= set(words)
        if length >= table.sizes[s].k:
            assert len(shape.information) == table.sizes[s].k
    assert min(used) >= 84 and max(used) <= 163


# DECODER
def test_f_and_g():
    a = np.array([-32, 31, -5, 63])
    b = np.array([7, -31, -9, 63])
    assert list(f_function(a, b)) == [-7, -31, 5, 63]
    assert list(g_function(a, b, np.array([0, 0, 1, 0]))) == [-25, 0, -4, 63]
    assert list(g_function(a, b, np.array([1, 1, 0, 1]))) == [39, -62, -14, 0]


def test_slot_rule():
    decoder = ListDecoder([0, 0], 1, [0, 1], [0, 1], 2, 0, {24: 1, 25: 2}, 0)
    decoder.live[:] = True
    decoder.metric = np.array([0, 5, 5, 9, 2, 7, 1, 3], dtype=np.int32)
    decoder.alpha[0] = np.array([4, 4, 1, 1, 8, 2, 2, 9]).reshape(8, 1)
    decoder.alpha[1] = np.arange(16).reshape(8, 2)
    decided = decoder.payload_leaf(1, np.zeros(8, dtype=np.uint8), np.array([4, 4, 1, 1, 8, 2, 2, 9]))
    assert list(decoder.alpha[1][:, 0] // 2) == [0, 1, 2, 0, 4, 6, 6, 7]
    assert list(decided.ravel()) == [0, 0, 0, 1, 0, 1, 0, 0]
    assert list(decoder.metric) == [0, 5, 5, 4, 2, 3, 1, 3]
    assert decoder.live.all()


def test_status_word():
    result = Result(Descriptor(2, 1, 8, 0xBEEF, 0x1234), early_end=True, fail_index=383, best_metric=1023)
    assert result.status_word() == 0x1234 | 2 << 16 | 1 << 18 | 1 << 21 | 383 << 32 | 1023 << 48
    assert result.beats() == [(1, 1, result.status_word())]


def test_round_trip_and_wrong_rnti():
    table = tables.build_table()
    rng = np.random.default_rng(7)
    for (s, h), shape in table.shapes.items():
        if (1 << shape.log2_n) < table.sizes[s].k:
            continue
        payload = [int(b) for b in rng.integers(0, 2, table.sizes[s].a)]
        llrs = transmit(table, s, h, payload, RNTI, 8.0, rng)
        result = decode_candidate(table, Descriptor(s, h, shape.log2_n, RNTI, 1), llrs)
        assert result.passed and result.payload == payload, (s, h)
        other = decode_candidate(table, Descriptor(s, h, shape.log2_n, RNTI ^ 0x0100, 1), llrs)
        assert other.early_end and not other.passed, (s, h)


def test_noise_mostly_fails():
    table = tables.build_table()
    rng = np.random.default_rng(8)
    passed = 0
    for _ in range(20):
        llrs = noise(table, 1, 0, rng)
        passed += decode_candidate(table, Descriptor(1, 0, 7, RNTI, 1), llrs).passed
    assert passed <= 1


def test_descriptor_errors():
    table = tables.build_table()
    words = list(table.words)
    words[tables.SIZE_CONFIG_BASE + 2] &= ~tables.VALID_BIT
    words[table.shapes[(1, 0)].mask_base] ^= 1 << min(set(range(128)) - set(table.shapes[(1, 0)].information))
    cases = [
        (Descriptor(2, 0, 7, RNTI, 0), 1),
        (Descriptor(0, 3, 8, RNTI, 0), 2),
        (Descriptor(0, 0, 4, RNTI, 0), 3),
        (Descriptor(0, 0, 9, RNTI, 0), 4),
        (Descriptor(3, 0, 5, RNTI, 0), 5),
        (Descriptor(1, 0, 7, RNTI, 0), 7),
        (Descriptor(2, 3, 10, RNTI, 0), 1),
    ]
    for descriptor, code in cases:
        result = decode_candidate(words, descriptor, [0] * (1 << descriptor.log2_n))
        assert result.error_code == code, (descriptor, result.error_code)
        assert result.beats() == [(1, 1, result.status_word())]


def test_every_short_code_rejected():
    table = tables.build_table()
    for a in (1, 8):
        words = list(table.words)
        size_word = words[tables.SIZE_CONFIG_BASE + 3]
        words[tables.SIZE_CONFIG_BASE + 3] = (size_word & ~0xFFFF) | a | ((a + 24) << 8)
        result = decode_candidate(words, Descriptor(3, 0, 5, RNTI, 0), [0] * 32)
        assert result.error_code == 5, (a, result.error_code)


def test_full_candidate_schedule():
    table = tables.build_table()
    estimate = schedule_estimate(9, table.shapes[(0, 2)].information)
    assert estimate["reads"] == 13 and estimate["decisions"] == 328
    assert estimate["total"] < 2000


# GENERATED CASES
def read_hex(path):
    lines = path.read_text().split()
    count = int(lines[0], 16)
    assert len(lines) == count + 1, path
    return [int(line, 16) for line in lines[1:]]


def test_cases_match_model():
    names = sorted(p.name for p in CASES.iterdir() if p.is_dir())
    assert names == ["early", "errors", "full_load", "partial_load", "shapes", "sizes", "ties"], names
    for name in names:
        folder = CASES / name
        words = [0] * tables.TABLE_WORDS
        for entry in read_hex(folder / "table.hex"):
            words[entry >> 64] = entry & ((1 << 64) - 1)
        beats = [(entry >> 96 & 1, entry & ((1 << 96) - 1)) for entry in read_hex(folder / "input.hex")]
        expected = [(entry >> 65 & 1, entry >> 64 & 1, entry & ((1 << 64) - 1))
                    for entry in read_hex(folder / "expect.hex")]
        assert run_stream(words, beats).beats() == expected, name


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
