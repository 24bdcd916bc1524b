#!/usr/bin/env python3
"""Write the survivor-slot cases: dec_core codewords in which survivor 3 of one
information leaf has the metric 4087, in the format of tests/cases/unit_dec_core."""

import argparse
import importlib.util
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))
import polar_model as pm  # noqa: E402

spec = importlib.util.spec_from_file_location("unit_dec_core", HERE.parent / "unit_dec_core" / "generate.py")
unit_dec_core = importlib.util.module_from_spec(spec)
spec.loader.exec_module(unit_dec_core)

N = 512
A_LEN = 12
RNTI = 0x1234
SPLIT = 255
TAIL = 34
TARGET = 4087
SLOT = 3
# information leaf of each found codeword, in the order of found.hex
LEAVES = (117, 118)


def pattern_for(leaf):
    """u255 alone in the lower half, u3 of the given leaf, then the last 34 bits.

    Only two paths are valid until the leaf, so its four candidates all
    survive, however far the second path has fallen behind over the frozen
    upper half.
    """
    pattern = np.zeros(pm.PATTERN_BITS, dtype=np.uint8)
    pattern[SPLIT] = 1
    pattern[4 * leaf + 3] = 1
    pattern[N - TAIL:N] = 1
    return pattern


def slot_metric(llrs, leaf, list_size):
    """Metric of survivor SLOT at the leaf as the sorter gives it, before normalization."""
    desc = pm.Descriptor(2, 0, A_LEN, RNTI, 0)
    result = pm.decode(desc, llrs, [pattern_for(leaf)] + [None] * 15, list_size)
    step = next(s for s in result.steps if s.leaf == leaf)
    metric = step.metrics[SLOT]
    return None if metric == pm.METRIC_INVALID else metric + step.minimum


def search(llrs, leaf, seed, iterations):
    """Hill climb on the upper-half LLRs up to the leaf towards TARGET at L = 4."""
    rng = np.random.default_rng(seed)

    def distance(values):
        metric = slot_metric(values, leaf, 4)
        return 100000 if metric is None else abs(metric - TARGET)

    best = distance(llrs)
    for _ in range(iterations):
        if best == 0:
            break
        trial = llrs.copy()
        for _ in range(int(rng.integers(1, 4))):
            j = int(rng.integers(SPLIT + 1, 4 * leaf + 4))
            if rng.random() < 0.3:
                trial[j] = int(rng.integers(pm.CHANNEL_MIN, pm.CHANNEL_MAX + 1))
            else:
                trial[j] = int(np.clip(trial[j] + rng.integers(-4, 5), pm.CHANNEL_MIN, pm.CHANNEL_MAX))
        score = distance(trial)
        if score <= best:
            llrs, best = trial, score
    return llrs, best


def read_found():
    values = [int(line, 16) for line in (HERE / "found.hex").read_text().split()]
    values = [v - 64 if v & 0x20 else v for v in values]
    return [np.array(values[i * N:(i + 1) * N], dtype=np.int32) for i in range(len(LEAVES))]


def write_found(found):
    lines = [f"{int(v) & 0x3F:02x}" for llrs in found for v in llrs]
    (HERE / "found.hex").write_text("".join(line + "\n" for line in lines))


def build(found):
    rng = np.random.default_rng(3)
    cases = unit_dec_core.Cases()

    # Each found codeword follows a different one, so the partial sums that
    # survivor 3 held before the leaf are not the ones it must take there.
    for leaf, llrs in zip(LEAVES, found):
        cases.coded(rng, 512, 140, 1.0)
        for list_size in pm.LIST_SIZES:
            metric = slot_metric(llrs, leaf, list_size)
            if metric != TARGET:
                raise RuntimeError(f"leaf {leaf}: survivor {SLOT} has metric {metric} at LIST_SIZE {list_size}")
        desc = pm.Descriptor(2, int(rng.integers(0, 16)), A_LEN, RNTI, len(cases.items), 0)
        cases.add(desc, llrs, pattern_for(leaf), True, f"N=512 A=12 survivor {SLOT} at {TARGET} on leaf {leaf}")
    cases.coded(rng, 256, 64, 1.0)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--search", type=int, metavar="INDEX",
                        help="improve codeword INDEX of found.hex by a hill climb and write it back")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--iterations", type=int, default=6000)
    parser.add_argument("--out", type=Path, default=HERE, help="directory for the case files")
    args = parser.parse_args()

    found = read_found()
    if args.search is not None:
        leaf = LEAVES[args.search]
        found[args.search], distance = search(found[args.search], leaf, args.seed, args.iterations)
        print(f"leaf {leaf}: survivor {SLOT} is {distance} from {TARGET}")
        write_found(found)
    args.out.mkdir(parents=True, exist_ok=True)
    unit_dec_core.write(build(found), args.out)


if __name__ == "__main__":
    main()
