r23-clock-signoff: both revisions signed off with the balanced clock branches
=============================================================================

The flow of ``r22-clock-balance`` (commit ``655fade``) rebuilt both
revisions from their placements, the base first, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` ran our own layout checks and the whole
sign-off of each, in 69 minutes in all::

    SIGNOFF PASS polar_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS polar_dec_dcrc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The routed DEFs (MD5 ``097a0ef6...`` for the base, ``2feb5d10...`` for the
final revision) are the same as those of the scratch builds of ``r22``.
The final revision's ``frozen`` check found 0 changes of pins and 0 of the
outline against the new base layout.

==============================  ===================  ===================  ===================  ===================
figure                          base (r17)           base                 final (r19)          final
==============================  ===================  ===================  ===================  ===================
placed cells                    86,927               86,989               94,766               94,626
setup slack, SS                 +12.0 ps             +16.1 ps             +14.2 ps             +16.4 ps
hold slack, FF                  +8.8 ps              +8.3 ps              +7.6 ps              +8.5 ps
power at the workload           174.1 mW (estimate)  174.1 mW (estimate)  175.5 mW (estimate)  175.5 mW (estimate)
IR drop, VDD and VSS            2.69%, 2.30%         2.69%, 2.30%         2.69%, 2.30%         2.69%, 2.30%
register skew, SS / FF          35.6 / 28.0 ps       27.6 / 26.0 ps       30.3 / 31.5 ps       24.0 / 21.7 ps
SRAM lead, SS                   28.9-38.2 ps         28.8-37.7 ps         20.9-32.9 ps         34.6-45.7 ps
SRAM lead, FF                   15.6-25.7 ps         15.0-25.4 ps         11.4-22.6 ps         19.4-29.7 ps
insertion, SS                   283.8 ps             274.4 ps             --                   283.7 ps
mutants, all and control        28/30, 18/20         28/30, 18/20         28/30, 17/20         28/30, 17/20
coverage, lines and branches    99.8%, 99.6%         99.8%, 99.6%         99.8%, 99.6%         99.8%, 99.6%
==============================  ===================  ===================  ===================  ===================

The clock figures are those of ``make clock-tree`` on the extracted
layouts, and the rest the sign-off's. Power and IR drop rest on the SRAMs'
typical-only views. The mutant survivors are the same as before (3, 19,
95 and 108 in the base, 3, 20, 91, 97 and 109 in the final revision). Our
other layout checks passed again on both: the floorplan check (54.72% and
57.79% of the L-core), the routed-database checks, scan shift, the
four-state reset test, the SLVT share and the equivalence of the routed
netlists, and each negative test of the base failed as it must. The base's
tightened clock-tree run failed on every limit, as it must.

CI (``.ci/run``) then passed on a fresh clone of ``eb3b628`` with an empty
HOME in 27 minutes, and the slack check of its own base layout read the
recorded figures::

    figures: period_ns=0.909 setup_slack_ns=0.016061 hold_slack_ns=0.008338

Not run on these layouts: ``make release`` from a clean checkout,
``make handoff``, and the DRC draws of further seeds.
