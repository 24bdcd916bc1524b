r21-drc-seeds: further DRC draws on both final GDS
===================================================

The sign-off's DRC runs the kit's deck on a sample of the die's 384
windows, 77 a draw. Besides the draws of the whole runs (``r17-base-signoff``
and ``r19-dcrc-signoff``), ``signoff run CONFIG --only drc --seed N`` drew
two more samples of each final GDS, at ``-j 6``.

==============  =====  =======================  ==========  =============  ========
GDS             seed   windows                  violations  stock markers  time
==============  =====  =======================  ==========  =============  ========
base            --     77 of 384 (whole run)    0           76,960         --
base            2      77 of 384                0           76,878         528 s
base            3      77 of 384                0           75,212         492 s
final revision  --     77 of 384 (whole run)    0           80,079         --
final revision  2      77 of 384                0           78,682         514 s
final revision  3      77 of 384                0           77,558         514 s
==============  =====  =======================  ==========  =============  ========

Each draw also found every wire, via and pin of the database in the GDS and
no cell that differs. The stock markers lie in the rules that stock blocks
of the kit break too, which the check does not judge.

Three draws cover at most 231 of the 384 windows of each GDS. How far the
draws overlap was not counted, because the window files carry no position
that could be read back exactly, so the union is not known. The base draws
ran on the layout of ``r17-base-signoff`` (DEF MD5 ``a8ec553e...``) and the
final revision's on that of ``r19-dcrc-signoff`` (``bc8dacb0...``).
