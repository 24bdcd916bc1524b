r17-base-signoff: the base with the balanced SRAM tree, recorded
=================================================================

The base layout of ``r16-sram-tree`` (final DEF MD5 ``a8ec553e...``, the
same from two checkouts) ran through the whole sign-off with ``--record``
at ``-j 8`` in about 27 minutes. Its largest memory use was about 20 GB.

::

    SIGNOFF PASS polar_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  =======================  =======================
figure                       r15 (star SRAM tree)     r17 (balanced tree)
===========================  =======================  =======================
setup slack, SS              +13.3 ps                 +12.0 ps
hold slack, FF               +8.1 ps                  +8.8 ps
power at the workload        173.9 mW (estimate)      174.1 mW (estimate)
IR drop, VDD and VSS         2.69%, 2.30% (estimate)  2.69%, 2.30% (estimate)
placed cells                 86,891                   86,927
wire length                  532,562 um               530,846 um
DRC violations               0 on 77 of 384 windows   0 on 77 of 384 windows
mutants, all and control     28 of 30, 18 of 20       28 of 30, 18 of 20
===========================  =======================  =======================

The balanced tree adds 36 cells and moves setup slack by 1.3 ps and hold
by 0.7 ps. The SRAM pins now lead the register mean by 28.9 to 38.2 ps at
SS, against 30.2 to 57.6 ps before. The survivors are still mutants 3 and 19, argued
in the verification document. Our own checks on this layout pass except
the base's register skew at SS (35.6 ps), which stays pending.
