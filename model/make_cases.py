import shutil
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.decoder import (  # noqa: E402
    CRC_LENGTH,
    METRIC_MAX,
    Descriptor,
    EarlyEnd,
    ListDecoder,
    as_view,
    candidate_beats,
    decode_candidate,
    noise,
    polar_encode,
    run_stream,
    transmit,
)
from model.tables import (  # noqa: E402
    CRC_EXPONENTS,
    DEFAULT_SIZES,
    SHAPE_CONFIG_BASE,
    SIZE_CONFIG_BASE,
    VALID_BIT,
    build_table,
    reliability_sequence,
    subblock_index,
)

CASES = ROOT / "tests" / "cases"
RNTI = 0x4A3C
GOOD_SNR_DB = 6.0
MODERATE_SNR_DB = 0.0
MIX_SNR_DB = 4.0
FULL_LOAD_SNR_DB = (-2.0, -1.0, None, 0.0, GOOD_SNR_DB, -1.0, None, 1.0)   # None for two competing codewords
START_INTERVAL = 2000
DRAW_LIMIT = 100
LATE_NOISE_ROUNDS = 10
MOVED_INFORMATION = 16
UNMASKED_CRC_BITS = 8

# The sizes case loads A = 100 as size 2, so that a result of two payload beats is seen as well
SIZES_CASE = DEFAULT_SIZES[:2] + ((100, (216, 432, 864)),) + DEFAULT_SIZES[3:]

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

    # A draw that fails to decode is replaced by the next one, so that every candidate passes.
    def moderate(self, size, shape, snr_db=MODERATE_SNR_DB):
        descriptor = self.descriptor(size, shape)
        for _ in range(DRAW_LIMIT):
            payload = [int(b) for b in self.rng.integers(0, 2, self.table.sizes[size].a)]
            llrs = transmit(self.table, size, shape, payload, RNTI, snr_db, self.rng)
            result = decode_candidate(self.table, descriptor, llrs)
            if result.passed and result.payload == payload:
                break
        else:
            raise AssertionError("no passing draw for size %d shape %d at %.1f dB" % (size, shape, snr_db))
        self.add(descriptor, llrs, payload)
        return final_paths(self.table, descriptor, llrs)

    def competing(self, size, shape):
        descriptor = self.descriptor(size, shape)
        for _ in range(DRAW_LIMIT):
            llrs, payloads = competing_llrs(self.table, size, shape, self.rng)
            paths = final_paths(self.table, descriptor, llrs)
            if paths is None or len(paths.live) < 2 or paths.slot == 0 or min(paths.metrics) == 0:
                continue
            if len(set(paths.metrics)) == len(paths.metrics) and paths.payload in payloads:
                break
        else:
            raise AssertionError("no competing codewords found for size %d shape %d" % (size, shape))
        self.add(descriptor, llrs, paths.payload)
        return paths


class FinalPaths:
    def __init__(self, decoder):
        self.live = [int(l) for l in np.flatnonzero(decoder.live)]
        self.metrics = [int(decoder.metric[l]) for l in self.live]
        self.slot = decoder.best_slot()
        self.metric = int(decoder.metric[self.slot])
        self.payload = [int(b) for b in decoder.bits[self.slot]]


def final_paths(table, descriptor, llrs):
    view = as_view(table)
    size = view.size_config(descriptor.size)
    shape = view.shape_config(descriptor.size, descriptor.shape)
    length = 1 << descriptor.log2_n
    mask = view.mask(shape.mask_base, length)
    information = [i for i in range(length) if mask[i]]
    columns = {d: view.column(d) for d in range(CRC_LENGTH, size.a + CRC_LENGTH)}
    decoder = ListDecoder(llrs, descriptor.log2_n, information, view.order(descriptor.size, size.k), size.a,
                          size.initial_syndrome, columns, descriptor.rnti)
    try:
        decoder.run()
    except EarlyEnd:
        return None
    return FinalPaths(decoder)


# Two payloads that differ by a multiple of the CRC polynomial carry the same CRC, so both paths
# can pass every CRC bit. The codeword bits where they differ get small LLRs and the others strong
# ones, which keeps both in the list to the last leaf with different metrics.
def competing_llrs(table, size, shape, rng):
    size_entry = table.sizes[size]
    shape_entry = table.shapes[(size, shape)]
    payload = [int(b) for b in rng.integers(0, 2, size_entry.a)]
    shift = int(rng.integers(0, size_entry.a - CRC_LENGTH))
    other = list(payload)
    for exponent in CRC_EXPONENTS:
        other[shift + CRC_LENGTH - exponent] ^= 1
    codewords = [polar_encode(p, RNTI, size_entry.order, shape_entry.information, shape_entry.log2_n)
                 for p in (payload, other)]
    length = 1 << shape_entry.log2_n
    strong = (1 - 2 * codewords[0].astype(np.int32)) * rng.integers(6, 32, length)
    weak = rng.integers(-3, 4, length)
    return np.where(codewords[0] != codewords[1], weak, strong), (payload, other)


