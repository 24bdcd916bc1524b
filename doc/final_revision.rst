polar_dec final revision
========================

Final revision
--------------

The final revision adds distributed CRC pruning to the list decoder. Every
path carries a 24-bit CRC parity register and a fail flag next to its partial
sums. Both are copied with the path, by the parent index, in the survivor
cycle of each information leaf. The PDCCH interleaver places every CRC bit
after all payload bits it depends on, so a CRC bit can be checked as soon as
it is decided. A path that fails a check takes part in no further sort, and a
codeword whose paths have all failed stops at once and returns its status
alone. On noise this ends most blind-decode candidates long before their last
leaf, which frees the decoder for the next candidate.

The change is delivered as a patch to the base RTL (``eco/dcrc.patch``), and
``make dcrc-rtl`` writes the patched RTL to ``build/dcrc/rtl``. It adds one
unit, ``crc_prune``, and touches ``dec_core``, ``tree_ctrl``, ``traceback``,
``polar_dec`` and ``ring_node``. The reference model implements the same
rules with ``decode(..., crc_pruning=True)``.

Ports and registers
~~~~~~~~~~~~~~~~~~~

No port is added or changed. The pruning is enabled for each codeword by bit
0 of ``CONTROL``, which is sampled when the descriptor is accepted and
travels with the codeword, as in the base.

========================  =========================================================
field                     final revision
========================  =========================================================
``ID`` 15:12              revision, reads 1 (0 in the base)
``CONTROL`` bit 0         CRC pruning enable for the codewords accepted after it
status bit 10             ``early_stop``: the decode stopped because every path
                          failed a CRC bit
========================  =========================================================

With bit 0 clear a codeword is decoded exactly as in the base: the same
payload and status words, and the same cycles from decode start to the
status word. ``ID`` reads 0x5044_1501 at ``LIST_SIZE`` = 5.

CRC parity and check
~~~~~~~~~~~~~~~~~~~~

The check uses the same polynomial form as the traceback's backward pass.
Bit 23 - k of a 24-bit value stands for p[k]. A payload bit a[i] at frame
position J = i + 164 - K adds the row x^(163 - J) mod g(x), which is
x^(24 + A - 1 - i) mod g(x), to the parity of its path. The 24 leading ones
and the RNTI give one target per codeword, ones(x) x^K mod g(x) XOR the RNTI
on bits 15 to 0, so that

    expected c[A+k] = bit 23 - k of (parity XOR target)

for k = 0 to 23. For k < 8 the RNTI adds nothing, which is the base's mask
rule. The parity registers start at 0 at decode start, and the target is
built from the start value of the base's backward pass in steps of x^8 while
the pattern is copied.

The frame positions come from a walk over the 164-entry interleaver table,
four entries a cycle from entry 0 up, which keeps the entries of the frame
(164 - K and up) in a 12-entry queue. An information leaf takes one entry for
each of its information bits, u0 first. The walk runs for every codeword,
enabled or not.

As an example, take A = 12 (K = 36, frame positions 128 to 163). The first
kept entry is 129 at table entry 60, so the walk needs 16 cycles to find it,
and the pattern copy before the first leaf takes longer than that.

Survivor cycle
~~~~~~~~~~~~~~

Nothing is added to the leaf loop. The work is spread over the cycles that
the leaf spends in the leaf unit and the sorter:

=======================  ============================================================
cycle                    step
=======================  ============================================================
leaf start               frame positions of the leaf's bits taken from the queue
+1                       CRC row of each payload bit and one-hot mask of each CRC bit
+2                       for every path and bit, the expected CRC bit before the leaf,
                         and which of the leaf's payload bits still change it
survivor cycle (+9)      parity of each survivor: the parent's parity XOR the rows of
                         its bits; fail flag: the parent's flag OR a mismatch
=======================  ============================================================

In the survivor cycle each survivor selects its parent's parity, flag and
four expected bits with the same one-hot AND-OR select as the partial sums,
and adds at most three XORs for payload bits that share a leaf with the CRC
bit they feed. It runs beside the partial-sum copy and the normalization
subtract, not after them.

A flagged path enters the next information leaf with an invalid metric, so
the leaf unit gives all 16 of its candidates METRIC_INVALID (4095) at the
sorter input. That is below the pad key of the sorter, so a flagged path's
candidate still ranks above a pad. All-frozen leaves keep a flagged path's
metric, as they do for every path. The check is made on the survivors after
the sort, never on the candidates before it. A check on the candidates would
keep a passing child of every path and let almost every noise-only
candidate pass.

Early stop
~~~~~~~~~~

