r18-dcrc-first: the final revision's first whole sign-off
=========================================================

The final revision's layout of ``r16-sram-tree`` (87,589 synthesized cells,
final DEF MD5 ``fc3611b6...``) ran through the whole sign-off with
``--record`` at ``-j 8``. It took 30 minutes, with CI sharing the machine.
Every check passed but two::

    FAIL  gatesim      22 of 24 items passed
        fail synth/test=errors,...,extra=switch: fails from seed1, ones: BENCH FAIL
    FAIL  rtl          5 of 6 items passed
        fail registers: 61 of 12524 registers' next states differ from the RTL:
             u_dec_core.g_leaf[0].u_leaf_unit.tree_metric[0], ... and 56 more

Gate-level runs
---------------

The gate-level runs start from random register and SRAM states, and the
``errors`` entry took codewords 11 to 13 and four more one cycle later than
the base's cycle file. The RTL does the same from some random states, the
base RTL too. In the cycle after a descriptor error the admission of the
next codeword's beats follows the schedule length counted from the pattern
words that the decoder copied, and the ``errors`` set names two patterns
that it never writes. The test now writes words 1 to 14 of every pattern
that it leaves unloaded, its cycle file was written again, and
``signoff run ... --only bench,gatesim`` then passed 24 of 24 gate-level
items. The interface document states the one-cycle dependence.

Register check
--------------

The differing registers are the fan-out of ``crc_prune``'s fail flags:
``tree_metric`` of the leaf units through the invalid-metric select, and
the tree controller's state, release and done registers through the stop.
``flag`` was the only array of single-bit elements in the RTL
(``logic flag [L]``). Synthesis names its element p ``flag[p]``, while the
sign-off's reader packs the array with element 0 at the top bit, so its
``flag[0]`` is element 4. The names matched, so the check paired the bits
by name, element p against element 4 - p. Leaf 2, which pairs with itself,
did not differ. The netlist itself was right: our own equivalence run of
the same netlist against the RTL passed.

``flag`` and ``flag_next`` are now packed vectors in ``eco/dcrc.patch``,
which both tools name alike. The same check on a layout built from the
packed RTL passed 7 of 7. The final revision then has 88,002 synthesized
cells, and its layout was built again (``r19-dcrc-signoff``).

The base was not affected: it has no such array, and its register check
passed in ``r17-base-signoff``.
