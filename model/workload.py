import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.decoder import Descriptor, decode_candidate, noise, schedule_estimate, transmit  # noqa: E402
from model.make_cases import MIX, RNTI, START_INTERVAL  # noqa: E402
from model.tables import build_table  # noqa: E402

NOISE_TRIALS = 200
DCI_SHARE = 0.2

# Full-load shares of standard-cell power and clocked flops, estimates until the power run
TRUNK_SHARE = 0.04
FLOP_CLOCK_SHARE = 0.22
LEAKAGE_SHARE = 0.03
FULL_LOAD_CLOCKED_FLOPS = 1750
UNGATED_FLOPS = 400


def budget(table):
    information = table.shapes[(0, 2)].information
    full = schedule_estimate(9, range(512))
    estimate = schedule_estimate(9, information)
    print("Cycle budget, N = 512, K = 164, AL8 mask (first information bit %d)" % min(information))
    print("  f and g steps without skip   %5d" % full["steps"])
    print("  skipped before u%-3d          %5d" % (min(information), estimate["steps"] - full["steps"]))
    print("  list decisions               %5d" % estimate["decisions"])
    print("  macro stage reads            %5d" % estimate["reads"])
    print("  start                        %5d" % estimate["start"])
    print("  total                        %5d" % estimate["total"])
    print("  AL4 mask total               %5d" % schedule_estimate(9, table.shapes[(0, 1)].information)["total"])


def mix(table):
    rng = np.random.default_rng(909)
    total = 0.0
    print("Blind-decode mix, %d noise trials a shape" % NOISE_TRIALS)
    for size, shape in sorted(set(MIX)):
        count = MIX.count((size, shape))
        log2_n = table.shapes[(size, shape)].log2_n
        descriptor = Descriptor(size, shape, log2_n, RNTI, 0)
        payload = [0] * table.sizes[size].a
        dci = decode_candidate(table, descriptor, transmit(table, size, shape, payload, RNTI, 6.0, rng))
        cycles = []
        for _ in range(NOISE_TRIALS):
            result = decode_candidate(table, descriptor, noise(table, size, shape, rng))
            cycles.append(result.cycles)
        expected = DCI_SHARE * dci.cycles + (1 - DCI_SHARE) * np.mean(cycles)
        total += count * expected
        print("  size %d shape %d  N %3d  K %3d  x%d  DCI %5d  noise mean %6.1f  min %4d  max %4d" % (
            size, shape, 1 << log2_n, table.sizes[size].k, count, dci.cycles, np.mean(cycles), min(cycles),
            max(cycles)))
    busy = total / (len(MIX) * START_INTERVAL)
    print("  mean cycles a candidate %.0f, busy fraction %.3f" % (total / len(MIX), busy))
    return busy


def ratios(busy):
    idle = TRUNK_SHARE + FLOP_CLOCK_SHARE * UNGATED_FLOPS / FULL_LOAD_CLOCKED_FLOPS + LEAKAGE_SHARE
    partial = idle + busy * (1 - idle)
    print("Power ratios (estimates)")
    print("  idle    %.3f" % idle)
    print("  partial %.3f" % partial)


def main():
    table = build_table()
    budget(table)
    ratios(mix(table))


if __name__ == "__main__":
    main()
