.. ===========================================================================
.. release_2.1.rst : run record, release runs of 2.1
.. ===========================================================================

=============
Release 2.1
=============

1. Release run
==============

Release 2.1 holds three levels: ``jde`` and ``jde4`` at 1.125 GHz on their
2.0 layouts, and the fast grade ``jde4f`` at 1.25 GHz on the layout that its
first full pass closed (run record "Fast Grade: First Full Pass"). Between
that pass's layout commit a86d740 and the release commit 199d107 only
documents, comments and the die-area goal of ``jde4f`` changed: the goal of
24,307 um2 moved from ``signoff/jde4f.toml`` into the locked limits.

``make signoff`` of commit 199d107 ran from an empty build folder in a clean
clone, with a copy of the lock folder beside it, at eight threads, in
7,563 s (2 h 6 min 3 s). It built the three levels in turn, each from
synthesis to GDS, its hand-off views, their comparison with flat timing, sign-off's whole run
and the project's own checks, and ended with status 0. Each level gave
SIGNOFF PASS with ``lock`` and ``record`` checked:

.. code-block:: text

   SIGNOFF PASS jde: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS jde4: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS jde4f: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed at every level, and each of their spoiled cases
failed as it must. The following lines are the views comparison and the
own checks of ``jde4f``:

.. code-block:: text

   compare_timing: PASS 1444 figures within their bounds
   PASS insertion_SS: latest arrival 298.1 ps at g_lane[2].u_pattern_bank.b3_valid$_SDFF_PP0_/CLK (limit 350), ...
   PASS skew_SS: 30.0 ps between sinks, late 268.1 to 298.1, early 230.7 to 256.0 (limit 80); 67.4 ps from early to late
   clock_gating: PASS 9770 of 9844 flops gated, 99.25% against at least 90%
   slvt_share: PASS 16376 of 81591 cells SLVT, 20.07% against at most 25%
   scan_shift: PASS 4 chains, 9844 of 9844 scan flops
   reset_x: PASS every output known for 400 clk_smp cycles after reset
   power_ratio: pattern     quarter / full   43.2% against at most 45%
   power_ratio: random      quarter / full   41.7% against at most 45%
   power_ratio: random_pam4 quarter / full   40.7% against at most 45%
   power_ratio: PASS ratios of standard-cell power
   operand_isolation: PASS 30400 slots in each of 4 lanes, no operand change without an edge
   loop_sum: PASS
   bench_second: PASS 12 runs of jde4

The runs with ``--record`` and then with ``--release`` on the same build
gave SIGNOFF PASS at every level (``record`` is not applicable in a run that
writes it). The ``--record`` runs left ``runs/signoff.csv`` byte for byte as
committed before them.

.. code-block:: text

   jde   --record   SIGNOFF PASS jde: 29 passed; not applicable: frozen, antenna, levels, faults, record     880 s
   jde4  --record   SIGNOFF PASS jde4: 29 passed; not applicable: frozen, antenna, levels, faults, record   1,019 s
   jde4f --record   SIGNOFF PASS jde4f: 29 passed; not applicable: frozen, antenna, levels, faults, record  1,069 s
   jde   --release  SIGNOFF PASS jde: 30 passed; not applicable: frozen, antenna, levels, faults             897 s
   jde4  --release  SIGNOFF PASS jde4: 30 passed; not applicable: frozen, antenna, levels, faults          1,131 s
   jde4f --release  SIGNOFF PASS jde4f: 30 passed; not applicable: frozen, antenna, levels, faults         1,018 s

The ``--release`` runs checked ``lock`` (3 of 3 items), ``goals`` (3 of 3,
at ``jde4f`` with the locked die-area goal among them) and ``record`` (58 of
58 figures) at every level. The runs went one at a time, except that the record run of
``jde`` began while ``make signoff`` still ran the own checks of ``jde4f``.

The following table gives the time of each level in ``make signoff`` (UTC on
the day of the run), from the creation of the level's synthesis folder to
that of the next level's, and for ``jde4f`` to the end of ``make signoff``.

============ ================= =================================================
Level        Time              Part of the run
============ ================= =================================================
``jde``      2,138 s           02:32 to 03:08
``jde4``     2,916 s           03:08 to 03:56, with ``.ci/run`` beside it from
                               03:39 to 03:53
``jde4f``    2,509 s           03:56 to 04:38, with the record run of ``jde``
                               beside its own checks from 04:33
============ ================= =================================================

The ``bench_second`` line of ``jde4f`` names ``jde4``, the top module that
both four-lane levels share.

2. Checksums
============

