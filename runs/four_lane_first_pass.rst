.. ===========================================================================
.. four_lane_first_pass.rst : run record, first full pass of both levels
.. ===========================================================================

=========================================
Four-Lane Derivative: First Full Pass
=========================================

1. Runs
=======

``jde4`` was laid out three times at eight threads. The first layout ran on
the outline estimated from its first synthesis, the second on the outline
derived from the first one's routed area, both with the RTL of commit
6744a05. The release build is ``make signoff`` of commit 3a1650c in a clean
clone with an empty build folder, which took 77 min 49 s for both levels,
laid out ``jde`` again on its frozen outline and ``jde4`` on the derived
one, and ran the sign-off command in full and every own check on each. Its
RTL adds the hold-off of the specification (section 3.3), the stream's head
select, the fit's merge registers and the lanes' copies of their settings.

.. image:: layout_jde4.png
   :width: 503
   :alt: routed layout of jde4, bank row of four lane pairs along the north edge

2. Outline
==========

The first outline grew the synthesized standard cells of ``jde4`` (8,193
um2) by the factor of 1.209 that ``jde`` showed from synthesis to routing at
the same commit, to 9,900 um2, which with eight banks of 280.9 um2 at 54%
gave 189.216 x 126.144 um. That layout routed 9,817 um2 of cells, taps,
clock and hold buffers and spares, without fill, at 53.1%. The flow's one
derivation (``flow/jde4.mk``, commit 9785236) takes that area and the banks
at 54% and gives 188.784 x 125.856 um. The following table gives the three
layouts.

=============================== ================== ================== ==================
Figure                          First layout       Second layout      Release build
=============================== ================== ================== ==================
Outline (um)                    189.216 x 126.144  188.784 x 125.856  188.784 x 125.856
Setup at placement, SS, before  -21.1 ps           -33.1 ps (3.7% of  not reported
repair                                             the period)
Setup after the tree (SS)       +15.6 ps           +6.7 ps            not reported
Global route                    +8.0 ps, overflow  +8.0 ps, overflow  overflow 0
                                0                  0
Router violations               3, mended by the   0                  0
                                ECO stage
Hold buffers of the ECO stage   280                272                268
Setup, SS / hold, FF            +21.6 / +13.0 ps   +17.8 / +13.0 ps   +24.5 / +13.1 ps
                                (ECO timer)        (sign-off)         (sign-off)
Routed cells, without fill      9,817 um2          9,848 um2          9,916 um2
Utilization                     53.1%              53.3%              54.06%
=============================== ================== ================== ==================

The three end-of-line faults of the first detailed route lay at one flop of
the fit sequencer. The ECO stage now gives room to cells at such a knot, and
the later layouts routed clean.

3. Timing and congestion
========================

The worst setup paths of the release build at SS in the functional mode are
below. On ``jde4`` the interpolator's divider and the detector's lane
samples into lane 2's filter lead. The compaction into four lanes is no
longer among them: its rank selects kept +159 ps in a routed layout made
before the freeze, whose commit was not recorded, against +126 ps at three
lanes.

.. code-block:: text

   jde4  +24.5 ps  g_lane[0].u_interp.upper_divisor[4] -> g_lane[0].u_interp.middle_remainder[15]
   jde4  +24.6 ps  u_detect.lane_samples[100] -> g_lane[2].u_interp.filter_phase_6[13]
   jde   +28.8 ps  m_axis_tready -> u_stream.clockgate$_3
   jde   +31.7 ps  g_lane[0].u_pattern_bank.b2_from_read -> g_lane[0].u_pattern_bank.b3_word[63]

Global routing of ``jde4`` ended with no overflow. Its use by layer was 16%
on M2, 25% on M3, 28% on M4, 15% on M5, 26% on M6 and 12% on M7, and the
router reports its tightest spot at (86.6, 84.4) um, in the middle of the
lane logic, at 115% of what detailed routing can fill, with 1.0% of the die
above 100%.

4. Clock and drop
=================

The following table gives the project's clock check on the routed database
of the release build, over every register and bank clock pin, and sign-off's
static drop.

=============================== ============== ============== ==================
Figure                          ``jde``        ``jde4``       Limit
=============================== ============== ============== ==================
Insertion, SS                   310.0 ps       324.8 ps       350 ps (312 plan)
Skew, late spread, SS           56.1 ps        57.7 ps        80 ps
Skew, early to late, SS         90.5 ps        95.0 ps        not the limit's
                                                              reading
