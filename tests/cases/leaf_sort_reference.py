"""Leaf step and sorter network of the Decoding algorithm, for the unit vectors."""

LLR_MAX = 127
METRIC_INVALID = 4095
METRIC_SAT = 4094
PAD_KEY = METRIC_INVALID + 1


def saturate(value):
    return max(-LLR_MAX, min(LLR_MAX, value))


def llr_f(a, b):
    smaller = min(abs(a), abs(b))
    return -smaller if (a < 0) != (b < 0) else smaller


def llr_g(a, b, s):
    return saturate(b - a if s else b + a)


def leaf(llrs, metric, info_mask):
    """Return the 16 candidate metrics and the 8 hard decisions of u3 (0 where u3 is frozen)."""
    l0 = llr_f(llrs[0], llrs[2])
    l1 = llr_f(llrs[1], llrs[3])
    metrics = []
    first_u3 = []
    for c in range(16):
        u = [(c >> i) & 1 for i in range(4)]
        r0 = llr_g(llrs[0], llrs[2], u[0] ^ u[1])
        r1 = llr_g(llrs[1], llrs[3], u[1])
        decision_llrs = (
            llr_f(l0, l1),
            llr_g(l0, l1, u[0]),
            llr_f(r0, r1),
            llr_g(r0, r1, u[2]),
        )
        penalty = 0
        for llr, bit in zip(decision_llrs, u):
            if bit != (1 if llr < 0 else 0):
                penalty += abs(llr)
        if metric == METRIC_INVALID or c & ~info_mask & 0xF:
            metrics.append(METRIC_INVALID)
        else:
            metrics.append(min(METRIC_SAT, metric + penalty))
        if c < 8:
            first_u3.append(1 if decision_llrs[3] < 0 and info_mask & 8 else 0)
    return metrics, first_u3


# Sorter elements are (metric, parent path, candidate index); only the metric is compared.

def compare_exchange(wires, i, j, up):
    if (up and wires[j][0] < wires[i][0]) or (not up and wires[j][0] > wires[i][0]):
        wires[i], wires[j] = wires[j], wires[i]


def merge(wires, index, up):
    if len(index) < 2:
        return
    half = len(index) // 2
    for k in range(half):
        compare_exchange(wires, index[k], index[k + half], up)
    merge(wires, index[:half], up)
    merge(wires, index[half:], up)


def sort(wires, index, up):
    if len(index) == 2:
        # Pair rule: the wires arrive with the first candidate on the lower one.
        if not up:
            wires[index[0]], wires[index[1]] = wires[index[1]], wires[index[0]]
        return
    half = len(index) // 2
    sort(wires, index[:half], True)
    sort(wires, index[half:], False)
    merge(wires, index, up)


def prune(path, metrics, first_u3, width):
    wires = []
    for q in range(8):
        first = q + 8 * first_u3[q]
        second = q + 8 * (1 - first_u3[q])
        wires.append((metrics[first], path, first))
        wires.append((metrics[second], path, second))
    sort(wires, list(range(8)), True)
    sort(wires, list(range(8, 16)), False)
    kept = [wires[i + 8] if wires[i + 8][0] < wires[i][0] else wires[i] for i in range(8)]
    while len(kept) > width:
        half = len(kept) // 2
        for i in range(half):
            compare_exchange(kept, i, i + half, True)
        kept = kept[:half]
    return kept


def network_width(list_size):
    return 1 << (list_size - 1).bit_length()


def sorter(metrics, first_u3, list_size):
    """metrics[p][c] and first_u3[p][q] for every path p.

    Return the survivors as (metric, parent, bits) and the best metric.
    """
    width = network_width(list_size)
    lists = [prune(p, metrics[p], first_u3[p], width) for p in range(list_size)]

    # Missing paths enter as lists of pads, keyed one above the invalid metric
    # so that a pad loses every compare against a real candidate.
    lists += [[(PAD_KEY, p, 0)] * width for p in range(list_size, width)]

    while len(lists) > 1:
        last = len(lists) == 2
        merged = []
        for group in range(len(lists) // 2):
            ascending = list(lists[2 * group])
            descending = list(lists[2 * group + 1])
            merge(ascending, list(range(width)), True)
            merge(descending, list(range(width)), False)

            # The best L of an ascending and a descending list of P face each
            # other at distance 2P - L, which is P when L = P.
            kept = list_size if last else width
            shift = width - kept
            merged.append([descending[i + shift] if descending[i + shift][0] < ascending[i][0] else ascending[i]
                           for i in range(kept)])
        lists = merged
    best = min(ascending[0][0], descending[width - 1][0])
    return lists[0], best


# Selection rule, independent of the network

def pairs_follow_hints(metrics, first_u3):
    """True when every first candidate of a pair is no worse than its partner.

    The leaf unit gives this whenever u3 is an information bit, and the sorter
    keeps the best L only then, because it never compares the two of a pair.
    """
    for path_metrics, hints in zip(metrics, first_u3):
        for q in range(8):
            first = q + 8 * hints[q]
            if path_metrics[first] > path_metrics[first ^ 8]:
                return False
    return True


def selection_faults(metrics, first_u3, survivors, best, list_size):
    """Ways in which a sorter result breaks the selection rule, as text.

    survivors is a list of (metric, parent, bits). Every survivor must name a
    distinct candidate of a real path with the metric it carries. When the
    pairs follow their hints, the survivor metrics must also be the L smallest
    of the 16 L candidate metrics and the best metric their minimum. Ties only
    decide which candidates survive, so the metrics are compared as multisets.
    """
    faults = []
    if len(survivors) != list_size:
        return ["%d survivors for LIST_SIZE %d" % (len(survivors), list_size)]

    named = set()
    for slot, (metric, parent, bits) in enumerate(survivors):
        if not 0 <= parent < list_size:
            faults.append("survivor %d: parent %d is not a path" % (slot, parent))
            continue
        if not 0 <= bits < 16:
            faults.append("survivor %d: bits %d are not a candidate" % (slot, bits))
            continue
        if metrics[parent][bits] != metric:
            faults.append("survivor %d: candidate %d of path %d has metric %d, not %d"
                          % (slot, bits, parent, metrics[parent][bits], metric))
        if (parent, bits) in named:
            faults.append("survivor %d: candidate %d of path %d survives twice" % (slot, bits, parent))
        named.add((parent, bits))

    kept = sorted(s[0] for s in survivors)
    if best != kept[0]:
        faults.append("best metric %d, smallest survivor %d" % (best, kept[0]))

    if pairs_follow_hints(metrics, first_u3):
        smallest = sorted(m for path_metrics in metrics for m in path_metrics)[:list_size]
        if kept != smallest:
            faults.append("survivor metrics %s, smallest candidates %s" % (kept, smallest))
        if best != smallest[0]:
            faults.append("best metric %d, smallest candidate %d" % (best, smallest[0]))
    return faults
