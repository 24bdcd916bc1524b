r11-clock-wires: the clock-tree check times the wires
=====================================================

A repair script for the clock skew on the routed database measured the
same register arrivals as ``make clock-tree`` (138.8 to 170.1 ps at SS)
until its extraction was handed to the timer, when they became 252.6 to
289.4 ps. OpenROAD's ``extract_parasitics`` alone leaves the timer on
wireless nets; a probe on one register gave 165.7 ps before extraction,
165.7 ps after it, and 255.0 ps once the extracted SPEF was read back. The
clock-tree check and the timing views (``flow/views.tcl``) had therefore
timed the clock without its wires, at list size 4 as well. Both now write
the extracted parasitics as SPEF and read them back. Sign-off's timing
extracts on its own and is not affected.

With the wires, on the layouts of the base (commit ``5ab91ad`` flow) and of
the final revision:

=============================  ===================  ===================  ==========
figure                         base                 final revision       target
=============================  ===================  ===================  ==========
register skew, SS              35.4 ps              14.9 ps              30 ps
register skew, FF              27.9 ps              18.6 ps              30 ps
SRAM lead, SS                  30.2 to 57.6 ps      25.7 to 51.0 ps      20 to 60
SRAM lead, FF                  17.2 to 44.5 ps      15.4 to 40.5 ps      10 to 35
insertion, SS                  284.3 ps             267.0 ps             303 ps
=============================  ===================  ===================  ==========

The base's latest registers are the f/g input registers of paths 0 and 3,
behind their clock gates (278 to 289 ps, against 256 to 271 ps for the
other gated branches). The SRAM clock pins spread over 25 to 27 ps at FF,
more than the 25 ps width of our window there, so no shift of the SRAM tree
alone can meet it. A repair that put buffers in front of the early gates
made the skew worse (53.6 ps after one round), because it delayed most of
the tree to meet two late branches; it was not kept.

These three misses of our own targets stand in ``signoff/pending`` with
their figures. Sign-off's setup and hold, which time the same trees with
extracted wires at both corners, pass.