``runs/release_2.1.sha256`` gives the checksums of the DEF, the synthesized
and final netlists and the GDS of the three levels of this build, the GDS as
the digest of ``scripts/gds_digest.py``, which clears the write dates of the
stream's headers. The lines of ``jde`` and ``jde4`` equal those of
``runs/release_2.0.sha256``, so both levels keep their 2.0 layouts byte for
byte. The lines of ``jde4f`` equal those of the final layout of the first
full pass (commit a86d740, built in the working tree at eight threads), so
every figure of that pass stands, and no figure of the release build
differs from it.

3. Margins
==========

The following table gives each aim of the release on this build. Setup and
hold are sign-off's, at SS and FF. Insertion and skew (the late spread of
the ``clk_smp`` sinks) come from the project's clock check at SS, the drop
from sign-off's static analysis at the workload's carry series, and the
power ratios from the project's power check at each level's own clock.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Figure
     - Aim
     - ``jde``
     - ``jde4``
     - ``jde4f``
   * - Setup at SS
     - +15 ps or more
     - +20.1 ps
     - +15.1 ps
     - +17.6 ps
   * - Hold at FF
     - 10 ps or more
     - +13.0 ps
     - +13.0 ps
     - +13.0 ps
   * - Insertion, SS
     - 330 ps or less
     - 271.5 ps
     - 293.0 ps
     - 298.1 ps
   * - Skew, SS
     - 65 ps or less
     - 26.7 ps
     - 37.8 ps
     - 30.0 ps
   * - Drop per rail, carry series
     - 2.5% or less
     - 2.45% VDD, 2.24% VSS
     - 2.28% VDD, 2.30% VSS
     - 1.53% VDD, 1.62% VSS
   * - Quarter / full power: pattern, NRZ, PAM4
     - 45% or less
     - 40.7%, 43.5%, 42.5%
     - 41.8%, 40.9%, 40.3%
     - 43.2%, 41.7%, 40.7%
   * - Idle / full power: pattern, NRZ, PAM4
     - 15% or less
     - 2.9%, 3.3%, 3.0%
     - 2.8%, 3.1%, 2.5%
     - 3.2%, 3.6%, 2.9%

Every aim holds at every level. The setup margin of ``jde4`` is 0.1 ps over
its aim, on ``m_axis_tready`` into the stream, as at 2.0, and the drop of
``VDD`` on ``jde`` leaves 0.05 point of the 2.5% to the chip's grid.

4. SLVT share of the fast grade
===============================

The SLVT share is 20.07% on ``jde4f`` (16,376 of 81,591 cells, taps, fill
and banks left out) against 6.20% on ``jde4`` (5,050 of 81,392), within the
specification's 25%. ``make slvt-by-unit TIMING_STAGE=6_final`` gives the
following table on the final layout of this build at SS with extracted
wires. Synthesis counts the cells that synthesis already mapped to SLVT,
resized those that the layout's repair turned into SLVT, and inserted the
layout's own cells (clock tree, repair, port, hold and scan-enable buffers).
The last columns give how many SLVT cells lie on a path with under 80 ps
of setup slack, a tenth of the period, and the worst endpoint of the paths
through the unit's SLVT cells.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 8 9 8 8 8 8 21

   * - Unit
     - Cells
     - SLVT
     - Share
     - Synthesis
     - Resized
     - Clock tree
     - Other inserted
     - Under 80 ps
     - Worst endpoint through SLVT (own timer, ps)
   * - detector
     - 8,483
     - 819
     - 9.7%
     - 478
     - 121
     - 99
     - 121
     - 561
     - ``u_detect.clockgate$_9/ENA`` +29.3
   * - fit sequencer
     - 8,140
     - 799
     - 9.8%
     - 490
     - 158
     - 103
     - 48
     - 195
     - ``u_fit.multiply_high[23]/D`` +27.8
   * - histogram banks
     - 4,752
     - 125
     - 2.6%
     - 15
     - 18
     - 86
     - 6
     - 3
     - ``g_lane[0].u_hist_bank.b3_word[47]/D`` +107.6
   * - interpolators
     - 21,299
     - 7,990
     - 37.5%
     - 5,827
     - 911
     - 133
     - 1,119
     - 7,257
     - ``g_lane[3].u_interp.filter_phase_6[13]/D`` +10.3
   * - pattern banks
     - 6,204
     - 653
     - 10.5%
     - 411
     - 60
     - 134
     - 48
     - 276
     - ``g_lane[2].u_pattern_bank.b3_word[63]/D`` +15.3
   * - ring and registers
     - 3,387
     - 239
     - 7.1%
     - 59
     - 84
     - 66
     - 30
     - 0
     - ``u_regs.count_gap[10]/D`` +104.9
   * - stream
     - 812
     - 57
     - 7.0%
     - 0
     - 19
     - 22
     - 16
     - 20
     - ``u_stream.clockgate$_4/ENA`` +7.3
   * - tie lane 0
     - 5,764
     - 1,259
     - 21.8%
     - 836
     - 214
     - 22
     - 187
     - 1,088
     - ``g_lane[0].u_tie.stage3_weight[11]/D`` +24.0
   * - tie lane 1
     - 5,760
     - 1,190
     - 20.7%
     - 802
     - 208
     - 23
     - 157
     - 1,064
     - ``g_lane[1].u_tie.stage1_offset[6]/D`` +14.7
   * - tie lane 2
     - 5,720
     - 1,126
     - 19.7%
     - 772
     - 197
     - 26
     - 131
     - 935
     - ``g_lane[2].u_tie.stage3_weight[12]/D`` +24.5
   * - tie lane 3
     - 5,838
     - 1,216
     - 20.8%
     - 810
     - 216
     - 21
     - 169
     - 996
     - ``g_lane[3].u_tie.stage3_weight[10]/D`` +18.8
   * - timing unit
     - 2,449
     - 662
     - 27.0%
     - 484
     - 41
     - 76
     - 61
     - 536
     - ``u_timing.phase_current[23]/D`` +28.9
   * - top level
     - 2,983
     - 241
     - 8.1%
     - 105
     - 61
     - 19
     - 56
     - 93
     - ``u_timing.phase_current[23]/D`` +28.9
   * - all
     - 81,591
     - 16,376
     - 20.07%
     - 11,089
     - 2,308
     - 830
     - 2,149
     - 13,024
     - 

