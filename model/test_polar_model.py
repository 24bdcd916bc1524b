"""Tests of the polar_dec reference model and case generator."""

import filecmp
import itertools
import shutil
import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import polar_model as pm  # noqa: E402

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"


def random_codeword(rng, n, a_len, slot=0):
    pattern = pm.weight_pattern(n, a_len + pm.CRC_W)
    patterns = [None] * pm.PATTERN_SLOTS
    patterns[slot] = pattern
    payload = rng.integers(0, 2, a_len).tolist()
    rnti = int(rng.integers(0, 1 << 16))
    desc = pm.Descriptor({128: 0, 256: 1, 512: 2}[n], slot, a_len, rnti, int(rng.integers(0, 256)))
    return desc, payload, pm.encode(payload, rnti, pattern, n), patterns


def polynomial_remainder(bits):
    """Remainder of m(D) D^24 by g(D) through integer long division, bit 0 of m first."""
    value = 0
    for bit in bits:
        value = value << 1 | int(bit)
    value <<= pm.CRC_W
    for shift in range(value.bit_length() - 25, -1, -1):
        if value >> (shift + 24) & 1:
            value ^= pm.CRC_POLY << shift
    return value


# CRC and interleaver

def test_interleaver_table_is_permutation():
    assert len(pm.INTERLEAVER_MAX) == pm.K_MAX
    assert sorted(pm.INTERLEAVER_MAX) == list(range(pm.K_MAX))
    for k in range(1, pm.K_MAX + 1):
        assert sorted(pm.interleaver(k)) == list(range(k))
        c = list(range(k))
        assert pm.deinterleave(pm.interleave(c)) == c


def test_interleaver_short_block():
    # K = 36 keeps the entries of 128 and above in table order (129, 132, 134, 138, 139,
    # 140, 128, 130, 133, ...) and subtracts 128
    assert pm.interleaver(36)[:12] == [1, 4, 6, 10, 11, 12, 0, 2, 5, 7, 13, 3]
    assert pm.interleaver(36)[16:] == list(range(16, 36))


def test_crc_hand_values():
    # By long division: D^24 mod g(D) is g(D) - D^24 = 0xB2B117. Shifting that once gives
    # 0x165622E, which has the D^24 term, so D^25 mod g = 0x165622E ^ 0x1B2B117 = 0xD7D339,
    # and D^25 + D^24 gives 0xD7D339 ^ 0xB2B117 = 0x65622E.
    assert pm.crc24c([1]) == 0xB2B117
    assert pm.crc24c([1, 0]) == 0xD7D339
    assert pm.crc24c([1, 1]) == 0x65622E
    assert pm.crc24c([0] * 40) == 0


def test_crc_against_long_division():
    rng = np.random.default_rng(11)
    for length in (1, 5, 24, 47, 164):
        bits = rng.integers(0, 2, length).tolist()
        assert pm.crc24c(bits) == polynomial_remainder(bits)


def test_crc_attachment_rule():
    rng = np.random.default_rng(12)
    for a_len in (12, 33, 140):
        payload = rng.integers(0, 2, a_len).tolist()
        rnti = int(rng.integers(0, 1 << 16))
        c = pm.attach_crc(payload, rnti)
        assert c[:a_len] == payload and len(c) == a_len + pm.CRC_W

        # unmasked, the 24 leading ones, payload and parity divide by g(D)
        unmasked = list(c)
        for k in range(16):
            unmasked[a_len + 8 + k] ^= (rnti >> (15 - k)) & 1
        assert polynomial_remainder([1] * 24 + unmasked[:a_len]) == \
            int("".join(str(b) for b in unmasked[a_len:]), 2)

        # the RNTI touches only the last 16 bits, most significant bit first
        plain = pm.crc_bits(payload, 0)
        masked = pm.crc_bits(payload, rnti)
        assert [p ^ q for p, q in zip(plain, masked)] == [0] * 8 + [(rnti >> (15 - k)) & 1 for k in range(16)]

        assert pm.crc_passes(c, a_len, rnti)
        assert not pm.crc_passes(c, a_len, rnti ^ 1)
        broken = list(c)
        broken[0] ^= 1
        assert not pm.crc_passes(broken, a_len, rnti)


