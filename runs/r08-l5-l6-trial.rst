r08-l5-l6-trial: synthesis and placement at LIST_SIZE 5 and 6
=============================================================

The sorter is now built for the next power of two at or above
``LIST_SIZE``, with the missing paths as pads, so every size from 4 to 8
synthesizes. Both trial sizes went through synthesis, a floorplan derived
afresh at 53% of the L-shaped core, the power grid, the scan swap, global
placement, scan stitching and detailed placement with repair at the slow
corner, with the same settings as the signed-off base at 4.

The first synthesis at 5 gave 94,790 cells and 13,621 registers, because
the stage registers of the pad wires were kept as constant flops, and the
compares behind them could not fold. The sorter now derives which wires
carry a pad from the network and leaves their registers out (an assertion
checks in simulation that such a wire always holds the pad key). The
figures below are from that second synthesis.

================================  ===========  ===========  ===========  ===========
figure                            L = 4 (r02)  L = 5        L = 6        L = 8 (r01)
================================  ===========  ===========  ===========  ===========
synthesized cells                 60,082       80,233       94,761       122,164
registers                         8,938        11,533       13,124       16,148
placed cells (no taps, macros)    63,533       85,179       100,499      130,821
macros                            20           23           26           32
macro area                        2,810 um2    3,116 um2    3,423 um2    4,036 um2
L-core area                       21,518 um2   27,722 um2   32,012 um2   40,437 um2
die (bounding box)                204.98 x     231.77 x     248.62 x     --
                                  136.62 um    154.44 um    165.78 um
utilization, placed               54.7%        54.5%        55.6%        54.8%
setup WNS at SS, global place     --           +13.1 ps     -76.1 ps     --
setup WNS at SS, placed           +50.3 ps     +38.8 ps     +40.8 ps     +39.9 ps
================================  ===========  ===========  ===========  ===========

The rule takes the size whose placed count comes nearest 80,000 while both
revisions stay under about 110,000 synthesized cells. At 5 the placed count
is 6.5% over 80,000, against 20.6% under at 4 and 25.6% over at 6, and the
final revision's 8% more would give about 86,700 synthesized cells, well
inside the limit (6 would give about 102,300). ``LIST_SIZE`` is therefore 5.

The padded network costs more than the interpolation between 4 and 8
suggested (about 80,000 placed at 5), because at 5 the sorter is the
8-path network less its pad compares, and the path-side logic grows with
L. The placed picture at 5 shows the lone fifth column at the west end of
the lower arm with its pin edge east, the two pairs in the middle and east,
and the reserve zone between them at 25.5% cell density, against 47.0% for
the lower arm and 51.1% for the upper arm.

Not checked in this run: hold, the trees, routing, and the function of the
units other than the sorter at 5 and 6 (their unit tests follow).
