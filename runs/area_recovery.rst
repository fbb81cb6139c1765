.. ===========================================================================
.. area_recovery.rst : run record, area recovery into the frozen outline
.. ===========================================================================

===============
Area Recovery
===============

1. Measurement
==============

Release 1.0 (commit 71c3544) routed at 21,222 um2 of die, against the
20,408 um2 fixed at RTL freeze. Before any change, the standard-cell area
of that layout and of the freeze layout (commit 8326978, built again for
this at the same thread count) was broken down by unit and by kind at every
saved stage with ``make area-breakdown``. Cells that the layout inserts
take the unit of the cells that they drive, and a synthesized cell that
changed its master counts its synthesized area under its kind and the
difference under scan swap or resizing. The following table gives the
standard cells with taps by kind at the end of each layout.

==================== =========== =========== ==========
Kind (um2)           Freeze      1.0         Growth
==================== =========== =========== ==========
Sequential           2,368.6     2,332.5     -36.1
Clock gates          167.6       168.2       +0.6
Synthesized logic    4,680.0     4,889.3     +209.4
Scan swap            591.7       582.8       -9.0
Resizing             309.2       327.2       +18.0
Repair buffers       101.3       130.0       +28.7
Remapped logic       108.0       179.3       +71.4
Port buffers         27.4        27.6        +0.2
Hold buffers         362.5       479.0       +116.5
Clock tree           50.0        50.1        +0.1
Scan enable tree     37.0        36.8        -0.2
Taps and ties        79.3        84.9        +5.6
Total                8,882.6     9,287.6     +405.0
==================== =========== =========== ==========

By unit, the growth sits in the TIE units (+104 um2 each, most of it
synthesized logic of the 256-sample history read), against -69 um2 in the
timing unit, whose history no longer shifts. The freeze layout had no ECO
stage, and the hold ECO of 1.0 added 118.5 um2. The step from clock tree to
global route, which the record "Outline after the power change" read as
390 um2 from the flow's log, was 77 um2 in the databases (63 um2 at the
freeze): the flow prints the clock tree stage's area before the repair
after the tree, which added 331 um2 (271 um2 at the freeze).

2. Hold buffers at their cause
==============================

Hold buffers were the largest kind that layout added: 5,961 cells and
479 um2 in 1.0. Each chain of them was traced from its driver to its end
point on the routed database at FF, where every hold miss lies. The
following table gives the end points.

=============================================== ======== =========
End point                                       Chains   Buffers
=============================================== ======== =========
Scan inputs (SI)                                2,683    2,960
Bank macro inputs and the wrapper logic         507      1,925
before them
Data inputs of registers                        470      924
Other logic inputs                              105      152
Total                                           3,765    5,961
=============================================== ======== =========

The scan chains were stitched by location after placement, so 4,735 of
the 7,990 links between flops joined the branches of two different clock
gates, and 2,731 of those links carried hold buffers. Of the 3,255 links
within one gate's branch, 63 did. Clock arrivals at the two ends of a link
differ by no more than 12 ps at FF, and by 3 ps for nine
links in ten, so skew is not the cause. Within one gate's branch the
common clock path reaches the gate, and the 5% derates cancel on it. Across
two branches the derates act on the clock paths below the point where the
branches part, and with the 8 ps hold uncertainty and the margin they took
the room that the flop's clock-to-QN delay gives (27 to 31 ps for SDFH at
FF at the smallest loads). The bank inputs need 50 ps of hold by their
Liberty, and the register inputs are mostly transfers between registers
behind different gates, the same case as the scan links. The flow repaired every end to 5 ps after the tree
(3,611 buffers) and after global routing (741), and the ECO stage took the
routed layout to 12 ps at SS, TT and FF (1,609). Hold repair used ``BUFx2``
and ``BUFx4``, because the stock bar on the small xp cells also bars the
delay cells ``HB1xp67`` to ``HB4xp67``.

3. Fixes
========

Three fixes followed from the breakdown.

- Scan chains by clock gate. ``flow/scan_stitch.tcl`` groups each chain's
  flops by the clock gate that drives them, walks the gates' centres in
  rows as before, and each gate's flops from the one nearest the last. About
  600 links now cross gates.
- Delay cells for hold. The delay cells give up to twice the delay of
  ``BUFx2`` per unit of area at FF (``HB4xp67``: 28.6 ps in 0.102 um2,
  ``BUFx2``: 11.0 ps in 0.073 um2, at the smallest slew and load).
- Small cells in synthesis and layout. The stock bar on every xp cell is set
  against congestion. Lifting it in layout alone took 5.0% off the routed
  cell area, and in synthesis as well another 5.6%. The half adder stays
  barred with the full adder.

A step that sized cells down on paths with slack after global routing
(``repair_timing -recover_power``) was tried and changed nothing with the
flow's cell bars, and was taken out again. Useful skew at the bank clock
pins was not tried: their inputs had 131 ps of setup slack at SS, and a
clock earlier by one buffer level was estimated to save about 30 um2.

4. Runs
=======

Each run below laid out the whole design from one synthesized netlist
through the ECO stage. Setup and hold are those of the ECO stage's timer on
the routed layout (OpenROAD extraction, functional constraints with
``scan_en`` free), setup at SS and hold the worst of SS, TT and FF after the
ECO. Area is the final report's, banks included, and utilization is over
the core. The 1.0 row gives sign-off's figures.

=============================== =========== ======== ======== ========= ===== ======== ======
Run                             Outline     Setup    Hold     Overflow  DRC   Area     Util.
                                            (ps)     (ps)                     (um2)