def test_against_py3gpp():
    try:
        from py3gpp import nrCRCEncode, nrPolarEncode
        from py3gpp.helper import generate_5g_ranking, polar_precode_interleave
    except ImportError:
        raise AssertionError("py3gpp is not installed; the independent cross-check cannot run")
    rng = np.random.default_rng(13)

    for k in range(1, pm.K_MAX + 1):
        assert list(polar_precode_interleave(k)) == pm.interleaver(k)

    for a_len in (12, 57, 140):
        payload = rng.integers(0, 2, a_len)
        rnti = int(rng.integers(0, 1 << 16))
        reference = nrCRCEncode(np.concatenate([np.ones(24, dtype=int), payload]), "24C", rnti)[24:, 0]
        assert list(reference) == pm.attach_crc(payload, rnti)

        # encode with the 5G NR sequence, then decode that codeword with our model
        for stages in (7, 8, 9):
            n = 1 << stages
            if a_len + pm.CRC_W > n:
                continue
            _, positions = generate_5g_ranking(a_len + pm.CRC_W, n)
            pattern = np.zeros(pm.PATTERN_BITS, dtype=np.uint8)
            pattern[positions] = 1
            codeword = nrPolarEncode(np.array(pm.attach_crc(payload, rnti)), n, nmax=stages, iil=True)
            assert np.array_equal(codeword, pm.encode(payload, rnti, pattern, n))
            desc = pm.Descriptor(stages - 7, 0, a_len, rnti, 0)
            result = pm.decode(desc, np.where(codeword == 0, 20, -20), [pattern] + [None] * 15)
            assert result.crc_pass and result.payload == list(payload)


# encoder and patterns

def test_polar_transform():
    # x[i] is the XOR of u[j] over every j whose bits include those of i
    rng = np.random.default_rng(14)
    u = rng.integers(0, 2, 32)
    expected = [sum(u[j] for j in range(32) if j & i == i) % 2 for i in range(32)]
    assert pm.polar_transform(u).tolist() == expected
    assert pm.polar_transform(np.eye(1, 128, 127, dtype=np.uint8)[0]).tolist() == [1] * 128


def test_weight_patterns():
    for n in (128, 256, 512):
        previous = np.zeros(pm.PATTERN_BITS, dtype=np.uint8)
        for k in range(pm.CRC_W + pm.A_MIN, min(n, pm.K_MAX) + 1):
            pattern = pm.weight_pattern(n, k)
            assert pattern.sum() == k and pattern[n:].sum() == 0 and pattern[n - 1]
            assert np.all(pattern >= previous)
            previous = pattern

    # 74 of the 128 leaves are all frozen at N = 512, K = 164
    leaves = pm.weight_pattern(512, 164).reshape(128, 4)
    assert int((leaves.sum(axis=1) == 0).sum()) == 74


def test_pattern_words():
    pattern = np.zeros(pm.PATTERN_BITS, dtype=np.uint8)
    pattern[[0, 31, 32, 511]] = 1
    words = pm.pattern_words(pattern)
    assert words[0] == 0x80000001 and words[1] == 1 and words[15] == 0x80000000
    assert sum(words[2:15]) == 0
    assert np.array_equal(pm.pattern_from_words(words), pattern)


# fixed point and leaf unit

def test_f_and_g():
    assert pm.f_update(-3, -7) == 3
    assert pm.f_update(5, -2) == -2
    assert pm.f_update(0, -5) == 0 and pm.f_update(-5, 0) == 0
    assert pm.g_update(127, 127, 0) == 127
    assert pm.g_update(127, -127, 0) == 0
    assert pm.g_update(-127, -127, 0) == -127
    assert pm.g_update(100, -100, 1) == -127
    assert pm.g_update(-100, 100, 1) == 127


