r16-sram-tree: a balanced tree for the SRAM clock pins
=======================================================

Both revisions missed our fast-corner window for the SRAM clock pins
(10 to 35 ps ahead of the register mean). The pins were spread over 27 ps
in the base and 25 ps in the final revision, at the slow and at the fast
corner alike, which is more than the window is wide. A spread that does
not shrink with the cell delays is a wire spread: the SRAM tree was one
root buffer amid the macros, wired straight to a buffer beside each of the
23 SRAMs across the die, and the spread followed the lengths of those wires.

The SRAM pins now hang on a net of their own that the tree builder turns
into a balanced tree (``clock_tree_synthesis -clk_nets sram_clock
-max_skew 5``), after the register tree is built and before the delay
chain is sized. The tree alone already arrives within 40 ps of the
register mean, so the chain takes no cells. Each revision ran from the
same placement through routing and ``make clock-tree``.

=========================  =========================  =========================
figure                     before (r11, r15)          after
=========================  =========================  =========================
base, SRAM lead at SS      30.2 to 57.6 ps            28.9 to 38.2 ps
base, SRAM lead at FF      17.2 to 44.5 ps (missed)   15.6 to 25.7 ps
base, register skew SS     35.4 ps (missed)           35.6 ps (missed)
base, flow slack           +10.3 / +8.6 ps            +10.4 / +8.5 ps
final, SRAM lead at SS     25.7 to 51.0 ps            22.7 to 48.3 ps
final, SRAM lead at FF     15.4 to 40.5 ps (missed)   10.2 to 29.5 ps
final, register skew SS    14.9 ps                    16.5 ps
final, flow slack          +12.2 / +7.6 ps (GRT)      +9.6 / +7.8 ps
=========================  =========================  =========================

The flow slack is setup at SS and hold at FF from the flow's own final
report. Both fast-corner rows left ``signoff/pending``. The final
revision's spread is still 19 ps at FF, wider than the base's 10 ps, and
its early edge lies 0.2 ps inside the window, so a later change to its
placement can move it out again.

The base's register skew at SS is unchanged and stays pending. The late
registers are the f/g input registers of paths 0 and 3: their clock gates
hang on a leaf of the register tree at 185 ps, and their gated branches
end 272 to 284 ps against a register mean of 258.5 ps. At the tree
builder's estimate the same branches lie within 3 ps of the mean (latency
250.5 to 259.1 ps over all registers), so the error comes in with the
routed wires, which are faster than the estimate on the long trunk and not
on the short gated branches. Two tries did not help and were not kept.
Moving each gate one level up the tree where its registers are late by
half a buffer stage moved none, because by the estimate none is late, and
``set_wire_rc -clock -layer M7`` in place of M5 changed nothing, because
the estimates come from the kit's extraction rules.
