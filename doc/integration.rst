polar_dec integration
=====================

polar_dec is a hard block of the modem, built flat in ASAP7 at ``LIST_SIZE``
= 5: about 85,000 placed cells and 23 SRAM macros (five 32x46 for the LLR
buffer, three 32x46 for each of the five paths, two 128x64 for the traceback
store and one 256x32 for the frozen patterns). It comes in two revisions,
the base and the final revision ``dcrc`` with distributed CRC pruning. Both
are placed by the same floorplan on the same outline, with the same pins,
macros and power grid, so one slot in the parent takes either of them. The
base also comes as a 1.25 GHz grade for the same slot (The 1.25 GHz
grade, below), and as the fixed base, whose admission after a descriptor
error was fixed in metal only (The fixed base, below). The
function at the ports is defined in the polar_dec interface, and the pruning
in the polar_dec final revision.

Revisions
---------

No port differs between the revisions. Software sees the difference in
three register fields.

====================  ==========================================  ==========================================
item                  base                                        final revision (``dcrc``)
====================  ==========================================  ==========================================
ports, outline, pins  as below                                    identical to the base
``ID`` (0x000)        0x5044_0501, revision field 15:12 = 0       0x5044_1501, revision field 15:12 = 1
``CONTROL`` bit 0     reserved, stored and read back, sampled     CRC pruning enable, sampled with each
                      with each descriptor, without effect        descriptor
status bit 10         0                                           ``early_stop``
====================  ==========================================  ==========================================

The base ships without the enable because the false-alarm conformance run of
the pruning at system level is still pending. Until that run is done,
software treats ``CONTROL`` bit 0 as reserved and writes it as 0. With bit 0
clear the final revision decodes exactly as the base, with the same payload
and status words in the same cycles, so it can replace the base with no
change to software.

A codeword keeps the enable that was sampled when its descriptor was
accepted. A ``CONTROL`` write reaches the core through the ring's write queue,
so it applies to the descriptors accepted after it has taken effect in the
core, within the bound that the interface gives (polar_dec interface,
Registers), and a change never affects a codeword already in flight.

With the enable set, a codeword whose paths have all failed a CRC bit stops
early and returns one status word with ``early_stop`` = 1, ``crc_pass`` = 0,
``error`` = 0 and a metric of 0, with no payload word before it. The consumer
on ``out``/``sts`` must therefore accept a status word without payload, as it
already does for a descriptor error (polar_dec final revision, Early stop).

Outline
-------

The die is an L. The northeast corner of its bounding box, 45% of the width
by 40% of the height, is left to the rate-recovery block. The core sits
2.16 um inside the die edges.

===================================  ===========================================
figure                               value
===================================  ===========================================
bounding box                         231.768 x 154.440 um
die polygon, in um                   (0, 0), (0, 154.440), (127.440, 154.440),
                                     (127.440, 92.880), (231.768, 92.880),
                                     (231.768, 0)
notch corner                         (127.440, 92.880) um
L-shaped die area                    29,371.8 um2
L-shaped core area                   27,722.1 um2
===================================  ===========================================

The outline is frozen in the flow settings, and the floorplan check fails a
layout whose die or notch differs. The final revision's layout came out with
the base's outline, pin sides and macro orientations, and its sign-off's
``frozen`` check found no change of pins or outline against the base's
routed layout (run ``r32-release``).

Pins
----

Every signal pin is a 0.192 x 0.024 um rectangle on M4 (vertical edges) or
M5 (south edge), on a routing track. Each group is spread evenly over a
stretch of its edge and then snapped to the tracks, so the step between
neighbours alternates between two values. The coordinates below are the pin
centres in the routed DEF of the base at ``LIST_SIZE`` = 5. The final
revision places its pins with the same script on the same outline.