def test_leaf_unit_hand_example():
    # lambda = (10, -20, 5, 3): l0 = 5, l1 = -3, L0 = -3. For all zeros L1 = 2, r0 = 15,
    # r1 = -17, L2 = -15 and L3 = -2, so pen = 3 + 0 + 15 + 2 = 20. Candidate 13
    # (u = 1, 0, 1, 1) gets L1 = -8, r0 = -5, r1 = -17, L2 = 5, L3 = -12, pen = 8 + 5 = 13.
    # Candidate 3 follows every hard decision.
    metrics, first = pm.leaf_unit([[10, -20, 5, 3]], [0], 0xF)
    assert metrics[0, 0] == 20 and metrics[0, 13] == 13 and metrics[0, 3] == 0
    assert first[0, 0] == 1 and first[0, 3] == 0

    # only u3 information: candidate 8 pays 3 + 15 and follows L3
    metrics, _ = pm.leaf_unit([[10, -20, 5, 3]], [0], 0x8)
    assert metrics[0, 0] == 20 and metrics[0, 8] == 18
    assert all(metrics[0, c] == pm.METRIC_INVALID for c in range(16) if c & 7)

    metrics, _ = pm.leaf_unit([[10, -20, 5, 3], [1, 1, 1, 1]], [4090, pm.METRIC_INVALID], 0xF)
    assert metrics[0, 0] == pm.METRIC_SAT and metrics[0, 3] == 4090
    assert np.all(metrics[1] == pm.METRIC_INVALID)


# sorter

def brute_force_check(rng, list_size):
    values = rng.choice(pm.METRIC_SAT + 1, size=16 * list_size, replace=False).reshape(list_size, 16)
    first = (values[:, 8:] < values[:, :8]).astype(int)
    metrics, parents, bits, best = pm.sorter(values, first, list_size)
    ranked = sorted((values[p, c], p, c) for p in range(list_size) for c in range(16))[:list_size]
    assert sorted(zip(metrics, parents, bits)) == sorted(ranked)
    assert best == ranked[0][0] == min(metrics)


def test_sorter_against_brute_force():
    rng = np.random.default_rng(15)
    for list_size in pm.LIST_SIZES:
        for _ in range(300):
            brute_force_check(rng, list_size)


def test_sorter_equal_metrics():
    # No element moves, every selection keeps its first input, so path 0 keeps its
    # per-path order: pair 0 ascending, pair 1 descending and so on.
    for list_size, expected in ((8, [0, 8, 9, 1, 2, 10, 11, 3]), (4, [0, 8, 9, 1])):
        metrics = np.full((list_size, 16), 7)
        metrics_out, parents, bits, best = pm.sorter(metrics, np.zeros((list_size, 8), int), list_size)
        assert parents == [0] * list_size and bits == expected and best == 7

    # With u3 decided 1 the pair order flips inside every pair.
    metrics, parents, bits, _ = pm.sorter(np.zeros((8, 16), int), np.ones((8, 8), int), 8)
    assert bits == [8, 0, 1, 9, 10, 2, 3, 11]


def test_sorter_invalid_paths():
    # Only path 0 is valid: its 8 best candidates survive whatever the others hold.
    rng = np.random.default_rng(16)
    values = np.full((8, 16), pm.METRIC_INVALID)
    values[0] = rng.choice(500, 16, replace=False)
    first = (values[:, 8:] < values[:, :8]).astype(int)
    metrics, parents, bits, best = pm.sorter(values, first, 8)
    assert parents == [0] * 8
    assert sorted(metrics) == sorted(values[0])[:8] and best == min(values[0])


def test_leaf_and_sorter_against_unit_reference():
    # The unit testbenches carry their own reading of the leaf step and the network.
    reference_file = CASES_DIR / "leaf_sort_reference.py"
    if not reference_file.is_file():
        raise AssertionError("the unit reference tests/cases/leaf_sort_reference.py is missing")
    sys.path.insert(0, str(CASES_DIR))
    import leaf_sort_reference as reference

    rng = np.random.default_rng(22)
    for trial in range(1000):
        list_size = pm.LIST_SIZES[trial % len(pm.LIST_SIZES)]
        span = 2 if trial % 3 == 0 else pm.LLR_MAX
        llrs = rng.integers(-span, span + 1, (list_size, 4))
        metrics = rng.integers(0, pm.METRIC_INVALID + 1, list_size)
        metrics[rng.random(list_size) < 0.3] = pm.METRIC_INVALID
        if trial % 5 == 0:
            metrics[:] = rng.integers(4000, pm.METRIC_INVALID + 1)
        mask = int(rng.integers(1, 16))
        candidates, first = pm.leaf_unit(llrs, metrics, mask)
        for p in range(list_size):
            assert reference.leaf(llrs[p].tolist(), int(metrics[p]), mask) == \
                (candidates[p].tolist(), first[p].tolist())
        survivors, best = reference.sorter(candidates.tolist(), first.tolist(), list_size)
        ours = pm.sorter(candidates, first, list_size)
        assert [tuple(s) for s in survivors] == list(zip(*ours[:3])) and best == ours[3]


