polar_dec specification
=======================

polar_dec is the PDCCH polar decoder of the modem. It is a multibit
successive-cancellation list (SCL) decoder that decides four bits in each
leaf step, built with ``LIST_SIZE`` = 5 paths (see List size). It takes one
descriptor and the N channel LLRs of a codeword (N = 128, 256 or 512), decodes
the DCI, checks its CRC-24C with the RNTI mask, and returns the payload
followed by one status word. The
modem carries two instances, and each one serves the blind decodes of two
carriers, so a codeword is one blind-decode candidate and the descriptor tag
tells software which one.

The block runs at 1.1 GHz (``core_clk``, 909 ps) at the slow corner of ASAP7
and is built flat, as one level named ``polar_dec``. The ports, registers and
ring frames are given in the interface document; this document describes how
the decoder works inside, and the bit-exact rules that the reference model
(``model/polar_model.py``) shares with the RTL.

Decoding algorithm
------------------

This section is the contract between the model and the RTL. Every output of the
block (payload bits, CRC pass, error flag and metric) follows from it exactly.

Code construction
~~~~~~~~~~~~~~~~~

The code length is N = 2^n with n = 7, 8 or 9. The codeword is x = u G with
G = F^(⊗n) and F = [[1, 0], [1, 1]], in natural order (no bit reversal), so
x[i] is the XOR of all u[j] whose index j has every bit of i set.

A frozen pattern is a 512-bit mask, with bit i = 1 when u[i] carries
information. For N < 512 only bits 0 to N-1 are used. K, the number of ones
in the first N bits, must equal A + 24, where A (12 to 140) is the payload
length. Frozen bits are 0.

The K information bits are c'[0..K-1] placed on the information positions in
increasing index order. c' is the interleaved CRC-attached payload:

* c[0..A-1] = a[0..A-1], the payload, a[0] first.
* p[0..23] is the CRC-24C remainder (generator 0x1B2B117, no final inversion)
  of the sequence of 24 one bits followed by a[0..A-1]. This is the PDCCH rule
  of 3GPP TS 38.212, section 7.3.2.
* c[A+k] = p[k] for k < 8, and c[A+k] = p[k] XOR r[k-8] for k = 8 to 23, where
  r[0..15] is the RNTI with r[0] its most significant bit.
* c'[k] = c[Π(k)], where Π is the interleaver of TS 38.212, section 5.3.1.1
  (I_IL = 1), taken from the 164-entry table Π_max by keeping in order the
  entries m with Π_max(m) ≥ 164 - K and subtracting 164 - K from each.

Fixed point
~~~~~~~~~~~

Channel LLRs are 6-bit two's complement (-32 to 31); a positive LLR favours
bit 0. Every LLR inside the decoder is 8-bit two's complement saturated to the
symmetric range -127 to 127.

* f(a, b) = sign(a) sign(b) min(\|a\|, \|b\|), where sign is negative exactly when
  the value is below zero (so f is 0 when either input is 0).
* g(a, b, s) = sat(b + a) when s = 0 and sat(b - a) when s = 1, with sat
  clamping to -127 to 127.

For a node of size S with LLRs α[0..S-1], the left child gets
α_l[i] = f(α[i], α[i + S/2]) and, once its partial sums β_l are known, the
right child gets α_r[i] = g(α[i], α[i + S/2], β_l[i]). The node's partial sums
are β[i] = β_l[i] XOR β_r[i] and β[i + S/2] = β_r[i].

Path metrics are 12-bit unsigned. The value 4095 marks an invalid path or
candidate, and valid metrics saturate at 4094.

Leaf step
~~~~~~~~~

The tree is traversed down to leaves of size 4 (stage 2). Leaf k holds
u[4k..4k+3], written (u0, u1, u2, u3). For each path with leaf LLRs λ0..λ3 the
leaf unit evaluates all 16 candidates c = u0 + 2 u1 + 4 u2 + 8 u3 (bit i of c is ui) through the
two-level sub-tree:

=========  ===========================================
bit        LLR that decides it
=========  ===========================================
u0         L0 = f(l0, l1), with l0 = f(λ0, λ2), l1 = f(λ1, λ3)
u1         L1 = g(l0, l1, u0)
u2         L2 = f(r0, r1), with r0 = g(λ0, λ2, u0 ⊕ u1), r1 = g(λ1, λ3, u1)
u3         L3 = g(r0, r1, u2)
=========  ===========================================

The penalty of bit ui is \|Li\| when ui differs from the hard decision
(1 exactly when Li < 0), else 0. The candidate metric is 4095 when the path is
invalid or a frozen bit of the candidate is 1, and otherwise
min(4094, PM + pen0 + pen1 + pen2 + pen3). The leaf's partial sums are
(u0⊕u1⊕u2⊕u3, u1⊕u3, u2⊕u3, u3).

