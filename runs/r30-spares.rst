r30-spares: spare cells in all three layouts
============================================

A new stage (``flow/spares.tcl``) places clusters of spare cells after
global placement and before scan stitching, so that a later fix can be made
in metal only. It lays a grid of at most 20 um over the core's bounding box
(12 by 8 steps of 18.95 x 18.77 um), bins the global placement's cells by
row and 20 sites, and puts each cluster on the least-used free footprint of
two rows by 3.24 um near its grid point. Bins under a macro and its halo,
under the notch's hard blockage and off the rows are blocked. The spares
are held (FIRM) through the incremental placement after stitching, so the
cells around them make room, and are legalized with the rest.

The first placement of the stage showed two faults of our own: the row
spans were read one a row, so the rows cut by the path memories blocked
the whole lower arm, and the stitcher stopped on the spare flop, whose QN
had no net. Four placements then set the cluster and the search:

=========================================  ========  =====  ===============
cluster and search                         clusters  cells  farthest register
=========================================  ========  =====  ===============
12 cells, within 5 um                      75        900    16.3 um
11 cells, within 2 um                      68        748    22.5 um
11 cells, within 2 um, widening            81        891    14.9 um
10 cells, within 1 um, widening (taken)    79        790    14.4 um
=========================================  ========  =====  ===============

The 5 um search let a cluster drift far enough from its grid point to
leave registers 16 um from the nearest one. Without a widening search the
grid points beside macros and the notch found no free footprint and were
dropped, which left holes. With 11 or 12 cells a cluster the count came to
891 and 900, at the top of the 600 to 900 band and over 1% of the placed
cells, so the cluster has one inverter and one NAND2 (seven gates, a scan
flop and two ties). The floorplan check now holds the design's own cells to
53% +- 3 and reports the spares beside them:

::

    PASS utilization: 54.53% of the L-core (27722.1 um2, 6 die vertices), target 53% +- 3, spares aside
    PASS scan_chains: 15 on core_clk (740 to 741 flops), 1 on ring_clk ([507]), unstitched scan flops 0
    PASS spares: 790 cells in 79 clusters (88.7 um2, 0.32% of the L-core), wanted 600 to 900;
         farthest register 14.4 um (u_out_fmt.word_total\[2\]$_DFFE_PP_), reach 15 um; faults: none

The 1.25 GHz grade
------------------

With the spares in, the grade's own cells came to 56.08% of the L-core,
0.08 points over the floorplan check's bound (55.90% at release 1.2). Its
placement repair at a 10 ps setup margin upsized 15,979 cells and added
4,047 buffers for +18.2 ps at placement, and the routed layout still read
-3.6 ps before the timing ECO. Two changes were placed side by side:

====================================  ===========  ===============  ===============
grade placement                       utilization  farthest reg.    setup, extracted
====================================  ===========  ===============  ===============
spares held, 10 ps margin (first)     56.08%       14.7 um          -3.6 ps before ECO
spares free in the incremental place  56.16%       21.1 um          --
spares held, 5 ps margin (taken)      55.73%       14.7 um          +3.0 ps before ECO
====================================  ===========  ===============  ===============

Letting the spares move with the incremental placement gave more area and
moved clusters away from their grid points. A 5 ps margin at placement for
the grade alone (``place_setup_margin``) kept its own cells at 55.73%, and
the routed layout reached the timing ECO at +3.0 ps, which then swapped 35
cells to SLVT in place of 72 (+4.9 ps after it, at the flow's extraction).
The base and the final revision keep 10 ps.

Sign-off
--------

The base's whole sign-off with ``--record`` passed:

::

    SIGNOFF PASS polar_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=79923 placed_cells=87982 cell_area_um2=12222 power_mw=174.66
             setup_slack_ns=0.018706 hold_slack_ns=0.008683 ir_drop_pct=2.69

Its worst setup path at SS (+18.7 ps) runs from
``u_dec_core.u_fg_array.g_path[2].u_slice.result[10]`` to
``u_dec_core.g_leaf[2].u_leaf_unit.tree_penalty_u01[0][6]``, and its worst
hold path at FF (+8.7 ps) from ``u_dec_core.u_sorter.g_level[14].data[273]``
to ``data[290]`` of the same level. Our own checks passed on its layout:
the floorplan and scan targets above, the routed database (0 router
violations, 89,867 nets routed), scan shift through all 16 chains with the
79 spare flops in them, the four-state reset test, the clock-tree targets
(register skew 24.8 ps at SS and 18.0 ps at FF, insertion 280.9 ps, SRAM
lead 29.6 to 35.5 ps at SS and 18.9 to 25.0 ps at FF) and the SLVT share
(0%). Each negative case failed as it must, the untied spare among them.

=======================  ===========  ==========
base                     release 1.2  spares
=======================  ===========  ==========
setup slack, SS          +16.1 ps     +18.7 ps
hold slack, FF           +8.3 ps      +8.7 ps
placed cells             86,989       87,982
cell area                --           12,222 um2
power (estimate)         174.1 mW     174.7 mW
=======================  ===========  ==========