# sorter selection rule, checked without the network

def unit_reference():
    sys.path.insert(0, str(CASES_DIR))
    import leaf_sort_reference as reference
    return reference


def order_pairs(metrics, first_u3):
    """Swap the two metrics of every pair whose first candidate is the worse one."""
    metrics = np.array(metrics)
    for p in range(len(metrics)):
        for q in range(8):
            first = q + 8 * first_u3[p][q]
            second = first ^ 8
            if metrics[p, first] > metrics[p, second]:
                metrics[p, [first, second]] = metrics[p, [second, first]]
    return metrics


def leaf_selection_inputs(rng, list_size):
    """Candidates of a leaf with u3 information: path metrics near zero, near saturation or invalid."""
    mask = int(rng.integers(8, 16))
    span = int(rng.choice([2, 8, pm.LLR_MAX]))
    llrs = rng.integers(-span, span + 1, (list_size, 4))
    kind = rng.random(list_size)
    metrics = np.where(kind < 0.3, rng.integers(0, 6, list_size),
                       np.where(kind < 0.55, rng.integers(3900, pm.METRIC_SAT + 1, list_size),
                                np.where(kind < 0.75, pm.METRIC_INVALID,
                                         rng.integers(0, pm.METRIC_SAT + 1, list_size))))
    metrics[int(rng.integers(list_size))] = int(rng.integers(0, 3))
    return pm.leaf_unit(llrs, metrics, mask)


def drawn_selection_inputs(rng, list_size):
    """Metrics drawn from a small pool, so ties are common, with pairs put in hint order."""
    pools = ([0, 1, 2], [4093, pm.METRIC_SAT, pm.METRIC_INVALID], [0, pm.METRIC_SAT, pm.METRIC_INVALID],
             list(range(12)), [7])
    pool = pools[int(rng.integers(len(pools)))]
    first_u3 = rng.integers(0, 2, (list_size, 8))
    return order_pairs(rng.choice(pool, (list_size, 16)), first_u3), first_u3


def split_lists_inputs(list_size, best_paths, rng):
    """Every one of the best candidates on best_paths, the rest well behind.

    The best paths take metrics 0 to 8 without 4 on their first candidates, as
    in the case that a fixed final select gets wrong, and the other paths take
    10 to 17.
    """
    first_u3 = rng.integers(0, 2, (list_size, 8))
    metrics = np.full((list_size, 16), pm.METRIC_INVALID)
    for p in range(list_size):
        values = [0, 1, 2, 3, 5, 6, 7, 8] if p in best_paths else list(range(10, 18))
        for q, value in enumerate(rng.permutation(values)):
            metrics[p, q + 8 * first_u3[p][q]] = value
            metrics[p, q + 8 * (1 - first_u3[p][q])] = rng.choice([value, value + 20, pm.METRIC_INVALID])
    return metrics, first_u3


def directed_selection_inputs(rng, list_size):
    """The list that the last merge takes descending (paths P/2 up) and its mirror, then each path alone."""
    half = pm.network_width(list_size) // 2
    groups = [range(half, list_size), range(half)] + [[p] for p in range(list_size)]
    return [split_lists_inputs(list_size, group, rng) for group in groups]


def test_sorter_keeps_best_candidates():
    reference = unit_reference()
    rng = np.random.default_rng(23)
    for list_size in pm.LIST_SIZES:
        inputs = [case for _ in range(10) for case in directed_selection_inputs(rng, list_size)]
        inputs += [leaf_selection_inputs(rng, list_size) for _ in range(1500)]
        inputs += [drawn_selection_inputs(rng, list_size) for _ in range(1500)]
        for metrics, first_u3 in inputs:
            metrics, first_u3 = np.asarray(metrics).tolist(), np.asarray(first_u3).tolist()
            assert reference.pairs_follow_hints(metrics, first_u3)
            survivor_metrics, parents, bits, best = pm.sorter(metrics, first_u3, list_size)
            survivors = list(zip(survivor_metrics, parents, bits))
            assert reference.selection_faults(metrics, first_u3, survivors, best, list_size) == []