A leaf with at least one information bit goes through the sorter (below),
which picks ``LIST_SIZE`` survivors from the 16 L candidates. Survivor i becomes
path i; it records its parent path and its four bits. A leaf whose four bits
are all frozen has one candidate a path (all zeros), and every path keeps its
index.

After every leaf step, information or frozen, the metrics are normalized:
m = the smallest survivor metric, which is always valid; each valid path gets
PM - m, invalid paths stay at 4095, and a 16-bit offset register adds m. The
offset cannot overflow: a step adds at most 4 x 127 = 508, so 128 leaves give
at most 65,024.

At the start of a codeword path 0 has metric 0, every other path 4095, and the
offset is 0.

Sorter network
~~~~~~~~~~~~~~

The sorter is a fixed network of compare-exchange elements on metrics alone.
CE(i, j, up) with i < j exchanges wires i and j when up is true and
metric(j) < metric(i), or when up is false and metric(j) > metric(i); equal
metrics are never exchanged. Each element carries its metric and its identity
(parent path and candidate index). The network is built from the two usual
bitonic procedures:

* merge(w, up): for a list w of 2^m wires, CE(w[i], w[i + 2^(m-1)], up) for
  every i in the first half, then merge of each half with the same up.
* sort(w, up): sort of the first half with up true, sort of the second half
  with up false, then merge(w, up). A sort of two wires is the pair rule below.

Pair rule. For one path, the 16 candidates form 8 pairs that share u0, u1 and
u2 (prefix q = u0 + 2 u1 + 4 u2). In each pair the candidate whose u3 equals
the hard decision of L3 (computed for that prefix) is called first. When u3
is frozen in the leaf, the u3 = 0 candidate is first. A two-wire sort with up
true places the first candidate on the lower wire, and with up false on the
upper wire. No metric is compared here: the sub-tree already orders the pair,
except in saturated cases, which the rule defines this way in the model as in
the RTL.

Per-path pruning. Wires 0 to 7 hold prefixes 0 to 3 (pair q on wires 2q and
2q + 1, in the order the pair rule gives for the sort that contains them) and are sorted with up true; wires 8 to 15 hold prefixes 4 to 7 and are
sorted with up false. Output wire i (i < 8) is then the element of wires i and
i + 8 with the smaller metric, wire i on a tie. These 8 wires hold the best 8
candidates of the path as a bitonic list. For P = 4 (below) one more level,
CE(i, i + 4, true) for i < 4, keeps wires 0 to 3.

Padding. The network is built for P paths, the power of two at or above
``LIST_SIZE`` (8 for sizes 5 to 8). Paths L to P - 1 enter as pads: every
wire of a pad path carries a key whose top bit is set above the 12 metric
bits, so it ranks above every real metric, the saturated 4094 and the
invalid 4095 included. Two pads tie and stay in place, and a compare of a pad
with a real wire always sends the pad to the larger side, so each such
compare has a fixed outcome. Which wires carry a pad therefore follows from
the network alone. Synthesis removes those compares, and the RTL gives pad
wires no stage registers. At L = 5 the network keeps 11,533 registers in the
whole block, where stage registers on the pad wires had given 13,621.

Merge tree. At each level the lists of groups 2g and 2g + 1 (paths at the first
level) are combined: merge(list 2g, true), merge(list 2g + 1, false), and wire
i of the result is the element of wire i of the two with the smaller metric,
the first on a tie. Three levels at P = 8 (two at 4) leave one list. Its
wire i is survivor i. It is not sorted; its smallest metric is the smaller of
wire 0 of the last ascending merge and wire P-1 of the last descending one,
the ascending one on a tie.

Last select. With L < P the last level keeps only L wires: survivor i is the
smaller of wire i of the last ascending merge and wire P - L + i of the last
descending one (wire 2P - L + i of the level), for i = 0 to L - 1, the
ascending one on a tie. Both merges are sorted, so these pairs hold exactly
the best L of the two lists. Keeping wires 0 to L - 1 of an ordinary select
would not: at L = 5, with path 4 holding metrics 0, 1, 2, 3, 5, 6, 7, 8 and
paths 0 to 3 holding 10 to 17, it keeps 8, 7, 6, 5, 3 and loses the best path.

The network has 18 compare levels at P = 8 (13 at P = 4): 6 for the per-path
pruning and 4 for each merge level, in the 7 cycles of the sort at every
size.

Decision
~~~~~~~~

After the last leaf, each of the L paths is traced back from its slot through
its parents. Its information bits give c'[0..K-1], deinterleaved into c, and
its CRC passes when the CRC-24C check of the PDCCH rule above holds. The winner
is the path with the smallest metric among those that pass, the lowest slot
index on a tie; when none passes it is the path with the smallest metric, the
lowest slot index on a tie, and CRC pass is clear. The payload is the winner's
a[0..A-1] and the status metric is min(65535, offset + winner metric).

List size
---------

