r12-final-revision: the final revision through the flow
=======================================================

The final revision (``VARIANT=dcrc``: the RTL with ``eco/dcrc.patch``) went
through the same stages as the base, from the same frozen outline, macro and
pin placement and grid, with a placement density of 0.66 and no reserve
zone. The floorplan check, the routed-database check and the clock-tree
check ran on it.

=====================================  ===============  ===============
figure                                 base (r11)       final revision
=====================================  ===============  ===============
synthesized cells                      79,946           87,589 (+9.6%)
registers                              11,533           12,115
scan netlist at the floorplan          52.83%           56.29%
placed cells (no taps, macros)         --               92,977
utilization of the L-core, placed      54.72%           58.01%
cell density, lower and upper arm      --               52.6%, 50.2%
setup WNS at SS, placed                --               +25.7 ps flow
setup and hold WNS after global route  +10.5, +8.6 ps   +12.2, +7.6 ps
                                       flow             flow
router violations                      0                0
register skew SS, FF (with wires)      35.4, 27.9 ps    14.9, 18.6 ps
SRAM lead SS, FF (with wires)          30.2 to 57.6,    25.7 to 51.0,
                                       17.2 to 44.5 ps  15.4 to 40.5 ps
=====================================  ===============  ===============

The outline, pins and macros came out the same as the base's (the
floorplan check passes the frozen outline, pin sides and orientations on
both). Global routing left 74 edges over their adjusted capacity, all with
free tracks, and detailed routing finished with no violation. Hold repair
after the tree added 631 buffers.

Not checked in this run: the sign-off command on the final revision, and
the final revision's bench runs, which follow.
