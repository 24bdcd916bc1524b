r26-mutant-proofs
=================

``make mutant-proofs`` on the RTL of release 1.1, seventeen items side by
side, 13 min 58 s wall clock: every item passed. A first run of the target
without the four ingest items (thirteen items, 12 min 54 s) had passed
too.

Before
------

The first version of the target (traceback miter, outputs compared where
their readers look) proved the unchanged copy and refuted a shifted queue
write, but ended undecided on mutants 95 and 108 of the base after about 7
minutes each, so the target failed. The ``dprove`` log showed the cause:
its latch correspondence kept 1,920 of 2,638 latches after retiming on
mutant 95 (198 on the unchanged copy), because the mutant leaves queue
entries above the count that differ, and every register loaded from the
queue then differs in some unreachable state. Property-directed
reachability on about 1,230 remaining latches did not converge in 300 s.

Changes
-------

- The traceback copies bring every register out (``x_<name>``), and the
  miter asserts invariants over them: equality in both copies except queue
  entries at or above the count during a pass, the walk registers outside
  a pass, ``pop_position`` lanes outside the pop mask, and ``frame_skip``,
  for which it states each copy's value during a pass. The invariants are
  asserted, so they are proved, never assumed.
- The first invariant set held the walk registers equal in every cycle.
  ``dprove`` refuted mutant 108 with it at frame 25, on ``walk_position``:
  a walk that is still running when pass 2 ends reads the mutant's
  ``frame_skip``, already loaded for the next half, in FINISH and IDLE.
  That walk is restarted before it is read, so the walk invariants now hold
  only while a pass runs. That refutation was of the invariant, not of an
  output.
- A new miter of the final revision's ``crc_prune`` for mutants 91 and 109,
  with the tree controller's timing as assumptions. The first form of the
  survivor assumption (no survivor cycle two cycles after a take) let
  mutant 91 be refuted at frame 24: a reset in the cycle of a take clears
  ``slot_pending`` but not the slot registers, and a survivor cycle three
  cycles later then saw the mutant's ``crc_slot`` from the new slot. The
  tree controller never gives a survivor cycle without its take 9 cycles
  before, so the assumption now states that timing, with no reset between.
  Mutant 109 stayed undecided (latch correspondence 1,112 of 1,917) until
  that miter, too, asserted the equality of every register and the value
  of each copy's ``frame_skip`` after an init.
- A miter of ``ingest`` for mutant 3 (both revisions), with the decoder's
  contract as assumptions: ``cw_ready`` only with ``cw_valid``,
  ``cw_release`` only for a slot in decode, and ``cw_ready`` only when no
  slot is in decode. It needed no register invariants.
- A refutation now names the failing assertion of ``miter.sv`` (from the
  AIGER writer's witness map), and where a refutation is expected and
  ``dprove`` stays undecided, a bounded check to 60 cycles follows. The
  proof step that the three miters share is ``tests/formal/prove.sh``.

Outcome
-------

===================  ========================  ==============================
item                 expected                  outcome
===================  ========================  ==============================
base ingest          unchanged: proved         proved, 0.1 s
base ingest          other slot: refuted       refuted at frame 15
                                               (``llr_ready``)
base ingest          mutant 3: proved          proved, 61 s
base ingest, ready   mutant 3: refuted         refuted at frame 40
and release only                               (``llr_ready``)
base traceback       unchanged: proved         proved, 8 s
base traceback       shifted write: refuted    refuted at frame 38 (queue
                                               entry 0 invariant)
base traceback       mutant 95: proved         proved, 155 s
base traceback       mutant 108: proved        proved, 225 s
final traceback      unchanged: proved         proved, 10 s
final traceback      shifted write: refuted    refuted at frame 6 (queue
                                               entry 0 invariant)
final traceback      mutant 97: proved         proved, 158 s
crc_prune            unchanged: proved         proved, 1 s
crc_prune            rank off by one: refuted  refuted at frame 5
                                               (``slot_position``)
crc_prune            mutant 91: proved         proved, 51 s
crc_prune            mutant 109: proved        proved, 276 s
crc_prune, a_len     mutant 91: refuted        refuted at frame 23 (``flag``)
only
crc_prune, survivor  mutant 109: refuted       refuted at frame 24
timing only                                    (``pruned``), bounded check
===================  ========================  ==============================

Times are ABC's own, with seventeen runs sharing the machine. The
proofs start from the all-zero state through a reset; mutants 91 and 109 are
proved under the tree controller's timing, and mutant 3 under the
decoder's contract, which the bench's guards check and the proofs do not.
The sign-off command's draw still counts all of them as survivors.

Repeat
------

On the fresh clone of ``e9dd59a`` on which CI had just passed,
``make mutant-proofs``, then without the ingest items, passed all thirteen
items again in 15 min 25 s, with
the same outcomes and failing assertions. The longest item, mutant 109,
took 313 s, 75 s of it in property-directed reachability, whose limit is
300 s.

On a fresh clone of ``c142dd3``, after CI had passed there, all seventeen
items passed again in 14 min 4 s.