``LIST_SIZE`` is a parameter of the RTL that takes every value from 4 to 8;
the sorter pads its network to the next power of two (above). It is set from
trial synthesis and placement: the value whose placed count comes nearest
80,000 cells, while both revisions stay under about 110,000 synthesized
cells, the capacity of one sign-off level on the build machine. The final
revision adds about 8%.

=============  ===========  =======  ======  ===========  ======================
``LIST_SIZE``  synthesized  placed   macros  L-core       run
=============  ===========  =======  ======  ===========  ======================
4              60,082       63,533   20      21,518 um2   ``r02-l4-trial``
5              80,233       85,179   23      27,722 um2   ``r08-l5-l6-trial``
6              94,761       100,499  26      32,012 um2   ``r08-l5-l6-trial``
8              122,164      130,821  32      40,437 um2   ``r01-l8-trial``
=============  ===========  =======  ======  ===========  ======================

The block is built at ``LIST_SIZE`` = 5, 6.5% over 80,000 placed cells,
against 20.6% under at 4 and 25.6% over at 6. The final revision then comes
to about 86,700 synthesized cells, inside the capacity, where 6 would give
about 102,300. The planned size is therefore about 85,000 placed cells and 23
macros: five 32x46 for the LLR buffer, three 32x46 for each of the five
paths, two 128x64 for the traceback store and one 256x32 for the patterns.
At 5 the sorter is the 8-path network less its pad compares, so the size
grows faster from 4 to 5 than from 5 to 8.

Units and data flow
-------------------

A codeword passes three stages, each with its own storage, so three codewords
can be in flight: ingest into one slot of the LLR buffer, the tree traversal,
and the backward passes with output from one half of the traceback store.

===============  ==========================================================  ==============================
unit             function                                                    storage
===============  ==========================================================  ==============================
``ingest``       takes a descriptor, then its N/16 beats, into a free slot   LLR buffer: five 32x46 macros,
                 of the LLR buffer; offers the full slot to the decoder      two slots of 16 words
``tree_ctrl``    copies the pattern, checks the descriptor, and walks the    512-bit pattern shadow
                 tree with a fixed schedule
``fg_array``     8 min-sum f/g units a path on 8-bit LLRs                    three 32x46 macros a path
``llr_xbar``     L x L read crossbar by the stage pointers (lazy copy)       pointer table, L x 6 entries
``leaf_unit``    16 candidate metrics of one path in 2 cycles                pipeline registers
``sorter``       16 L candidates to L survivors in 7 cycles                  pipeline registers
``survivor``     normalizes metrics, copies pointers and partial sums,       path metrics, offset
                 writes the traceback word
``psum``         256 partial-sum bits a path with an L x L copy crossbar     256 L flops
``traceback``    two backward passes: CRC of every path, winner, payload     two 128x64 macros, ping-pong
``out_fmt``      payload words, then the status word                         140-bit payload register
``ring_node``    ring station and ring-side registers                        ring registers
``cfg``          drains the ring FIFO into CONTROL and the pattern memory;   256x32 pattern memory
                 serves the pattern copy at decode start
===============  ==========================================================  ==============================

Memories
~~~~~~~~

The LLR buffer is five 32x46 macros side by side, a 230-bit word. Slot s holds
addresses 16s to 16s + 15. Word w of a slot carries beat w in bits 95:0 and
beat w + N/32 in bits 191:96, so one read gives the 16 pairs that the root f
or g combines. Each beat is written into its half by the bit mask.

Each path has three 32x46 macros that form one 138-bit word, of which 128 bits
hold 16 LLRs (slot k in bits 8k + 7 to 8k). Stages 8 to 3 take exactly 32
words:

=======  =========  ======================================================
stage    addresses  word j holds
=======  =========  ======================================================
8        0 to 15    α[8j .. 8j+7] in slots 0 to 7, α[128+8j .. 128+8j+7] in 8 to 15
7        16 to 23   the same with S/2 = 64
6        24 to 27   the same with S/2 = 32
5        28 to 29   the same with S/2 = 16
4        30         α[0..7] and α[8..15]
3        31         α[0..3] in slots 0 to 3, α[4..7] in slots 8 to 11
=======  =========  ======================================================

With this layout one word read feeds the 8 f or g units of a path. The stage-2
result, the leaf's four LLRs, goes from the f/g output register straight to
the leaf unit and is never stored.

The traceback store has one word for each leaf step with an information bit,
and a codeword needs at most 128 words. The word is 7L + 4 bits wide on its
way from ``survivor`` to ``traceback`` and is stored in the low bits of the
64. With W the width of a path index (see Path indexes below), bits 4i + 3 to
4i hold the four decided bits of survivor slot i, the W bits from 4L + W i
hold its parent, and the four bits from 4L + W L hold the leaf's information
mask. At L = 4 the fields take 28 bits and the top 4 are 0. The pattern
memory holds pattern p word w at address 16p + w.

