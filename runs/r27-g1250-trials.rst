r27-g1250-trials: the two netlists of the 1.25 GHz grade, placed at 800 ps
==========================================================================

The grade runs ``core_clk`` at 800 ps at SS. Two netlists were synthesized
and placed at that period with the base's floorplan, scan flops, clock
gates, the 5% derates and 30 ps of setup uncertainty: the released RTL
mapped to LVT alone (``VARIANT=g1250`` with ``designs/polar_dec_g1250.json``)
and the RTL with ``eco/g1250.patch`` (an eighth sorter cycle, registers after
sorter levels 2, 4, 7, 9, 11, 14, 16 and 18, and the leaf unit's second
sub-tree f/g moved into its second cycle, so the leaf loop takes 12 cycles;
``designs/polar_dec_g1250_patch.json``). Both were judged after placement
repair with ``make trial-report``, which times the placed checkpoint with
the flow's estimates and counts the failing endpoints by unit.

The released RTL was placed twice. The first run (commit ``d65b235``) made
the choice. The second was placed by the grade's final settings (commit of
this record), which load the SLVT libraries as barred cells and change the
M8 straps, beside the patched RTL with the same settings.

======================================  =================  =================  =================
figure                                  released, first    released, final    patch, final
======================================  =================  =================  =================
synthesized cells                       79,754             79,754             82,818
placed cells (taps and macros aside)    87,885             88,587             88,436
setup WNS at SS, placed                 -2.3 ps            +10.1 ps           +17.9 ps
setup TNS                               -6.6 ps            0                  0
failing endpoints                       4                  0                  0
  leaf units / sorter / port            2 / 1 / 1          0                  0
endpoints within 40 ps (5%)             3,320              3,092              125
  sorter                                2,505              2,458              32
  leaf units                            595                486                74
  ``fg_array``                          164                140                17
  traceback, psum, ``tree_ctrl``        27, 23, 4          0, 0, 4            0, 0, 1
cells by flavour, L / R / SL            87,867 / 18 / 0    88,569 / 18 / 0    88,418 / 18 / 0
cells on failing paths (SLVT estimate)  65 (0.1%)          0                  0
512-LLR latency, interval (cycles)      1,949, 1,451       1,949, 1,451       2,003, 1,505
======================================  =================  =================  =================

The 18 RVT cells are the clock gates that the RTL instantiates. The SLVT
estimate counts every combinational cell on the worst path of each failing
endpoint, which is what a swap to SLVT on those paths would touch at most.

Choice. The rule was to take the released RTL if its placed WNS lay within
5% of the period (40 ps) and the SLVT that its failing paths would need
stayed under 20% of the cells, and the patch otherwise. The released RTL
missed by 2.3 ps with four failing endpoints whose paths hold 65 cells, so
it was taken. The review's wall of paths is real (3,320 endpoints within
40 ps, three quarters of them in the sorter), but mapping to LVT alone gave
each stage the 8% that it needed: about half of the base's sorter drivers
are RVT, and LVT is about 22% faster at SS. The patch has more slack in
every stage (+23 to +50 ps in the loop stages, ``make g1250-stages``), but
costs 54 cycles of latency per 512-LLR codeword and 3,064 synthesized
cells, and it would add an RTL change to the grade that the released RTL
does not need. It stays in ``eco/`` with its bench and cycle checks
(``make g1250-bench``, ``make g1250-cycles``).

The narrow cones that the review named at 800 ps all meet on the released
RTL at LVT once placed and routed. On the grade's signed-off layout
(``r28-g1250-closure``, timed on sign-off's netlist and SS parasitics)
``out_ready`` to the payload skid register has +12.6 ps, ``llr_valid`` to
the beat register +29.2 ps, and the write mask of path 4's memories
+204.4 ps.
Their causes were RVT cells, which the LVT mapping removed, so no
duplicated driver was needed. The information-bit count of ``tree_ctrl``,
the 1.1 GHz base's worst path (+16.1 ps at 909 ps), has +13.2 ps there at
800 ps, so the grade keeps its ripple adder as well. On the patched RTL it
placed at +35.6 ps and was left out of the patch.

Not checked: the patched netlist was not taken past placement, so its
clock tree, routing and sign-off are unknown.
