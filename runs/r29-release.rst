r29-release: release 1.2 from a clean checkout, with the 1.25 GHz grade
=======================================================================

A fresh clone of commit ``74769c4``, with an empty build folder, ran
``make release THREADS=8``: ``make signoff`` with the sign-off command's
release bars, for the base, the final revision and the 1.25 GHz grade in
turn. Each was built to GDS and went through our layout checks,
equivalence and the whole sign-off. It took 86 minutes, the
first half of them beside a CI run on another clone.

::

    SIGNOFF PASS polar_dec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS polar_dec_dcrc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS polar_dec_g1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that has no locked files beside it.
The ``record`` check matched every recorded figure of ``runs/signoff.csv``:
17 of 17 for the base, 23 of 23 for the final revision and 17 of 17
for the grade. The final DEFs equal bit for bit those that the recorded
sign-offs judged: MD5 ``097a0ef6...`` for the base and ``2feb5d10...`` for
the final revision (``r23-clock-signoff``), and ``4e7b4aaa...`` for the grade
(``r28-g1250-closure``).

Our own checks passed on all three layouts in the same run, with
``tb/pending`` empty: the floorplan and scan targets, the routed-database
checks, scan shift through all 16 chains, the four-state reset test, the
clock-tree targets, the SLVT share and equivalence with the RTL. The
negative tests of the base's checks failed as they must.

The first try of this run, on the commit before, was stopped once a ``make
handoff`` in the working tree showed the fault that commit ``74769c4``
mends: the grade's make, called from the base's, took the base's exported
constraints and built the grade at 909 ps, which left its clock trunk in
LVT. ``make handoff`` then wrote the three variants' views from the same
layouts as this run, each scan DEF agreeing with its shift test on 16 of 16
chains.

CI (``.ci/run``, empty HOME) passed on a fresh clone of ``74769c4`` in 26
minutes, with the grade's lock, design and bench checks, and its base
layout gave the recorded slack (+16.1 ps setup, +8.3 ps hold).