=============  ===========  ===========  ==============
``LIST_SIZE``  W            bits used    unused codes
=============  ===========  ===========  ==============
4              2            28 of 32     none
5              3            39           5 to 7
6              3            46           6, 7
7              3            53           7
8              3            60           none
=============  ===========  ===========  ==============

Path indexes
~~~~~~~~~~~~

A path or slot index is W = ceil(log2 L) bits wide, so at L = 5, 6 and 7 the
codes L to 7 are unused. The sorter never gives such a code as a parent, and
no pointer or slot is ever loaded with one. We still define what one would
do, so that no index can read outside its array. Every select by a path index
is built as an AND-OR of one-hot terms, and an unused code therefore selects
nothing and reads zero:

* the read crossbar of ``llr_xbar`` gives a word of zero LLRs
* the pointer copy of ``llr_xbar`` copies a row of zeros, which points every
  stage at path 0
* the partial-sum copy of ``psum`` starts from all-zero bits
* a lane of the backward pass in ``traceback`` reads decided bits 0 and
  parent 0
* the winner scan reads a failed CRC and metric 0 (at L = 5 to 7 its index
  steps onto an unused code as the scan ends, and that value is not used)

At L = 4 and 8 every code is a path and the selects are plain multiplexers.
Assertions check that every parent leaving the sorter, every pointer read in
``llr_xbar`` and every slot and parent followed in ``traceback`` is below L.

Tree traversal
~~~~~~~~~~~~~~

The tree controller walks the tree in order and issues one operation cycle at
a time, 8 outputs a path a cycle. Each cycle passes four pipeline stages: the
address from a register, the read data through the crossbar into the input
register, the f/g units into the output register, and the write back with
the half-word mask (or, for stage 2, into the leaf unit). Nothing stalls. Each
operation waits a fixed number of cycles after the one before, the smallest
that is safe: stage-6 and stage-5 results wait 2 and 3 cycles for their write
to land, stage-3 results feed the next operation from the output register,
and an information leaf waits the whole leaf loop.

Every path reads the same address; the pointer table decides which path's
memory each path sees. A survivor copies its parent's row of pointers, and
the first write of a stage points every path at its own memory for that
stage. Each path's crossbar select is worked out in the read cycle and
registered, so the crossbar cycle waits only for the memory data.

Because the schedule depends only on N and the pattern, its length D is
exact. It is counted during the pattern copy and loads the admission counter:
215, 455 or 967 cycles for N = 128, 256 or 512, plus 8 for each information
leaf with an even index and 9 for each odd one (6 for the last). A waiting
codeword's decode starts D + 22 cycles after the previous decode start,
unless back-pressure on the output holds the decoder.

Partial sums
~~~~~~~~~~~~

Each path keeps 256 partial-sum bits in flops, at positions taken modulo N/2.
Leaf q (its index modulo 64) writes its four partial sums at positions 4q to
4q + 3 and XORs them into every position 4p + j for which p is a bit subset of
q. When a node's last leaf is done, its region holds exactly that node's
partial sums, which the g of its parent reads 8 at a time. This needs one XOR
level in place of a cascade up to stage 8. An information leaf first takes
the parent's bits through the copy crossbar.

Leaf loop and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

The leaf loop runs from the leaf unit's input register to the next node's read
data in the f/g input register. The architecture allows 12 cycles.

======  ===============================================================
cycles  step
======  ===============================================================
2       leaf unit: sub-tree f/g, then 16 candidate metrics a path
7       sorter: pair rule, per-path pruning, merge-and-prune levels
1       survivor: metrics, parents, bits, pointer and partial-sum copy
1       read of the next node through the crossbar with the new pointers
======  ===============================================================

An all-frozen leaf skips the sorter and writes no traceback word; the next
leaf's LLRs are ready 4 cycles after it. Measured on the model's
polarization-weight test patterns (``weight_pattern()``), from decode start
to the end of the traversal, with the pattern copy included:

===============================================  ======
case                                             cycles
===============================================  ======
N = 512, K = 164 (54 information leaves)         1,447
N = 512, A = 12                                  1,122
N = 256, A = 64                                  737
N = 128, A = 12                                  352
===============================================  ======

The two backward passes of N = 512, K = 164 take 59 and 57 cycles, and the
status word is taken 132 cycles after the end of the decode. A codeword that
finds the decoder idle therefore returns its status about 1,600 cycles after
its last beat, and one offered right behind another at most about 2,000.

Clocking and resets
-------------------

``core_clk`` (909 ps) clocks everything but the ring station, which runs on
``ring_clk`` (5 ns). The clocks are asynchronous. Between them pass the FIFO's
Gray pointers, the request and acknowledge of the status handshake and each
domain's synchronized reset, all through two-stage ``sync_cell`` instances;
the FIFO words and the status snapshot are held stable while their pointer or
request says they are valid.

