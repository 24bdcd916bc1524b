r41-cycle-probes: decode intervals, early-stop closes and ring write delays
===========================================================================

Several rules of the interface and the final revision's early stop gave no
cycle that a testbench could check. The bounds now in the documents were
worked out from the RTL's registers and then compared with the RTL in
simulation. The RTL, the bench and its sets were not changed.

What was run
------------

A bind module outside the repository printed, with the simulator's time in ps,
every decode start of ``tree_ctrl``, its pattern and descriptor at the check,
the cycle of its close and the leaf steps done; every ring write frame that
ends at the station and the ``core_clk`` edge at which ``cfg`` pops it from
the queue; and every ``STATUS`` and ``PAT_VALID`` read. It was bound into the
bench builds of the base, the final revision and the eight-path derivative,
which then ran 16 of their own entries: the base's ``ring``, ``errors``,
``stalls`` (seed 1), ``sweep``, ``workload`` and ``resets`` (seed 3); the
final revision's ``noise`` with the blind test, ``ties`` with the release
test, ``stalls`` (seed 1), ``sweep`` and ``workload``; and the derivative's
``noise``, ``ties``, ``workload``, ``stalls`` (seed 1) and ``ring`` with their
extra tests. Every run ended in ``BENCH PASS``. A short script set each close
against the schedule length that the pattern gives and each pop against its
frame's end.

Results
-------

=====================================  ================================  ==================================
rule                                   worked out                        seen
=====================================  ================================  ==================================
close of a decode that runs to its     D + 20 cycles after its start     all 855 such decodes of the 16
last leaf                                                                runs
next decode start when the codeword    D + 22 cycles after the previous  never earlier; exactly D + 22 in
is waiting                             start                             the sustained workload (1,450 in
                                                                         the base, 1,504 in the derivative)
close of an early stop at leaf q       D_q + 20 (final revision), D_q +  all 124 stops of the final
                                       20 + the information leaves 0     revision at 52 distinct leaves of
                                       to q (derivative)                 the three lengths, all 134 of the
                                                                         derivative
ring write to its effect in the core,  1 ``ring_clk`` + 4 ``core_clk``   7.73 to 8.64 ns
no copy in the way                     (8.64 ns)
the same with a pattern copy in the    1 ``ring_clk`` + 20 ``core_clk``  20.61 ns (base), 22.65 ns
way                                    (23.18 ns)                        (derivative)
=====================================  ================================  ==================================

The mean spacing of status words in the base's sustained workload is
1,450.0 cycles, while the bench prints ``n512_interval_cycles`` 1451: the
bench adds a half before a conversion that already rounds. That defect is
listed in the README and was not mended.

Not covered
-----------

Every ``STATUS`` and ``PAT_VALID`` read in these runs returned the core
state of its header's edge, so none of them tested the lag bound (10
``ring_clk`` and 6 ``core_clk`` cycles), which rests on the handshake's
registers alone. The probe module is not
in the repository, so these runs cannot be repeated from it.
