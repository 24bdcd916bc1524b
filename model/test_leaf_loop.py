"""Tests of the leaf-loop cycle option of the reference model."""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import polar_model as pm  # noqa: E402

DEC_CORE_CASES = Path(__file__).resolve().parents[1] / "tests" / "cases" / "unit_dec_core"
LENGTH_CODES = {n: code for code, n in pm.CODE_LENGTHS.items()}


def slots(pattern, slot=0):
    patterns = [None] * pm.PATTERN_SLOTS
    patterns[slot] = pattern
    return patterns


def weight_case(n, a_len):
    return pm.Descriptor(LENGTH_CODES[n], 0, a_len, 0x5A5A, 1), slots(pm.weight_pattern(n, a_len + pm.CRC_W))


def leaves_by_words(pattern, n):
    """Leaves with an information bit, read nibble by nibble from the pattern words."""
    words = pm.pattern_words(pattern)
    return sum((words[leaf // 8] >> (4 * (leaf % 8))) & 0xF != 0 for leaf in range(n // 4))


# sorted leaves

def test_largest_payload_sorts_54_leaves():
    # 74 of the 128 leaves of N = 512, K = 164 are all frozen
    desc, patterns = weight_case(512, 140)
    assert pm.sorted_leaves(desc, patterns) == 54
    assert pm.loop_cycles(desc, patterns, 12) == 54
    assert pm.loop_cycles(desc, patterns, 11) == 0


def test_masks_of_a_hand_made_pattern():
    pattern = np.zeros(pm.PATTERN_BITS, dtype=np.uint8)
    pattern[[1, 22, 21, 508, 509, 510, 511]] = 1
    masks = pm.leaf_masks(pm.Descriptor(2, 3, 12, 0, 0), slots(pattern, 3))
    assert len(masks) == 128
    assert masks[0] == 0b0010 and masks[5] == 0b0110 and masks[127] == 0b1111
    assert sum(m != 0 for m in masks) == 3
    assert pm.leaf_masks(pm.Descriptor(0, 3, 12, 0, 0), slots(pattern, 3)) == masks[:32]


@pytest.mark.parametrize("seed", range(20))
def test_random_patterns_against_the_pattern_words(seed):
    rng = np.random.default_rng(seed)
    n = int(rng.choice([128, 256, 512]))
    a_len = int(rng.integers(pm.A_MIN, min(pm.A_MAX, n - pm.CRC_W) + 1))
    pattern = np.zeros(pm.PATTERN_BITS, dtype=np.uint8)
    pattern[rng.choice(n, a_len + pm.CRC_W, replace=False)] = 1
    desc = pm.Descriptor(LENGTH_CODES[n], 9, a_len, 0, 0)
    expected = leaves_by_words(pattern, n)
    assert pm.sorted_leaves(desc, slots(pattern, 9)) == expected
    assert pm.loop_cycles(desc, slots(pattern, 9), 12) == expected
    assert pm.loop_cycles(desc.pack(), slots(pattern, 9), 12) == expected


def test_descriptor_errors_sort_nothing():
    pattern = pm.weight_pattern(256, 64)
    for desc, patterns in ((pm.Descriptor(3, 0, 40, 0, 0), slots(pattern)),
                           (pm.Descriptor(1, 0, 41, 0, 0), slots(pattern)),
                           (pm.Descriptor(1, 0, 40, 0, 0), [None] * pm.PATTERN_SLOTS),
                           (pm.Descriptor(0, 0, 11, 0, 0), slots(pattern))):
        assert pm.sorted_leaves(desc, patterns) == 0
        assert pm.loop_cycles(desc, patterns, 12) == 0


def test_only_built_loops_are_taken():
    desc, patterns = weight_case(128, 12)
    for leaf_loop in (10, 13):
        with pytest.raises(ValueError):
            pm.loop_cycles(desc, patterns, leaf_loop)
        with pytest.raises(ValueError):
            pm.decode(desc, np.zeros(128, dtype=np.int32), patterns, 5, leaf_loop=leaf_loop)


def test_dec_core_cases_write_one_word_a_sorted_leaf():
    """The committed dec_core reference, checked against the RTL by its unit test,
    writes one traceback word for each sorted leaf."""
    descs = [int(line, 16) for line in (DEC_CORE_CASES / "desc.hex").read_text().split()]
    words = [int(line, 16) for line in (DEC_CORE_CASES / "pattern.hex").read_text().split()]
    loaded = (DEC_CORE_CASES / "loaded.hex").read_text().split()
    expect = [int(line, 16) for line in (DEC_CORE_CASES / "expect_L5.hex").read_text().split()]
    assert len(descs) == len(loaded) == len(expect) >= 20
    for i, word in enumerate(descs):
        desc = pm.Descriptor.unpack(word)
        patterns = [None] * pm.PATTERN_SLOTS
        if loaded[i] == "1":
            patterns[desc.pattern] = pm.pattern_from_words(words[16 * i:16 * i + 16])
        written = (expect[i] >> (12 * 5 + 16)) & 0xFF
        assert pm.sorted_leaves(desc, patterns) == written, f"codeword {i}"


# decode with the option

@pytest.mark.parametrize("n, a_len", [(128, 36), (256, 100), (512, 140)])
def test_decode_outputs_do_not_depend_on_the_loop(n, a_len):
    rng = np.random.default_rng(n + a_len)
    desc, patterns = weight_case(n, a_len)
    payload = rng.integers(0, 2, a_len).tolist()
    llrs = pm.channel_llrs(pm.encode(payload, desc.rnti, patterns[0], n), 1.0, rng)
    base = pm.decode(desc, llrs, patterns, 5)
    grade = pm.decode(desc, llrs, patterns, 5, leaf_loop=12)
    assert base.loop_cycles == 0
    assert grade.loop_cycles == grade.sorted_leaves == base.sorted_leaves == pm.sorted_leaves(desc, patterns)
    assert grade.sorted_leaves == len(grade.tb_words)
    for name in ("status", "words", "payload", "path_metrics", "offset", "tb_words"):
        assert getattr(grade, name) == getattr(base, name), name


def test_early_stop_counts_the_leaves_before_the_stop():
    rng = np.random.default_rng(11)
    desc, patterns = weight_case(128, 36)
    for _ in range(20):
        result = pm.decode(desc, pm.noise_llrs(128, 0.0, rng), patterns, 5, crc_pruning=True, leaf_loop=12)
        if result.early_stop:
            break
    else:
        pytest.fail("no early stop in 20 noise codewords")
    masks = pm.leaf_masks(desc, patterns)
    decoded = sum(m != 0 for m in masks[:result.stop_leaf + 1])
    assert result.loop_cycles == result.sorted_leaves == decoded < pm.sorted_leaves(desc, patterns)


def test_error_decode_has_no_loop_cycles():
    desc, patterns = weight_case(256, 40)
    result = pm.decode(pm.Descriptor(1, 0, 41, 0, 0), np.zeros(256, dtype=np.int32), patterns, 5, leaf_loop=12)
    assert result.error and result.loop_cycles == 0 and result.sorted_leaves == 0