Each reset pin clears a two-stage synchronizer asynchronously; the logic behind
it resets synchronously from the synchronizer's output. Every valid and ready
output of a domain is ANDed with that output after its register, so a reset
drops them at once. The FIFO and the handshake at both ends are held in reset
while either domain is, so a reset of one domain alone can neither replay nor
lose queued state on the other side (see the interface document, Resets).
The minimum reset of 40 ns covers the two synchronizer stages of the other
domain (10 ns at ``ring_clk``), the release at both ends and the longest
internal pipeline, which a reset clears at once.

Clock gates with their test enable on ``scan_en`` hold each path's f/g,
partial-sum and input registers while the path is invalid or idle, the leaf
units between leaves and the sorter on all-frozen leaves.

Clock trees
~~~~~~~~~~~

Each clock has one balanced tree of LVT buffers, estimated and routed on M4
to M7. The SRAM clock pins are kept off the register tree, because the tree
builder would put them on a macro tree of its own some 150 ps ahead of the
registers. They get a tree of their own instead, a root buffer amid them and
a tree that the builder balances over their clock pins alone, fed from
beside the register tree's root buffer through a delay chain that the flow
lengthens until the pins arrive about 40 ps before the register mean. Each
link of the chain takes the buffer size that brings the pins nearest that
aim, because one BUFx4 link moves them by about 28 ps, too coarse for a
window 40 ps wide once the pins spread over 10 ps. A
first tree of one buffer beside each SRAM, all wired straight to the root,
spread the pins over 27 ps once routed, more than the fast corner's window
below, and the balanced tree brought that to about 9 ps. Every SRAM input
needs 50 ps of hold, and an early SRAM clock lowers that requirement by the
same 40 ps, which saves hold buffers. The 40 ps comes out of the address,
data and enable setup paths into the SRAMs, which start at registers with
little logic before them, and goes to the read path, whose cycle through the
crossbar is full.

The builder balances the branches behind the clock gates by its own wire
estimate. Behind some gates, such as the f/g input gates of paths 0 and 3
in the base, the branch's root net fans out to ten leaf buffers over about
45 um, and there the routed wires made the branch 18 to 20 ps later than
the register mean. Global routing already shows this, so the global-routing
stage measures every gated branch with the routed estimate and moves a
gate's clock input to an earlier net of its own gating domain within 20 um
where that lowers the register skew. A gate never moves under another
gate's enable. The stage writes what it measured and moved to
``reports/clock_balance.rpt``.

==========================================  ==========================
target                                      value
==========================================  ==========================
register skew, per clock                    30 ps at most
insertion delay                             a third of the period
SRAM clock pins, slow corner                20 to 60 ps before the
                                            register mean
SRAM clock pins, fast corner                10 to 35 ps before the
                                            register mean
==========================================  ==========================

The insertion bound keeps the 5% derates on the tree within about 30 ps at
``core_clk``, the size of its setup uncertainty. The fast corner's window is
the slow one's scaled by the tree's delay there, 0.57 of the slow corner's.
These figures are measured on the extracted layout by our own script
(``make clock-tree``), because the sign-off figures count registers only.

Floorplan
---------

The outline is an L: a bounding box whose width is 1.5 times its height, with
the northeast 45% of the width by 40% of the height left to the rate-recovery
block. Die and core are L-shaped polygons; the core sits 2.16 um inside the
die. The core is sized so that the scan netlist's cells, the taps and the
macros fill 53% of the L-shaped core area, and the outline is frozen from the
base netlist at RTL freeze.

=====================================  ===================  ====================
figure                                 value                run
=====================================  ===================  ====================
die bounding box                       231.77 x 154.44 um   ``r08-l5-l6-trial``
notch, from its southwest corner       (127.44, 92.88) um   ``r08-l5-l6-trial``
L-shaped core area                     27,722.1 um2         ``r08-l5-l6-trial``
scan netlist cells                     11,479.9 um2         ``r09-l5-freeze``
macros                                 3,116.3 um2          ``r08-l5-l6-trial``
utilization (cells, taps, macros)      52.8%                ``r09-l5-freeze``
=====================================  ===================  ====================

As an example of the derivation: the 14,645 um2 of cells, taps and macros at
53% need 27,633 um2 of L-core. The L covers 1 - 0.45 x 0.40 = 0.82 of its box,
so a box of height H and width 1.5 H gives 1.23 H^2 of core, and H is about
150 um before the core margin, the row grid and the taps of a first try are
taken in; the script iterates to the figures above.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at ``LIST_SIZE`` = 4 with an outline of 204.984 x
136.620 um. The sorter's padding then made every size from 4 to 8 possible,
and the size rule above chose 5, which reopened the freeze: the outline is
derived again from the base netlist at 5 (runs ``r08-l5-l6-trial`` and
``r09-l5-freeze``). The scan netlist's cells (11,479.9 um2), the taps (49.1
um2) and the 23 macros (3,116.3 um2) make 14,645.3 um2, which at 53% needs
27,633 um2 of L-shaped core. With a die height H, a width of 1.5 H, the notch
at 45% of the width by 40% of the height and the core 2.16 um inside the
die, H comes out at 154.3 um. Snapped to two rows (0.54 um) and the width to
four sites (0.216 um), the frozen outline is:

