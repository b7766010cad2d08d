import shutil
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.decoder import (  # noqa: E402
    Descriptor,
    candidate_beats,
    decode_candidate,
    noise,
    polar_encode,
    run_stream,
    transmit,
)
from model.tables import (  # noqa: E402
    SHAPE_CONFIG_BASE,
    SIZE_CONFIG_BASE,
    VALID_BIT,
    build_table,
)

CASES = ROOT / "tests" / "cases"
RNTI = 0x4A3C
GOOD_SNR_DB = 6.0
MIX_SNR_DB = 4.0
START_INTERVAL = 2000

# Blind-decode mix: (size, shape) per candidate, shape 0 to 2 being AL1, AL2 and AL4
MIX = [(1, 0), (1, 0), (1, 1), (1, 1), (1, 2), (2, 0), (2, 0), (2, 1), (2, 1), (2, 2)]
MIX_DCI = (2, 7)


# FILE OUTPUT
def hex_file(path, entries, width):
    lines = ["%0*X" % (width, len(entries))]
    lines += ["%0*X" % (width, entry) for entry in entries]
    path.write_text("\n".join(lines) + "\n")


def write_case(name, table, beats, note, gaps=None):
    stream = run_stream(table, beats)
    if stream.open_candidate is not None:
        raise AssertionError("%s: stream ends inside a candidate" % name)

    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    hex_file(folder / "table.hex", [(address << 64) | word for address, word in table.loaded_words()], 18)
    hex_file(folder / "input.hex", [(first << 96) | data for first, data in beats], 25)
    output = [(first << 65) | (last << 64) | data for first, last, data in stream.beats()]
    hex_file(folder / "expect.hex", output, 17)
    if gaps is not None:
        hex_file(folder / "gaps.hex", gaps, 8)
    cycles = ["%d %d %d" % (r.n, r.k, r.cycles if not r.error_code else 0) for r in stream.results]
    (folder / "cycles.txt").write_text("\n".join(cycles) + "\n")
    (folder / "case.txt").write_text(note + "\n")
    return stream


# CANDIDATES
class Builder:
    def __init__(self, table, seed):
        self.table = table
        self.rng = np.random.default_rng(seed)
        self.beats = []
        self.payloads = []
        self.tag = 0

    def descriptor(self, size, shape, rnti=RNTI, log2_n=None):
        if log2_n is None:
            log2_n = self.table.shapes[(size, shape)].log2_n
        self.tag += 1
        return Descriptor(size, shape, log2_n, rnti, self.tag)

    def add(self, descriptor, llrs, payload=None):
        self.beats += candidate_beats(descriptor, llrs)
        self.payloads.append(payload)

    def dci(self, size, shape, snr_db=GOOD_SNR_DB, rnti=RNTI, sent_rnti=None):
        payload = [int(b) for b in self.rng.integers(0, 2, self.table.sizes[size].a)]
        sent = rnti if sent_rnti is None else sent_rnti
        llrs = transmit(self.table, size, shape, payload, sent, snr_db, self.rng)
        self.add(self.descriptor(size, shape, rnti), llrs, payload if sent == rnti else None)

    def noise(self, size, shape):
        self.add(self.descriptor(size, shape), noise(self.table, size, shape, self.rng))


def check_payloads(name, stream, payloads):
    for result, payload in zip(stream.results, payloads):
        if payload is not None and (not result.passed or result.payload != payload):
            raise AssertionError("%s: tag %d does not decode to its payload" % (name, result.descriptor.tag))


# CASES
def full_load(table):
    builder = Builder(table, 101)
    for _ in range(6):
        builder.dci(0, 2)
    stream = write_case("full_load", table, builder.beats,
                        "six back-to-back N = 512, A = 140 candidates (size 0, AL8) that pass")
    check_payloads("full_load", stream, builder.payloads)
    assert all(r.passed for r in stream.results)