def check_competition(name, paths):
    assert all(p.metric > 0 for p in paths), name
    assert len({p.slot for p in paths}) > 2, name
    assert sum(len(p.live) > 1 for p in paths) >= 2, name


def check_payloads(name, stream, payloads):
    for result, payload in zip(stream.results, payloads):
        if payload is not None and (not result.passed or result.payload != payload):
            raise AssertionError("%s: tag %d does not decode to its payload" % (name, result.descriptor.tag))


# CASES
def full_load(table):
    builder = Builder(table, 101)
    paths = []
    for snr_db in FULL_LOAD_SNR_DB:
        if snr_db is None:
            paths.append(builder.competing(0, 2))
        else:
            paths.append(builder.moderate(0, 2, snr_db))
    stream = write_case("full_load", table, builder.beats,
                        "eight back-to-back N = 512, A = 140 candidates (size 0, AL8) that pass, from 6 dB down to"
                        " -2 dB and two with competing codewords")
    check_payloads("full_load", stream, builder.payloads)
    assert all(r.passed for r in stream.results)
    check_competition("full_load", [p for p, snr_db in zip(paths, FULL_LOAD_SNR_DB) if snr_db != GOOD_SNR_DB])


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


def sizes():
    table = build_table(SIZES_CASE)
    builder = Builder(table, 303)
    paths = []
    for size, shape in sorted(table.shapes):
        if table.sizes[size].k > (1 << table.shapes[(size, shape)].log2_n):
            builder.noise(size, shape)
        else:
            paths.append(builder.moderate(size, shape))
    paths.append(builder.competing(1, 1))
    paths.append(builder.competing(2, 2))
    stream = write_case("sizes", table, builder.beats,
                        "every size and shape at 0 dB on a table with A = 140, 40, 100 and 12, N = 32 rejected with"
                        " code 5, and competing codewords at N = 256 and N = 512")
    check_payloads("sizes", stream, builder.payloads)
    codes = [r.error_code for r in stream.results]
    assert codes.count(5) == 1 and codes.count(0) == 13, codes
    assert {len(r.payload_words()) for r in stream.results if r.passed} == {1, 2, 3}
    check_competition("sizes", paths)


def shapes(table):
    builder = Builder(table, 404)
    paths = []
    for shape, snr_db in ((0, 1.0), (1, 0.0), (2, -1.0), (2, -2.0), (1, -1.0), (0, 0.5)):
        paths.append(builder.moderate(0, shape, snr_db))
    paths.append(builder.competing(0, 1))
    paths.append(builder.competing(0, 2))
    stream = write_case("shapes", table, builder.beats,
                        "size 0 (A = 140) at AL2, AL4 and AL8 from 1 dB down to -2 dB, and competing codewords"
                        " at AL4 and AL8, all passing")
    check_payloads("shapes", stream, builder.payloads)
    assert all(r.passed for r in stream.results)
    check_competition("shapes", paths)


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

    # Noise at N = 512 runs to the last CRC bits with eight paths in play, and its early-end metric is
    # the lowest of every live path, so a fault on any path can show.
    for _ in range(LATE_NOISE_ROUNDS):
        for size, shape in ((0, 2), (0, 1), (2, 2), (1, 2)):
            builder.noise(size, shape)
    stream = write_case("early", table, builder.beats,
                        "noise candidates that end early at ten different CRC bits, DCIs sent to other RNTIs and"
                        " noise at N = 512 that ends in the last half")
    results = stream.results
    assert all(r.early_end and not r.passed for r in results)
    assert len({r.fail_index for r in results}) >= 10
    assert all(r.fail_index >= 256 for r in results[-4 * LATE_NOISE_ROUNDS:])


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


# An RNTI is fitted to a candidate bit by bit. A masked CRC bit that drops every live path has its
# RNTI bit inverted, which keeps all of them there and changes no earlier leaf. Only the unmasked
# CRC bits can still end the candidate.
def fitted_rnti(table, size, shape, llrs):
    entry = table.shapes[(size, shape)]
    size_entry = table.sizes[size]
    position = dict(zip(sorted(entry.information), size_entry.order))
    rnti = RNTI
    while True:
        result = decode_candidate(table, Descriptor(size, shape, entry.log2_n, rnti, 0), llrs)
        if not result.early_end:
            return rnti, result
        k = position[result.fail_index] - size_entry.a
        if k < UNMASKED_CRC_BITS:
            return rnti, result
        rnti ^= 1 << (CRC_LENGTH - 1 - k)