.. list-table::
   :header-rows: 1
   :widths: 16 6 18 6 30 24

   * - interface
     - pins
     - edge and layer
     - step (um)
     - order
     - first to last centre (um)
   * - descriptor and LLRs
     - 164
     - notch, vertical edge, M4
     - 0.336 or 0.384
     - south to north: ``llr_ready``, ``llr_valid``, ``llr_data[0]`` to
       ``[95]``, ``desc_ready``, ``desc_valid``, ``desc_data[0]`` to ``[63]``
     - x 127.248, y 94.995 to 152.259
   * - core clock and reset
     - 2
     - south, at the elbow, M5
     - 1.920
     - ``core_rst_n``, then ``core_clk`` below the notch corner
     - y 0.096, x 125.520 and 127.440
   * - status and payload
     - 69
     - south, M5
     - 1.200 or 1.248
     - west to east: ``sts_ready``, ``sts_valid``, ``sts_data[0]`` to
       ``[31]``, ``out_ready``, ``out_valid``, ``out_last``, ``out_data[0]``
       to ``[31]``
     - y 0.096, x 129.360 to 212.880
   * - ring
     - 36
     - west, upper arm, M4
     - 0.384 or 0.432
     - south to north: ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[0]`` to ``[15]``, ``ring_out_valid``,
       ``ring_out_data[0]`` to ``[15]``
     - x 0.096, y 94.995 to 108.675
   * - scan
     - 34
     - west, lower arm, M4
     - 2.640 or 2.688
     - south to north: ``scan_en``, ``scan_mode``, then ``scan_in[i]`` and
       ``scan_out[i]`` for i = 0 to 15
     - x 0.096, y 2.115 to 90.675

The notch pins face the rate-recovery block, with the LLR pins at the lower
end beside the LLR buffer. They stand 0.096 um back from the notch edge
(their east end at x = 127.344), because the router treats the notch as a
wide obstruction and needs that gap for the spacing to wide metal. The
parent's wires to them must cross that gap. The payload and status pins run
east from the elbow towards the traceback store, and the ring pins sit below
the pattern memory in the northwest corner.

The supply pins are the M9 straps of the grid, 1.6 um wide at a pitch of
9.72 um, each VSS strap 4.0 um west of a VDD strap. Every strap starts at
y = 2.151 um. The straps west of the notch run the full height of the die,
and the others end at y = 91.880 um, the top of the lower arm.

=====  ======  =====================  ======================  ======================
net    straps  centres, x (um)        lower arm only          full height
=====  ======  =====================  ======================  ======================
VDD    23      10.160 to 224.000      11, x 126.800 and up    12, up to y 152.289
VSS    23      6.160 to 220.000       10, x 132.520 and up    13, up to y 152.760
=====  ======  =====================  ======================  ======================

Clocks and resets
-----------------

The two clocks are asynchronous to each other. Every crossing between them
is inside the block, through two-stage synchronizers, so the parent must
neither time nor balance ``core_clk`` against ``ring_clk``.

==============  ===================  ==========  =================================  =========================
clock           function mode        shift mode  uncertainty (setup, hold)          derate (cells and nets)
==============  ===================  ==========  =================================  =========================
``core_clk``    909 ps (1.1 GHz)     10 ns       30 ps, 8 ps                        5% either way
``ring_clk``    5 ns (200 MHz)       10 ns       30 ps, 8 ps                        5% either way
==============  ===================  ==========  =================================  =========================

``core_clk`` is timed at the slow corner (SS, 0.63 V, 100 C), where it must
reach 1.1 GHz. Each clock has one balanced tree inside the block, and the
SRAM clock pins a balanced tree of their own that leads the registers. On
the extracted layouts of release 1.3 (``make clock-tree``, run
``r32-release``):

==================================  =============  ===============  =============
``core_clk``                        base           final revision   our target
==================================  =============  ===============  =============
insertion delay, SS                 280.9 ps       298.2 ps         303 ps
register skew, SS                   24.8 ps        25.4 ps          30 ps
register skew, FF                   18.0 ps        22.4 ps          30 ps
SRAM clock ahead of the mean, SS    29.6-35.5 ps   41.0-52.9 ps     20-60 ps
SRAM clock ahead of the mean, FF    18.9-25.0 ps   25.2-33.2 ps     10-35 ps
==================================  =============  ===============  =============

Both resets are active low and may be asserted asynchronously. Each is
released through a two-stage synchronizer in its own domain, so the parent
needs no synchronizer of its own. Inside the block the path from each reset
pin to its synchronizer's clear is bounded by 909 ps, with no hold check.
The rules that software and the parent must keep (polar_dec interface,
Resets) are:

* A reset must be held low for at least 40 ns, which is 44 ``core_clk`` and 8
  ``ring_clk`` cycles.
* Every valid and ready output of a domain is 0 from the assertion of its
  reset until after the first rising edge that follows the synchronized
  release.
* The first ring flit after a ring reset may arrive at the third rising
  ``ring_clk`` edge after ``ring_rst_n`` rises. The ring master must send no
  frame while any station on the ring is in reset.
* The data outputs (``out_data``, ``sts_data``, ``ring_out_data``) are not
  reset, so they are unknown after power-up until their first word.

A reset of one domain alone is safe, because the write queue and the status
handshake are held at both ends until both domains are out of reset.

=================  ===========================================================================
reset              effect
=================  ===========================================================================
``core_rst_n``     drops every codeword in flight and clears the patterns' valid bits, the
                   core copy of ``CONTROL`` and the status counter. Ring writes that arrive
                   meanwhile are dropped and set the dropped bit of ``STATUS``. The ring keeps
                   forwarding frames and answering reads.
``ring_rst_n``     clears the ring station, the ring-side ``CONTROL``, the dropped bit and the
                   queue, so queued writes are lost. The decoder keeps running with its
                   patterns and its copy of ``CONTROL``.
=================  ===========================================================================

After a core reset, software must load the patterns and ``CONTROL`` again
before it sends descriptors that need them. For the final revision this
includes the pruning enable.

Port budgets and timing views
-----------------------------

The locked limits of the specification give each interface a share of the
clock period outside the block. An input delay is the time the parent takes
from its clock edge to the pin, and an output delay the time it needs from
the pin to its capturing register. Sign-off checks these budgets in both
modes. They are referred to the mean clock arrival at the block's
registers, not to the clock pin, so the parent should balance its own
registers on these interfaces against that mean, which lies one insertion
delay (above) after the pin.

======================================  ============  ===================  ===================  ========
ports                                   clock         input delay          output delay         load
                                                      (min, max)           (min, max)
======================================  ============  ===================  ===================  ========
``desc_*``, ``llr_*``                   core_clk      0, 360 ps            0, 360 ps            3 fF
``out_*``, ``sts_*``                    core_clk      0, 450 ps            0, 450 ps            10 fF
``ring_in_*``, ``ring_out_*``           ring_clk      0, 2.5 ns            0, 2.5 ns            5 fF
``scan_in``, ``scan_out``, chains 0-14  core_clk      0, 450 ps            0, 450 ps            5 fF
``scan_in[15]``, ``scan_out[15]``       ring_clk      0, 2.5 ns            0, 2.5 ns            5 fF
every port, shift mode                  both, 10 ns   0, 5 ns              0, 5 ns              5 fF
                                                                                                (10 fF on
                                                                                                ``out_*``,
                                                                                                ``sts_*``)
======================================  ============  ===================  ===================  ========

The limits leave the scan ports without a budget in function mode, so the
sign-off configuration gives the core chains the payload ports' budget and
chain 15 the ring's. Sign-off drives every input from a
``BUFx4_ASAP7_75t_R``. The reset pins have no budget, only the bound above.

Every port meets a register first, so no port arc of the block passes
through an SRAM:

=========================================  ================================================================
ports                                      inside the block
=========================================  ================================================================
``desc_valid``, ``desc_data[37:0]``        descriptor register, loaded on a transfer (``desc_data[63:38]``
                                           is not read)
``llr_valid``, ``llr_data``                beat register, loaded on a transfer
``desc_ready``, ``llr_ready``              register, then an AND with the synchronized core reset
``out_valid``, ``sts_valid``               register, then an AND with the synchronized core reset
``out_data``, ``out_last``, ``sts_data``   register
``out_ready``, ``sts_ready``               the port registers and the payload skid register only
``ring_in_valid``, ``ring_in_data``        header decode into the outgoing flit register and the write
                                           registers of the ring station
``ring_out_valid``                         register, then an AND with the synchronized ring reset
``ring_out_data``                          register
``core_rst_n``, ``ring_rst_n``             clear of the two stages of the reset synchronizer
``scan_in[i]``, ``scan_out[i]``            scan input of the first flop of chain i, output of its last
                                           flop through a buffer
