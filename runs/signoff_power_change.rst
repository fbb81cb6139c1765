.. ===========================================================================
.. signoff_power_change.rst : run record, sign-off of the power change
.. ===========================================================================

====================================
Sign-off of the Power Change
====================================

1. Run
======

The layout of the power change, at the refitted outline and through the
hold ECO, was judged by the whole sign-off command, which also wrote
``signoff.csv`` (``signoff run signoff/jde.toml --record``, 671 s). The
layout was built from the layout inputs of commit b519a5d, and the bench
was that of commit b166535. A first run of the same kind on an earlier
layout failed two items that the later commits mended: a slew of 0.40 ns on
a hold buffer that the ECO put on a bank's write mask (now repaired in each
ECO round), and a bench trial that the detector's settings copies failed.

2. Report
=========

The following lines are the verdict and the items that carry figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 233 s
   PASS  electrical   13 of 13 items passed, 231 s
   PASS  clocks       16 of 16 items passed, 563 s
   PASS  drc          3 of 3 items passed, 580 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 603 s
   PASS  ir           2 of 2 items passed, 671 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 21222 (at most 20408) [open: ...]
   SIGNOFF OPEN jde (not signed off): 28 passed; open: goals

3. Figures
==========

The following table compares the main figures with those of the sign-off
run at RTL freeze (commit 8326978).

=========================== ============== ==============
Figure                      Freeze         Power change
=========================== ============== ==============
Setup slack, SS (ps)        +28.7          +17.3
Hold slack, worst (ps)      +4.0           +12.9
IR drop, VDD / VSS          2.36% / 2.21%  2.16% / 2.13%
Synthesized cells           52,373         54,105
Cell area (um2)             8,804          9,204
Die area (um2)              20,407         21,222
Utilization                 54.2%          54.1%
Power on the workload (mW)  82.8           79.0
Wire length (um)            321,191        335,999
=========================== ============== ==============

Setup slack fell by 11 ps, most of it on the new read of the history store
and the record stage's clock gate enable behind it. The hold margin of 10 ps
is kept at every corner. Mutants leave three survivors, the same as at
freeze (a carry bit of the loop's phase adder, the lane 0 clock gate
enable stuck at 1, and one load of the TIE unit's stage 3), which no port
shows within a short run. The stuck gate enable only raises power, and no
test of the project was seen to catch it.

4. Release Run
==============

``make signoff`` was then run in a clean checkout of commit 71c3544 with an
empty build folder, at eight threads. It took 1,258 s from synthesis to the
last own check, and gave the same verdict. The record check passed 26 of 26
items, so the layout repeated the recorded one, and the hand-off timing
models equalled the committed ones byte for byte.

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN jde (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults
   clock_gating: PASS 7883 of 7994 flops gated, 98.61% against at least 90%
   slvt_share: PASS 6128 of 62687 cells SLVT, 9.78% against at most 25%
   scan_shift: PASS 4 chains, 7994 of 7994 scan flops
   power_ratio: quarter / full   43.3% against at most 45%
   operand_isolation: PASS 30431 slots in each of 3 lanes, no operand change without an edge
   loop_sum: PASS
