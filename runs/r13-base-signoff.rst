r13-base-signoff: the whole sign-off of the base at LIST_SIZE 5
===============================================================

The base layout of the flow at commit ``5ab91ad`` (rebuilt bit for bit by
the flow at ``51ea36b``: the final DEFs have the same checksum) went through
the whole sign-off command. Every check passed but ``record``, whose
figures in ``runs/signoff.csv`` were those of list size 4:

::

  PASS  slack        42 of 42 items passed
  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  record       10 of 17 items passed
  SIGNOFF FAIL polar_dec (not signed off): 27 passed; failed: record;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults

(``lock`` was not applicable because the run stood in a second checkout of
the repository, beside which the locked limits do not lie; CI compares them.)

=================================  ==================  ==================
figure                             r07 (L = 4)         r13 (L = 5)
=================================  ==================  ==================
setup slack, func, SS              +24.3 ps            +13.3 ps
hold slack, func, FF               +7.8 ps             +8.1 ps
setup slack, shift, SS             --                  +559.8 ps
synthesized cells                  60,062              79,923
cell area                          9,034 um2           12,114 um2
die (bounding box)                 28,005 um2          35,794 um2
wire length                        373,762 um          532,560 um
power, workload at TT              149.6 mW            173.9 mW (161.6 SRAM)
static drop, VDD and VSS           2.67%               2.69%, 2.30%
mutants caught                     28 of 30            28 of 30
line and branch coverage           99.8%, 99.6%        99.8%, 99.6%
DRC windows run, violations        59 of 294, 0        77 of 384, 0
512-LLR latency, interval          1,948, 1,451        1,949, 1,451
=================================  ==================  ==================

The worst setup path runs inside the sorter (``g_level[5]`` to
``g_level[8]``), the worst hold path is a scan input in the sorter. The
power and drop are estimates: 161.6 of the 173.9 mW are the SRAMs' power
from their typical-only views and the specification's figures. The two
surviving mutants are the same two as at list size 4; the tests added for
them act below the top level or outside sign-off's build
(``doc/verification.rst``). The register comparison with the RTL rests 10
of 36,976 points on random simulation.

The figures were then written to ``runs/signoff.csv`` by a run of the
checks that make them, with ``--record`` (``r14-record``). Our own clock-tree
targets are missed on this layout (``r11-clock-wires``, ``signoff/pending``).
