r15-base-record: the base's whole sign-off with its figures recorded
=====================================================================

The machine was replaced, so the base was built again from the checkout
(synthesis to GDS in 1 minute 49 seconds at eight threads). The final DEF
is byte for byte the layout of ``r13-base-signoff`` (MD5 ``516e5382...``).
The whole sign-off then ran with ``--record`` at ``-j 8`` in 29 minutes,
with nothing else sharing the machine but the final revision's layout.

::

    SIGNOFF PASS polar_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench and power builds that had timed out in ``r14-record`` finished
this time, and two recorded figures changed. The power of the list size 4
layout gave way to that of the list size 5 layout.

=============================  ===========  ===========
figure                         before       r15
=============================  ===========  ===========
``bench_n512_latency_cycles``  1,948        1,949
``power_mw``                   149.6        173.9
=============================  ===========  ===========

All other figures equal those of r13: setup +13.3 ps at SS, hold +8.1 ps
at FF, IR drop 2.69%, 0 DRC violations on 77 of 384 windows, mutants
28 of 30, coverage 99.8% of lines and 99.6% of branches. The power
(161.6 of 173.9 mW in the SRAMs) and the drop rest on the SRAMs'
typical-only views and are estimates.

Our own checks ran on the same layout (``make check check-route
layout-tests layout-tests-negative equivalence``). All pass but the two
clock-tree rows that stand in ``signoff/pending``: register skew 35.4 ps
at SS against 30 ps, and the SRAM clock pins 17.2 to 44.5 ps ahead of the
register mean at FF against 10 to 35 ps.
