r22-clock-balance: gated branches balanced at global routing
=============================================================

Our register-skew target for ``core_clk`` (30 ps) was missed by the base
at SS (35.6 ps) and by the final revision at both corners (30.3 and
31.5 ps). The late registers of the base sat behind the f/g input gates of
paths 0 and 3, those of the final revision behind the leaf units' gate.
Each of these branches starts with a root net that fans out to about ten
leaf buffers over 40 to 50 um. The tree builder balances it by its own
estimate, and the routed wires leave it 18 to 20 ps behind the register
mean. Global routing shows the same lateness within about 3 ps, so the fix
was put into the global-routing stage, ahead of the repairs: each gated
branch is measured with the global-routing parasitics, and a gate's clock
input moves to the earlier net of its own gating domain, within 20 um, that
gives the least register skew. Every try ran from the committed placement
through global routing (figures from ``reports/clock_balance.rpt``), and
the promising ones through detailed routing and ``make clock-tree``.

==============================================  ==================  ==================
try                                             base, global route  base, routed SS/FF
==============================================  ==================  ==================
before (r16, r19)                               252.0-288.7 ps      35.4 / 27.9 ps
late gates only, direct taps or a BUFx4 chain   251.7-280.0 ps      --
same, chain timed by the fastest tree BUFx4     253.2-287.1 ps      --
late gates only, direct taps                    251.5-280.0 ps      29.1 / 26.9 ps
late buffers and gates, the topmost moved       252.0-286.1 ps      --
every gate, outer first, least skew (kept)      251.5-280.0 ps      27.6 / 26.0 ps
==============================================  ==================  ==================

Chains of added buffers missed their aim. A BUFx4 takes 27 ps or more at
SS even with no load, and off a tap 20 um away a two-buffer chain put the
result gate of path 1 7 ps later instead of 14 ps earlier. Moving buffers
inside a branch was tried because the final revision's late registers sit
in one part of the leaf units' branch, but within 20 um no net of that
gate's domain arrives earlier, and in the base the topmost late buffer
(``clkbuf_leaf_10_core_clk``, above both late gates) could move only 6 ps.
The kept rule moved the input gates of paths 0, 1 and 3 in the base, and
the leaf units' gate by 12.4 ps in the final revision.

In the final revision the register mean came 1.5 ps earlier, and the
latest SRAM clock pin then led it by only 19.9 ps at SS, outside our
20-60 ps window. The SRAM chain's one BUFx4 link moves the pins by about
28 ps: without it the earliest pin led by 62.5 ps. Each link now takes the
buffer size that brings the pins nearest the 40 ps aim by the estimate,
which chose BUFx12f.

==================================  ================  ================
final revision, routed              before (r19)      after
==================================  ================  ================
register skew, SS                   30.3 ps (missed)  24.0 ps
register skew, FF                   31.5 ps (missed)  21.7 ps
SRAM lead, SS                       20.9-32.9 ps      34.6-45.7 ps
SRAM lead, FF                       11.4-22.6 ps      19.4-29.7 ps
flow slack, setup SS / hold FF      +10.4 / +9.0 ps   +9.9 / +7.2 ps
==================================  ================  ================

The flow slack is the final report's, setup at SS and hold at FF. The
base's came to +10.5 and +8.2 ps. The three skew rows left
``signoff/pending``. These layouts were built in
a scratch folder; the whole sign-off of both revisions on the committed
flow is ``r23-clock-signoff``. The base's skew at SS keeps only 2.4 ps of
margin, and its latest registers are now the result registers of path 1,
whose branch spreads 16 ps inside itself, which moving its gate can't
change.
