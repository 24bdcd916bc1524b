#!/usr/bin/env python3
"""Write the traceback unit vectors, one file per list size.

A codeword is a header line (error, words, descriptor, offset, then the L final
metrics), its traceback words one a line, and an expect line (status word,
number of payload words, then the payload words), all in hex. Most codewords
come from random decisions in which chosen paths carry a valid CRC; some are
real decodes of the reference model, and some are descriptor errors.
"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np  # noqa: E402

import polar_model as model  # noqa: E402

SEED = 0x7B
RANDOM_CODEWORDS = 160
DECODED_CODEWORDS = 12
OUT_DIR = os.path.dirname(os.path.abspath(__file__))


def split_bits(rng, k):
    """Information masks of the leaves, with k ones in all and at most 128 leaves."""
    while True:
        masks = []
        left = k
        while left > 0:
            mask = rng.randint(1, 15)
            if bin(mask).count("1") <= left:
                masks.append(mask)
                left -= bin(mask).count("1")
        if len(masks) <= 128:
            return masks


def trace(words, slot, list_size):
    """Interleaved bits c'[0..K-1] of the final path in slot, read from the words."""
    width = (list_size - 1).bit_length()
    mask_lsb = 4 * list_size + width * list_size
    reversed_bits = []
    for word in reversed(words):
        mask = (word >> mask_lsb) & 0xF
        bits = (word >> (4 * slot)) & 0xF
        for j in (3, 2, 1, 0):
            if (mask >> j) & 1:
                reversed_bits.append((bits >> j) & 1)
        slot = (word >> (4 * list_size + width * slot)) & ((1 << width) - 1)
    return reversed_bits[::-1]


def expected(words, metrics, offset, desc, list_size):
    """Status word and payload words, from the words alone."""
    passes = []
    payloads = []
    for slot in range(list_size):
        c = model.deinterleave(trace(words, slot, list_size))
        passes.append(model.crc_passes(c, desc.a_len, desc.rnti))
        payloads.append(c[:desc.a_len])
    passing = [i for i in range(list_size) if passes[i]]
    pool = passing if passing else list(range(list_size))
    winner = min(pool, key=lambda i: (metrics[i], i))
    metric = min(model.OFFSET_MAX, offset + metrics[winner])
    status = model.status_word(desc.tag, bool(passing), False, metric)
    return status, model.payload_words(payloads[winner])


def random_metrics(rng, list_size):
    kind = rng.random()
    if kind < 0.25:
        return [rng.choice([0, 5, 5, 17]) for _ in range(list_size)]
    if kind < 0.35:
        return [rng.choice([model.METRIC_INVALID, model.METRIC_SAT, 0, 1]) for _ in range(list_size)]
    return [rng.randint(0, model.METRIC_SAT) for _ in range(list_size)]


def random_codeword(rng, list_size):
    """Random decisions in which a random set of final paths passes the CRC."""
    width = (list_size - 1).bit_length()
    a_len = rng.choice([model.A_MIN, model.A_MAX, 32, 33, 64, 96, 108]) if rng.random() < 0.3 else rng.randint(model.A_MIN, model.A_MAX)
    k = a_len + model.CRC_W
    masks = split_bits(rng, k)
    desc = model.Descriptor(length=rng.randint(0, 2), pattern=rng.randint(0, 15), a_len=a_len,
                            rnti=rng.getrandbits(16), tag=rng.getrandbits(8), reserved=rng.getrandbits(26))

    # Passing paths keep disjoint lineages, moved to random slots at every
    # step, so that their bits can be chosen freely.
    passing = rng.sample(range(list_size), rng.choice([0, 1, 1, 1, 2, 3, list_size]))
    lineage = [rng.sample(range(list_size), len(passing)) for _ in masks]
    lineage[-1] = list(passing)
    parents = [[rng.randrange(list_size) for _ in range(list_size)] for _ in masks]
    bits = [[rng.getrandbits(4) for _ in range(list_size)] for _ in masks]
    for step in range(1, len(masks)):
        for p in range(len(passing)):
            parents[step][lineage[step][p]] = lineage[step - 1][p]
    for p in range(len(passing)):
        payload = [rng.getrandbits(1) for _ in range(a_len)]
        interleaved = model.interleave(model.attach_crc(payload, desc.rnti))
        k_index = 0
        for step, mask in enumerate(masks):
            slot = lineage[step][p]
            for j in range(4):
                if (mask >> j) & 1:
                    bits[step][slot] = (bits[step][slot] & ~(1 << j)) | (interleaved[k_index] << j)
                    k_index += 1

    # A copy of a passing path in another final slot, to exercise ties.
    if passing and len(passing) < list_size and rng.random() < 0.3:
        source = passing[0]
        copy = rng.choice([s for s in range(list_size) if s not in passing])
        parents[-1][copy] = parents[-1][source]
        bits[-1][copy] = bits[-1][source]

    words = [model.traceback_word(bits[s], parents[s], masks[s], list_size) for s in range(len(masks))]
    metrics = random_metrics(rng, list_size)
    offset = rng.choice([0, rng.randint(0, 65535), 65535, 65535 - rng.randint(0, 4094)])
    status, payload = expected(words, metrics, offset, desc, list_size)
    return desc, False, words, metrics, offset, status, payload


