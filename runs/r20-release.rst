r20-release: release 1.0 from a clean checkout
===============================================

A fresh clone of commit ``29c5071``, with an empty build folder, ran
``make release THREADS=8``: ``make signoff`` with the sign-off command's
release bars. It built the base to GDS, ran our layout checks and their
negative tests, equivalence and the whole sign-off, and then did the same
for the final revision. It took 67 minutes, with CI sharing the machine for
28 of them.

::

    SIGNOFF PASS polar_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS polar_dec_dcrc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``release: true``. The ``lock`` check compared the
locked limits (2 of 2), and ``record`` matched every recorded figure of
``runs/signoff.csv``: 17 of 17 for the base and 23 of 23 for the final
revision. The final DEFs equal those of ``r17-base-signoff`` and
``r19-dcrc-signoff`` bit for bit (MD5 ``a8ec553e...`` and
``bc8dacb0...``), so every figure of those records holds for the release.

Our own checks in the same run passed but for the three register-skew
rows of ``signoff/pending``, which printed ``OPEN``. Commits after
``29c5071`` change documents, pictures and run records only.

CI (``.ci/run`` on a fresh clone of ``1910868`` with an empty HOME)
passed in 28 minutes.