The slack figures and the counts under 80 ps come from the project's own
timer, which reads these paths about 9 to 10 ps below sign-off: +10.3 ps
against sign-off's +19.4 ps from the detector into lane 3's filter
(``filter_phase_6[13]``), and +7.3 ps against +17.6 ps on ``m_axis_tready``
into the stream's clock gate. On the port path the constraints' helper took
another reference register for the budget in the timer's session, whose
clock arrives 3.9 ps later, and the timer's own extraction put 3.4 ps more
on the data path and 2.9 ps less on the capture clock. The figures rank the
endpoints; sign-off's slacks are those of section 3. The report stops with a
failure on a synthesized netlist that it cannot read or that holds no
cell, and on a cell of no known unit or kind; the first two were tried on
this layout and failed as they must.

The clock tree takes 830 SLVT cells at ``jde4f`` and 849 at ``jde4``, since
its buffers are SLVT by the flow's settings, about one point of each share.
The rest follows the logic's slack. The interpolators hold 7,990 of the
16,376 (37.5% of their cells), 91% of them on paths under 80 ps, ending at
their filter registers; at ``jde4`` the same unit holds 2,296 (11.3%). The
timing unit (27.0%) and the four TIE units (19.7 to 21.8%) follow, with their
stage-3 weight and stage-1 offset registers and the loop's
``phase_current`` as the endpoints. The banks' logic, the register block and
the stream stay under 11%.

The layout's repair does not try LVT before SLVT. Synthesis maps with both
flavours at once and gives 30.6% SLVT at 800 ps (23.7% at 888.9 ps); the
repair then sizes every cell over both flavours together, for slack and
area, and swaps the flavour in either direction. The following table gives
the share at each saved stage of the layouts of commit a86d740, whose
``jde4f`` equals this build and whose ``jde4`` equals release 2.0.

============================== ============ ============
Stage                          ``jde4``     ``jde4f``
============================== ============ ============
synthesis and floorplan        23.72%       30.63%
global placement (timing       14.13%       19.69%
driven, with its repair)
repair of the placement        13.26%       21.54%
clock tree and its repair      11.63%       20.07%
global route and its repair    6.23%        20.13%
final                          6.20%        20.07%
============================== ============ ============

At ``jde4`` the repair at global route gives the slack of the longer period
back as LVT; at 800 ps there is no such slack, and the share stays near 20%
from placement on. No change was made, since the share stays within 25%
with 4.9 points to spare.

5. Continuous integration
=========================

``.ci/run`` on commit 199d107 passed in 845 s (14 min 5 s) in a clean clone
with an empty ``HOME`` and an environment that held ``PATH`` alone, beside
the release build, which ran the own checks of ``jde4`` at the time. The
levels ended after 737 s (``jde``), 842 s (``jde4``) and 845 s (``jde4f``),
within the 20 minutes.

6. Layout
=========

The routed layout of ``jde4f`` and its cells by unit are those of the run
record "Fast Grade: First Full Pass", since the DEF of this build equals
that of commit a86d740.

.. image:: layout_jde4f.png
   :width: 509
   :alt: routed layout of jde4f, bank row along the north edge

.. image:: placement_jde4f.png
   :width: 700
   :alt: placement of jde4f by unit

7. Not checked
==============

The bank macros have typical views only, so their timing, power and drop
are estimates. The bump sites are assumed. No layout of 2.1 was run at
another thread count. The survivors of the mutant draws of ``jde4f``, which
are those of ``jde4``, were not proved again on ``jde4f``.