def error_codeword(rng, list_size):
    desc = model.Descriptor(length=rng.randint(0, 3), pattern=rng.randint(0, 15), a_len=rng.getrandbits(8),
                            rnti=rng.getrandbits(16), tag=rng.getrandbits(8))
    metrics = [rng.randint(0, model.METRIC_INVALID) for _ in range(list_size)]
    status = model.status_word(desc.tag, False, True, 0)
    return desc, True, [], metrics, rng.getrandbits(16), status, []


def decoded_codeword(rng, np_rng, list_size):
    """A real decode of the reference model, at an Es/N0 where most decode."""
    length = rng.randint(0, 2)
    n = model.CODE_LENGTHS[length]
    a_len = rng.randint(model.A_MIN, min(model.A_MAX, n // 2 - model.CRC_W))
    if length == 2 and rng.random() < 0.5:
        a_len = model.A_MAX
    k = a_len + model.CRC_W
    patterns = [None] * model.PATTERN_SLOTS
    patterns[3] = model.weight_pattern(n, k)
    desc = model.Descriptor(length=length, pattern=3, a_len=a_len, rnti=rng.getrandbits(16), tag=rng.getrandbits(8))
    payload = [rng.getrandbits(1) for _ in range(a_len)]
    codeword = model.encode(payload, desc.rnti, patterns[3], n)
    es_n0 = rng.choice([-2.0, 0.0, 2.0])
    llrs = model.channel_llrs(codeword, es_n0, np_rng)
    result = model.decode(desc, llrs, patterns, list_size)
    status, words = expected(result.tb_words, result.path_metrics, result.offset, desc, list_size)
    assert status == result.status and words == result.words
    return desc, False, result.tb_words, result.path_metrics, result.offset, status, words


def write(path, codewords, list_size):
    with open(path, "w") as out:
        for desc, error, words, metrics, offset, status, payload in codewords:
            header = [int(error), len(words), desc.pack(), offset] + list(metrics)
            out.write(" ".join(f"{v:x}" for v in header) + "\n")
            for word in words:
                out.write(f"{word:x}\n")
            out.write(" ".join(f"{v:x}" for v in [status, len(payload)] + payload) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=OUT_DIR, help="directory for the vector files")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for list_size in model.LIST_SIZES:
        rng = random.Random(SEED + list_size)
        np_rng = np.random.default_rng(SEED + list_size)
        codewords = []
        for index in range(RANDOM_CODEWORDS):
            if index % 9 == 4:
                codewords.append(error_codeword(rng, list_size))
            else:
                codewords.append(random_codeword(rng, list_size))
        for _ in range(DECODED_CODEWORDS):
            codewords.append(decoded_codeword(rng, np_rng, list_size))
        rng.shuffle(codewords)

        # The last codeword is a full-size one for the cycle count: K = 164
        # at N = 512, decoded by the model.
        n = 512
        patterns = [None] * model.PATTERN_SLOTS
        patterns[0] = model.weight_pattern(n, model.K_MAX)
        desc = model.Descriptor(length=2, pattern=0, a_len=model.A_MAX, rnti=0x1234, tag=0xA5)
        payload = [rng.getrandbits(1) for _ in range(model.A_MAX)]
        llrs = model.channel_llrs(model.encode(payload, desc.rnti, patterns[0], n), 2.0, np_rng)
        result = model.decode(desc, llrs, patterns, list_size)
        codewords.append((desc, False, result.tb_words, result.path_metrics, result.offset, result.status, result.words))

        path = os.path.join(args.out, f"vectors_L{list_size}.txt")
        write(path, codewords, list_size)
        passed = sum(1 for c in codewords if (c[5] >> 8) & 1)
        print(f"{path}: {len(codewords)} codewords, {passed} with CRC pass")


if __name__ == "__main__":
    main()
