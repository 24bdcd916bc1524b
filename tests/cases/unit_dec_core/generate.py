#!/usr/bin/env python3
"""Write the dec_core unit cases: inputs, and the expected outputs at every list size."""

import argparse
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))
import polar_model as pm  # noqa: E402

BEATS = 32
WORDS = 128
LENGTH_CODES = {n: code for code, n in pm.CODE_LENGTHS.items()}


def random_pattern(rng, n, k, final_frozen=False):
    """K information bits at random places below N."""
    places = np.arange(n - 4) if final_frozen else np.arange(n)
    pattern = np.zeros(pm.PATTERN_BITS, dtype=np.uint8)
    pattern[rng.choice(places, k, replace=False)] = 1
    return pattern


class Cases:
    def __init__(self):
        self.items = []

    def add(self, desc, llrs, pattern, loaded, note):
        self.items.append((desc, np.asarray(llrs, dtype=np.int32), pm.pattern_array(pattern), loaded, note))

    def coded(self, rng, n, a_len, es_n0, pattern=None, note=""):
        k = a_len + pm.CRC_W
        pattern = pm.weight_pattern(n, k) if pattern is None else pattern
        rnti = int(rng.integers(0, 1 << 16))
        payload = rng.integers(0, 2, a_len).tolist()
        llrs = pm.channel_llrs(pm.encode(payload, rnti, pattern, n), es_n0, rng)
        desc = pm.Descriptor(LENGTH_CODES[n], int(rng.integers(0, 16)), a_len, rnti, len(self.items),
                             int(rng.integers(0, 1 << 26)))
        self.add(desc, llrs, pattern, True, note or f"N={n} A={a_len} Es/N0={es_n0:.1f}")

    def raw(self, rng, length, a_len, llrs, pattern, loaded, note):
        desc = pm.Descriptor(length, int(rng.integers(0, 16)), a_len, int(rng.integers(0, 1 << 16)),
                             len(self.items), int(rng.integers(0, 1 << 26)))
        self.add(desc, llrs, pattern, loaded, note)


def build(rng):
    cases = Cases()

    # coded codewords over the usual weight patterns
    for n, a_len, es_n0 in ((128, 12, 2.0), (256, 64, 1.0), (512, 140, 0.5), (512, 140, -1.0),
                            (128, 104, 6.0), (256, 140, 3.0), (512, 12, -4.0), (512, 63, 0.0),
                            (128, 36, -2.0), (256, 24, -3.0)):
        cases.coded(rng, n, a_len, es_n0)

    # random patterns, some ending on an all-frozen leaf
    for n, a_len, final_frozen in ((128, 40, True), (256, 100, False), (512, 120, True), (512, 30, False)):
        pattern = random_pattern(rng, n, a_len + pm.CRC_W, final_frozen)
        cases.coded(rng, n, a_len, 0.0, pattern, f"N={n} A={a_len} random pattern")

    # noise alone, ties and saturation
    for n, a_len in ((128, 20), (256, 50), (512, 140)):
        cases.raw(rng, LENGTH_CODES[n], a_len, pm.noise_llrs(n, 0.0, rng), pm.weight_pattern(n, a_len + 24),
                  True, f"noise N={n} A={a_len}")
    cases.raw(rng, 0, 12, np.zeros(128), pm.weight_pattern(128, 36), True, "all LLRs 0")
    cases.raw(rng, 1, 40, 8 * (1 - 2 * rng.integers(0, 2, 256)), pm.weight_pattern(256, 64), True,
              "LLRs +-8")
    cases.raw(rng, 2, 100, rng.choice([-32, 31], 512), pm.weight_pattern(512, 124), True,
              "LLRs -32 and 31")
    cases.raw(rng, 2, 140, np.ones(512), pm.weight_pattern(512, 164), True, "all LLRs 1")

    # descriptor errors
    cases.raw(rng, 3, 40, np.zeros(128), pm.weight_pattern(128, 64), True, "length code 3")
    cases.raw(rng, 0, 11, np.zeros(128), pm.weight_pattern(128, 35), True, "A = 11")
    cases.raw(rng, 2, 141, np.zeros(512), pm.weight_pattern(512, 165), True, "A = 141")
    cases.raw(rng, 1, 40, np.zeros(256), pm.weight_pattern(256, 64), False, "pattern not loaded")
    cases.raw(rng, 1, 63, np.zeros(256), pm.weight_pattern(256, 88), True, "K differs from pattern")
    cases.raw(rng, 0, 140, np.zeros(128), pm.weight_pattern(512, 164), True, "N = 512 pattern at N = 128")

    # the same N = 512, K = 164 case three times running, for the cycle counts
    for _ in range(3):
        cases.coded(rng, 512, 140, 1.0, note="N=512 A=140 back to back")
    return cases