``scan_en``                                scan enable of every scan flop, test enable of every clock gate
``scan_mode``                              the outputs of both reset synchronizers
=========================================  ================================================================

``make handoff`` writes the views of the base into ``build/handoff/base``,
those of the final revision into ``build/handoff/dcrc``, those of the
1.25 GHz grade into ``build/handoff/g1250`` and those of the fixed base
into ``build/handoff/meco``. The file names are the same for all four.

=======================  ================================================  =======================
file                     contents                                          corner
=======================  ================================================  =======================
``polar_dec.gds``        layout with the cells merged in, the SRAMs as     --
                         their LEF outlines and pins, since the kit has
                         no layout for them
``polar_dec.lef``        abstract with outline, pins and obstructions      --
``polar_dec.v``          routed netlist with the scan chains               --
``polar_dec.spef``       parasitics extracted from the routed layout       both, because the kit
                                                                           has one set of
                                                                           extraction rules
``polar_dec.sdc``        the function-mode constraints as the views read   --
                         them, with the port delays written against an
                         internal register clock pin
``polar_dec.slow.lib``   timing model                                      SS, 0.63 V, 100 C
``polar_dec.fast.lib``   timing model                                      FF, 0.77 V, 0 C
``polar_dec.scan.def``   scan chains for the pattern generator, each       --
                         with its ports and its flops in order, and in
                         comments its clock, edge and inversions
=======================  ================================================  =======================

Each Liberty view is written in a session of its own, so that no other
corner's delays leak into it. The session reads the function-mode SDC with
``set_driving_cell`` removed, because a driving cell would count into every
arc of the model and the parent gives its own drivers. It times the
propagated clocks with the extracted parasitics read back. The SRAMs have
one typical view, which serves both corners (see below). The LEF's size is
the bounding box. The abstract writer obstructs the notch on every layer,
so ``flow/lef_notch.py`` cuts each obstruction back to the L and stops if a
pin shape reaches into the notch, which leaves the notch to the parent. The
routed GDS of both revisions has no shape in the notch. The shift-mode
constraints are not part of the hand-off, and the parent's test timing takes
them from ``constraints/shift.sdc``. That file bounds the crossings at the
functional period, so the parent must set the Tcl variable
``core_clk_period`` to it in ps (909 for both revisions, 800 for the
1.25 GHz grade) before reading the file, which otherwise stops with an error.

The scan DEF is traced through the nets of the routed DEF. DEF has no field
for a chain's clock or inversions, so a table of comments at the head of the
file gives them, and every buffer and inverter between two flops, or between
a flop and a port, stands in a comment at its place on the chain.
``make scandef-check`` holds the file to the chains that the shift test
traces in the layout netlist and to those that OpenROAD's DEF reader takes
from it. All four layouts agree on all 16 chains, and ``make scandef-test``
shows that the check refuses a copy with two flops swapped and an inverter
added.

Both revisions passed the whole sign-off, and all 42 slack items, the port
budgets of both modes among them, passed in each.

==================  ======================  ======================
figure              base (``r32``)          final (``r32``)
==================  ======================  ======================
setup slack, SS     +18.7 ps                +17.1 ps
hold slack, FF      +8.7 ps                 +8.3 ps
==================  ======================  ======================

Power and supply
----------------

==========  ===========================  ==========================================
layer       shape                        use
==========  ===========================  ==========================================
M1, M2      0.018 um rails on every row  cell supply
M5          0.12 um at 6.48 um           mesh, with 0.12 um at 1.44 um over the
                                         SRAMs tied to their M4 stripes
M6          0.288 um at 3.24 um          mesh
M7          0.544 um at 6.48 um          straps
M8          1.6 um at 9.72 um            straps
M9          1.6 um at 9.72 um            straps, the block's supply pins
==========  ===========================  ==========================================