def partial_load(table):
    builder = Builder(table, 202)
    gaps = []
    previous_beats = 0
    for index, (size, shape) in enumerate(MIX):
        gaps.append(START_INTERVAL - previous_beats if index else 0)
        start = len(builder.beats)
        if index in MIX_DCI:
            builder.dci(size, shape, MIX_SNR_DB)
        else:
            builder.noise(size, shape)
        previous_beats = len(builder.beats) - start
        gaps += [0] * (previous_beats - 1)
    stream = write_case("partial_load", table, builder.beats,
                        "blind-decode mix, sizes 1 and 2 at AL1, AL1, AL2, AL2, AL4, DCI in candidates 3 and 8,"
                        " one start every 2000 cycles", gaps)
    check_payloads("partial_load", stream, builder.payloads)
    passed = [i for i, r in enumerate(stream.results) if r.passed]
    assert passed == list(MIX_DCI), passed


def sizes(table):
    builder = Builder(table, 303)
    for size, shape in sorted(table.shapes):
        if table.sizes[size].k > (1 << table.shapes[(size, shape)].log2_n):
            builder.noise(size, shape)
        else:
            builder.dci(size, shape)
    stream = write_case("sizes", table, builder.beats,
                        "every size and shape of the table, N = 32 rejected with code 5")
    check_payloads("sizes", stream, builder.payloads)
    codes = [r.error_code for r in stream.results]
    assert codes.count(5) == 1 and codes.count(0) == 11, codes


def shapes(table):
    builder = Builder(table, 404)
    for shape in (0, 1, 2, 2, 1, 0):
        builder.dci(0, shape)
    stream = write_case("shapes", table, builder.beats, "size 0 (A = 140) at AL2, AL4 and AL8, all passing")
    check_payloads("shapes", stream, builder.payloads)
    assert all(r.passed for r in stream.results)


def early(table):
    builder = Builder(table, 505)
    rotation = [(0, 2), (1, 1), (2, 0), (0, 0), (2, 2), (3, 2), (1, 2), (0, 1), (3, 1)]
    fail_indices = set()
    attempt = 0
    while len(fail_indices) < 10:
        size, shape = rotation[attempt % len(rotation)]
        attempt += 1
        descriptor = Descriptor(size, shape, table.shapes[(size, shape)].log2_n, RNTI, builder.tag + 1)
        llrs = noise(table, size, shape, builder.rng)
        result = decode_candidate(table, descriptor, llrs)
        if result.early_end and result.fail_index not in fail_indices:
            fail_indices.add(result.fail_index)
            builder.tag += 1
            builder.add(descriptor, llrs)

    # DCIs sent to other RNTIs
    builder.dci(0, 2, sent_rnti=RNTI ^ 0x0001)
    builder.dci(1, 1, sent_rnti=RNTI ^ 0x8000)
    builder.dci(2, 0, sent_rnti=0xFFFF)
    stream = write_case("early", table, builder.beats,
                        "noise candidates that end early at ten different CRC bits, and DCIs sent to other RNTIs")
    assert all(r.early_end and not r.passed for r in stream.results)
    assert len({r.fail_index for r in stream.results}) >= 10


def saturating_llrs(table, size, shape, seed, limit=20000):
    # Hill climb on sign flips until a live path sits at the metric ceiling.
    rng = np.random.default_rng(seed)
    log2_n = table.shapes[(size, shape)].log2_n
    descriptor = Descriptor(size, shape, log2_n, RNTI, 0)
    llrs = rng.choice([-32, 31], 1 << log2_n)
    best = run_stream(table, candidate_beats(descriptor, llrs)).results[0]
    for _ in range(limit):
        if best.saturations:
            return llrs
        trial = llrs.copy()
        flips = rng.integers(0, 1 << log2_n, rng.integers(1, 6))
        trial[flips] = np.where(trial[flips] < 0, 31, -32)
        result = run_stream(table, candidate_beats(descriptor, trial)).results[0]
        if result.peak_metric >= best.peak_metric:
            best = result
            llrs = trial
    raise AssertionError("no saturating candidate found for size %d shape %d" % (size, shape))


