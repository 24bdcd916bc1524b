"""Tests of the final revision's distributed CRC pruning in the model."""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import polar_model as pm  # noqa: E402

LENGTH_CODES = {n: code for code, n in pm.CODE_LENGTHS.items()}


def order_violations(order, a_len):
    """Pairs (i, k) where payload bit a_i feeds p[k] but comes after c[A+k]."""
    place = {index: m for m, index in enumerate(order)}
    return [(i, k) for k in range(pm.CRC_W) for i in range(a_len)
            if (pm.crc_row(i, a_len) >> (pm.CRC_W - 1 - k)) & 1 and place[i] > place[a_len + k]]


def coded(rng, n, a_len, es_n0, list_size, rnti=None):
    pattern = pm.weight_pattern(n, a_len + pm.CRC_W)
    rnti = int(rng.integers(0, 1 << 16)) if rnti is None else rnti
    payload = rng.integers(0, 2, a_len).tolist()
    llrs = pm.channel_llrs(pm.encode(payload, rnti, pattern, n), es_n0, rng)
    desc = pm.Descriptor(LENGTH_CODES[n], 0, a_len, rnti, int(rng.integers(0, 256)))
    return desc, llrs, [pattern] + [None] * 15, payload


# parity rows and order

def test_rows_and_target_give_the_crc():
    rng = np.random.default_rng(11)
    for a_len in (12, 33, 64, 140):
        for _ in range(20):
            payload = rng.integers(0, 2, a_len).tolist()
            rnti = int(rng.integers(0, 1 << 16))
            parity = pm.crc_target(a_len, rnti)
            for i, bit in enumerate(payload):
                if bit:
                    parity ^= pm.crc_row(i, a_len)
            bits = [(parity >> (pm.CRC_W - 1 - k)) & 1 for k in range(pm.CRC_W)]
            assert bits == pm.crc_bits(payload, rnti)


def test_interleaver_puts_crc_bits_after_their_payload_bits():
    for a_len in range(pm.A_MIN, pm.A_MAX + 1):
        assert order_violations(pm.interleaver(a_len + pm.CRC_W), a_len) == []


def test_order_check_fails_on_natural_order():
    # in natural order every CRC bit follows the payload, so reverse it
    a_len = 40
    order = list(reversed(range(a_len + pm.CRC_W)))
    assert len(order_violations(order, a_len)) > 0


# option off

@pytest.mark.parametrize("list_size", [4, 5, 8])
def test_option_off_is_the_base(list_size):
    rng = np.random.default_rng(20 + list_size)
    for n, a_len, es_n0 in ((128, 12, 2.0), (256, 64, 0.0), (512, 140, -1.0), (512, 30, 4.0)):
        desc, llrs, patterns, _ = coded(rng, n, a_len, es_n0, list_size)
        base = pm.decode(desc, llrs, patterns, list_size)
        off = pm.decode(desc, llrs, patterns, list_size, crc_pruning=False)
        assert off == base
        assert not off.early_stop and off.stop_leaf is None
        noise = pm.noise_llrs(n, 0.0, rng)
        assert pm.decode(desc, noise, patterns, list_size, crc_pruning=False) == pm.decode(desc, noise, patterns, list_size)


# option on

@pytest.mark.parametrize("list_size", [4, 5])
def test_good_codewords_still_pass(list_size):
    rng = np.random.default_rng(30 + list_size)
    for n, a_len in ((128, 12), (128, 40), (256, 64), (512, 100), (512, 140)):
        for _ in range(4):
            desc, llrs, patterns, payload = coded(rng, n, a_len, 6.0, list_size)
            result = pm.decode(desc, llrs, patterns, list_size, crc_pruning=True)
            assert result.crc_pass and not result.early_stop
            assert result.payload == payload
            base = pm.decode(desc, llrs, patterns, list_size)
            assert (result.status, result.words) == (base.status, base.words)


@pytest.mark.parametrize("list_size", [4, 5])
def test_noise_stops_early(list_size):
    rng = np.random.default_rng(40 + list_size)
    stops = {}
    for n in (128, 256, 512):
        count = 30
        early = 0
        false_alarms = 0
        for index in range(count):
            a_len = int(rng.integers(pm.A_MIN, min(pm.A_MAX, n - pm.CRC_W - 4) + 1))
            pattern = pm.weight_pattern(n, a_len + pm.CRC_W)
            desc = pm.Descriptor(LENGTH_CODES[n], 0, a_len, int(rng.integers(0, 1 << 16)), index)
            llrs = pm.noise_llrs(n, float(rng.uniform(-4.0, 2.0)), rng)
            result = pm.decode(desc, llrs, [pattern] + [None] * 15, list_size, crc_pruning=True)
            false_alarms += result.crc_pass
            if result.early_stop:
                early += 1
                assert result.status == pm.status_word(index, False, False, 0, early_stop=True)
                assert (result.status >> 10) & 1 and not (result.status >> 8) & 1
                assert result.words == [] and not result.crc_pass
                assert result.stop_leaf == result.steps[-1].leaf
                assert result.steps[-1].info_mask != 0
                stops.setdefault(n, set()).add(result.stop_leaf)
        print(f"L = {list_size}, N = {n}: {early} of {count} stopped early, "
              f"false-alarm rate {false_alarms / count:.3f}")
        assert early >= 0.9 * count
        assert false_alarms + early <= count
    assert all(len(leaves) >= 3 for leaves in stops.values()), stops


def test_wrong_rnti_stops():
    rng = np.random.default_rng(50)
    for n, a_len in ((128, 20), (512, 140)):
        desc, llrs, patterns, _ = coded(rng, n, a_len, 8.0, 4, rnti=0x1234)
        assert pm.decode(desc, llrs, patterns, 4, crc_pruning=True).crc_pass
        # A wrong last RNTI bit alone can be mended by a path that flips the
        # last CRC bit, so every mask bit is inverted.
        desc.rnti = 0x1234 ^ 0xFFFF
        result = pm.decode(desc, llrs, patterns, 4, crc_pruning=True)
        assert result.early_stop and not result.crc_pass
        assert result.stop_leaf is not None


def test_flagged_paths_reach_the_sort_invalid():
    # Survivors of a flagged parent are rare, because its candidates lose to
    # every valid one. Noise at L = 8 on short codes gives some.
    rng = np.random.default_rng(60)
    seen = 0
    for _ in range(60):
        a_len = int(rng.integers(12, 60))
        pattern = pm.weight_pattern(128, a_len + pm.CRC_W)
        desc = pm.Descriptor(0, 0, a_len, int(rng.integers(0, 1 << 16)), 1)
        llrs = pm.noise_llrs(128, 0.0, rng)
        result = pm.decode(desc, llrs, [pattern] + [None] * 15, 8, crc_pruning=True)
        info = [step for step in result.steps if step.info_mask]
        for before, after in zip(info, info[1:]):
            for slot, parent in enumerate(after.parents):
                if before.failed[parent]:
                    seen += 1
                    assert after.metrics[slot] == pm.METRIC_INVALID
                    assert after.failed[slot]
    assert seen > 0


def test_no_path_survives_a_failed_check_to_the_end():
    rng = np.random.default_rng(70)
    for _ in range(20):
        desc, llrs, patterns, _ = coded(rng, 128, 30, 1.0, 4)
        result = pm.decode(desc, llrs, patterns, 4, crc_pruning=True)
        if not result.early_stop:
            final = [step for step in result.steps if step.info_mask][-1]
            for slot in range(4):
                if result.path_metrics[slot] != pm.METRIC_INVALID:
                    assert result.path_pass[slot] == (not final.failed[slot])