======================================  ===================
figure                                  value
======================================  ===================
die width                               231.768 um
die height                              154.440 um
bounding-box area (``die_area_um2``)    35,794.2 um2
notch, from its southwest corner        (127.440, 92.880) um
notch share of width and height         45.0%, 39.9%
L-shaped die area                       29,371.8 um2
L-shaped core area                      27,722.1 um2
utilization of the base netlist         52.83%
======================================  ===================

The flow settings hold these four figures. The floorplan builds the outline
from the height and stops if the rest differs, and the floorplan check fails
a layout whose die or notch differs, until the outline joins the locked
limits. A later change of the RTL needs a reason from a report, a review or a
failing test, and leaves the outline as it is.

The lower arm (the full width by 60% of the height) holds the processing
array, centred on the sorter, because all 16 L candidates meet there and the
survivors and both crossbars fan back out to every path. The path slices stand
in pairs of columns back to back (one in R0, one mirrored), so that each
macro's pin edge faces its own path's f/g and partial-sum logic. Every
column has a zone of the same width, a pair standing where its two zones
meet. With an odd count the last column stands alone at the west end of the
lower arm, mirrored so that its pin edge faces east towards the sorter, and
its path's logic lies as near the sorter as that of the outer path of a
pair. The placer puts the sorter in the middle of the zones. The traceback macros stand at the east end
of the lower arm by the output pins. The upper arm meets the rest only along
its south side and holds units with narrow interfaces: the LLR buffer at the
lower end of the notch's vertical edge beside the descriptor and LLR pins, and
the pattern memory at the northwest corner beside the ring pins. Every macro
is in R0 or MY, because their pins are on the left edge on M4 and want
horizontal access. A zone in the middle of the path columns, one column zone
wide, is held at half density during the base's global placement, for the
cells of a functional change of the routed base. The blockage is made in the
placement step and removed before legalization, so the floorplan and power
grid checkpoint that the final revision starts from carries none.

==========================================  ===========================
pins                                        edge
==========================================  ===========================
``llr_*``, ``desc_*``                       notch, vertical inner edge
``out_*``, ``sts_*``                        south
``core_clk``, ``core_rst_n``                south, at the elbow
``ring_*``, ``ring_clk``, ``ring_rst_n``    west
``scan_*``                                  west
==========================================  ===========================

Spare cells
~~~~~~~~~~~

Every layout carries spare cells, so that a late functional fix can be made
in metal only once the base layers are on mask. They serve that function
alone and are no part of the design's size: the floorplan check and the size
figures count the design's own cells, taps and macros, and give the spares
beside them.

The spares stand in clusters on a grid over the standard-cell area of the L.
The grid divides the core's bounding box into steps of at most 20 um either
way (12 by 8 steps of 18.95 x 18.77 um), and a cluster takes the least-used
free footprint of two rows by 3.24 um found within 1 um of its grid point
after global placement. Beside a macro or the notch the search widens up to
half a step, and a grid point with no free footprint in that reach gets no
cluster. Macro halos and the notch hold none.
With the grid's half diagonal at 13.3 um, every register then has a cluster
within 15 um.

==================  =====  =====================================================
cell                count  connection
==================  =====  =====================================================
INVx1               1      input tied low
NAND2x1             1      inputs tied high
NOR2x1              2      inputs tied low
AOI22x1             1      inputs tied low
OAI22x1             1      inputs tied high
BUFx2               1      input tied low
SDFHx1              1      D tied low, CLK on ``core_clk``, stitched into a chain
TIELOx1, TIEHIx1    1, 1   the cluster's ties
==================  =====  =====================================================

The gates and ties are LVT and dont_touch, and every gate output is open. The
kit has no MUX2, so a select is built from AOI22 or OAI22. NAND-type inputs go
to the tie-high cell and the rest to the tie-low cell, so that both ties have
loads and no spare output can switch. The flop is not dont_touch, because the
clock tree builder stops on such a flop. It goes in before scan stitching with
its clock on the core clock net, so the tree builder balances it and the
chains take it like any other flop. A flop with a tied clock would be an
unclocked register in timing and in our clock-tree check.

The count is set by the grid: 79 clusters of 10 cells in every layout, 790
cells and 88.7 um2 (0.73% of the base's cell area and 0.32% of the L-core,
``r30-spares``). The
floorplan check holds between 600 and 900 spare cells, every cluster
complete, every gate input on its cluster's tie and every output open, and a
cluster centre within 15 um of every register.

Power grid
----------

