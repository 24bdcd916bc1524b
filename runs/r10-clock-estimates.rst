r10-clock-estimates: clock trees at LIST_SIZE 5
===============================================

Correction: every clock-tree figure in this record was measured by a
``make clock-tree`` that timed the clock without its wires. The check
extracted the routed wires but never gave them to the timer (run
``r11-clock-wires``), so the figures below compare cell delays only. The
decisions of this run (the estimate hook, the bound of 20 ps) stand on those
figures and were not measured again one by one.

The first layout at 5 routed with no router violation and met setup and hold
in sign-off's timing, but missed two of our clock-tree targets on the
extracted layout (``make clock-tree``):

::

  FAIL register_skew core_clk slow: 44.2 ps, limit 30.0 ps
  FAIL sram_offset core_clk slow: -62.4 to -40.9 ps from the register mean, window -60.0 to -20.0 ps
  FAIL sram_offset core_clk fast: -38.6 to -28.7 ps from the register mean, window -35.0 to -10.0 ps

The earliest registers were all behind the one clock gate of the five leaf
units (133.5 to 146 ps, against a mean of 163.4 ps at SS). In the flow's
own estimate after the tree, the same registers sat at the median. The tree
had been balanced on wire estimates from ``set_wire_rc``, and the gate's
branch, which spans the whole lower arm, carries the most wire, so it came
out early once extracted. The tool was also seen to price clock trunks by
their routing layers whatever ``set_wire_rc -clock`` says, so changing the
estimate layer (M7, M6) changed nothing.

The fix reads the kit's extraction rules into the tool's estimates through
a hook in ``tools/hooks``, in every stage, and bounds the tree builder's
skew at 20 ps, since it spends its bound on useful skew and routing adds
about 20 ps. A bound of 10 ps gave the same tree. With the hook in the clock
tree stage alone the skew was 31.2 ps.

=========================  ===============  ====================  ====================
figure                     first layout     hook, bound 30 ps     hook, bound 20 ps
=========================  ===============  ====================  ====================
register skew, SS          44.2 ps          30.1 ps               29.3 ps
register skew, FF          25.8 ps          17.3 ps               16.5 ps
SRAM lead, SS              40.9 to 62.4 ps  21.7 to 43.2 ps       27.3 to 48.8 ps
SRAM lead, FF              28.7 to 38.6 ps  17.5 to 27.4 ps       20.7 to 30.7 ps
insertion, SS              177.7 ps         158.1 ps              --
setup WNS, global route    +17.6 ps flow    +15.3 ps flow         +21.4 ps flow
hold WNS, global route     +8.4 ps flow     +7.9 ps flow          +9.2 ps flow
=========================  ===============  ====================  ====================

The SRAM tree itself did not change (pins at 101.0 to 122.5 ps at SS); its
lead moved with the register mean. The skew at SS keeps only 0.7 ps of
margin, and the flow's estimate before routing cannot show it, so every
layout is judged by ``make clock-tree`` on the extracted layout.