Signals stay on M1 to M7, so M8 and M9 carry only the supply. The drop
analysis feeds each M9 strap at the points where the parent grid lands, one
every 20 um starting 10 um from the strap's south end (y = 12.151, 32.151
and so on), never along the whole strap. On the base layout at 5,
``flow/power_sources.py`` gives 4 points on each lower-arm strap and 8 on
each full-height strap, 140 for VDD and 144 for VSS. The parent grid must
reach every strap at least at these points, or the drop figures do not hold.

Static IR drop must stay within 3% of the supply on each rail. The
specification fixes the SRAM power as 1.2 mW for each 32x46 macro, 2.5 mW
for each 128x64 and 2.0 mW for the 256x32, which at 5 makes 20 x 1.2 + 2 x
2.5 + 2.0 = 31.0 mW. Sign-off's power adds the SRAMs' own Liberty power on
top of these figures, about 6 mW for a 32x46 register file, so each SRAM
draws some 9 mA.

===========================  ==========================  ==========================
figure                       base (``r32``)              final (``r32``)
===========================  ==========================  ==========================
power at the workload        174.7 mW (estimate),        175.7 mW (estimate),
                             161.6 mW of it SRAM power   161.6 mW of it SRAM power
static IR drop, VDD and VSS  2.69%, 2.30% (estimate)     2.69%, 2.30% (estimate)
feed points, VDD and VSS     140 and 144                 140 and 144
===========================  ==========================  ==========================

Scan
----

The flow swaps every flip-flop for a scan flop and stitches 16 chains by
location: chains 0 to 14 on ``core_clk`` and chain 15 on ``ring_clk``. No
chain crosses between the clocks. In shift mode ``scan_mode`` = 1 holds both
synchronized resets released and ``scan_en`` = 1 opens every clock gate, and
both clocks run at 100 MHz. In function mode both are 0. The four flops of
the two reset synchronizers have an asynchronous clear, which no ASAP7 scan
flop has, so they stay out of the chains.

The ASAP7 scan flop has only an inverted output, and each flop drives the
next one's scan input from it, so every chain inverts many times. The shift
test traces each chain in the layout netlist and counts its inversions,
buffers and inverters included. A pattern generator must take each chain's
parity from the netlist in the same way, since the chains differ in length.
In the layout each ``scan_out`` is driven by the last flop of its chain, so
it toggles in function mode, where the RTL ties it to 0.

=========================  ==================  ==================  ============
chains                     flops, base         flops, final        clock
=========================  ==================  ==================  ============
0 to 14                    740 or 741          778 or 779          ``core_clk``
15                         507                 507                 ``ring_clk``
total                      11,608              12,190              both
=========================  ==================  ==================  ============

These lengths are those of each layout's netlist as the shift test traces
it (``make scan-test``), the 79 spare flops of each layout included, and
every chain of both revisions shifted its pattern through (869 and 907
cycles of the test). The grade's and the fixed base's chains are the
base's lengths. No capture pattern has
been run.

What rests on the SRAMs' typical views
--------------------------------------

The kit gives each SRAM one typical Liberty view (0.7 V, 25 C), which serves
both the slow and the fast corner. The constraints derate the SRAMs' own
delays by 10% either way, against 5% for the cells. The following figures
therefore are estimates and are marked so wherever they appear:

* the slack of every path into or out of an SRAM, at both corners, and the
  SRAM arcs inside the hand-off Liberty views
* the power at the workload, most of which is SRAM power
* the static IR drop, which rests on that power

The 1.25 GHz grade
------------------

The grade (``g1250``) is the base at a ``core_clk`` of 800 ps (1.25 GHz) at
SS, 0.63 V, 100 C. It has the base's RTL, ports, outline, pin positions,
macros and M9 supply straps, so it takes the base's slot in the parent with
no change, and sign-off's ``frozen`` check finds no change of pins or
outline against the base's routed layout. Its cycle counts are the base's,
so a 512-LLR codeword's latency of at most 1,949 cycles takes 1.56 us
instead of 1.77 us. ``make VARIANT=g1250`` builds it into
``build/polar_dec_g1250``, and ``make handoff`` writes its views into
``build/handoff/g1250`` under the same file names as the base's.

