Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported only faults they could
show. A second reading of the plan against the requirements added cases D1 to
D5. The change to any list size from 4 to 8 and the absorption of the final
revision were reviewed in the same way against the design as built at list
size 4, which added C1 to C4. The 1.25 GHz speed grade was reviewed against
the released base's sign-off timing, which added S1 to S3. The spare cells
and the metal-only change of the base were reviewed against release 1.2,
which added M1 to M4. The eight-path derivative in two levels was reviewed
against the plan and the base's sign-off figures, which added L1 to L5.
The table keeps
each finding, the fix taken into the plan and the specification, and the
test or run that covers it. A row whose test is not yet written says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two 512-LLR codewords back to back: the second one's beats were taken
       into the free slot at once, so it waited a whole decode and its status
       came about 3,400 cycles after its last beat.
     - serious
     - Beats of the next codeword are taken only while the decoder is idle or
       in the last 400 cycles of its schedule (``admit`` from ``tree_ctrl``).
       Latency at most about 2,250 cycles for the PDCCH patterns of
       TS 38.212.
     - bench run ``workload``: ``n512_latency_cycles`` and
       ``n512_interval_cycles``, bound at 2,600 by the locked goals
   * - R2
     - The payload cannot leave in order from a single backward pass: word 0
       needs bits decided anywhere in the codeword, and the winner is known
       only at the end of the pass.
     - serious
     - A second backward pass over the winner writes each bit to its
       deinterleaved place in a 140-bit register in ``out_fmt``.
     - bench runs ``stalls`` on the ``basic`` and ``mixed`` sets: every payload bit
       against the model, A from 12 to 140, N = 128, 256, 512
   * - R3
     - Stages 8 to 2 need 33 words of path memory; the macro has 32.
     - minor
     - Stages 8 to 3 are stored (exactly 32 words); the stage-2 result goes
       from the f/g output register to the leaf unit.
     - N = 512 decodes in the bench, which use every word
   * - R4
     - Final revision: checking CRC bits on candidates before the sort keeps,
       for every path, the child that agrees, so every survivor passes and a
       noise-only codeword reports CRC pass.
     - serious
     - Check survivors after the sort; a failing path gets a sticky flag that
       forces its candidates to the maximum metric; early stop when all are
       flagged.
     - the final revision's ``noise`` run with the ``blind`` test: 0 false
       alarms in 36 noise-only codewords, early stops at 17 distinct leaves
       (``make dcrc-bench``); its whole sign-off (``r19-dcrc-signoff``)
   * - R5
     - A 16-word pattern load in back-to-back ring frames delivers a word
       every 3 ring cycles, faster than a four-phase handshake, and the ring
       has no back-pressure, so half the words were lost.
     - serious
     - Ring-to-core writes cross in an 8-entry asynchronous FIFO with Gray
       pointers, drained one entry a cycle.
     - bench run ``ring`` (back-to-back frames, also during a decode start);
       ring unit test; sign-off crossings
   * - R6
     - A reset asserted 200 ps after an edge with a beat on the port: the
       registered ready is still 1 at the next edge, so upstream retires a
       beat that ingest drops.
     - serious
     - Every valid and ready output is ANDed after its register with the
       synchronized reset, which asserts asynchronously. Each reset's minimum
       length is specified (40 ns).
     - bench runs ``core_reset``, ``ring_reset``, ``resets`` and ``sweep``
   * - R7
     - The final revision's enable bit crosses into ``core_clk`` without a
       synchronizer; a write near a codeword start can leave it metastable.
     - serious
     - CONTROL writes cross in the FIFO of R5 into a core-side copy, sampled
       when a descriptor is accepted and carried with the codeword.
     - bench run ``ring`` (the reserved bit toggled in flight); the final
       revision's ``race`` and ``switch`` tests; sign-off crossings on both
       revisions (``r17-base-signoff``, ``r19-dcrc-signoff``)
   * - R8
     - The status metric reads 0 in almost every decode, because the best
       path is normalized to 0 at each step.
     - minor
     - The status reports the path metric plus the sum of the subtracted
       offsets, 16 bits, saturating.
     - every bench run compares the status metric with the model's
   * - R9
     - The sorter does not fit 6 cycles: 22 compare levels at about 250 ps
       each need 8 cycles, and the leaf loop would be 13.
     - serious
     - Per-path pruning takes the pair order from the sub-tree, and the last
       merge level only selects: 18 compare levels in 7 cycles, leaf loop 11.
     - placed timing at the slow corner on the sorter and the leaf loop;
       leaf-loop cycle count in the bench
   * - R10
     - With four path slices in the upper arm, about 3,900 crossbar signals
       cross its 121 um south side, half of the vertical tracks there.
     - serious
     - All path slices, the partial sums and both crossbars in the lower arm;
       the upper arm keeps the LLR buffer, ``tree_ctrl``, the ring node,
       ``cfg`` and the pattern memory.
     - placement and global route on the designed floorplan (runs/)
   * - R11
     - About 3,200 SRAM inputs need 50 ps of hold; at about five buffers each
       the hold repair alone adds some 16,000 cells.
     - minor
     - SRAM clock pins on the register tree, HB delay cells allowed for hold
       repair, hold buffers counted in the instance budget. The sign of the
       SRAM clock offset is corrected by D3.
     - hold-buffer count and fast-corner hold after the clock tree
       (``r06-power-grid``: 1,409 buffers, against 2,294 with the SRAM
       clock late in ``r03-first-routing``)
   * - D1
     - The CRC of NR PDCCH is computed over 24 one bits followed by the
       payload. A decoder and model built without the prefix agree with each
       other, but a real DCI then always fails.
     - serious
     - The specification takes the 24 leading ones into both the encoder of
       the model and the CRC check of the traceback.
     - model tests: hand-derived CRC-24C remainders, and CRC attachment,
       interleaver and encoder against an independent NR coding package;
       bench runs on every set
   * - D2
     - Resetting one domain alone: after 13 writes the FIFO pointers are 13;
       a ring reset sets the write pointer to 0, so the core sees three
       entries and replays writes 5 to 7 over newer ones.
     - serious
     - Either reset clears both ends of the FIFO and the status handshake and
       holds them until both domains are out of reset. Writes that arrive
       while the core is in reset are dropped and set a sticky bit in
       ``STATUS``.
     - ring unit test (the 13-write case); bench runs ``ring_reset`` and
       ``sweep``
   * - D3
     - Delaying the SRAM clock pins by 40 ps raises their hold requirement
       from 58 to 98 ps after the launching registers, about three more
       buffers on each of 3,200 inputs, and takes 40 ps from the SRAM read
       cycle.
     - serious
     - The SRAM clock pins arrive about 40 ps before the register mean, on a
       clock tree of their own. The 40 ps is taken from the address, data and
       enable setup paths, which start at registers with little logic, and
       given to the read path.
     - ``make clock-tree`` on the extracted layout (``r06-power-grid``): the
       pins arrive 30.0 to 51.5 ps before the register mean at SS and 22.2
       to 32.2 ps at FF
   * - D4
     - A descriptor with an error is dropped while its beats are queued: the
       beats are then stored as the next codeword's, and every later decode
       is misaligned.
     - serious
     - A codeword with an error still takes all its beats, sends no payload
       and returns one status word in order with the error flag.
     - bench run ``errors``
   * - D5
     - A queued codeword names a pattern that software rewrites before the
       codeword's decode starts; it decodes with a new or half-written
       pattern, and no error is flagged when the count still agrees.
     - serious
     - Patterns are read at decode start. A pattern reads as not loaded from
       its first rewritten word until word 15; software rewrites a pattern
       only after every accepted codeword naming it has returned status.
     - bench run ``ring`` (rewrite after the last status, and a decode start
       during a load)
   * - C1
     - At ``LIST_SIZE`` 5 the network is built for 8 paths. With path 4 holding
       metrics 0, 1, 2, 3, 5, 6, 7, 8 and paths 0 to 3 holding 10 to 17,
       keeping wires 0 to 4 after the last select gives 8, 7, 6, 5, 3 and
       loses the best path. The model shares the network, so the bench
       cannot see it.
     - serious
     - With L below the power of two, survivor i is the smaller of ascending
       wire i and descending wire P - L + i, which keeps exactly the best L.
     - the model's check of the best L against all 16 L candidates, with no
       network (15,400 inputs); the sorter unit test at every size from 4 to
       8 with every best candidate in the paired-with-pads lists and in their
       mirror (``make -C tests/unit/sorter test``), whose negative run fails a
       sorter with the fixed select at 5, 6 and 7
   * - C2
     - The base bench sets ``CONTROL`` bit 0 in its ring and reset runs. In the
       final revision such a codeword that fails its CRC stops early, so a
       comparison with the base fails for a reason that is no fault.
     - medium
     - For the comparison the bench holds bit 0 clear in every write and in
       its read-back model; a run of the final revision alone changes it
       between codewords. A codeword keeps the enable sampled at its
       descriptor.
     - the final revision's bench runs, whose first passes match the base's
       cycles in all codewords (polar_dec verification, Final revision)
   * - C3
     - The reserve blockage was made by the floorplan stage, so a final
       revision placed from the floorplan checkpoint kept it, and its extra
       cells would spill into the upper arm.
     - medium
     - The blockage is made in the base's global placement and removed before
       legalization; the final revision has its own density (0.66) and none.
     - the final revision's placement: 58.0% of the L-core, lower arm 52.6%,
       upper arm 50.2%, no reserve zone (``r12-final-revision``); 57.8% in
       the signed-off layout (``r19-dcrc-signoff``)
   * - C4
     - The plan's macro area was that of eight paths and the outline that of
       four, so keeping the freeze would run the base at about 61%.
     - minor
     - A change of ``LIST_SIZE`` reopens the freeze and the outline is derived
       again from the new base netlist.
     - ``r09-l5-freeze``: 231.768 x 154.440 um at 52.83%, held by the
       floorplan check
   * - S1
     - At 800 ps the leaf loop misses in every stage of the released base:
       5,605 of 25,011 setup endpoints have less than 109 ps of slack at
       909 ps, about 700 ps short over the eleven stages. SLVT on the
       failing cones alone would pass the 28% cap.
     - serious
     - Two netlists are placed at 800 ps first, the released RTL mapped to
       LVT alone and the RTL with an eighth sorter cycle; the patch is taken
       unless the first lies within 5% of the period with SLVT under 20%.
     - ``r27-g1250-trials``: the released RTL at LVT placed at -2.3 ps with
       4 failing endpoints (65 cells on their paths), so it was taken; the
       patch placed at +17.9 ps. The grade's sign-off at 800 ps
       (``r28-g1250-closure``)
   * - S2
     - An RTL change of the grade put into ``rtl/`` would change the 1.1 GHz
       base's cycle counts, cells and layout, so the released figures would
       no longer rebuild.
     - serious
     - Every RTL change of the grade is a patch in ``eco/`` applied to a copy
       of ``rtl/``; the 1.1 GHz revisions keep their RTL.
     - the grade took the released RTL, and the trial's patch is
       ``eco/g1250.patch`` (``make g1250-rtl``, ``g1250-bench``,
       ``g1250-cycles``); the base and final revision rebuilt to the
       recorded DEFs bit for bit after the grade's flow changes
       (``r28-g1250-closure``)
   * - S3
     - The clock tree is worth about 7 ps of setup, not 28, and the SRAM
       clock lead has 8.8 ps of room at SS, so a register tree shortened
       for setup would bring the SRAM input hold back on some 3,200 pins.
     - serious
     - The tree is shortened only to the insertion bound, a third of the
       period, and the SRAM tree is built again in the same buffers so that
       its lead stays in its windows at SS and FF.
     - the clock-tree targets on the grade's extracted layout
       (``make VARIANT=g1250 clock-tree``, ``r28-g1250-closure``)
   * - M1
     - The spares push the 1.25 GHz grade past the floorplan check. The
       grade's placed layout is at 55.90% of the 27,722 um2 L-core against
       53% +- 3 points, so about 60 clusters of ten x1 cells (60 to 70 um2)
       would take it to about 56.1%, and thinning them would break the 15 um
       reach.
     - serious
     - The floorplan check holds the design's own cells, taps and macros to
       53% +- 3 as before and gives the spares' count and area beside it;
       the size figures count cells without spares and give the spares
       beside them.
     - the floorplan check on the three placed layouts with spares and its negative
       cases, among them an untied spare (``make check check-test``,
       ``r30-spares``)
   * - M2
     - A spare flop with its clock tied low is an unclocked register: timing
       lists it in both modes, our clock-tree check fails on it, and the
       stitcher stops on a scan flop without a clock or leaves it unstitched.
     - serious
     - Each cluster's flop is a scan flop on ``core_clk`` with its data
       input tied, put in before stitching, balanced by the tree builder and
       stitched like any other flop, and not dont_touch. No flop has a tied
       clock.
     - sign-off timing, the clock-tree targets and the scan shift test on the
       layouts with spares (``r30-spares``)
   * - M3
     - Taking the new admission term from the error flag routes a long net
       again: the flag's only load lies beside the traceback memories, about
       200 um from the admission register, and a net that gains a pin is
       routed again in whole. A term of the flag in the RTL against one of
       the state in metal could also leave equivalence undecided.
     - minor
     - The DONE state counts as idle in the admission register's next state
       (one OR), written in the RTL patch as exactly that term.
     - equivalence of the ECO's netlist with the patched RTL and with the
       patched copy synthesized, and the whole bench's cycle counts on the
       patched RTL (``r31-meco``)
   * - M4
     - The planned bench case passes on the unfixed base. At N = 256 and 512
       the schedule is 455 and 967 cycles, over the 400-cycle window whatever
       the pattern words hold, and random words give about 30 of 32
       information leaves at N = 128, so random states agree with each other
       on the base too.
     - minor
     - Error codewords at N = 128 and length code 3, compared with an error
       on a loaded N = 128 pattern with K = 36; the case also runs on the
       unpatched base, where it must fail.
     - the patched bench's admission case and its negative run on the base
       RTL (``make meco-bench``, ``r31-meco``)
   * - L1
     - The lower arm cannot hold the block and the path array at 53%. The
       block needs about 19,100 um2 and some 170 um of a lower arm 288 um
       wide and 113 um high, which leaves the 24 path macros and some
       40,000 cells near 70% full. At the west end the block would cut off
       the upper arm, and at either end it covers the clock and reset pins.
     - serious
     - The outline is sized from the lower arm: 303.696 x 202.500 um with
       the notch from (166.968, 121.500), the block (159.840 x 117.180 um)
       at the east end under the notch with its port edge facing west, the
       path array about 58% full and the L-core about 51.7% as placed. The
       payload, status, clock and reset pins stand on the south edge west of
       the block.
     - trial placement of the top with its overflow, congestion map and
       survivor-cycle slack (``r34-l8-top-trial``), and the floorplan check
       at both levels (``make levels-floorplan``)
   * - L2
     - The tree builder puts the block's clock pin on a macro tree and
       clocks its registers about 85 ps late, which moves the register mean
       by about 49 ps and the SRAM lead to about 80 ps, and makes the
       survivor cycle miss by about 24 ps.
     - serious
     - The block's clock pin leaves the sinks before the top's tree is built
       and is then driven from beside the root through a branch sized from
       the insertion in the block's views. The block's own insertion is held
       near 220 ps.
     - our clock check over both levels' registers (``make
       levels-clock-tree``) and our flat timing at SS and FF (``make
       levels-timing``); the top's routed run put the block's registers
       1.8 ps after the top's mean at SS and 17.7 ps after it at FF
       (``r36-l8-top-route``). Over both levels that left the SRAMs 36.2 ps
       ahead of the mean at FF, and the top's ECO stage moves the SRAM feed
       to 23.6 to 32.7 ps (``r39-l8-top-eco``).
   * - L3
     - The pruning's stop and early-stop flag come from the block, and the
       port list had neither, so a noise codeword on which all eight paths
       fail would decode to the end and send payload words.
     - serious
     - The block's outputs carry ``surv_stop`` and ``surv_early``, each from
       a register like every other output.
     - the pruning's false-alarm and early-stop runs on the derivative's
       bench, and the negative case of ``make l8-bench`` that holds the stop
       inside the block
   * - L4
     - The 3% drop is not shared between the levels, so a top at 2.5% at the
       block's pins and a block at 0.7% from there both pass while the
       block's cells see 3.2%.
     - serious
     - The top holds 3% for its own cells. The block's configuration sets
       its limit to 3% less the top's drop at the block's pins, fed where the
       top's M8 straps land on its M7 straps. Until the top's drop is
       measured that share is taken as 1.0%, an estimate.
     - the drop check in both levels' sign-off and our summed figure per
       rail (``make levels-drop``): 0.17% in the top at the block's pins
       and 0.22% in the block on VDD (``r39-l8-top-eco``)
   * - L5
     - Eight block chains cannot balance the core chains: about 1,220 flops
       each against a mean near 1,090, a spread near 30%.
     - serious
     - The block's chain count is set from its flop count. It synthesized to
       10,556 flops, so it has ten chains of 1,060 to 1,061 flops with its
       spare flops, each a segment of one top core chain, and the 15 core
       chains hold 1,141 to 1,142 flops over both levels. The block's views
       keep the scan arcs.
     - the scan target and the shift test through all 16 chains on the flat
       netlist (``make levels-scan-balance levels-scan-test``)