Port registers to mean arrival  6.9 ps         8.3 ps         44 ps
Static drop, VDD / VSS          1.58 / 1.47%   1.27 / 1.27%   2.5%
Worst drop at                   lane 0         lane 0         
                                histogram bank histogram bank
=============================== ============== ============== ==================

The latest sink of ``jde4`` is the read clock of lane 2's pattern bank. The
``jde4`` grid has M8 and M9 straps on a 6.4 um pitch against 7.2 um on
``jde``, and its bump sites are nine columns at the pitch of ``jde``.

5. Power
========

The following table gives each ratio of the own power check on the routed
``jde4`` (TT Liberty, TT parasitics of the hand-off views, 10,000 cycles a
phase) against the estimate of the run record "Four-Lane Power Estimate".

================================= ============ ============ ============ ============
Workload and ratio                Full (mW)    Quarter      Measured     Estimate
                                               (mW)
================================= ============ ============ ============ ============
Pattern, quarter / full           31.240       14.030       44.9%        39.0%
Pattern, idle / full                           1.065 idle   3.4%         2.9%
Pseudo-random NRZ, quarter / full 28.756       12.390       43.1%        41.9%
Pseudo-random NRZ, idle / full                 1.058 idle   3.7%         3.8%
Pseudo-random PAM4, quarter /     34.915       14.443       41.4%        40.0%
full (walk, 4.0 a word)
Pseudo-random PAM4, idle / full                             3.0%         3.0%
================================= ============ ============ ============ ============

The pattern ratio is 5.9 points over its estimate and 0.1 point under the
limit. In the breakdown of the first layout the detector drew 93.8% of its
full-load power at quarter load, because at full load the clock pattern at 4
samples per UI repeats every word, so the input register and comparators
hold still, while the quarter-load pattern changes from word to word. The
estimate had scaled the detector from ``jde``, where it drew 58.4%.
``jde``'s pseudo-random NRZ ratio is 45.0% (11.944 against 26.568 mW),
against 44.3% at release 1.4. Neither was cut further in this pass.

6. Sign-off
===========

Sign-off of the release build failed at both levels on ``rebuilt`` and
``record`` alone, because the committed timing models and
``runs/signoff.csv`` were those of release 1.4. Every other check passed
(27 at each level; ``lock`` was not applicable, since that clone had no lock
folder beside it, and ``frozen``, ``antenna``, ``levels`` and ``faults``
have nothing to judge). The models were written again (commit 365f377) and
the record runs of section 7 follow from the same build.

.. code-block:: text

   SIGNOFF FAIL jde (not signed off): 27 passed; failed: rebuilt, record; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL jde4 (not signed off): 27 passed; failed: rebuilt, record; not applicable: lock, frozen, antenna, levels, faults

Every own check passed on both levels: clock gating, SLVT, scan shift,
four-state reset on RTL and netlist, power loads and ratios, operand
isolation on RTL and netlist, loop sum and the second simulator, each with
its fault run failing as it must.

7. Record runs
==============

``signoff run --record`` of each level on the same build, with the timing
models of commit 365f377, wrote ``runs/signoff.csv`` and gave:

.. code-block:: text

   SIGNOFF PASS jde: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS jde4: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``record`` is not applicable while it writes, and ``lock`` was not applicable
in that clone; ``signoff lock`` in the working tree passes.

8. Not done
===========

- The lane columns of the plan were not reached on ``jde4``. The
  interpolators stand along the south half in the order 0, 3, 2, 1 from the
  west, the TIE units share one band across the middle, and the timing
  unit's history lies in the west, as measured in the run record "Four-Lane
  Floorplan" (an earlier reading of the picture had the interpolators in
  lane order and the timing unit east of the centre). Pins, bank row,
  channels, hub and clock pin follow the plan. Placement regions for the
  lanes stopped global placement (GPL-0301) and were dropped.
- The views comparison (``make views-compare``) fails on both levels, by up
  to 2.9 ps over its 3 ps bound at the ports and 0.18 ps over 5 ps on the
  clock latency. It is not part of ``make signoff``.
- Placement and tree figures were not reported for the release build, whose
  ``make signoff`` writes no placement report.
