r25-drc-seeds: further DRC draws on both final GDS of release 1.1
=================================================================

The sign-off's DRC runs the kit's deck on a sample of the die's 384
windows, 77 a draw. Besides the default draw of the whole runs
(``r23-clock-signoff`` and ``r24-release``), ``signoff run CONFIG --only drc
--seed N`` drew two more samples of each final GDS, one at a time at
``-j 4``, on the layouts of ``r23-clock-signoff`` (DEF MD5 ``097a0ef6...``
and ``2feb5d10...``).

==============  =====  =======================  ==========  =============  ========
GDS             seed   windows                  violations  stock markers  time
==============  =====  =======================  ==========  =============  ========
base            --     77 of 384 (whole run)    0           77,427         --
base            2      77 of 384                0           76,906         881 s
base            3      77 of 384                0           75,196         848 s
final revision  --     77 of 384 (whole run)    0           80,642         --
final revision  2      77 of 384                0           79,046         920 s
final revision  3      77 of 384                0           77,712         817 s
==============  =====  =======================  ==========  =============  ========

Each draw found every wire, via and pin of the database in the GDS. The
stock markers lie in the rules that stock blocks of the kit break too,
which the check does not judge.

Three draws cover at most 231 of the 384 windows of each GDS. How far the
draws overlap was not counted, so the union is not known.