In the cycle after the survivor cycle, ``crc_prune`` raises ``stop`` when
every path 0 to ``LIST_SIZE`` - 1 is flagged or holds METRIC_INVALID. An
invalid path can never become valid again, and one left unflagged would
otherwise hold off the stop while every sort saw only invalid candidates.

On ``stop`` the tree controller issues no more operations, drops the leaves
already in its pipeline, releases the LLR slot if the root's g has not yet
done so, and closes the codeword in the same cycle in which the last leaf
would have closed it. For a codeword that stops at leaf q, the schedule
length D of the specification (Tree traversal) becomes

    D_q = B + 4q + 5⌊q/4⌋ + 6⌊q/8⌋ + 8⌊q/16⌋ + 16⌊q/32⌋ + 32⌊q/64⌋ + 8e + 9o

with B = 36, 52 or 84 for N = 128, 256 or 512, and e and o the numbers of
information leaves with an even and an odd index among leaves 0 to q - 1 (leaf
q itself always carries information). The codeword closes D_q + 20 cycles
after its decode start, as one that runs to its last leaf closes D + 20 cycles
after it. The decoder is idle from the next cycle, which opens the admission
of the next codeword's beats (polar_dec interface, Flow control and
throughput), and a waiting codeword's decode starts D_q + 22 cycles after the
stopped one's. The traceback treats it like a descriptor error: no backward
pass, and one status word, in order with the other codewords, with

===============  =======
field            value
===============  =======
``tag``          the descriptor's tag
``crc_pass``     0
``error``        0
``early_stop``   1
``metric``       0
===============  =======

and no payload word. ``decode()`` in the model returns ``early_stop`` and
``stop_leaf``, the leaf index q of the stop, from which the testbench can
derive the cycle count.

With pruning on, a codeword that runs to its last leaf always has a path that
passed every check, so its status has ``crc_pass`` set.

What is not changed
~~~~~~~~~~~~~~~~~~~

The ports, the ring frames, the descriptor, the sorter network, the leaf
unit, the partial sums, the traceback store format and both backward passes
are those of the base. The backward pass still computes the CRC of every path
from its traced bits and picks the winner by the base's rule. The schedule
and the admission counter are unchanged, and the pruning changes no cycle of
a codeword with ``CONTROL`` bit 0 clear.

Verification
~~~~~~~~~~~~

The model's tests of the pruning are in ``model/test_crc_pruning.py``. On 30
noise-only codewords each at N = 128, 256 and 512, with Es/N0 from -4 to
2 dB, all 90 stopped early at ``LIST_SIZE`` = 4 and at 5, with no false
alarm, at several leaves of each length. Good codewords at Es/N0 = 6 dB give
the base's payload and status words.

The top-level testbench runs every base test on the final revision twice,
first with ``CONTROL`` bit 0 held clear and then with it set, against case
sets that the model wrote with and without pruning. In the first pass every
codeword must leave at the same descriptor, last-beat and status cycles as
on the base RTL, and in the second every early stop must match the model.
Four tests of its own follow: blind decoding with the false-alarm count,
the enable switched between back-to-back codewords, a ``CONTROL`` write
racing a descriptor accept, and the release of the LLR slot after early
stops. The polar_dec verification document (Final revision) lists the runs,
their figures, the mutants and the coverage.

The ``dec_core`` unit test passed at ``LIST_SIZE`` 4 and 8 with ``CONTROL``
bit 0 cleared in a copy of its cases, and the ``traceback`` unit test at
every ``LIST_SIZE`` from 4 to 8. Verilator's lint is clean at ``LIST_SIZE``
4, 5 and 8 but for the unused signals and parameters of the base.

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

The final revision starts from the base's floorplan and power grid, so the
outline, pins, macros, taps and grid are the base's. It is placed at a
density of 0.66 without the base's reserve blockage, which the base adds
only in its global placement. It has 87,979 synthesized cells, 10.1% over
the base, and fills 57.8% of the L-shaped core. Its whole sign-off passed
with +16.4 ps of setup slack at SS and +8.5 ps of hold slack at FF, and the
sign-off's ``frozen`` check found no change of pins or outline against the
base's routed layout (``r23-clock-signoff``). The leaf units' clock gate
takes its clock from an earlier net than the tree builder gave it, which
brought the register skew from 30.3 to 24.0 ps at SS
(``r22-clock-balance``).

The fail flags of ``crc_prune`` are a packed vector. As an unpacked array
of single bits, synthesis and the sign-off's RTL reader numbered them in
opposite orders, and the register check paired each flag with the wrong
one (``r18-dcrc-first``).