def build_random(rng, count):
    """Random lengths, payloads, patterns and channels, for longer runs."""
    cases = Cases()
    for _ in range(count):
        n = int(rng.choice([128, 256, 512]))
        a_len = int(rng.integers(pm.A_MIN, min(pm.A_MAX, n - pm.CRC_W) + 1))
        es_n0 = float(rng.uniform(-4.0, 4.0))
        if rng.random() < 0.5:
            pattern = random_pattern(rng, n, a_len + pm.CRC_W, bool(rng.random() < 0.3))
            cases.coded(rng, n, a_len, es_n0, pattern, f"N={n} A={a_len} random pattern")
        else:
            cases.coded(rng, n, a_len, es_n0)
    return cases


def expected(desc, llrs, pattern, loaded, list_size):
    patterns = [None] * pm.PATTERN_SLOTS
    if loaded:
        patterns[desc.pattern] = pattern
    result = pm.decode(desc, llrs, patterns, list_size)
    if result.error:
        return 1, 0, [0] * list_size, [], [], []
    valid = [sum(1 << i for i, m in enumerate(step.metrics) if m != pm.METRIC_INVALID)
             for step in result.steps if step.info_mask]
    steps = [sum(m << (12 * i) for i, m in enumerate(step.metrics)) for step in result.steps]
    return 0, result.offset, result.path_metrics, result.tb_words, valid, steps


def write(cases, directory):
    """One line per codeword, or per traceback word or leaf step padded to 128."""
    lines = {name: [] for name in ("desc", "control", "pattern", "loaded", "llr", "notes")}
    for size in pm.LIST_SIZES:
        lines[f"expect_L{size}"] = []
        lines[f"words_L{size}"] = []
        lines[f"valid_L{size}"] = []
        lines[f"steps_L{size}"] = []
    rng = np.random.default_rng(7)
    for desc, llrs, pattern, loaded, note in cases.items:
        lines["desc"].append(f"{desc.pack():016x}")
        lines["control"].append(f"{int(rng.integers(0, 1 << 32)):08x}")
        lines["pattern"] += [f"{w:08x}" for w in pm.pattern_words(pattern)]
        lines["loaded"].append("1" if loaded else "0")
        beats = pm.llr_beats(llrs) + [0] * BEATS
        lines["llr"] += [f"{b:024x}" for b in beats[:BEATS]]
        lines["notes"].append(note)
        for size in pm.LIST_SIZES:
            error, offset, metrics, words, valid, steps = expected(desc, llrs, pattern, loaded, size)
            metric_field = sum(m << (12 * i) for i, m in enumerate(metrics))
            header = metric_field | offset << (12 * size) | len(words) << (12 * size + 16) | error << (12 * size + 24)
            lines[f"expect_L{size}"].append(f"{header:032x}")
            digits = (7 * size + 4 + 3) // 4
            lines[f"words_L{size}"] += [f"{w:0{digits}x}" for w in (words + [0] * WORDS)[:WORDS]]
            lines[f"valid_L{size}"] += [f"{v:02x}" for v in (valid + [0] * WORDS)[:WORDS]]
            lines[f"steps_L{size}"] += [f"{m:0{3 * size}x}" for m in (steps + [0] * WORDS)[:WORDS]]
    for name, text in lines.items():
        suffix = ".txt" if name == "notes" else ".hex"
        (directory / f"{name}{suffix}").write_text("".join(line + "\n" for line in text))
    (directory / "count.hex").write_text(f"{len(cases.items):08x}\n")
    print(f"{len(cases.items)} codewords")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--random", type=int, metavar="COUNT", help="random codewords in place of the set")
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--out", type=Path, default=HERE, help="directory for the case files")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    cases = build_random(rng, args.random) if args.random else build(rng)
    args.out.mkdir(parents=True, exist_ok=True)
    write(cases, args.out)


if __name__ == "__main__":
    main()
