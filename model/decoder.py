from dataclasses import dataclass, field

import numpy as np

from .tables import (
    CRC_LENGTH,
    CodeTable,
    TableView,
    attach_crc,
    is_punctured,
    rnti_mask,
    subblock_index,
)

PATHS = 8
LLR_MAX = 31
LLR_MIN = -32
STAGE_LLR_MAX = 63
METRIC_MAX = 1023
LLRS_PER_BEAT = 16

ELEMENTS_PER_PATH = 4
START_CYCLES = 4
DECISION_CYCLES = 2
MACRO_STAGE_MIN_LOG2 = 7


# DESCRIPTOR AND RESULT
@dataclass(frozen=True)
class Descriptor:
    size: int
    shape: int
    log2_n: int
    rnti: int
    tag: int

    def word(self):
        return (
            (self.size & 0x3)
            | (self.shape & 0x3) << 2
            | (self.log2_n & 0xF) << 4
            | (self.rnti & 0xFFFF) << 8
            | (self.tag & 0xFFFF) << 24
        )

    @classmethod
    def from_word(cls, word):
        return cls(word & 0x3, (word >> 2) & 0x3, (word >> 4) & 0xF, (word >> 8) & 0xFFFF, (word >> 24) & 0xFFFF)


@dataclass
class Result:
    descriptor: Descriptor
    passed: bool = False
    early_end: bool = False
    error_code: int = 0
    fail_index: int = 0
    best_metric: int = 0
    payload: list = field(default_factory=list)
    n: int = 0
    k: int = 0
    cycles: int = 0
    ties: int = 0
    saturations: int = 0
    peak_metric: int = 0

    def status_word(self):
        word = self.descriptor.tag & 0xFFFF
        word |= (self.descriptor.size & 0x3) << 16
        word |= (self.descriptor.shape & 0x3) << 18
        word |= int(self.passed) << 20
        word |= int(self.early_end) << 21
        word |= int(self.error_code != 0) << 22
        word |= (self.error_code & 0x7) << 23
        word |= (self.fail_index & 0x1FF) << 32
        word |= (self.best_metric & 0x3FF) << 48
        return word

    def payload_words(self):
        if not self.passed:
            return []
        words = []
        for start in range(0, len(self.payload), 64):
            words.append(sum(bit << i for i, bit in enumerate(self.payload[start:start + 64])))
        return words

    def beats(self):
        """Output beats as (first, last, data)."""
        payload = self.payload_words()
        beats = [(1, int(not payload), self.status_word())]
        for m, word in enumerate(payload):
            beats.append((0, int(m == len(payload) - 1), word))
        return beats


def error_result(descriptor, code):
    return Result(descriptor, error_code=code)


# DESCRIPTOR CHECKS
def as_view(table):
    if isinstance(table, TableView):
        return table
    if isinstance(table, CodeTable):
        return TableView(table.words)
    return TableView(table)


def check_descriptor(table, descriptor):
    view = as_view(table)
    size = view.size_config(descriptor.size)
    if not size.valid:
        return 1
    if descriptor.shape == 3:
        return 2
    shape = view.shape_config(descriptor.size, descriptor.shape)
    if not shape.valid:
        return 2
    if not 5 <= descriptor.log2_n <= 9:
        return 3
    if descriptor.log2_n != shape.log2_n:
        return 4
    if descriptor.log2_n == 5 or size.k > (1 << descriptor.log2_n):
        return 5
    return 0


