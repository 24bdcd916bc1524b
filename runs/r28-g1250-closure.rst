r28-g1250-closure: the 1.25 GHz grade's clock tree, grid and sign-off
=====================================================================

The released RTL mapped to LVT (``r27-g1250-trials``) was taken through the
base's flow at 800 ps in the frozen outline. Its first routed layout met
every sign-off check but ``record``, whose figures did not yet exist:

::

    SIGNOFF FAIL polar_dec_g1250 (not signed off): 29 passed; failed: record
    figures: period_ns=0.8 setup_slack_ns=0.008746 hold_slack_ns=0.007866
    ir_drop_pct 2.98, power_mw 194.5

Two of our own targets were missed or nearly so on that layout. The
clock-tree check read an insertion of 278.2 ps at SS against its bound of a
third of the period (266.7 ps), and the drop of 2.98% on VDD left 0.02% to
the limit. The worst drops sat on the SRAMs' supply pins, 20.9 mV over each
path memory column against at most 6 mV in the logic around them.

Clock tree
----------

The tree builder's register tree is six or seven cells deep from the port
(the root, the gate, three buffers and a leaf), about 40 ps a cell, and the
gated branches set its length. Five sets of its options were tried on one
placement (larger root and tree buffers, a larger slew aim, a wider and a
narrower sink cluster, copies of the clock gates), and the latest register
moved between -4 and +10 ps, which is no lever. Taking the cells nearest the
port to their SLVT twins on the same placement did move it: -9.7 ps for the
root alone, -16 ps for two levels and -34 ps for five.

So ``flow/cts.tcl`` now takes the register tree to SLVT level by level from
the port until the latest register, timed without derates, lies 15 ps under
the bound (251.7 ps), since routing added about 7 ps to it. How deep the
builder builds moved with the placement (7 to 10 levels before any swap),
so a fixed count of levels was tried first and failed once the placement
changed: four levels gave 258.4 ps on one layout and 270.2 ps on the next.

The SRAM tree must keep its lead over the register mean in both windows.
Left in LVT under an SLVT trunk its pins came 18.6 ps ahead at the
estimate, and once in SLVT from the start 56 ps ahead, past the window. It
now takes SLVT at the levels where the register tree has it, counted from
its feed, the delay chain between feed and root in SLVT too, and the chain
then sets the lead. With an LVT SRAM tree under the SLVT trunk the lead had
come to 36 ps at SS but 30 ps at FF, 1.4 ps inside the fast window, because
SLVT cells gain less from SS to FF than LVT (a BUFx12f keeps 0.66 of its SS
delay at FF in SLVT and 0.62 in LVT). The grade aims its lead at 33 ps at
SS in place of the base's 40 ps for the same reason.

The clock-branch balance at global routing (``r22-clock-balance``) moved two
gates of path 4 onto the leaf net of path 0's input gate. Its estimate
counts a tap's arrival as unchanged by the gates moved onto it, but path 0's
gate came 16 ps later, and the routed skew went to 32.8 ps. In the grade
the moves are now routed and timed before the repair and all taken back if
the register skew grows (``moves taken back: register skew 33.3 ps with
them, 21.4 ps before`` on that placement). The base and final revision run
this step as before.

Grid
----

Of four grids drawn again over the same routed layout and analysed with the
sign-off command's own drop script and power, M8 straps at half the M9
pitch did most, because each M7 strap over the memories then meets twice
as many M8 straps: 2.09% on VDD and 2.24% on VSS, against 2.77% with M7 at
half its pitch, which would also cost signal tracks, and 4.33% with extra
M6 and M7 straps in the macro grid, which broke the core grid over the
macros. The first routed layout with them showed 60 spacing violations of
the router on M8: straps of 1 um and wider need 1 um between them, and
1.6 um straps at that pitch left 0.83 um. They are 1.43 um wide now. M9,
the supply pins, is unchanged, and M8 carries no signals.

Timing ECO
----------

The grade's placements differ from run to run by up to 10 ps of setup, and
the flow's estimate at global routing read up to 10 ps worse than sign-off.
A stage between detailed routing and the final views (``flow/eco.tcl``)
now extracts the routed wires and lets the repair swap cells of the
failing setup paths to their SLVT twins alone (``repair_timing -sequence
vt_swap``, smallest sizes still barred), which keeps every footprint and
pin, so no wire is touched. A swapped cell whose paths then miss hold at FF
would go back. On the final layout it took 120 cells:

::

    setup WNS -1.7 ps, TNS -4.9 ps before; 5.0 ps, 0.0 ps after (func, SS, extracted)
    hold WNS 6.8 ps before, 6.8 ps after (FF)
    cells to SLVT 120, taken back for hold 0

The base and the final revision pass the stage unchanged, and both rebuilt
with the grade's flow changes to the DEFs of ``r23-clock-signoff`` bit for
bit (MD5 ``097a0ef6...`` and ``2feb5d10...``).

=============================================  ==============  ==============
figure                                         first layout    final layout
=============================================  ==============  ==============
setup slack, SS (sign-off)                     +8.7 ps         +6.9 ps
hold slack, FF (sign-off)                      +7.9 ps         +6.5 ps
insertion, ``core_clk``, SS                    278.2 ps        248.4 ps
register skew, SS and FF                       22.6, 19.5 ps   23.0, 18.2 ps
SRAM clock ahead of the mean, SS               27.5 to 35.0    28.1 to 33.9
SRAM clock ahead of the mean, FF               16.8 to 24.3    20.9 to 26.5
SLVT cells (clock, late paths)                 0               407, 120
static IR drop, VDD and VSS                    2.98%, 2.56%    2.09%, 2.23%
power at the workload                          194.5 mW        194.5 mW
placed cells                                   93,611          94,076
router violations, DRC markers judged          0, 0            0, 0
=============================================  ==============  ==============

Insertion, skew and the SRAM windows are those of ``make VARIANT=g1250
clock-tree`` on the extracted layout, in ps. The whole sign-off of the
final layout (commit ``22c757d``, DEF MD5 ``4e7b4aaa...``), run with
``--record``:

::

    SIGNOFF PASS polar_dec_g1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed    (77 of the die's 384 windows)
    PASS  mutants      2 of 2 items passed    (28 of 30, control 18 of 20)
    figures: setup_slack_ns=0.006893 hold_slack_ns=0.006477 power_mw=194.507 ir_drop_pct=2.23

Our own checks on the same layout passed, and each negative test failed as
it must: the floorplan and scan targets (55.90% of the L-core, 15 + 1
chains), the routed-database checks (0 router violations, 0 unrouted
nets), scan shift through all 16 chains, the four-state reset test of the
RTL and the synthesized netlist, the clock-tree targets, the SLVT share
(0.56% of cells, 0.91% of their area) and equivalence of the routed netlist
with the RTL, scan off. The power is an estimate, since the SRAMs have
typical views only; 179.0 mW of it is SRAM power.

Not done: the DRC deck ran on one draw of windows for this layout, and the
patched netlist of the trial was not routed. The FF window's early edge
keeps 8.5 ps and the SS window's late edge 8.1 ps; the SRAM delay chain
moves the lead in steps of 20 ps or more, and the last step is made by
taking the SRAM tree's lowest level back to LVT.