Everything else is held as in the 1.1 GHz grade: 30 ps of setup and 8 ps of
hold uncertainty, the 5% derates, 10% on the SRAM views, ``ring_clk`` at
5 ns, shift at 10 ns, and the port budgets in absolute time (360 ps, 450 ps
and 2.5 ns, table above), which take a larger share of the shorter period.
The bounds that the 1.1 GHz constraints set at one period (each reset pin
to its synchronizer's clear, and the skew between the bits of each
crossing) are 800 ps, and so is the crossing bound of shift mode. All
four layouts read the same ``constraints/func.sdc`` and
``constraints/shift.sdc``, which take the period from ``core_clk_period``.
The flow sets it by variant in ``flow/settings.tcl``, and each sign-off
configuration sets it for both of its modes.

==================================  ===========================  =================================
item                                1.1 GHz base (``r32``)       1.25 GHz grade (``r32``)
==================================  ===========================  =================================
``core_clk`` at SS                  909 ps                       800 ps
reset and crossing bounds           909 ps                       800 ps
cell flavours                       LVT and RVT                  LVT; SLVT on the two top levels
                                                                 of the clock trunk and of the
                                                                 SRAM tree with its chain cell
                                                                 (5) and on cells of paths that
                                                                 missed after routing (35), 0.04%
                                                                 of cells
placed cells, spares aside          87,192                       94,054
setup slack, SS                     +18.7 ps                     +7.3 ps
hold slack, FF                      +8.7 ps                      +7.6 ps
insertion delay, SS                 280.9 ps (bound 303 ps)      258.3 ps (bound 266.7 ps)
register skew, SS and FF            24.8 ps, 18.0 ps             16.0 ps, 13.3 ps
SRAM clock ahead of the mean, SS    29.6-35.5 ps                 27.2-32.7 ps
SRAM clock ahead of the mean, FF    18.9-25.0 ps                 21.6-27.7 ps
M8 supply straps                    1.6 um at 9.72 um            1.43 um at 4.86 um
power at the workload               174.7 mW (estimate)          194.3 mW (estimate)
static IR drop, VDD and VSS         2.69%, 2.30% (estimate)      2.09%, 2.23% (estimate)
==================================  ===========================  =================================

With the spares in, the flow took only the two top levels of the grade's
clock trunk to SLVT (latest register 247.2 ps against its aim of 251.7 ps)
and the SRAM tree with it, five clock cells in place of the 407 of release
1.2.

The M8 straps stand at half the M9 pitch because the grade's drop peaked
on the SRAMs' supply pins at 2.98% with the base's grid. The M9 straps, and
with them the supply pins and feed points, are the base's. The parent sees
the larger current of the faster clock at the same points.

The views are written as the base's are, each corner's Liberty in a
session of its own. The scan chains have the base's lengths and ports, and
the grade's scan DEF gives their order in its own layout.

The fixed base
--------------

The fixed base (``meco``) is the base with one functional fix made in metal
only, as it would be once the base's base layers are on mask. It has the
base's cells in the base's places, fill and decaps too, the base's pins,
outline and supply wiring, and the same M1 and masks from V4 up, so it
takes the base's slot with no change. Software tells it from the base by
``ID``, and sees the fixed admission after a descriptor error (polar_dec
interface, Flow control and throughput). ``make VARIANT=meco`` builds it
into ``build/polar_dec_meco`` from the base's routed database of the same
make run, and ``make handoff`` writes its views into
``build/handoff/meco`` with a change list beside them
(``polar_dec.changes.txt``: the spares used, the nets routed again and the
masks that changed).

===============================  =====================================  =====================================
item                             base                                   fixed base (``meco``)
===============================  =====================================  =====================================
``ID`` (0x000)                   0x5044_0501                            0x5044_0502
admission after a descriptor     follows the schedule counted from the  from the cycle after the error's
error                            copied pattern words                   check, as if idle
cells, places, fill              as placed                              the base's, 9 of 790 spares rewired
masks                            --                                     M2, M3, M4 and V1, V2, V3 changed
nets routed again                --                                     24 (16 new, 8 that gained or lost
                                                                        pins)
===============================  =====================================  =====================================

Every layout, the base, the final revision and the grade, carries 79
clusters of spare cells for such a change (polar_dec specification, Spare
cells). The final revision and the grade carry the spares but not the
fix, which would be a later change of their own.

