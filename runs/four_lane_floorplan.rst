.. ===========================================================================
.. four_lane_floorplan.rst : run record, placement of the units by lane
.. ===========================================================================

=======================
Four-Lane Floorplan
=======================

1. Placement by unit
====================

The specification planned four lane columns for ``jde4``, each holding one
lane's interpolator, TIE unit and bank logic under its own bank pair. The
first full pass reached the pins, the bank row, the lane channels, the hub
and the clock pin of that plan, but not the columns (run record "Four-Lane
Derivative: First Full Pass"). This record measures where the units of both
levels stand in the routed layouts of the release build of commit 3a1650c,
what crosses the tightest spot of the global route of ``jde4``, and whether
the mixing of the lanes costs timing or routing. No layout was run beyond
one global placement with and without the plan's columns as fences.

The pictures below show every standard cell of the routed layouts coloured
by unit, beside the routed pictures ``layout.png`` and ``layout_jde4.png``.
Each lane has one hue, dark for the interpolator, middle for the TIE unit and
light for the bank logic (``u_pattern_bank`` and ``u_hist_bank``). The bank
macros are the outlined boxes, labelled P (pattern) and H (histogram) with
their lane. Fill, taps, ties and spares are not drawn. A cell is given its
unit from its instance path. Buffers and glue that the flow or synthesis
added (9,818 cells of ``jde4``, 7,437 of ``jde``) take the unit of most of
the cells that they drive, and failing that of most of their neighbours.
Twelve cells of ``jde4`` and sixteen of ``jde`` are left without a unit.

.. image:: placement_jde4_3a1650c.png
   :width: 700
   :alt: placement of jde4 by unit, interpolators along the south half, TIE units in one middle band

.. image:: placement_jde_3a1650c.png
   :width: 700
   :alt: placement of jde by unit, fit sequencer west of the centre, lane 2 interpolator in the northeast

``scripts/unit_placement.py`` draws both from the DEF that the flow wrote
from each routed database, with the Python that has the KLayout module:

.. code-block:: text

   $PYTHON_EXE scripts/unit_placement.py build/flow/results/asap7/jde4/base/6_final.def \
       --level jde4 --picture runs/placement_jde4_3a1650c.png --distances --corner --spread

2. Where the units stand
========================

The following table gives, for ``jde4``, the cell area of each unit, its
centre weighted by area, and the span that holds the middle 80% of its cells
in each direction. The core runs from 1.3 to 187.5 um in x and from 1.35 to
123.1 um in y, and the bank row stands north of y = 89.5 um from x = 1.3 to
124.6 um.

======================= =========== =============== =============== ===============
Unit                    Area (um2)  Centre (um)     x span (um)     y span (um)
======================= =========== =============== =============== ===============
detector                1,149       109.6, 18.2     91.7 to 129.3   3.6 to 33.1
lane 0 interpolator     558         31.8, 18.4      10.9 to 45.1    6.6 to 30.9
lane 1 interpolator     559         173.8, 37.0     163.1 to 184.1  19.8 to 57.6
lane 2 interpolator     556         155.0, 14.6     140.2 to 177.4  5.0 to 26.1
lane 3 interpolator     551         75.8, 24.3      65.4 to 83.0    6.6 to 40.6
lane 0 TIE unit         606         72.3, 53.4      25.4 to 109.4   36.6 to 62.2
lane 1 TIE unit         603         108.6, 55.6     30.4 to 169.2   41.7 to 65.7
lane 2 TIE unit         611         98.8, 42.3      25.7 to 152.4   30.1 to 52.0
lane 3 TIE unit         629         78.0, 45.8      24.3 to 121.4   32.8 to 54.7
timing unit             404         82.4, 57.1      18.1 to 161.8   29.3 to 82.2
lane 0 bank logic       406         17.2, 79.1      5.5 to 28.1     67.6 to 89.0
lane 1 bank logic       412         49.0, 79.8      35.5 to 58.6    69.5 to 99.0
lane 2 bank logic       412         82.7, 76.9      70.8 to 92.2    62.8 to 95.7
lane 3 bank logic       407         115.9, 87.2     102.9 to 128.0  72.5 to 108.9
fit sequencer           1,069       141.4, 96.7     96.7 to 169.7   79.0 to 115.7
registers and ring      499         127.1, 82.0     70.5 to 152.9   64.7 to 121.4
stream                  183         179.4, 75.8     172.5 to 186.8  67.9 to 84.6
======================= =========== =============== =============== ===============

The interpolators stand along the south half beside the detector, in the
order 0, 3, 2, 1 from the west and not in lane order. The four TIE units
share one band across the middle, between y = 30 and 66 um, each spread over
most of the width, around the timing unit. The timing unit's level-code
history (512 flops) lies in the west of that band, and its phase accumulator
and loop east of the centre. Each lane's bank logic stands south of its own
pair. The fit sequencer stands in the northeast corner and, for a third of
its area, west of it around the banks of lanes 2 and 3, and the stream
against the east edge.

``jde`` shows the same pattern with three lanes. Its fit sequencer stands
west of the centre, south of the bank logic of lanes 0 and 1 (centre 40.8,
46.0 um), while the interpolator of lane 2 takes the northeast corner.

3. Distances to the banks
=========================

The following table gives, for each lane, the mean Manhattan distance from
the centre of each of its cells to the pin side of its own two banks (the
side that faces the lane channel), the same to the banks of the other lanes,
and the share of its cells inside its own pair's width. Only cells named by
the lane's instance path count. The last three columns give the distance to
its own banks for the interpolator, the TIE unit and the bank logic alone.

===== ===== ======= ========= =========== ========= ======== ======== ===========
Level Lane  Cells   Own banks Other banks In own    Interp.  TIE unit Bank logic
                    (um)      (um)        pair      (um)     (um)     (um)
===== ===== ======= ========= =========== ========= ======== ======== ===========
jde4  0     12,137  76.6      91.1        45.4%     88.6     88.4     21.6
jde4  1     12,271  116.6     116.4       33.4%     178.8    100.1    21.7
jde4  2     12,260  106.7     125.0       18.1%     152.4    99.2     25.1
jde4  3     12,132  77.9      89.1        29.8%     99.9     83.2     19.2
jde   0     12,212  129.1     100.9       17.6%     185.9    123.9    22.3
jde   1     12,189  96.0      102.3       24.0%     145.0    83.9     22.1
jde   2     12,213  53.0      91.8        22.4%     66.0     55.8     18.3
===== ===== ======= ========= =========== ========= ======== ======== ===========

The bank logic of every lane lies within 18 to 25 um of its own banks at
both levels, and 97% to 100% of it inside its pair on ``jde4`` (68% for lane
3, which spills east of the bank row). The interpolators and TIE units lie
56 to 186 um from their own banks, and on the whole no nearer to them than
to the others'. Lane 1 of ``jde4`` is as near the other lanes' banks as its
own (116.4 against 116.6 um), and lane 0 of ``jde`` is nearer the others'.
The long hop of each lane is therefore the record from its TIE unit to its
bank logic, and no such path is among the 100 worst (section 5).

4. Congestion at (86.6, 84.4) um
================================

The first global route of ``jde4`` gave its tightest spot in the gcell from
(86.6, 84.4) to (88.9, 86.6) um, at 115% of what detailed routing can fill,
with 1.0% of the die above 100%. The repair iterations of global routing left
no edge over capacity, and detailed routing ended with no violation. The
gcell lies 3 um south of lane 2's histogram bank, beside the mouth of its
channel (the bank's pins face west along x = 85.4 um). The global route
guides (``route.guide``) that cross it give:

.. code-block:: text

   guides: 194 nets cross x 86.6 to 88.9, y 84.4 to 86.6 um
   guides: 65 of them have a cell in the window, 129 pass through
   guides: nets by layer: M1 78, M2 113, M3 117, M4 87, M5 57, M6 52, M7 22
      69  lane 2 bank logic
      27  fit / lane 2 bank logic
      15  lane 0 bank logic / registers and ring
      14  lane 1 bank logic / registers and ring
      12  fit
      10  fit / registers and ring
       8  lane 2 bank logic / lane 2 hist bank

Of the 194 nets, 82 belong to lane 2's own bank logic and its histogram
bank. Another 109 are nets of the fit sequencer and the register block and
the registered read words of the banks of every lane on their way to the
fit sequencer's merge and to the bank-word select that serves ring reads.
Synthesis drew the gates of that select into the top level, and placement
put them here, between the banks of lanes 0 to 2 in the west and the fit
sequencer and register block in the east (for example ``_5082_``, a NOR4 at
(86.9, 84.8) um that takes lanes 0, 1 and 3 and drives ``u_regs`` and
``u_fit``). Two join only clock or scan-enable buffers, and one net touches
an interpolator or TIE unit. The peak is therefore where the eight banks' read words converge under
the bank row, which a floorplan with one fit sequencer reading every bank
keeps wherever it puts that select, and not the mixing of the lanes.

``jde`` has its tightest spot at (43.3, 63.8) um, at 112%, with 0.2% of the
die above 100%.

5. Worst setup paths
====================

``scripts/worst_paths.tcl`` lists the worst endpoint paths of ``clk_smp`` on
the routed database at SS, with the wires extracted by the project's timing
script (``scripts/load_corner.tcl``), and ``unit_placement.py --paths``
tallies them. That timer gives +14.6 ps where sign-off gives +24.5 ps, and
both put the same two paths first: the divider of lane 0's interpolator, and
the detector's lane samples into lane 2's filter. The following table gives
the 100 worst (+14.6 to +39.7 ps) by unit, with the mean distance between
their start and end registers.

=========================== =========================== ======= =========== ==========
Start                       End                         Paths   Worst (ps)  Distance
                                                                            (um)
=========================== =========================== ======= =========== ==========
lane 0 interpolator         lane 0 interpolator         18      +14.6       13.1
detector                    lane 0 interpolator         15      +20.1       25.2
detector                    lane 2 interpolator         11      +16.3       27.5
lane 3 TIE unit             timing unit                 10      +29.3       42.0
lane 2 interpolator         lane 2 interpolator         9       +32.8       8.7
detector                    lane 1 interpolator         8       +23.8       31.0
detector                    lane 3 interpolator         4       +27.0       26.2
TIE unit                    same TIE unit               14      +30.5       17.6
stream ports                stream                      4       +21.9       \-
interpolator                TIE unit, same lane         3       +20.9       23.6
others                                                  4       +20.0       \-
=========================== =========================== ======= =========== ==========

No path among them runs from one lane to another. The worst are arithmetic
inside one interpolator and the detector's hand-over to the filters, both
over short distances. The interpolator-to-TIE hand-over, which the split of
each lane between the south half and the middle band lengthens, is worst at
+20.9 ps (lane 3, 25 um). Columns would put the TIE units of the outer lanes
further from the shared timing unit, whose paths from the TIE units are
already among the 100.

6. Decision
===========

The mixing of the lanes causes neither the congestion peak nor the worst
setup paths, so no floorplan change was attempted and the layout of the
release build stands. The specification's region table (section 15.4) now
gives what this layout holds, and why.

Two shared buses set the layout. Every TIE unit reads the timing unit's
level-code history (512 bits) and both 32-bit phases, so the placer draws
the four TIE units around the timing unit, and the history stays short
instead of crossing four columns. Every interpolator takes its 40 samples
from the detector's lane select, so the interpolators line the detector in
whatever order placement finds, since nothing ties lane *k* to the west or
east. Only the bank logic is held to its pair, by its banks.

The placement regions of the earlier run that stopped at GPL-0301 are not in
the repository. ``scripts/lane_regions.tcl`` sets the plan's columns as
fences on the floorplan of this build (synthesis equal to the release
build's): one exclusive region a lane, as wide as its bank pair (30.8 um),
from the south edge of the core to the bank row, with the lane's
interpolator, TIE unit and bank logic in its group. It then runs one global
placement, driven neither by timing nor by routes, with the flow's density
of 0.6, and the same placement without fences for comparison. The layout
tool ran it at three threads on ``2_floorplan.odb`` of this build, with
``JDE_REGIONS`` set to ``columns``, ``empty`` and ``none`` in turn.

.. code-block:: text

   lane_regions: lane 0, x 1.296 to 32.112 um, y 1.350 to 89.520 um, 12640 cells, 1474.9 of 2717.0 um2
   lane_regions: lane 3, x 93.744 to 124.560 um, y 1.350 to 89.520 um, 12605 cells, 1470.8 of 2717.0 um2

The same fences with empty groups stop global placement with GPL-0301, at
118.4% utilization outside them. The exclusive fences take 10,868 um2 of
rows, and the 9,026 um2 of cells outside them must fit in the 7,623 um2
left. With the lanes in their groups, each column is filled to 55% and the
rest of the core to 41%, and placement ends. The following table compares
the placements with and without the columns.

=================================== ================ ================
Figure                              No fences        Lane columns
=================================== ================ ================
Wire length (HPWL)                  318,005 um       392,846 um
Horizontal span, nets of up to 64   187,944 um       262,642 um
pins
Horizontal span, 584 nets from the  8,342 um         61,900 um
timing unit to the lanes
Routing estimate, busiest 1%        1.06 of target   13.9 of target
Routing estimate, busiest 5%,       0.97 of target   7.25 of target
horizontal
=================================== ================ ================

The columns lengthen the wiring by 24%, and their busiest 1% asks 13.9
times the routing target, where the same placement without them asks 1.06.
Most of the growth is horizontal, and 72% of that is the timing unit's
history and phases, which must cross the columns to reach the four TIE
units. The spans come from ``unit_placement.py --wires`` on the DEF that
each placement wrote. The columns themselves have room, so GPL-0301 needs
fences whose groups leave out cells that the rows outside cannot hold, as
the empty groups do. Fences that hold the lanes place, but route far worse
than the release build. Clock and repair buffers, which join no group, were
not placed in this comparison.

7. Northeast corner
===================

The corner east of the bank row of ``jde4`` runs from x = 124.6 to 187.5 um
and from y = 89.5 to 123.1 um (62.9 x 33.6 um, 2,114 um2). The following
table gives the cell area of the units that the plan puts there and what the
routed layout holds in it.

======================= ============ ============== ============ ============
Unit                    Area (um2)   Share of the   In the       Share of
                                     corner         corner (um2) the unit
======================= ============ ============== ============ ============
fit sequencer           1,069        51%            720          67%
registers and ring      499          24%            120          24%
lanes                   6,310        \-             101          1.6%
clock and scan enable   158          \-             20           13%
all units                            \-             964          \-
======================= ============ ============== ============ ============

The corner holds the fit sequencer alone at 51% of its area, below the
placement density of 60%, but not with the registers and ring node (74%).
The layout fills it to 46% and puts two thirds of the fit sequencer there.
The rest of the fit sequencer stands west of the corner around the banks of
lanes 2 and 3, beside the bank-word select that takes the banks' read words,
and the registers and ring node spread from the ring pins on the north edge
south and west of the corner. ``jde`` has a larger corner (79.9 x 33.6 um,
2,685 um2), which holds its fit sequencer (1,041 um2, 39%) by area, yet
placement put none of it there.

8. Not done
===========

- No layout was run past global placement, since the decision needed none.
  The fenced placement of section 6 was not repaired, clocked or routed.
- The regions of the earlier run that failed with GPL-0301 were not found,
  so its cause rests on the run with empty groups, which fails in the same
  way.
- The worst paths come from the project's timing script, whose extraction
  reads 9.9 ps worse than sign-off's on this layout. Sign-off's own report
  lists five paths, which agree with its first two.
- A buffer's unit is inferred from the cells that it drives, so the area of
  each unit in the pictures and tables includes the repair and hold buffers
  on its outputs.
- The congestion of the gcells around the peak was not mapped, since the
  global route of the release build wrote no congestion report file.