def passing_saturated_llrs(table, size, shape, seed, limit=5000):
    # Hill climb on sign flips from a saturating draw, with the RNTI fitted to every trial, until the
    # candidate passes with the output path at the metric ceiling.
    rng = np.random.default_rng(seed)
    length = 1 << table.shapes[(size, shape)].log2_n

    def score(result):
        return (result.passed, result.fail_index if result.early_end else length, result.best_metric)

    llrs = saturating_llrs(table, size, shape, seed)
    rnti, best = fitted_rnti(table, size, shape, llrs)
    for _ in range(limit):
        if best.passed and best.best_metric == METRIC_MAX:
            return llrs, rnti
        trial = llrs.copy()
        flips = rng.integers(0, length, rng.integers(1, 4))
        trial[flips] = np.where(trial[flips] < 0, 31, -32)
        trial_rnti, result = fitted_rnti(table, size, shape, trial)
        if result.saturations and score(result) >= score(best):
            best = result
            llrs = trial
            rnti = trial_rnti
    raise AssertionError("no passing saturated candidate found for size %d shape %d" % (size, shape))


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

    # passing, with the output path at the metric ceiling
    for size, shape, seed in ((0, 2, 2), (2, 2, 2)):
        llrs, rnti = passing_saturated_llrs(table, size, shape, seed)
        builder.add(builder.descriptor(size, shape, rnti=rnti), list(llrs))

    stream = write_case("ties", table, builder.beats,
                        "zero LLRs, minimum-magnitude codewords, strong LLRs that drive path metrics to 1023 and end"
                        " early, and two candidates that pass with their output path at 1023")
    check_payloads("ties", stream, builder.payloads)
    results = stream.results
    assert all(r.ties for r in results[:4])
    assert all(r.saturations and r.early_end for r in results[4:7])
    assert all(r.passed and r.saturations and r.best_metric == METRIC_MAX for r in results[7:])


# The standard masks at N = 512 leave the first quarter frozen except leaf 127, so the saved first
# codeword is all zeros or all ones. Moving the weakest information bits there makes it vary.
def move_information(table, size, shape, count):
    entry = table.shapes[(size, shape)]
    length = 1 << entry.log2_n
    punctured = {subblock_index(entry.log2_n, j) for j in range(max(0, length - entry.e))}
    usable = [i for i in reliability_sequence(entry.log2_n) if i not in punctured]
    k = table.sizes[size].k
    first = [i for i in usable if i < length // 4][-count:]
    rest = [i for i in usable if i >= length // 4][-(k - count):]
    information = tuple(sorted(first + rest))
    for word in range(length // 64):
        table.words[entry.mask_base + word] = 0
    for i in information:
        table.words[entry.mask_base + i // 64] |= 1 << (i % 64)
    table.shapes[(size, shape)] = replace(entry, information=information)


def errors():
    # Size 2 is marked not valid and the AL1 mask of size 1 carries one extra information bit.
    table = build_table()
    table.words[SIZE_CONFIG_BASE + 2] &= ~VALID_BIT
    mask_base = table.shapes[(1, 0)].mask_base
    frozen = next(i for i in range(128) if i not in table.shapes[(1, 0)].information)
    table.words[mask_base + frozen // 64] |= 1 << (frozen % 64)
    assert table.words[SHAPE_CONFIG_BASE + 3] >> 8 & 0xFF == mask_base
    move_information(table, 1, 2, MOVED_INFORMATION)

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

    # size 1 AL8 with the moved mask
    for snr_db in (1.0, 2.0, 0.5, 1.5):
        builder.moderate(1, 2, snr_db)

    # shape index 3 of size 3, the highest index that a descriptor can name
    rejected(3, 3, 5, 1)

    stream = write_case("errors", table, beats,
                        "error codes 1 to 7 between good candidates, two stray beats (FRAMING_ERRORS 2 discarded,"
                        " 2 short), size 2 not valid, one extra information bit in the size 1 AL1 mask, and"
                        " size 1 AL8 candidates whose mask has information bits in the first quarter, and shape index 3 of"
                        " size 3")
    codes = [r.error_code for r in stream.results]
    expected = [0, 1, 2, 3, 4, 0, 5, 7, 6, 6, 0, 1, 2, 3, 4, 0, 0, 0, 0, 0, 2]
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
    sizes()
    shapes(table)
    early(table)
    ties(table)
    errors()


if __name__ == "__main__":
    main()