=============================== =========== ======== ======== ========= ===== ======== ======
Release 1.0                     refitted    +17.3    +12.9    0         0     10,973   54.1%
Chains by clock gate, delay     refitted    +23.3    +13.0    0         \-    10,659   52.6%
cells
The same                        frozen      +19.5    +13.0    0         0     10,647   54.6%
Small cells in layout           frozen      +19.5    +13.1    0         0     10,208   52.3%
Small cells in synthesis and    frozen      +21.0    +13.0    0         0     9,733    49.9%
layout
Release 1.1                     frozen      +24.6    +13.1    0         0     9,692    49.7%
=============================== =========== ======== ======== ========= ===== ======== ======

The router's violations of the refitted run were not read. The
frozen-outline run of chains and delay cells alone was laid out again
at four threads for its power, and its row gives that layout. It missed the
specification's 54.5%, and the small cells brought the design well within
it. The run with small cells in layout alone left 21 delay cells driving
nothing: placement had buffered ``scan_en`` with them, and the clean-up
after the new ``scan_en`` tree stopped at them. The views comparison found
their nets without parasitics, and release 1.1 takes them away (commit
bead936); the floorplan check now fails a cell that drives nothing. The
last row is the layout of release 1.1, whose sign-off run section 6 gives.

The following table gives the standard-cell power of the project's power
check for the runs that were measured, at TT with the testbench's power
run, 10,000 cycles a phase. The banks are left out.

=============================== =========== ============ ========== ==========
Run                             Full load   Quarter      Quarter /  Idle /
                                (mW)        load (mW)    full       full
=============================== =========== ============ ========== ==========
Release 1.0                     36.695      15.875       43.3%      4.8%
Chains by clock gate, delay     35.481      15.278       43.1%      4.7%
cells, frozen outline
Small cells in layout           32.602      14.255       43.7%      5.0%
Release 1.1                     30.997      13.361       43.1%      5.4%
=============================== =========== ============ ========== ==========

Full load falls with the area in every run, and quarter load falls with it,
so no ratio holds because full load rose. The power of the refitted run
with chains and delay cells was not measured.

5. RTL candidates
=================

The record "Outline after the power change" named a store of ten words and
a read of 160 samples. The TIE units read history words 0 to 9, but the
store holds the six slots written since as well, because the units read
six cycles behind the writes. A ten-word store would therefore need a
second store of six words, or a delay of six cycles on the write, and saves
no flops. Only the read could narrow, to 160 samples, at the cost of a
second write every cycle, which adds power at every load and so moves the
quarter-load ratio toward its limit. With the flow fixes the design fits
the outline with room, so no RTL change was made, and the bench and model
stay as released.

6. Release run
==============

The release was built by ``make signoff`` from an empty build folder in a
clean checkout of commit 4508505, at eight threads, in 1,202 s. The
following lines are the end of the sign-off command's report.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 124 s
   PASS  drc          3 of 3 items passed, 423 s
   PASS  mutants      2 of 2 items passed, 458 s
   PASS  ir           2 of 2 items passed, 473 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS jde: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The die area goal reads ``die_area_um2 pass 20407 (at most 20408)``, and the
drops ``drop/VDD pass 2.358 %`` and ``drop/VSS pass 2.1984 %``. The release
bars (``signoff run signoff/jde.toml --release``) then ran on the same build
and gave SIGNOFF PASS with the release flag set. ``signoff run --record``
on the same build wrote ``runs/signoff.csv`` byte for byte as committed from
an earlier build of the same layout, whose DEF, netlists and views were
identical, and the record check of both runs passed all 26 figures. The
following table gives the main figures against 1.0.

=================================== ============== ============== =================
Figure                              1.0            1.1            Limit
=================================== ============== ============== =================
Die area (um2)                      21,222         20,407         at most 20,408
Utilization at sign-off             54.1%          49.7%          at most 54.5%
Cells after synthesis               54,105         56,990         \-
Standard-cell area, no taps (um2)   9,204          7,928          \-
Setup slack, SS (ps)                +17.3          +25.3          at least 0
Hold slack, FF (ps)                 +12.9          +12.9          at least +10
Insertion, SS (ps)                  271.8          285.7          at most 350
Skew, late spread at SS (ps)        43.5           47.2           at most 80
Skew, late against early (ps)       77.8           81.6           recorded
Static drop, VDD and VSS            2.16%, 2.13%   2.36%, 2.20%   at most 2.5%
SLVT share of cells                 9.8%           12.1%          at most 25%
Flops behind clock gates            98.6%          98.6%          at least 90%
Full load (mW)                      36.695         30.997         \-
Quarter load / full                 43.3%          43.1%          at most 45%
Idle / full                         4.8%           5.4%           at most 15%
=================================== ============== ============== =================

Every own check of ``make signoff`` passed: clock insertion and skew at SS,
TT and FF and its fault case, gated flops, SLVT share, scan shift through
all 7,994 flops, outputs known after reset on the RTL and the netlist,
power ratios, operand isolation on the RTL and the netlist, and the loop
sum. ``runs/layout.png`` is the routed layout of this run.

7. Not done
===========

The breakdown of each layout was built once. Only one kind of area
recovery by the router's sizing was tried. The bank clocks keep their
arrival level with the registers around them. The hold chains of section 2
were traced on 1.0 only; the other runs were read from the flow's counts.
The late-against-early spread of the clock arrivals at SS is 81.6 ps, over
80 ps; the specification reads its limit against the late spread
(section 13.5), and the tree was not built again for it. The drop on VDD
leaves the chip 0.14 points of the 2.5% limit, against 0.34 at 1.0, on
the same bump pitch over a smaller die; its cause was not studied further. The power of the refitted
run with chains and delay cells was not measured.
