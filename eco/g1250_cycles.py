"""Per-codeword cycles of the 1.25 GHz grade against the base's plus the model's extra loop cycles."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import polar_model as pm  # noqa: E402

NONE = 0xFFFFFFFF
# descriptor fields that ingest passes on; the reserved bits above them stay behind
FIELDS = (1 << 38) - 1


class Run:
    """The cycle records and monitor events of one bench run."""

    def __init__(self, path):
        self.path = path
        records = []
        self.descs = {}
        self.decodes = []
        self.stalls = []
        for line in open(path):
            fields = line.split()
            if line.startswith("CYCLES "):
                records.append(int(fields[1], 16))
            elif line.startswith("MONITOR DESC "):
                self.descs[int(fields[2])] = int(fields[3], 16)
            elif line.startswith("MONITOR DECODE "):
                self.decodes.append((int(fields[2]), int(fields[3], 16), fields[4] == "1", int(fields[5], 16)))
            elif line.startswith("MONITOR STALL "):
                self.stalls.append(int(fields[2]))
        if not records or records[0] != len(records) - 1:
            sys.exit(f"{path}: no complete CYCLES record")
        self.codewords = [((r >> 64) & NONE, (r >> 32) & NONE, r & NONE) for r in records[1:]]

    def finished(self, i):
        return NONE not in self.codewords[i]

    def latency(self, i):
        _, beat, status = self.codewords[i]
        return status - beat

    def stalled(self, i):
        """The consumer stalled between the last beat and the status."""
        _, beat, status = self.codewords[i]
        return any(beat < stall <= status for stall in self.stalls)

    def idle(self, i):
        """Every codeword taken before it has sent its status by its last beat."""
        taken, beat, _ = self.codewords[i]
        for other, (other_taken, _, other_status) in enumerate(self.codewords):
            if other != i and other_taken < taken and other_status != NONE and other_status >= beat:
                return False
        return True

    def decode_of(self, i):
        """Cycle, descriptor and pattern slots of the first decode start after the last beat."""
        taken, beat, status = self.codewords[i]
        desc = self.descs.get(taken)
        if desc is None:
            sys.exit(f"{self.path}: no descriptor taken at cycle {taken} for codeword id {i}")
        for cycle, decode_desc, loaded, pattern in self.decodes:
            if beat < cycle < status:
                if decode_desc & FIELDS != desc & FIELDS:
                    sys.exit(f"{self.path}: codeword id {i} decodes descriptor {decode_desc:016x}, took {desc:016x}")
                slots = [None] * pm.PATTERN_SLOTS
                if loaded:
                    slots[pm.Descriptor.unpack(desc).pattern] = pattern
                return cycle, desc & FIELDS, slots
        sys.exit(f"{self.path}: no decode start for codeword id {i}")


def compare(base, grade, leaf_loop):
    """Lines of the comparison, the codewords checked (idle, all) and the mismatches.

    A codeword that finds the decoder idle must take the model's extra cycles
    more from its last beat to its status. One queued behind another also
    waits for the extra cycles of the one ahead, so for every codeword the
    cycles are compared from its decode start. Codewords that meet a consumer
    stall are left out, because the bench's stalls fall on fixed cycles.
    """
    lines = []
    idle_checked = 0
    checked = 0
    mismatches = 0
    for name in sorted(base):
        first, second = base[name], grade[name]
        if len(first.codewords) != len(second.codewords):
            lines.append(f"{name}: {len(first.codewords)} codewords in the base, {len(second.codewords)} in the grade")
            mismatches += 1
            continue
        counts = {"idle": 0, "queued": 0, "stalled": 0, "other": 0}
        for i in range(len(first.codewords)):
            if not (first.finished(i) and second.finished(i)):
                continue
            if first.stalled(i) or second.stalled(i):
                counts["stalled"] += 1
                continue
            start, desc, slots = first.decode_of(i)
            other_start, other_desc, other_slots = second.decode_of(i)
            # A reset run may offer other codewords under the same id in the two builds.
            if (desc, slots) != (other_desc, other_slots):
                counts["other"] += 1
                continue
            expected = pm.loop_cycles(desc, slots, leaf_loop)
            if first.idle(i) and second.idle(i):
                counts["idle"] += 1
                seen = second.latency(i) - first.latency(i)
                if seen != expected:
                    mismatches += 1
                    lines.append(f"{name}: codeword id {i} finds the decoder idle and takes {second.latency(i)} cycles "
                                 f"from its last beat, the base {first.latency(i)}: {seen} more where the model has "
                                 f"{expected}")
            else:
                counts["queued"] += 1
            seen = (second.codewords[i][2] - other_start) - (first.codewords[i][2] - start)
            if seen != expected:
                mismatches += 1
                lines.append(f"{name}: codeword id {i} takes {seen} more cycles from its decode start than in the "
                             f"base where the model has {expected}")
        lines.append(f"{name}: {counts['idle']} idle and {counts['queued']} queued codewords checked, "
                     f"{counts['stalled']} stalled and {counts['other']} differing ones left out")
        idle_checked += counts["idle"]
        checked += counts["idle"] + counts["queued"]
    return lines, idle_checked, checked, mismatches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path, help="folder of the base RTL's run logs")
    parser.add_argument("grade", type=Path, help="folder of the grade's run logs")
    parser.add_argument("--leaf-loop", type=int, default=12)
    parser.add_argument("--minimum-idle", type=int, default=50, help="idle codewords that must be checked")
    parser.add_argument("--minimum", type=int, default=200, help="codewords that must be checked")
    parser.add_argument("--doctor", action="store_true",
                        help="move the status of the first checked codeword of each run one cycle later")
    args = parser.parse_args()

    names = sorted(path.name for path in args.base.glob("*.log"))
    if not names or names != sorted(path.name for path in args.grade.glob("*.log")):
        sys.exit(f"{args.base} and {args.grade} do not hold the same runs")
    base = {name: Run(args.base / name) for name in names}
    grade = {name: Run(args.grade / name) for name in names}
    if args.doctor:
        for name in names:
            for i, (taken, beat, status) in enumerate(grade[name].codewords):
                if base[name].finished(i) and grade[name].finished(i) and base[name].idle(i) and grade[name].idle(i):
                    grade[name].codewords[i] = (taken, beat, status + 1)
                    break

    lines, idle_checked, checked, mismatches = compare(base, grade, args.leaf_loop)
    if idle_checked < args.minimum_idle or checked < args.minimum:
        lines.append(f"only {idle_checked} idle and {checked} codewords in all checked, "
                     f"at least {args.minimum_idle} and {args.minimum} needed")
        mismatches += 1
    print("\n".join(lines))
    print(f"{checked} codewords checked, {idle_checked} of them idle, {mismatches} mismatches")
    sys.exit(1 if mismatches else 0)


if __name__ == "__main__":
    main()
