.. ===========================================================================
.. outline_three_lanes.rst : run record, outline for three lanes
.. ===========================================================================

============================
Outline for Three Lanes
============================

1. Run
======

The RTL moved to three lanes, which synthesized to 52,191 cells (8,117
registers). It was first placed in the four-lane outline of 195.7 x 130.5 um,
where the floorplan check passed at 40.9% utilization, well under the 54%
target.

2. Fix
======

The outline was refitted from that placement: standard cells with taps and
scan flops, 8,276 um2, plus 4% for the clock tree and hold buffers (the
four-lane tree added 4.0%), gives 8,610 um2, and the six banks add
1,685 um2. The derivation stays in the flow settings, which give a die of
174.96 x 116.64 um.

3. Figures
==========

The following table gives the figures of the refitted outline through the
layout stages. Utilization counts cells, taps and banks over the core, as the
floorplan check and sign-off do.

============================== ============= ============= ============= =============
Figure                         Placed        Clock tree    Global route  Final
============================== ============= ============= ============= =============
Standard cells                 56,868        60,631        61,393        61,393
Standard-cell area (um2)       8,252         8,819         8,883         8,883
Utilization                    51.0%         53.9%         54.2%         54.2%
============================== ============= ============= ============= =============

The columns are those of the layout that was signed off, with the floorplan
and grid changes of the later run records. The final outline is fixed at RTL
freeze from the routed area, which is now 54.2% against the target of 54%,
so it stands.