def fixed_select(metrics, list_size):
    """Survivors of a last select that keeps wires 0 to L-1 of both lists, by metric.

    Path L-1 forms the descending list and paths 0 to L-2 the ascending one,
    as at L = 5.
    """
    def candidates(paths):
        found = sorted((metrics[p][c], p, c) for p in paths for c in range(16))
        return found[:pm.network_width(list_size)]

    ascending = candidates(range(list_size - 1))
    descending = candidates([list_size - 1])[::-1]
    survivors = [d if d[0] < a[0] else a for a, d in zip(ascending, descending)][:list_size]
    return survivors, min(s[0] for s in survivors)


def test_selection_rule_rejects_wrong_results():
    reference = unit_reference()
    list_size = 5
    first_u3 = [[0] * 8 for _ in range(list_size)]
    metrics = [[10 + q for q in range(8)] + [pm.METRIC_INVALID] * 8 for _ in range(4)]
    metrics.append([0, 1, 2, 3, 5, 6, 7, 8] + [pm.METRIC_INVALID] * 8)

    survivor_metrics, parents, bits, best = pm.sorter(metrics, first_u3, list_size)
    survivors = list(zip(survivor_metrics, parents, bits))
    assert reference.selection_faults(metrics, first_u3, survivors, best, list_size) == []
    assert sorted(survivor_metrics) == [0, 1, 2, 3, 5]

    wrong, wrong_best = fixed_select(metrics, list_size)
    assert sorted(s[0] for s in wrong) == [3, 5, 6, 7, 8]
    faults = reference.selection_faults(metrics, first_u3, wrong, wrong_best, list_size)
    assert any("smallest candidates" in fault for fault in faults)

    # one fault of each kind in an otherwise correct result
    broken = {
        "parent": survivors[:4] + [(pm.PAD_KEY, list_size, 0)],
        "metric": survivors[:4] + [(survivors[4][0] + 1,) + survivors[4][1:]],
        "twice": survivors[:4] + [survivors[0]],
        "count": survivors[:4],
    }
    for name, result in broken.items():
        assert reference.selection_faults(metrics, first_u3, result, best, list_size), name
    assert reference.selection_faults(metrics, first_u3, survivors, best + 1, list_size)


def test_five_g_leaves_keep_u3_information():
    # The selection rule holds only where u3 carries information in every leaf
    # that has any, which the 5G NR sequence gives at every N and K we accept.
    try:
        from py3gpp.helper import generate_5g_ranking
    except ImportError:
        raise AssertionError("py3gpp is not installed; the 5G NR sequence cannot be checked")
    leaves = 0
    for n in (128, 256, 512):
        for k in range(pm.A_MIN + pm.CRC_W, min(n, pm.K_MAX) + 1):
            _, positions = generate_5g_ranking(k, n)
            pattern = np.zeros(n, dtype=int)
            pattern[positions] = 1
            masks = pattern.reshape(-1, 4) @ np.array([1, 2, 4, 8])
            assert not np.any((masks > 0) & (masks < 8)), (n, k)
            leaves += len(masks)
    assert leaves == 27744


def test_sorter_with_u3_frozen():
    # u3 frozen with u0 and u1 information: the hint must not put the invalid
    # u3 = 1 candidate of a pair first
    llrs = [[6, 9, 3, -8]] + [[0] * 4] * 3
    metrics, first_u3 = pm.leaf_unit(llrs, [0] + [pm.METRIC_INVALID] * 3, 0x3)
    survivor_metrics, _, _, _ = pm.sorter(metrics, first_u3, 4)
    assert sorted(survivor_metrics) == sorted(metrics.flatten().tolist())[:4]


# decoder

def test_noiseless_decodes():
    rng = np.random.default_rng(17)
    for list_size in pm.LIST_SIZES:
        for n, a_len in itertools.product((128, 256, 512), (12, 32, 33, 64, 104, 140)):
            if a_len + pm.CRC_W > n:
                continue
            desc, payload, codeword, patterns = random_codeword(rng, n, a_len, slot=5)
            result = pm.decode(desc, np.where(codeword == 0, 31, -31), patterns, list_size)
            assert result.crc_pass and not result.error
            assert result.payload == payload and result.metric == 0
            assert result.words == pm.payload_words(payload) and len(result.words) == (a_len + 31) // 32
            assert result.status == desc.tag | 1 << 8