The fix rewires two cones. The admission register's AO221 takes the DONE
state into its state[2] term through a NOR2, two AOI22 and two inverters,
because its data net runs on M5 and M6 and would have to be routed again
in whole. The
two ID bits take the net that already holds ~(take_read & address == 0) at
``response[30]``'s data input, through a NAND2 and an inverter each. No
cell moved, and the slack of the rewired registers stayed well clear:

========================  ===============  ===============  ==============  ==============
register                  setup SS, base   setup SS, fixed  hold FF, base   hold FF, fixed
========================  ===============  ===============  ==============  ==============
``admit``                 485.4 ps         485.4 ps         49.0 ps         55.0 ps
``response[0]``           1,965.9 ps       1,942.1 ps       44.6 ps         46.8 ps
``response[1]``           1,971.5 ps       1,944.6 ps       44.6 ps         35.9 ps
========================  ===============  ===============  ==============  ==============

These come from ``make VARIANT=meco meco-paths``, which extracts each
layout by the kit's rules at both corners. The slack of the SRAM paths,
the power and the drop are estimates as in the base.

The eight-path derivative
-------------------------

The derivative is the final revision with the fixed base's admission fix at
eight paths, so ``ID`` reads 0x5044_1802. Its ports, their edges and their
budgets are the base's, but it needs a larger slot: the die is an L of
303.696 x 202.500 um (61,500 um2) with the rate-recovery block's notch from
(166.968, 121.500) to the northeast corner. The LLR and descriptor pins
stand on the notch's vertical edge, the payload, status, clock and reset
pins on the south edge west of x = 141.7 um, and the ring and scan pins on
the west edge. The grid is the base's, with M8 and M9 alone over the block
in the east of the lower arm, and the supply pins are the M9 straps. West
of the block each VDD strap on M8 has a second one beside it, which the
top's ECO stage adds after routing to keep the drop at the path memories
within 3%.

With codewords of N = 512 and K = 164 offered back to back, a codeword gives
its status 2,006 cycles after its last LLR beat and the status words come
1,504 cycles apart, against the base's 1,949 and 1,450, because every
information leaf takes one cycle more behind the block's input register.

The derivative is built in two levels, and a parent takes the top's views,
in which the block is a macro. ``make VARIANT=list_select views`` writes the
block's own into ``build/handoff/list_select``: an abstract LEF whose
supply pins are its M7 straps, the GDS, and Liberty at SS, TT and FF, each
written in a session of its own from constraints without a driving cell on
the clock port, with the scan arcs kept. Both levels are signed off
(README, What is closed and what is open).

``make handoff`` writes the block's views first and then the top's into
``build/handoff/polar_dec_l8``. The top's views are written as the base's
are, with the block's Liberty of the same corner loaded in each session.
Beside them stand the flat netlist of both levels, its parasitics and its
constraints, for a parent that times the derivative flat, and the scan DEF
over both levels.

============================  ==================================================  =======================
file                          contents                                            corner
============================  ==================================================  =======================
``polar_dec.gds``             layout with the cells and the block's GDS merged    --
                              in, the block as one instance of
                              ``list_select``, the SRAMs as their LEF outlines
                              and pins
``polar_dec.lef``             abstract with outline, pins and obstructions,       --
                              the notch cut back to the L
``polar_dec.v``               routed netlist of the top, with the block as        --
                              ``u_dec_core.u_select``
``polar_dec.spef``            parasitics of the top, the block's pins as          both
                              nodes
``polar_dec.sdc``             the function-mode constraints as the views read     --
                              them
``polar_dec.slow.lib``        timing model of the top with the block inside       SS, 0.63 V, 100 C
``polar_dec.fast.lib``        timing model of the top with the block inside       FF, 0.77 V, 0 C
``polar_dec.flat.v``          flat netlist of both levels, the block's cells      --
                              and nets named ``u_dec_core.u_select.`` and their
                              own name, without fill, decaps and taps
``polar_dec.flat.spef``       parasitics of the flat netlist                      both
``polar_dec.flat.slow.sdc``   the function-mode constraints as read on the        SS
                              flat netlist, with the driving cells
