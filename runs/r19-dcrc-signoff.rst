r19-dcrc-signoff: the final revision signed off in the base's outline
======================================================================

The final revision with packed fail flags (``r18-dcrc-first``) was
synthesized and laid out again from the frozen floorplan and grid (final
DEF MD5 ``bc8dacb0...``) and ran through the whole sign-off with
``--record`` at ``-j 8`` in 29 minutes::

    SIGNOFF PASS polar_dec_dcrc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check against the base's routed DEF of ``r17-base-signoff``
found 0 changes of pins and 0 of the outline.

============================  ==========================  ==========================
figure                        base (r17)                  final revision (r19)
============================  ==========================  ==========================
synthesized cells             79,923                      87,979 (+10.1%)
placed cells                  86,927                      94,766
registers                     11,533                      12,115
setup slack, SS               +12.0 ps                    +14.2 ps
hold slack, FF                +8.8 ps                     +7.6 ps
power at the workload         174.1 mW (estimate)         175.5 mW (estimate)
IR drop, VDD and VSS          2.69%, 2.30% (estimate)     2.69%, 2.30% (estimate)
512-LLR latency, interval     1,949, 1,451 cycles         1,949, 1,451 cycles
mutants, all and control      28 of 30, 18 of 20          28 of 30, 17 of 20
coverage, lines and branches  99.8%, 99.6%                99.8%, 99.6%
DRC violations                0 on 77 of 384 windows      0 on 77 of 384 windows
============================  ==========================  ==========================

The gate-level runs passed 24 of 24 from random start states, and the
register check 7 of 7. The survivors are mutants 3 and 20 of the full draw
and 91, 97 and 109 of the control draw, with the same numbers as before
the flags were packed, so the arguments in the verification document still
name them. Our own checks pass on this layout (floorplan at 57.79% of the
L-core, routed database, scan shift, reset, equivalence) except the
register skew of ``core_clk``: 30.3 ps at SS and 31.5 ps at FF against our
30 ps, where the first layout of the final revision had 16.5 and 18.3 ps.
The SRAM clock pins lead the register mean by 20.9 to 32.9 ps at SS and
11.4 to 22.6 ps at FF, inside both windows. The two skew rows stand in
``signoff/pending``.
