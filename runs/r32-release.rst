r32-release: release 1.3, with the spare cells and the fixed base
=================================================================

A fresh clone of commit ``caa8f9b``, with an empty build folder, ran
``make release THREADS=8``: ``make signoff`` with the sign-off command's
release bars, for the base, the final revision, the 1.25 GHz grade and the
fixed base in turn. Each was built to GDS (the fixed base from the base's
routed database of the same run) and went through our layout checks,
equivalence and the whole sign-off. It took 138 minutes, the first 44 of them
beside a CI run on another clone.

::

    SIGNOFF PASS polar_dec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS polar_dec_dcrc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS polar_dec_g1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS polar_dec_meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that has no locked files beside it.
The ``record`` check matched every recorded figure of ``runs/signoff.csv``
within its bounds: 17 of 17 for the base, 23 of 23 for the final
revision, 17 of 17 for the grade and 18 of 18 for the fixed base. The base's figures had been recorded by
its whole sign-off (``r30-spares``), those of the other three by sign-off
runs of the checks that give them, since a release run may not record. The
final DEFs equal bit for bit those of the working tree that were recorded:
MD5 ``024d5721...`` for the base, ``31aaea96...`` for the final revision,
``2edf6eea...`` for the grade and ``eb556fc5...`` for the fixed base.

Worst paths
-----------

========================  ==========================================================================  ================================================================
layout                    worst setup at SS                                                           worst hold at FF
========================  ==========================================================================  ================================================================
base                      +18.7 ps, ``u_dec_core.u_fg_array.g_path[2].u_slice.result[10]`` to         +8.7 ps, ``u_dec_core.u_sorter.g_level[14].data[273]`` to
                          ``u_dec_core.g_leaf[2].u_leaf_unit.tree_penalty_u01[0][6]``                 ``data[290]``
final revision            +17.1 ps, ``u_dec_core.g_leaf[4].u_leaf_unit.tree_metric[1]`` to            +8.3 ps, ``u_dec_core.u_sorter.g_level[5].data[177]`` to
                          ``out_metric[60]``                                                          ``data[172]``
grade                     +7.3 ps, ``u_dec_core.u_sorter.g_level[2].data[529]`` to                    +7.6 ps, ``u_dec_core.u_sorter.g_level[5].data[192]`` to
                          ``u_dec_core.u_sorter.g_level[5].data[529]``                                ``data[194]``
fixed base                +18.7 ps, the base's path                                                   +8.7 ps, the base's path
========================  ==========================================================================  ================================================================

Figures
-------

=================================  ===============  ===============  ===============  ===============
figure                             base             final revision   grade            fixed base
=================================  ===============  ===============  ===============  ===============
setup slack, SS                    +18.7 ps         +17.1 ps         +7.3 ps          +18.7 ps
hold slack, FF                     +8.7 ps          +8.3 ps          +7.6 ps          +8.7 ps
synthesized cells                  79,923           87,979           79,731           79,535 (patched)
placed cells, spares aside         87,192           95,037           94,054           87,192
power at the workload (estimate)   174.7 mW         175.7 mW         194.3 mW         174.7 mW
IR drop VDD, VSS (estimate)        2.69%, 2.30%     2.69%, 2.30%     2.09%, 2.23%     2.69%, 2.30%
mutants killed (control)           28/30 (18/20)    28/30 (17/20)    28/30 (18/20)    28/30 (18/20)
coverage, lines and branches       99.8%, 99.6%     99.8%, 99.6%     99.8%, 99.6%     99.8%, 99.6%
DRC, 77 of 384 windows             0                0                0                0
``frozen``                         --               pins, outline    pins, outline    0 cells added,
                                                                                      removed, resized
                                                                                      or moved; 24
                                                                                      nets rerouted
=================================  ===============  ===============  ===============  ===============

Our own checks passed on all four layouts in the same run, with
``tb/pending`` empty: the floorplan, scan and spare targets on the three
placed layouts, the routed-database checks, scan shift through all 16
chains, the four-state reset test (on the fixed base with its layout's
netlist), the clock-tree targets, the SLVT share and equivalence with the
RTL, and for the fixed base its layer count, read-back, the rewired
registers' slack and its bench with the negative runs on the base RTL. The
negative tests of the base's checks failed as they must.

CI (``.ci/run``, empty HOME) passed on a fresh clone of ``caa8f9b`` in 44
minutes, beside the release run, with the fixed base's lock, design and
bench checks in it (bench 16 of 16, admission gap 26 cycles), and its base
layout gave the recorded slack (+18.7 ps setup, +8.7 ps hold).

``make handoff`` on the same clone then wrote the views of all four layouts
in 3 minutes, the fixed base's change list beside its views, and each scan
DEF agreed with its shift test on 16 of 16 chains.
