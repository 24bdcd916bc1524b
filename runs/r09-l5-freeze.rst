r09-l5-freeze: the outline derived again from the base netlist at LIST_SIZE 5
=============================================================================

After ``r08-l5-l6-trial`` the units were made correct at every list size
(unused path codes read zero), ``out_last`` got its reset value, and the
leaf unit's pair hint was corrected for a frozen u3. The floorplan then ran
once more with no frozen outline, on that netlist, to see whether the
outline of the trial still holds.

================================  ===================  ===================
figure                            r08 (trial netlist)  r09 (freeze netlist)
================================  ===================  ===================
synthesized cells                 80,233               79,946
registers                         11,533               11,533
scan netlist cells                11,538.4 um2         11,479.9 um2
taps                              49.1 um2             49.1 um2
macros                            3,116.3 um2          3,116.3 um2
die                               231.768 x 154.440    231.768 x 154.440
notch corner                      (127.440, 92.880)    (127.440, 92.880)
L-shaped core                     27,722.1 um2         27,722.1 um2
utilization                       53.04%               52.83%
================================  ===================  ===================

The 58.5 um2 less of cells moves the ideal height from 154.6 to 154.3 um,
which snaps to the same two-row step, so the outline is unchanged. It is
frozen in the flow settings (die width, height and notch corner) and held
by the floorplan check, which fails a layout whose die is two rows taller
(``make check-test``).

Not part of this run: placement and timing, which ``r10-clock-estimates``
covers on the same netlist.