======  ==========================  =============================
layer   shape                       purpose
======  ==========================  =============================
M1, M2  rails on every row          cell supply
M5      0.12 um at 6.48 um          mesh; over macros 1.44 um,
                                    tied to their M4 stripes
M6      0.288 um at 3.24 um         mesh
M7      0.544 um at 6.48 um         straps
M8, M9  1.6 um at 9.72 um           supply straps; the supply
                                    pins are the M9 straps
======  ==========================  =============================

Signals stay on M1 to M7. The drop analysis feeds each M9 strap at the points
where the parent grid lands, one every 20 um starting 10 um from its end,
never the whole strap (``flow/power_sources.py`` writes them for the sign-off
configuration). Static drop must stay within 3% of the supply on each rail,
with 1.2 mW for each 32x46 macro, 2.5 mW for each 128x64 and 2.0 mW for the
256x32.

The SRAMs set the pitches. Sign-off's power gives each of them its own
Liberty power at the workload on top of those figures, about 6 mW for a
32x46 register file, so every SRAM draws some 9 mA through the small area
above it. With the grid at half the density above M5 the drop reached 8.2%
at the path memories, most of it in the vias between M5 and M8 over them
(``r05-full-signoff``, ``r06-power-grid``).

Test
----

The flow replaces every flip-flop by a scan flip-flop after the floorplan and
stitches 16 balanced chains by location after the first global placement:
15 on ``core_clk`` and one on ``ring_clk``. The four flops of the two reset
synchronizers have an asynchronous clear, which no ASAP7 scan flop has, so
they stay out of the chains; ``scan_mode`` holds their outputs released. The
ASAP7 scan flop has only an inverted output, so a chain inverts at each flop
whose functional output is taken from QN, and the shift test accounts for it.
``scan_en`` opens every clock gate through its test pin.

Final revision
--------------

The final revision adds distributed CRC pruning at the sorter input and in the
partial-sum copy path. The base keeps its provisions: bit 0 of ``CONTROL`` is
reserved for the enable and is sampled with each descriptor, and bit 10 of the
status word is reserved for the early-stop flag. The placement density at the
sorter input and around the partial-sum crossbar is kept lower in the base for
the extra cells.

Eight-path derivative
---------------------

The eight-path derivative (``l8``) is the final revision with the fixed
base's admission fix, built at the list size that the decoder was planned
at: ``LIST_SIZE`` = 8 and all 32 macros. At eight paths the design is past
the capacity of one sign-off level, so it is built in two levels. The leaf
units, the sorter and the survivor update with the distributed CRC check
form the block ``list_select``, which is hardened on its own and placed by
the top (``polar_dec``, variant ``l8``) as a macro. The RTL is
``eco/l8.patch`` on the base RTL. ``make l8-rtl`` writes it to
``build/l8/rtl``, ``eco/l8.f`` lists its files, and ``make l8-lint`` lints
both levels.

Partition
~~~~~~~~~

==================  =================================================================
level               contents
==================  =================================================================
``list_select``     the eight leaf units and their clock gate, the sorter and its
                    clock gate, the survivor update, the CRC pruning (``crc_prune``)
``polar_dec``       ingest and the LLR buffer, the tree controller, the f/g array with
                    the 24 path memories, the read crossbar, the partial sums, the
                    traceback, the output formatter, the ring node, the configuration
                    and the pattern memory
==================  =================================================================

The block is instantiated once, as ``u_select`` in ``dec_core``
(``u_dec_core.u_select`` in ``polar_dec``), with no parameter. Its list
size is ``SELECT_LIST_SIZE`` of ``polar_pkg`` (8), from which ``polar_dec``
and ``dec_core`` take their ``LIST_SIZE`` default, and ``dec_core`` stops
the elaboration if it is given another one. The cut lies at the narrowest
place of the leaf loop. The candidate bus (16 x 8 metrics of 12 bits) and
the whole sorter stay inside, and the path array with both crossbars and the
path memories stays outside, so the loop crosses the boundary once each way.

Size and outline
~~~~~~~~~~~~~~~~

Both levels were synthesized from the frozen patch (``make
VARIANT=list_select synth`` and ``make VARIANT=l8 synth``), the top with the
block as a black box timed by its Liberty. Together they hold some 133,000
cells, which is why the design is split.

==================  =================  ======
level               synthesized cells  flops
==================  =================  ======
``list_select``     81,225             10,556
``polar_dec``       51,856             6,940
==================  =================  ======

The outline is sized from the lower arm, which must hold the block and the
path array. The block is a rectangle of 159.840 x 117.180 um, its cells at
about 62% of its core, with every signal pin on its west edge. The top's die
is an L of 303.696 x 202.500 um (61,500 um2) with the rate-recovery block's
notch from (166.968, 121.500) to the northeast corner, and its core lies
2.16 um inside. The block stands at the east end of the lower arm, from
(141.696, 2.160) to (301.536, 119.340), under the notch, with its pin edge
facing the eight path columns west of it. Both levels' cells and taps and the
32 macros fill about 51.4% of the L-shaped core as placed, and the path
array about 58% of its part of the lower arm. The top's configuration holds
the die area to this outline (``die_area_um2``).

