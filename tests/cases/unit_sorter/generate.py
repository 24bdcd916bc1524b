#!/usr/bin/env python3
"""Write the sorter unit vectors into l4/ to l8/ beside this file.

stimulus.hex holds {in_first_u3, in_metric} and expected.hex holds
{out_best, out_bits, out_parent, out_metric}, one vector a line, and
count.hex holds the number of vectors. The expected outputs come from the
reference model. Every vector is also run through the unit reference, which
must give the same survivors, and through the selection rule, which needs no
network. With --negative the selection rule is applied to a fixed final
select on the case that it gets wrong, and the run fails unless it is caught.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.dirname(HERE))

import leaf_sort_reference as reference  # noqa: E402
import polar_model as model  # noqa: E402

VECTORS = 2000
SEED = 0x5047
DIRECTED_DRAWS = 8


def random_llr(rng):
    if rng.random() < 0.3:
        return rng.choice([-127, 127, 0, 1, -1])
    if rng.random() < 0.3:
        return rng.randint(-4, 4)
    return rng.randint(-127, 127)


def random_path_metric(rng):
    kind = rng.random()
    if kind < 0.2:
        return model.METRIC_INVALID
    if kind < 0.35:
        return rng.randint(3900, model.METRIC_SAT)
    if kind < 0.5:
        return rng.randint(0, 8)
    return rng.randint(0, model.METRIC_SAT)


def leaf_candidates(rng, list_size, info_mask):
    """Candidates of a real leaf step: one information mask shared by all paths."""
    path_metrics = [0] + [random_path_metric(rng) for _ in range(list_size - 1)]
    rng.shuffle(path_metrics)
    llrs = [[random_llr(rng) for _ in range(4)] for _ in range(list_size)]
    metrics, first_u3 = model.leaf_unit(llrs, path_metrics, info_mask)
    return metrics.tolist(), first_u3.tolist()


def drawn_candidates(rng, list_size, draw):
    metrics = [[draw() for _ in range(16)] for _ in range(list_size)]
    first_u3 = [[rng.randint(0, 1) for _ in range(8)] for _ in range(list_size)]
    return metrics, first_u3


def ordered(metrics, first_u3):
    """Put the smaller metric of every pair on its first candidate."""
    for path_metrics, hints in zip(metrics, first_u3):
        for q in range(8):
            first = q + 8 * hints[q]
            second = first ^ 8
            if path_metrics[first] > path_metrics[second]:
                path_metrics[first], path_metrics[second] = path_metrics[second], path_metrics[first]
    return metrics, first_u3


def split_lists(rng, list_size, best_paths, exact):
    """Every one of the best candidates on best_paths, the other paths behind.

    The best paths hold 0, 1, 2, 3, 5, 6, 7 and 8 on their first candidates
    and the others 10 to 17. With exact set, candidate q takes the q-th value,
    u3 is decided 0 everywhere and the second candidates are invalid, which at
    L = 5 is the case that a fixed final select gets wrong.
    """
    metrics = []
    first_u3 = []
    for path in range(list_size):
        values = [0, 1, 2, 3, 5, 6, 7, 8] if path in best_paths else list(range(10, 18))
        hints = [0] * 8 if exact else [rng.randint(0, 1) for _ in range(8)]
        if not exact:
            rng.shuffle(values)
        path_metrics = [model.METRIC_INVALID] * 16
        for q in range(8):
            first = q + 8 * hints[q]
            path_metrics[first] = values[q]
            if not exact:
                path_metrics[first ^ 8] = rng.choice([values[q], values[q] + 20, model.METRIC_SAT,
                                                      model.METRIC_INVALID])
        metrics.append(path_metrics)
        first_u3.append(hints)
    return metrics, first_u3


def directed(rng, list_size):
    """Split-list cases: the paths of the last descending merge, their mirror, then each path alone.

    The last merge takes paths P/2 and up as its descending list. Below P these
    are the paths that the earlier levels paired with pads.
    """
    half = model.network_width(list_size) // 2
    groups = [range(half, list_size), range(half)] + [[path] for path in range(list_size)]
    cases = [split_lists(rng, list_size, group, True) for group in groups]
    for _ in range(DIRECTED_DRAWS):
        cases += [split_lists(rng, list_size, group, False) for group in groups]
    return cases


def candidates(rng, list_size, index):
    kind = index % 10
    if kind in (0, 1, 2):
        return leaf_candidates(rng, list_size, rng.randint(8, 15))
    if kind == 3:
        # u3 frozen: pairs can go against their hints, so only the identities are checked
        return leaf_candidates(rng, list_size, rng.randint(1, 7))
    if kind == 4:
        return ordered(*drawn_candidates(rng, list_size, lambda: rng.randint(0, 5)))
    if kind == 5:
        return ordered(*drawn_candidates(rng, list_size, lambda: rng.randint(4090, 4095)))
    if kind == 6:
        return ordered(*drawn_candidates(rng, list_size, lambda: rng.choice([0, 1, 4094, 4095])))
    if kind == 7:
        return ordered(*drawn_candidates(rng, list_size, lambda: rng.randint(0, 40)))
    if kind == 8:
        return ordered(*drawn_candidates(rng, list_size, lambda: rng.randint(0, 4095)))
    # hints drawn without regard to the metrics, for the bit-exact compare alone
    return drawn_candidates(rng, list_size, lambda: rng.choice([rng.randint(0, 5), rng.randint(0, 4095)]))


def vectors(list_size):
    rng = random.Random(SEED + list_size)
    cases = [drawn_candidates(rng, list_size, lambda value=value: value)
             for value in (0, 17, model.METRIC_SAT, model.METRIC_INVALID)]
    cases += directed(rng, list_size)
    while len(cases) < VECTORS:
        cases.append(candidates(rng, list_size, len(cases)))
    return cases


def pack(fields):
    """Pack (value, width) fields, the first in the lowest bits, as hex digits."""
    word = 0
    shift = 0
    for value, width in fields:
        assert 0 <= value < (1 << width)
        word |= value << shift
        shift += width
    return "%0*x" % ((shift + 3) // 4, word)


def check(metrics, first_u3, survivors, best, list_size):
    """Fail on a survivor set that breaks the selection rule or differs from the unit reference."""
    faults = reference.selection_faults(metrics, first_u3, survivors, best, list_size)
    if faults:
        raise AssertionError("LIST_SIZE %d: %s" % (list_size, "; ".join(faults)))
    unit_survivors, unit_best = reference.sorter(metrics, first_u3, list_size)
    if [tuple(s) for s in unit_survivors] != survivors or unit_best != best:
        raise AssertionError("LIST_SIZE %d: model and unit reference differ" % list_size)


def write(list_size, folder):
    parent_width = (list_size - 1).bit_length()
    stimulus = []
    expected = []
    ruled = 0
    for metrics, first_u3 in vectors(list_size):
        survivor_metrics, parents, bits, best = model.sorter(metrics, first_u3, list_size)
        check(metrics, first_u3, list(zip(survivor_metrics, parents, bits)), best, list_size)
        ruled += reference.pairs_follow_hints(metrics, first_u3)

        fields = [(m, 12) for path_metrics in metrics for m in path_metrics]
        fields += [(bit, 1) for hints in first_u3 for bit in hints]
        stimulus.append(pack(fields) + "\n")

        fields = [(m, 12) for m in survivor_metrics]
        fields += [(parent, parent_width) for parent in parents]
        fields += [(b, 4) for b in bits]
        fields.append((best, 12))
        expected.append(pack(fields) + "\n")

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stimulus.hex"), "w") as out:
        out.writelines(stimulus)
    with open(os.path.join(folder, "expected.hex"), "w") as out:
        out.writelines(expected)
    with open(os.path.join(folder, "count.hex"), "w") as out:
        out.write("%08x\n" % len(stimulus))
    print("LIST_SIZE %d: %d vectors, %d of them against the best L" % (list_size, len(stimulus), ruled))


def negative():
    """Apply the check to a fixed final select at L = 5, which must be caught."""
    list_size = 5
    metrics, first_u3 = split_lists(None, list_size, [4], True)

    # Paths 0 to 3 form the ascending list and path 4 the descending one.
    ranked = sorted((metrics[p][c], p, c) for p in range(4) for c in range(16))
    ascending = ranked[:8]
    descending = sorted((metrics[4][c], 4, c) for c in range(16))[:8][::-1]
    survivors = [d if d[0] < a[0] else a for a, d in zip(ascending[:list_size], descending[:list_size])]
    best = min(s[0] for s in survivors)
    try:
        check(metrics, first_u3, survivors, best, list_size)
    except AssertionError as fault:
        print("fixed select caught: %s" % fault)
        return 0
    print("fixed select with metrics %s passed the check" % [s[0] for s in survivors])
    return 1


def main():
    if sys.argv[1:] == ["--negative"]:
        return negative()
    for list_size in model.LIST_SIZES:
        write(list_size, os.path.join(HERE, "l%d" % list_size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