# SCHEDULE ESTIMATE
def schedule_estimate(log2_n, information, end_leaf=None, elements=ELEMENTS_PER_PATH):
    """Cycle estimate of one candidate, split into its parts."""
    length = 1 << log2_n
    information = sorted(information)
    first = information[0] if information else length
    last = length - 1 if end_leaf is None else end_leaf
    steps = 0
    reads = 0

    for s in range(1, log2_n + 1):
        size = 1 << s
        half = size >> 1
        cost = max(1, half // elements)
        from_macro = s == log2_n or s >= MACRO_STAGE_MIN_LOG2
        for offset in range(0, length, size):
            if offset + half > first and offset <= last:
                steps += cost
                reads += from_macro
            if offset + size > first and offset + half <= last:
                steps += cost
                reads += from_macro

    decisions = DECISION_CYCLES * sum(1 for i in information if i <= last)
    return {
        "steps": steps,
        "decisions": decisions,
        "reads": reads,
        "start": START_CYCLES,
        "total": steps + decisions + reads + START_CYCLES,
    }


# LIST DECODER
class EarlyEnd(Exception):
    pass


def f_function(a, b):
    magnitude = np.minimum(np.abs(a), np.abs(b))
    return np.where((a < 0) ^ (b < 0), -magnitude, magnitude)


def g_function(a, b, v):
    return np.clip(np.where(v == 1, b - a, b + a), -STAGE_LLR_MAX, STAGE_LLR_MAX)


class ListDecoder:
    def __init__(self, llrs, log2_n, information, order, a, init_syndrome, columns, rnti):
        self.log2_n = log2_n
        self.a = a
        self.columns = columns
        self.rnti_bits = rnti_mask(rnti)
        self.leaf_kind = {}
        for j, leaf in enumerate(sorted(information)):
            self.leaf_kind[leaf] = order[j]
        self.first = min(information)

        self.alpha = [None] * (log2_n + 1)
        self.alpha[log2_n] = np.tile(np.asarray(llrs, dtype=np.int32), (PATHS, 1))
        self.beta_left = [None] * (log2_n + 1)
        self.live = np.zeros(PATHS, dtype=bool)
        self.live[0] = True
        self.metric = np.zeros(PATHS, dtype=np.int32)
        self.syndrome = np.full(PATHS, init_syndrome, dtype=np.int64)
        self.bits = np.zeros((PATHS, a), dtype=np.uint8)
        self.ties = 0
        self.saturations = 0
        self.peak_metric = 0

    def run(self):
        self.node(self.log2_n, 0)

    # tree walk
    def node(self, s, offset):
        size = 1 << s
        if offset + size <= self.first:
            return np.zeros((PATHS, size), dtype=np.uint8)
        if s == 0:
            return self.leaf(offset)

        half = size >> 1
        if offset + half > self.first:
            alpha = self.alpha[s]
            self.alpha[s - 1] = f_function(alpha[:, :half], alpha[:, half:])
        self.beta_left[s] = self.node(s - 1, offset)

        alpha = self.alpha[s]
        self.alpha[s - 1] = g_function(alpha[:, :half], alpha[:, half:], self.beta_left[s])
        right = self.node(s - 1, offset + half)
        return np.concatenate([self.beta_left[s] ^ right, right], axis=1)

    def copy_paths(self, parent):
        for s in range(self.log2_n + 1):
            if self.alpha[s] is not None:
                self.alpha[s] = self.alpha[s][parent]
            if self.beta_left[s] is not None:
                self.beta_left[s] = self.beta_left[s][parent]
        self.syndrome = self.syndrome[parent]
        self.bits = self.bits[parent]

    def add_penalty(self, metric, penalty):
        return min(metric + penalty, METRIC_MAX)

    def count_saturation(self):
        live_metrics = self.metric[self.live]
        self.peak_metric = max(self.peak_metric, int(live_metrics.max()))
        if (live_metrics == METRIC_MAX).any():
            self.saturations += 1

    # leaf decisions
    def leaf(self, i):
        y = self.alpha[0][:, 0]
        hard = (y < 0).astype(np.uint8)
        magnitude = np.abs(y)

        if i not in self.leaf_kind:
            for l in np.flatnonzero(self.live & (hard == 1)):
                self.metric[l] = self.add_penalty(int(self.metric[l]), int(magnitude[l]))
            self.count_saturation()
            return np.zeros((PATHS, 1), dtype=np.uint8)

        position = self.leaf_kind[i]
        if position < self.a:
            return self.payload_leaf(position, hard, magnitude)
        return self.crc_leaf(i, position - self.a, hard)

    def payload_leaf(self, position, hard, magnitude):
        children = []
        for l in np.flatnonzero(self.live):
            for bit in (0, 1):
                penalty = int(magnitude[l]) if bit != hard[l] else 0
                children.append((self.add_penalty(int(self.metric[l]), penalty), int(l), bit))
        children.sort()
        kept = children[:PATHS]
        if len(children) > PATHS and children[PATHS - 1][0] == children[PATHS][0]:
            self.ties += 1

        # slot assignment
        kept_bits = {}
        for metric, parent, bit in kept:
            kept_bits.setdefault(parent, {})[bit] = metric
        parent_of = list(range(PATHS))
        bit_of = [0] * PATHS
        metric_of = [0] * PATHS
        live = [False] * PATHS
        for parent, bits in kept_bits.items():
            bit = 0 if 0 in bits else 1
            bit_of[parent] = bit
            metric_of[parent] = bits[bit]
            live[parent] = True
        free = [l for l in range(PATHS) if l not in kept_bits]
        for parent in sorted(kept_bits):
            if len(kept_bits[parent]) == 2:
                slot = free.pop(0)
                parent_of[slot] = parent
                bit_of[slot] = 1
                metric_of[slot] = kept_bits[parent][1]
                live[slot] = True

        self.copy_paths(np.array(parent_of))
        self.live = np.array(live)
        self.metric = np.array(metric_of, dtype=np.int32)
        decided = np.array(bit_of, dtype=np.uint8)
        self.bits[:, position] = decided
        column = self.columns[self.a - 1 - position + CRC_LENGTH]
        self.syndrome = np.where(decided == 1, self.syndrome ^ column, self.syndrome)
        self.count_saturation()
        return decided.reshape(PATHS, 1)

    def crc_leaf(self, i, k, hard):
        expected = ((self.syndrome >> (23 - k)) & 1).astype(np.uint8) ^ self.rnti_bits[k]
        survivors = self.live & (hard == expected)
        if not survivors.any():
            self.fail_index = i
            self.best_metric = int(self.metric[self.live].min())
            raise EarlyEnd()
        self.live = survivors
        return hard.reshape(PATHS, 1)

    def best_slot(self):
        metric = np.where(self.live, self.metric, METRIC_MAX + 1)
        return int(np.argmin(metric))


def decode_candidate(table, descriptor, llrs, elements=ELEMENTS_PER_PATH):
    """Decode one candidate against a table image (word list, CodeTable or TableView)."""
    view = as_view(table)
    code = check_descriptor(view, descriptor)
    if code:
        return error_result(descriptor, code)

    size = view.size_config(descriptor.size)
    shape = view.shape_config(descriptor.size, descriptor.shape)
    log2_n = descriptor.log2_n
    length = 1 << log2_n
    if len(llrs) != length:
        raise ValueError("candidate needs %d LLRs, got %d" % (length, len(llrs)))
    mask = view.mask(shape.mask_base, length)
    information = [i for i in range(length) if mask[i]]
    if len(information) != size.k:
        result = error_result(descriptor, 7)
        result.n = length
        result.k = size.k
        return result

    order = view.order(descriptor.size, size.k)
    columns = {d: view.column(d) for d in range(CRC_LENGTH, size.a + CRC_LENGTH)}
    decoder = ListDecoder(llrs, log2_n, information, order, size.a, size.initial_syndrome, columns,
                          descriptor.rnti)
    result = Result(descriptor, n=length, k=size.k)
    try:
        decoder.run()
    except EarlyEnd:
        result.early_end = True
        result.fail_index = decoder.fail_index
        result.best_metric = decoder.best_metric
    else:
        slot = decoder.best_slot()
        result.passed = True
        result.best_metric = int(decoder.metric[slot])
        result.payload = [int(b) for b in decoder.bits[slot]]

    end_leaf = result.fail_index if result.early_end else None
    result.cycles = schedule_estimate(log2_n, information, end_leaf, elements)["total"]
    result.ties = decoder.ties
    result.saturations = decoder.saturations
    result.peak_metric = decoder.peak_metric
    return result


# ENCODER AND CHANNEL
def polar_transform(u):
    x = np.array(u, dtype=np.uint8)
    step = 1
    while step < len(x):
        for start in range(0, len(x), 2 * step):
            x[start:start + step] ^= x[start + step:start + 2 * step]
        step *= 2
    return x


def polar_encode(payload, rnti, order, information, log2_n):
    c = attach_crc(payload, rnti)
    u = np.zeros(1 << log2_n, dtype=np.uint8)
    for j, leaf in enumerate(sorted(information)):
        u[leaf] = c[order[j]]
    return polar_transform(u)


def rate_match(codeword, e, k):
    length = len(codeword)
    log2_n = length.bit_length() - 1
    interleaved = [codeword[subblock_index(log2_n, n)] for n in range(length)]
    if e >= length:
        return [interleaved[j % length] for j in range(e)]
    if is_punctured(k, e):
        return interleaved[length - e:]
    return interleaved[:e]


def quantize(received, scale):
    return np.clip(np.rint(np.asarray(received) * scale), LLR_MIN, LLR_MAX).astype(np.int32)


def channel_llrs(bits, snr_db, rng, scale=8.0):
    """BPSK over AWGN at Es/N0 = snr_db, quantized to 6-bit LLRs (a 0 gives a positive LLR)."""
    sigma = np.sqrt(1.0 / (2.0 * 10.0 ** (snr_db / 10.0)))
    symbols = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    return quantize(symbols + sigma * rng.standard_normal(len(symbols)), scale)


def noise_llrs(e, rng, scale=8.0):
    return quantize(rng.standard_normal(e), scale)


def derate_match(llrs, log2_n, k):
    length = 1 << log2_n
    e = len(llrs)
    received = np.zeros(length, dtype=np.int32)
    if e >= length:
        for j in range(e):
            received[j % length] += int(llrs[j])
        received = np.clip(received, LLR_MIN, LLR_MAX)
    elif is_punctured(k, e):
        received[length - e:] = llrs
    else:
        received[:e] = llrs
        received[e:] = LLR_MAX
    mother = np.zeros(length, dtype=np.int32)
    for n in range(length):
        mother[subblock_index(log2_n, n)] = received[n]
    return mother


def transmit(table, size, shape, payload, rnti, snr_db, rng):
    """Mother-code LLRs of one DCI sent at the shape's rate-matched length."""
    size_entry = table.sizes[size]
    shape_entry = table.shapes[(size, shape)]
    codeword = polar_encode(payload, rnti, size_entry.order, shape_entry.information, shape_entry.log2_n)
    sent = rate_match(codeword, shape_entry.e, size_entry.k)
    return derate_match(channel_llrs(sent, snr_db, rng), shape_entry.log2_n, size_entry.k)


def noise(table, size, shape, rng):
    """Mother-code LLRs of a candidate that carries no DCI."""
    shape_entry = table.shapes[(size, shape)]
    received = noise_llrs(shape_entry.e, rng)
    return derate_match(received, shape_entry.log2_n, table.sizes[size].k)


# BEATS
def llr_beats(llrs):
    beats = []
    for start in range(0, len(llrs), LLRS_PER_BEAT):
        word = 0
        for j, value in enumerate(llrs[start:start + LLRS_PER_BEAT]):
            word |= (int(value) & 0x3F) << (6 * j)
        beats.append(word)
    return beats


def candidate_beats(descriptor, llrs):
    """Input beats as (first, data)."""
    return [(1, descriptor.word())] + [(0, word) for word in llr_beats(llrs)]


def beat_llrs(word):
    values = []
    for j in range(LLRS_PER_BEAT):
        value = (word >> (6 * j)) & 0x3F
        values.append(value - 64 if value & 0x20 else value)
    return values


@dataclass
class StreamResult:
    results: list
    discarded_beats: int = 0
    short_candidates: int = 0
    open_candidate: object = None

    def beats(self):
        return [beat for result in self.results for beat in result.beats()]


def run_stream(table, beats, elements=ELEMENTS_PER_PATH):
    """Interface-level model: input beats (first, data) in, results in output order."""
    view = as_view(table)
    stream = StreamResult([])
    current = None

    def close_short():
        stream.short_candidates += 1
        stream.results.append(error_result(current["descriptor"], 6))

    for first, data in beats:
        if first:
            if current is not None and current["code"] == 0 and len(current["llrs"]) < current["length"]:
                close_short()
            descriptor = Descriptor.from_word(data)
            code = check_descriptor(view, descriptor)
            current = {"descriptor": descriptor, "code": code, "llrs": [],
                       "length": 1 << descriptor.log2_n if code == 0 else 0}
            if code:
                stream.results.append(error_result(descriptor, code))
            continue

        if current is None or (current["code"] == 0 and len(current["llrs"]) >= current["length"]):
            stream.discarded_beats += 1
            continue
        if current["code"]:
            continue
        current["llrs"].extend(beat_llrs(data))
        if len(current["llrs"]) == current["length"]:
            stream.results.append(decode_candidate(view, current["descriptor"], current["llrs"], elements))

    if current is not None and current["code"] == 0 and len(current["llrs"]) < current["length"]:
        stream.open_candidate = current["descriptor"]
    return stream


def candidate_io(table, descriptor, llrs, elements=ELEMENTS_PER_PATH):
    """Input beats, expected output beats and the result of one candidate."""
    result = decode_candidate(table, descriptor, llrs, elements)
    return candidate_beats(descriptor, llrs), result.beats(), result