def test_noisy_decode_bookkeeping():
    rng = np.random.default_rng(18)
    for list_size in pm.LIST_SIZES:
        for n, a_len in ((128, 40), (512, 140)):
            desc, payload, codeword, patterns = random_codeword(rng, n, a_len)
            result = pm.decode(desc, pm.channel_llrs(codeword, -1.0, rng), patterns, list_size)
            assert len(result.steps) == n // 4
            assert result.offset == min(pm.OFFSET_MAX, sum(s.minimum for s in result.steps))
            assert all(min(s.metrics) == 0 for s in result.steps)
            assert result.metric == min(pm.OFFSET_MAX, result.offset + result.path_metrics[result.winner])

            # winner rule
            passing = [i for i in range(list_size) if result.path_pass[i]]
            pool = passing or list(range(list_size))
            assert result.winner == min(pool, key=lambda i: (result.path_metrics[i], i))
            assert result.crc_pass == bool(passing)

            # one traceback word for each information leaf
            width = (list_size - 1).bit_length()
            info = [s for s in result.steps if s.info_mask]
            assert len(result.tb_words) == len(info)
            for word, step in zip(result.tb_words, info):
                assert word >> (4 * list_size + width * list_size + 4) == 0
                assert word >> (4 * list_size + width * list_size) == step.info_mask
                assert [(word >> (4 * list_size + width * i)) & ((1 << width) - 1) for i in range(list_size)] == \
                    step.parents


def test_descriptor_packing():
    desc = pm.Descriptor(length=2, pattern=5, a_len=140, rnti=0xBEEF, tag=0xA5, reserved=1)
    word = desc.pack()
    assert word == 2 | 5 << 2 | 140 << 6 | 0xBEEF << 14 | 0xA5 << 30 | 1 << 38
    assert pm.Descriptor.unpack(word) == desc
    assert desc.n == 512 and desc.beats == 32
    assert pm.Descriptor(3, 0, 12, 0, 0).beats == 8
    assert pm.status_word(0x3C, True, False, 0x1234) == 0x1234013C
    assert pm.payload_words([1] * 33) == [0xFFFFFFFF, 1]


def test_descriptor_errors():
    rng = np.random.default_rng(19)
    desc, _, codeword, patterns = random_codeword(rng, 256, 40, slot=2)
    llrs = np.where(codeword == 0, 31, -31)
    patterns[3] = pm.weight_pattern(256, 11 + pm.CRC_W)
    patterns[4] = pm.weight_pattern(256, 141 + pm.CRC_W)
    cases = [
        pm.Descriptor(3, 2, 40, desc.rnti, 1),
        pm.Descriptor(1, 3, 11, desc.rnti, 2),
        pm.Descriptor(1, 4, 141, desc.rnti, 3),
        pm.Descriptor(1, 9, 40, desc.rnti, 4),
        pm.Descriptor(1, 2, 41, desc.rnti, 5),
        pm.Descriptor(0, 2, 40, desc.rnti, 6),
    ]
    for bad in cases:
        result = pm.decode(bad, llrs[:bad.beats * pm.LANES], patterns)
        assert result.error and not result.crc_pass and result.metric == 0
        assert result.words == [] and result.status == bad.tag | 1 << 9

    # the reserved bits are ignored
    good = pm.decode(pm.Descriptor(1, 2, 40, desc.rnti, 7, reserved=0x3FFFFFF), llrs, patterns)
    assert good.crc_pass and not good.error


def test_channel():
    codeword = np.zeros(512, dtype=np.uint8)
    first = pm.channel_llrs(codeword, 0.0, np.random.default_rng(20))
    again = pm.channel_llrs(codeword, 0.0, np.random.default_rng(20))
    assert np.array_equal(first, again)
    assert first.min() >= pm.CHANNEL_MIN and first.max() <= pm.CHANNEL_MAX
    assert 6 < first.mean() < 10
    assert np.all(pm.channel_llrs(np.ones(64), 30.0, np.random.default_rng(1)) == pm.CHANNEL_MIN)
    noise = pm.noise_llrs(4096, 0.0, np.random.default_rng(21))
    assert abs(noise.mean()) < 0.5 and 5 < noise.std() < 6.5
    assert pm.llr_beats([-1] + [0] * 14 + [1]) == [0x3F | 1 << 90]