Block boundary
~~~~~~~~~~~~~~

Every input of ``list_select`` goes to a register before any logic, and
every output leaves from a register. Only ``scan_en``, ``scan_in`` and
``core_rst_n`` go straight in. ``core_rst_n`` is the top's synchronized core
reset, and a registered ``scan_en`` would make the first shift cycle a
capture. The leaf and sorter clock gates take their enables from the input
register and from state inside the block. The 256-bit LLR input register is
clocked every cycle, because a gate for it could only take its enable from a
port. The ports, with their cycles, are given in the interface document
(Eight-path derivative).

=========  ============================================================  ======
prefix     signals                                                       bits
=========  ============================================================  ======
``leaf_``  start, information mask, four LLRs of each path               261
``ctl_``   decode start, pruning enable, payload length A, RNTI          26
``surv_``  valid, parents, bits and validity of the survivors, path      188
           metrics, offset and traceback word count, step done, stop
           and early-stop flag
``tbw_``   traceback write: enable, address, 60-bit word                 68
=========  ============================================================  ======

Four points of the port list need a word:

- The leaf's position is not an input. Only the partial sums at the top use
  it.
- ``surv_alive`` gives each survivor's validity in the survivor cycle. The
  partial sums' clock gates need it then, and the metrics that leave the
  block change only at the end of that cycle. The sorter decides it from the
  inputs of its last select, beside the compare, and registers it with the
  survivors.
- ``surv_words`` carries the traceback word count, which the traceback takes
  with the metrics and offset when a decode ends.
- The early-stop flag is a register in ``crc_prune``, set with the stop and
  cleared at decode start. The traceback takes it, so the tree controller
  keeps no copy. The stop itself is decided from the survivors' new fail
  flags in the survivor cycle, so it reaches the tree controller in the
  cycle after the survivor cycle, together with ``step_done``, as in the
  final revision.

Scan ports are declared with ``SELECT_SCAN_CHAINS`` chains (10), a constant
of ``polar_pkg`` that is set from the block's synthesized flop count so that
no core chain lies more than a few percent over the mean. The block
synthesized to 10,556 flops, so ten chains hold about 1,060 flops each with
the block's spare flops, under the mean of the 15 core chains over both
levels, and the top fills each of them up with its own flops. Nine would hold
about 1,180 each, some 4% over that mean. ``scan_out`` is
tied low in the RTL, and the layout stitches the chains, each a segment of
one of the top's core chains.

Leaf loop
~~~~~~~~~

The input register is a new stage, so the leaf loop becomes 12 cycles, the
most the architecture allows.

======  ===============================================================
cycles  step
======  ===============================================================
1       block input register
2       leaf unit: sub-tree f/g, then 16 candidate metrics a path
7       sorter: pair rule, per-path pruning, merge-and-prune levels
1       survivor: metrics, parents, bits, pointer and partial-sum copy
1       read of the next node through the crossbar with the new pointers
======  ===============================================================

The tree controller waits 12 cycles after the last operation of an
information leaf, where the final revision waits 11. Counted from the
cycle t in which the leaf's last operation is issued, the leaf's LLRs are
at the block's ports at t + 4, the survivors leave the block at t + 14, and
the next operation is issued at t + 13, so its read cycle is the survivor
cycle. The metrics and the stop follow at t + 15.

An all-frozen leaf keeps its 4 cycles. The input register delays the
leaf's own metric update and the next leaf's metric read by the same cycle:
the updated metrics leave the block at t + 9, and a leaf issued right after
it at t + 4 reaches the block's input register at t + 9. The controller
therefore keeps its 2 and 3 waiting cycles after an all-frozen leaf.

Admission count
~~~~~~~~~~~~~~~

The schedule length that loads the admission counter becomes 216, 456 or
968 cycles for N = 128, 256 or 512, plus 9 for each information leaf with
an even index and 10 for each odd one, 6 for the last one. Each
information leaf takes one cycle more than in the final revision, and the
all-frozen lengths take one more at the last leaf, whose step ends one
cycle later. A decode therefore takes one cycle more for each information
leaf, and one more at its end if the last leaf is all-frozen. For N = 512
and K = 164 (54 information leaves) that is 1,501 cycles from decode start
to the end of the traversal, against 1,447. The count stays exact, so the
admission window opens 400 cycles before the decoder is idle. As in the
fixed base, the done state counts as idle: after a descriptor error or an
early stop, the admission of the next codeword's beats opens in the cycle
in which the codeword closes.

``ID`` reads 0x5044_1802: revision 1, list size 8, low byte 0x02 for the
admission fix.