``polar_dec.flat.fast.sdc``   the same                                            FF
``polar_dec.scan.def``        the 16 chains over both levels, the block's         --
                              chains inside them in order
============================  ==================================================  =======================

The flat SPEF is one file, because a parent's timing tool reads one netlist
and one SPEF, and because ``read_spef -path`` needs the block as a module,
which the flat netlist no longer has. ``flow/flat_spef.py`` writes every
net of the block under the instance's path, as the flat netlist names it.
The 566 nets that cross the boundary are each joined into one net: the
top's node at the block's pin and the block's node at its port become one
internal node of the top's net, and the block's nodes on that net are
numbered anew. The SPEF is written without a name map, which makes it
287 MB against 178 MB for the two it comes from.

The port budgets are referred to the clock pin of the register nearest the
mean clock arrival, which for the derivative is the mean over both levels.
In the top's own session the block's registers are hidden in its model, so
``polar_dec.sdc`` refers the ports to a register of the top
(``spare_60_flop``). The flat SDCs are written from the flat netlist with
its parasitics, one for each corner, because the register nearest the mean
at SS is one of the block and at FF one of the top. A parent that times
flat must read the flat SDC of its corner. A flat SDC written at SS and
read at FF put the worst setup of the payload ports 3.4 ps lower
(+231.8 ps against +235.2 ps).

``make VARIANT=l8 handoff-timing`` times function mode at SS and FF twice,
once from the hand-off's flat netlist, flat SPEF and flat SDC of the corner
alone, and once as ``make levels-timing`` does, with both levels' hand-off
netlists linked, each level's SPEF read under its path and
``constraints/func.sdc``. Both must give the same worst setup and hold,
flat and ending in each level:

==================  ============  ============  ============  ============
worst slack         SS, levels    SS, flat      FF, levels    FF, flat
==================  ============  ============  ============  ============
setup               +8.2 ps       +8.2 ps       +235.2 ps     +235.2 ps
hold                +29.1 ps      +29.1 ps      +10.1 ps      +10.1 ps
setup in the block  +8.8 ps       +8.8 ps       +409.3 ps     +409.3 ps
hold in the block   +29.1 ps      +29.1 ps      +10.1 ps      +10.1 ps
setup in the top    +8.2 ps       +8.2 ps       +235.2 ps     +235.2 ps
hold in the top     +34.1 ps      +34.1 ps      +11.1 ps      +11.1 ps
==================  ============  ============  ============  ============

The worst paths are the same too: setup at SS from the forward flag of
``u_fg_array`` into a result register of path 3, at FF from ``out_ready``
into the payload skid register, and hold at both corners between two
registers of the block's sorter, on a scan input.

The hand-off's SPEFs come from the router's extraction in the views
sessions, while sign-off and ``make levels-timing`` read sign-off's own
extraction, so these figures are a few ps from those of the levels' check
on the same layouts (+13.0 ps setup and +29.6 ps hold at SS, +234.1 ps and
+10.1 ps at FF). ``make VARIANT=l8 handoff-timing-negative`` reads the
top's SPEF alone on the flat netlist at SS, without the block's nets and
joins, and must find other figures. It found 87,918 of the block's drivers
without parasitics, a worst setup of -42.6 ps and a worst hold of
-45.6 ps.

The scan DEF is traced through both levels' routed DEFs. A top chain that
reaches the block's ``scan_in[j]`` pin continues along the block's chain j
and leaves it at ``scan_out[j]``, and the buffers and inverters on both
sides of the boundary form one link. A table of comments at the head of the
file gives each block chain's top chain and the number of top flops ahead
of it, 40 in each of chains 0 to 9. The writer stops unless the chains
agree with both levels' chain reports. ``make VARIANT=l8 scandef-check``
holds the file to the chains that the flat shift test traces on the flat
netlist (``build/levels/scan``), and all 16 chains, 17,625 flops, agree.
``make VARIANT=l8 scandef-test`` shows that the check refuses copies with
two flops of a block segment swapped and an inverter added, with the
block's chains 0 and 2 exchanged between their top chains, with a flop line
it cannot read and without the shift test's flop order. The comparison with
OpenROAD's DEF reader that the base's check makes is left out, because
neither level's DEF holds the other's flops.