# case sets

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def replay_set(directory, list_size):
    """Decode a written set from its files alone and compare with its expected outputs."""
    words = read_hex(directory / "patterns.hex")
    loaded = read_hex(directory / "loaded.hex")[0]
    patterns = [pm.pattern_from_words(words[16 * p:16 * p + 16]) if loaded >> p & 1 else None
                for p in range(pm.PATTERN_SLOTS)]
    descs = read_hex(directory / "desc.hex")
    beats = read_hex(directory / "llr.hex")
    outs = read_hex(directory / "out.hex")
    lasts = read_hex(directory / "last.hex")
    statuses = read_hex(directory / "sts.hex")
    assert len(words) == 256
    assert read_hex(directory / "count.hex") == [len(descs), len(beats), len(outs)]
    assert len(lasts) == len(outs) and len(statuses) == len(descs)

    beat = 0
    word = 0
    for desc_word, status in zip(descs, statuses):
        count = 8 if desc_word & 3 == 3 else {0: 8, 1: 16, 2: 32}[desc_word & 3]
        llrs = []
        for value in beats[beat:beat + count]:
            for lane in range(16):
                field_value = (value >> (6 * lane)) & 0x3F
                llrs.append(field_value - 64 if field_value & 0x20 else field_value)
        beat += count
        result = pm.decode(desc_word, llrs, patterns, list_size)
        assert result.status == status
        size = len(result.words)
        assert outs[word:word + size] == result.words
        assert lasts[word:word + size] == [0] * (size - 1) + [1] * (size > 0)
        word += size
    assert beat == len(beats) and word == len(outs)


def test_case_sets_replay():
    if not CASES_DIR.is_dir():
        raise AssertionError("tests/cases holds no case sets")
    for name, argv in gen_cases.STANDARD_SETS.items():
        assert (CASES_DIR / name).is_dir(), f"case set {name} is missing"
        replay_set(CASES_DIR / name, gen_cases.parse_args(argv).list_size)


def differing_files(committed, generated):
    """Files of a set that are missing on one side or differ between the two folders."""
    names = sorted({p.name for p in committed.iterdir()} | {p.name for p in generated.iterdir()})
    _, mismatch, errors = filecmp.cmpfiles(committed, generated, names, shallow=False)
    return sorted(mismatch + errors)


def test_case_sets_regenerate():
    if not CASES_DIR.is_dir():
        raise AssertionError("tests/cases holds no case sets")
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.main(["--all", "--out", scratch])
        for name in gen_cases.STANDARD_SETS:
            assert (CASES_DIR / name).is_dir(), f"case set {name} is missing"
            stale = differing_files(CASES_DIR / name, Path(scratch) / name)
            assert not stale, f"{name}: {stale} differ from the generator"


def test_stale_set_is_caught():
    # one status bit changed in a copy must fail both the replay and the comparison
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch) / "fresh"
        gen_cases.main(["basic", "--out", str(fresh)])
        copy = Path(scratch) / "copy"
        shutil.copytree(fresh / "basic", copy)
        lines = (copy / "sts.hex").read_text().split()
        lines[0] = f"{int(lines[0], 16) ^ 1 << 16:08x}"
        (copy / "sts.hex").write_text("".join(line + "\n" for line in lines))

        assert differing_files(copy, fresh / "basic") == ["sts.hex"]
        (copy / "last.hex").unlink()
        assert differing_files(copy, fresh / "basic") == ["last.hex", "sts.hex"]
        shutil.copy(fresh / "basic" / "last.hex", copy)
        try:
            replay_set(copy, 4)
        except AssertionError:
            pass
        else:
            raise AssertionError("a set with a wrong status word replayed cleanly")


def test_case_set_contents():
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.main(["errors", "--out", scratch])
        gen_cases.main(["ties", "--out", scratch])
        statuses = read_hex(Path(scratch) / "errors" / "sts.hex")
        descs = [pm.Descriptor.unpack(d) for d in read_hex(Path(scratch) / "errors" / "desc.hex")]
        loaded = read_hex(Path(scratch) / "errors" / "loaded.hex")[0]
        errors = [d for d, s in zip(descs, statuses) if s >> 9 & 1]
        assert any(d.length == 3 for d in errors)
        assert {11, 141} <= {d.a_len for d in errors}
        assert any(not loaded >> d.pattern & 1 for d in errors)
        assert all(s & 0xFFFF0100 == 0 for s in statuses if s >> 9 & 1)
        assert len(errors) < len(descs)

        # ties: metrics of 0 and 4094, and a CRC pass shared by two paths
        replay_set(Path(scratch) / "ties", 4)


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