def ties(table):
    builder = Builder(table, 606)
    builder.add(builder.descriptor(1, 0), [0] * 128)
    builder.add(builder.descriptor(0, 2), [0] * 512)

    # noise-free codewords at the smallest magnitude
    for size, shape in ((0, 2), (2, 0)):
        size_entry = table.sizes[size]
        shape_entry = table.shapes[(size, shape)]
        payload = [int(b) for b in builder.rng.integers(0, 2, size_entry.a)]
        codeword = polar_encode(payload, RNTI, size_entry.order, shape_entry.information, shape_entry.log2_n)
        builder.add(builder.descriptor(size, shape), [1 - 2 * int(x) for x in codeword], payload)

    for size, shape, seed in ((0, 2, 1), (2, 2, 1), (1, 2, 1)):
        builder.add(builder.descriptor(size, shape), list(saturating_llrs(table, size, shape, seed)))

    stream = write_case("ties", table, builder.beats,
                        "zero LLRs, minimum-magnitude codewords and strong LLRs that drive path metrics to 1023")
    check_payloads("ties", stream, builder.payloads)
    results = stream.results
    assert all(r.ties for r in results[:4])
    assert all(r.saturations for r in results[4:])


def errors():
    # Size 2 is marked not valid and the AL1 mask of size 1 carries one extra information bit.
    table = build_table()
    table.words[SIZE_CONFIG_BASE + 2] &= ~VALID_BIT
    mask_base = table.shapes[(1, 0)].mask_base
    frozen = next(i for i in range(128) if i not in table.shapes[(1, 0)].information)
    table.words[mask_base + frozen // 64] |= 1 << (frozen % 64)
    assert table.words[SHAPE_CONFIG_BASE + 3] >> 8 & 0xFF == mask_base

    builder = Builder(table, 707)
    beats = builder.beats

    def rejected(size, shape, log2_n, count):
        beats.append((1, builder.descriptor(size, shape, log2_n=log2_n).word()))
        beats.extend((0, int(builder.rng.integers(0, 1 << 62))) for _ in range(count))

    # stray beat before any descriptor
    beats.append((0, 0x123456789ABC))
    builder.dci(0, 0)
    rejected(2, 0, 7, 8)
    rejected(0, 3, 8, 16)
    rejected(0, 0, 10, 4)
    rejected(0, 0, 9, 32)
    builder.dci(3, 1)
    rejected(3, 0, 5, 2)
    builder.noise(1, 0)

    # short candidates, the second with no LLR beat at all
    builder.dci(0, 2)
    del beats[-20:]
    beats.append((1, builder.descriptor(3, 2).word()))

    # stray beat after a complete candidate
    builder.dci(3, 2)
    beats.append((0, 0xFFF000FFF000))

    # several faults at once
    rejected(2, 3, 10, 1)
    rejected(0, 3, 10, 1)
    rejected(0, 1, 4, 1)
    rejected(1, 2, 8, 1)
    builder.dci(0, 1)

    stream = write_case("errors", table, beats,
                        "error codes 1 to 7 between good candidates, two stray beats (FRAMING_ERRORS 2 discarded,"
                        " 2 short), size 2 not valid and one extra information bit in the size 1 AL1 mask")
    codes = [r.error_code for r in stream.results]
    expected = [0, 1, 2, 3, 4, 0, 5, 7, 6, 6, 0, 1, 2, 3, 4, 0]
    assert codes == expected, codes
    assert stream.discarded_beats == 2 and stream.short_candidates == 2
    for result in stream.results:
        if result.error_code == 0:
            assert result.passed


def main():
    table = build_table()
    if CASES.exists():
        for folder in CASES.iterdir():
            if folder.is_dir():
                shutil.rmtree(folder)
    CASES.mkdir(parents=True, exist_ok=True)
    (CASES / "README.rst").write_text(
        "This folder is generated by model/make_cases.py and must not be edited by hand.\n")

    full_load(table)
    partial_load(table)
    sizes(table)
    shapes(table)
    early(table)
    ties(table)
    errors()


if __name__ == "__main__":
    main()
