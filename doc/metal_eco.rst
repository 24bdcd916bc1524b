Metal-only ECO routing
======================

A metal-only ECO mends a function on a base whose lower layers have gone to
mask. Spare cells are reconnected by a netlist edit, and nothing below the
wiring may move: no cell is added, removed, moved, resized or swapped, and
fill and decaps stay. We route only the nets whose pins changed, on M2 to M4
with the vias V1 to V3, and keep every other shape of the routed base as it
was. The ECO then changes six masks at most (V1, M2, V2, M3, V3 and M4). The
layers come from ``eco_layers`` in ``flow/settings.tcl``.

The netlist edit is made on a copy of the base's ``6_final.def``, called the
patched DEF below. Its changed nets may still carry their old wiring. The
edit also gives the list of changed nets, one name a line as the DEF spells
it. A net whose pin moved must be listed together with the net that the pin
left.

Steps
-----

=============  ======================  =========================  ============================================
step           script                  reads                      writes
=============  ======================  =========================  ============================================
routing        ``flow/eco_route.tcl``  ``ECO_DEF_IN``,            ``ECO_DEF_OUT`` (the cells, pins and changed
                                       ``ECO_NETS``               nets), ``ECO_REPORT`` and the router's
                                                                  violations beside it (``*_drc.rpt``)
splice         ``flow/eco_splice.py``  patched DEF, routed DEF,   final DEF
                                       net list
layer count    ``flow/eco_layers.py``  base DEF, final DEF,       the table of changed shapes and masks
                                       net list
read-back      ``flow/eco_check.tcl``  ``ECO_DEF``, ``ECO_NETS``  PASS or FAIL for each changed net
GDS            ``flow/merge_gds.py``   final DEF                  GDS
=============  ======================  =========================  ============================================

The two Tcl scripts run in the place-and-route tool with ``FLOW_DIR`` set,
on ``THREADS`` threads (4 where it is not set). The proof below was run with
these commands from the top of the repository::

  export FLOW_DIR=$PWD/flow THREADS=4
  ECO_DEF_IN=eco/patched.def ECO_NETS=eco/nets.txt ECO_DEF_OUT=eco/routed.def \
    ECO_REPORT=eco/eco_route.rpt $PNR flow/eco_route.tcl
  python3 flow/eco_splice.py eco/patched.def eco/routed.def eco/nets.txt eco/final/final.def
  python3 flow/eco_layers.py build/polar_dec/results/6_final.def eco/final/final.def \
    flow/settings.tcl eco/nets.txt
  ECO_DEF=eco/final/final.def ECO_NETS=eco/nets.txt $PNR flow/eco_check.tcl
  $PYTHON_EXE flow/merge_gds.py eco/final/final.def eco/final.gds flow/settings.tcl

``$PNR`` is the command of ``tools/tools.mk``. The final DEF gets a folder of
its own, because the GDS merge reads the DEF's folder.

How the held wiring stays
-------------------------

A router given a routed database also moves the wires of neighbouring nets
and the clock trunks, and neither FIXED wiring nor dont_touch stops it. The
routing script therefore starts from the DEF and turns every net that is not
listed into a special net, with each of its segments, patches and vias as a
special box. Special wiring is fixed to both routers, so they route the
listed nets around it and touch nothing else. The boxes get the shape type
COREWIRE, because the detailed router extends a box of shape type NONE by
half a width at both ends. Vias on the cell pins keep their pads inside the
M1 pin shapes (the via-in-pin rule on M1), so that M1 stays as it is.

The listed nets lose their old wiring before they are routed. Only the
listed nets go out to ``ECO_DEF_OUT``, and the splice copies their wiring
into the patched DEF, so every byte outside the listed nets' NETS entries is
the patched DEF's own. ``ECO_DEF_OUT`` is also written when a check after
routing fails, so that the wiring can be looked at, but the script then
exits with 1.

Checks
------

=============  ===================================================================
script         fails on
=============  ===================================================================
routing        a listed net that is not in the DEF or is a supply net, an empty
               list, old wiring of a listed net outside M2 to M4 and V1 to V3
               (taking it off would change that mask), a router violation, a
               missing violation report, a pin that the new wiring does not join
               to the rest of its net, a wire piece that reaches no pin, and new
               wiring outside M2 to M4 and V1 to V3
splice         a listed net missing from either DEF, a net off the list whose
               wiring would change, connections that differ between the DEFs, a
               DEF via of the routed DEF defined otherwise or not at all in the
               patched DEF, and DEF text that it cannot split into entries
layer count    a changed shape outside M2 to M4 and V1 to V3, a changed cell
               (master, place, orientation or status) or pin, and, with the net
               list, a net off the list whose wiring or pins changed
read-back      a changed net that is missing, has an unconnected pin or a loose
               wire piece, or has wiring outside M2 to M4 and V1 to V3
=============  ===================================================================

The layer count takes a via's cut layer as its mask and its pads as changes
of the metal layers around it. A V1 pad on M1 counts as no change of M1 when
it lies inside an M1 pin shape of a cell on the via's own net, which draws
that M1 already. Every one of the 67,904 V1 vias of a sample of one net in
five of the base lies so.

The kit's LEF has no antenna rules, so an antenna check has nothing to judge
on the changed nets. The read-back counts unconnected pins instead, from the
pin shapes of the cells and the wire, via and patch shapes of each changed
net.

Proof on the routed base
------------------------

``tests/cases/eco_route/run.sh`` moves four gate inputs of the base within
0.5 um of (150, 40) um to nets nearby, which changes eight nets with 52 pins
in all, and runs every step on them. The router found 0 violations, and the
layer count gave:

=====  ==============  ================
layer  shapes added    shapes removed
=====  ==============  ================
V1     10              10
M2     43              39
V2     33              25
M3     38              23
V3     19              0
M4     13              0
=====  ==============  ================

No cell or pin changed, no special net changed, and the ten V1 pads added
and removed lie on their cells' pins. The read-back found every pin of the
eight nets joined, and the GDS merge streamed the final DEF. In the GDS, the
cells placed at the top differ from the base's only by via cells, and a
flattened comparison of every layer around the changes differs only on M2,
V1, V2, M3, V3 and M4. The kit's KLayout DRC deck on a 10 um square around
the changes gives the same 3,663 markers on the base and on the ECO, the
markers that clipping and stock cells give.

=========================  ==========
step                       seconds
=========================  ==========
pin moves (test only)      12.9
routing                    8.3
splice                     2.1
layer count                7.6
read-back                  0.4
GDS merge                  6.4
=========================  ==========

Of the 8.3 s of routing, reading took 0.6 s, holding the 89,861 other nets
as special wiring (1,719,294 shapes) 1.4 s, global routing 0.2 s and
detailed routing 5.8 s.

Limits
------

Every changed net is routed anew from its pins, so a net that lost or gained
one pin also loses the rest of its old wiring. This changes more shapes than
a route that kept the old wiring would, and the old wiring must lie on M2 to
M4 and V1 to V3. A net whose old wiring reaches M5 or above, such as a port
net with its pin on M5, cannot take part in an ECO on these layers.

A listed net with a pin on M5 is still routed up to it by the detailed
router, which the layer checks then reject.

The list must hold every net whose pins changed. A net left off it keeps its
old wiring on a pin that moved away, which the router reports as a short, and
the layer count stops on the changed pins when it is given the list.

Timing and parasitics of the ECO are not judged by these scripts.
