.. ===========================================================================
.. power_ratio_margin.rst : run record, quarter-load ratios with margin
.. ===========================================================================

===========================
Power Ratios with Margin
===========================

1. Runs
=======

The release build of commit 3a1650c left two quarter-load ratios within 0.1
point of the specification's 45%: pseudo-random NRZ on ``jde`` at 45.0%
(11.944 against 26.568 mW), where release 1.4 gave 44.3%, and the pattern
workload on ``jde4`` at 44.9% (14.030 against 31.240 mW). The aim of this
run was every ratio at 44.0% or less at both levels, with the workloads,
their edge rates and the power check unchanged and no rise of full load.

The causes were found with the unit breakdown (``make power-breakdown``)
on the routed databases, parasitics and activity files of three builds:
the rebuild of release 1.4, and the release build of 3a1650c at each level.
The changes of section 4 were then laid out together with the main flow,
from synthesis to GDS, at four threads, and measured by the power check.
The commands were the following, for ``LEVEL=jde`` and ``LEVEL=jde4``.

.. code-block:: text

   make gds LEVEL=jde4 THREADS=4
   make check-power-activity check-power LEVEL=jde4 CHECK_THREADS=4 CHECK_STAGE=6_final
   make power-breakdown LEVEL=jde4 JDE_DETAIL_PHASE=quarter \
       POWER_BREAKDOWN_PHASES="full quarter idle random_full random_quarter
       random_pam4_full random_pam4_quarter"

The layouts were built from the RTL that commits 17188a8 to 76dc860 hold,
except for two comments that were reworded before the commits. The release
build ran at
eight threads, so its layouts are not those that the RTL of 3a1650c gives
at four.

2. Cause on ``jde``
===================

Quarter load on pseudo-random NRZ rose by 0.214 mW from release 1.4 to
3a1650c, and full load by 0.080 mW. The following table gives the power
of each unit in mW, written by ``scripts/power_table.py --compare`` from
the two breakdowns.

======================== ========= ========= ========= =========
Unit                     NRZ full            quarter
                         1.4       3a1650c   1.4       3a1650c
======================== ========= ========= ========= =========
detector                 3.888     3.962     2.533     2.557
lane 0 interpolator      2.355     2.340     1.565     1.555
lane 0 TIE               1.287     1.326     1.024     1.077
lane 0 pattern bank      0.972     0.964     0.671     0.670
lane 0 histogram bank    0.732     0.707     0.510     0.502
lane 1 interpolator      2.185     2.216     0.326     0.328
lane 1 TIE               1.221     1.253     0.211     0.262
lane 1 pattern bank      0.909     0.897     0.157     0.160
lane 1 histogram bank    0.675     0.680     0.117     0.120
lane 2 interpolator      1.980     2.002     0.009     0.008
lane 2 TIE               1.093     1.131     0.024     0.024
lane 2 pattern bank      0.783     0.814     0.002     0.002
lane 2 histogram bank    0.630     0.626     0.001     0.001
timing unit              0.666     0.669     0.699     0.700
stream                   0.238     0.261     0.185     0.194
fit                      0.156     0.118     0.075     0.034
registers                0.024     0.027     0.007     0.009
ring                     0.014     0.015     0.014     0.015
top level                2.250     2.152     1.197     1.172
clock tree               4.431     4.409     2.405     2.552
standard cells           26.488    26.568    11.730    11.944
======================== ========= ========= ========= =========

The rise lies in the TIE units of lanes 0 and 1 (0.054 and 0.051 mW) and
the clock tree (0.147 mW). The breakdown's list of register groups whose
outputs hold while they are clocked names the TIE units' copies of ``UPS``
and ``SPU``, which 2.0 added and which loaded at every edge of the lane
clock, although the settings change only while acquisition is stopped.

.. code-block:: text

   Register groups at random_quarter load, outputs still Unit         Flops  Total uW    Clk uW Edge/cyc  Tog/cyc
   g_lane[0].u_tie.ups_copy[*]                          lane 0 TIE      24     34.59     34.52    1.001    0.000
   g_lane[1].u_tie.ups_copy[*]                          lane 1 TIE      24     32.40     32.33    0.937    0.000
   g_lane[0].u_tie.spu_copy[*]                          lane 0 TIE      16     24.86     24.81    1.001    0.000
   g_lane[1].u_tie.spu_copy[*]                          lane 1 TIE      16     21.57     21.53    0.937    0.000

The copies had no enable, so they sat on the lane gate's own tree, which
rose from 0.257 to 0.380 mW (lane 0) and from 0.240 to 0.300 mW (lane 1)
at random quarter load, a rise that also holds the variation of the tree
from one layout to the next. Lane 1 takes 0.128 records a cycle there, but its
gate is open in nearly every cycle, so the copies cost nearly as much in
lane 1 as in lane 0.

3. Cause on ``jde4``
====================

On the pattern workload the detector drew 3.390 mW at quarter load and
3.584 mW at full load. At full load the clock pattern repeats every word,
so the sample word and everything that follows it hold still, while the
quarter-load word changes in every cycle. The input register (705.6 uW,
0.79 toggles a bit and cycle) and the compares are the word's own
activity. Two kinds of power were not.

The level words carry the 2-bit level code of every sample through the flag,
rank and slot stages to the timing unit's level history, whose write bus
reaches the data pins of all 512 history flops, though one 32-bit word of
sixteen is written in a cycle. In NRZ the low bit of a level code equals the high
bit, and the TIE units read only the high bit, so half of this activity
carries nothing. The breakdown gave the following lines at quarter load,
against 76.8 uW for the history and 49 uW for each stage at full load.

.. code-block:: text

   Register groups at quarter load                      Unit          Flops  Total uW    Clk uW Edge/cyc  Tog/cyc
   u_timing.history_word[*][*]                          timing unit     512    354.58     41.65    0.062    0.002
   u_detect.rank_levels[*]                              detector         32    109.74     41.74    0.999    0.984
   u_detect.slot_levels[*]                              detector         32    109.48     41.75    0.999    0.985
   u_detect.flag_levels[*]                              detector         32    106.18     41.73    0.999    0.984

A second group of registers was clocked in every cycle with outputs that
hold, at quarter and full load alike: the timing unit's loop step
(``phase_step``, 28.8 uW, and ``gain_select``, 23.1 uW) and slot flag
chains (``run_delay``, ``last_delay`` and ``first_delay``, 41.8 uW
together), and the detector's window fields (``flag_need``, 26.7 uW) and
gap count (``window_gap``, 18.7 uW).

4. Changes
==========

Three RTL changes were made, each in a commit of its own that names its
reason. None changes a value that a register holds in any cycle that a
reader uses, so nothing changes at the ports.

* The TIE units' copies of ``UPS`` and ``SPU`` load at a reset and when a
  setting differs from its copy (commit 17188a8). Synthesis puts each
  lane's 40 bits behind one inferred gate. The 3-bit copy of
  ``HIST_SHIFT`` in each pattern bank stays on the lane clock, since
  synthesis gates no group of fewer than four bits.
* The low bits of the level words load only in PAM4 mode, in the flag, rank
  and slot stages of the detector, so in NRZ half of the history's write
  bus holds still (commit f6fb80f). The mode is the detector's own copy,
  which holds the run's setting while the run's words are in these stages,
  and history words of another run are never read as valid.
* The slot flag chains, the loop step and gain select, ``flag_need`` and
  ``window_gap`` load only when their next value differs (commit 76dc860).

The settings copies lower the full load of every lane more than the
quarter load of ``jde4``'s pattern workload, whose quarter load keeps one
lane of four busy, so that change alone is expected to raise that ratio;
it was not laid out alone. The other two take that back, since the level words change only at quarter
load there, and the registers of the third change cost the same in both
phases.

5. Results
==========

The following table gives the ratios of the power check, before on the
release build of 3a1650c and after on the layouts of this run, with the
standard-cell power of each phase in mW.

================== ======= ========================= ========================= =========== ===========
Workload           Level   Before: quarter / full    After: quarter / full     Before      After
================== ======= ========================= ========================= =========== ===========
pattern            jde     12.180 / 29.298           11.609 / 28.587           41.6%       40.6%
pseudo-random NRZ  jde     11.944 / 26.568           11.363 / 26.098           45.0%       43.5%
pseudo-random PAM4 jde     12.278 / 28.524           12.050 / 28.338           43.0%       42.5%
pattern            jde4    14.030 / 31.240           12.789 / 30.771           44.9%       41.6%
pseudo-random NRZ  jde4    12.390 / 28.756           11.414 / 27.966           43.1%       40.8%
pseudo-random PAM4 jde4    14.443 / 34.915           13.866 / 34.421           41.4%       40.3%
================== ======= ========================= ========================= =========== ===========

Idle falls from 3.4% to 2.9% (``jde``) and from 3.4% to 2.8% (``jde4``) of
full load on the pattern workload. Every phase ran at its rate (``power_load:
PASS``), and full load fell in every workload. The following tables give
the power of each unit in mW, written by ``scripts/power_table.py
--compare``. The first is ``jde`` on the pseudo-random phases.

======================== ========= ========= ========= ========= ========= ========= ========= =========
Unit                     NRZ full            quarter             PAM4 full           quarter
                         3a1650c   new       3a1650c   new       3a1650c   new       3a1650c   new
======================== ========= ========= ========= ========= ========= ========= ========= =========
detector                 3.962     3.791     2.557     2.409     4.656     4.565     2.925     2.909
lane 0 interpolator      2.340     2.323     1.555     1.546     2.378     2.362     1.542     1.531
lane 0 TIE               1.326     1.231     1.077     0.978     1.292     1.219     1.084     1.023
lane 0 pattern bank      0.964     0.979     0.670     0.676     0.885     0.892     0.669     0.677
lane 0 histogram bank    0.707     0.735     0.502     0.516     0.735     0.766     0.508     0.522
lane 1 interpolator      2.216     2.137     0.328     0.317     2.380     2.296     0.322     0.311
lane 1 TIE               1.253     1.135     0.262     0.194     1.294     1.211     0.257     0.197
lane 1 pattern bank      0.897     0.924     0.160     0.166     0.868     0.875     0.141     0.147
lane 1 histogram bank    0.680     0.680     0.120     0.118     0.730     0.732     0.120     0.118
lane 2 interpolator      2.002     1.986     0.008     0.009     2.403     2.386     0.008     0.009
lane 2 TIE               1.131     1.033     0.024     0.019     1.324     1.274     0.023     0.022
lane 2 pattern bank      0.814     0.782     0.002     0.002     0.959     0.922     0.002     0.002
lane 2 histogram bank    0.626     0.625     0.001     0.001     0.758     0.756     0.001     0.001
timing unit              0.669     0.439     0.700     0.446     0.797     0.682     0.700     0.586
stream                   0.261     0.247     0.194     0.188     0.254     0.240     0.194     0.187
fit                      0.118     0.114     0.034     0.036     0.124     0.114     0.033     0.033
registers                0.027     0.026     0.009     0.008     0.010     0.009     0.009     0.008
ring                     0.015     0.015     0.015     0.015     0.015     0.015     0.015     0.015
top level                2.152     2.412     1.172     1.256     2.126     2.372     1.173     1.265
clock tree               4.409     4.484     2.552     2.466     4.537     4.652     2.551     2.487
standard cells           26.568    26.098    11.944    11.363    28.524    28.338    12.278    12.050
======================== ========= ========= ========= ========= ========= ========= ========= =========

The second is ``jde4`` on the pattern and pseudo-random NRZ phases.

======================== ============ ============ ============ ============ ============ ============ ============ ============
Unit                     pattern full              quarter                   NRZ full                  quarter
                         3a1650c      new          3a1650c      new          3a1650c      new          3a1650c      new
======================== ============ ============ ============ ============ ============ ============ ============ ============
detector                 3.584        3.397        3.390        3.021        3.889        3.683        2.579        2.352
lane 0 interpolator      2.136        2.104        2.538        2.481        2.189        2.148        1.578        1.541
lane 0 TIE               1.193        1.123        1.276        1.203        1.220        1.137        1.062        0.961
lane 0 pattern bank      0.717        0.710        1.006        0.978        0.961        0.923        0.687        0.658
lane 0 histogram bank    0.685        0.660        0.730        0.699        0.711        0.680        0.514        0.490
lane 1 interpolator      2.102        2.098        0.012        0.008        2.035        2.014        0.331        0.324
lane 1 TIE               1.173        1.105        0.010        0.007        1.180        1.102        0.265        0.196
lane 1 pattern bank      0.714        0.717        0.002        0.002        0.876        0.859        0.162        0.160
lane 1 histogram bank    0.665        0.663        0.001        0.001        0.643        0.640        0.117        0.118
lane 2 interpolator      2.142        2.088        0.012        0.008        1.685        1.635        0.012        0.008
lane 2 TIE               1.200        1.101        0.009        0.007        0.954        0.870        0.026        0.018
lane 2 pattern bank      0.732        0.738        0.002        0.002        0.724        0.718        0.002        0.002
lane 2 histogram bank    0.670        0.678        0.001        0.001        0.528        0.535        0.001        0.001
lane 3 interpolator      2.088        2.082        0.012        0.008        0.920        0.918        0.012        0.008
lane 3 TIE               1.200        1.108        0.009        0.007        0.587        0.491        0.026        0.018
lane 3 pattern bank      0.714        0.712        0.002        0.002        0.417        0.426        0.002        0.002
lane 3 histogram bank    0.685        0.688        0.001        0.001        0.321        0.325        0.001        0.001
timing unit              0.534        0.402        0.851        0.568        0.711        0.504        0.703        0.475
stream                   0.302        0.300        0.197        0.199        0.306        0.306        0.212        0.217
fit                      0.076        0.073        0.044        0.033        0.147        0.095        0.047        0.032
registers                0.007        0.007        0.009        0.014        0.009        0.013        0.009        0.012
ring                     0.014        0.015        0.014        0.015        0.014        0.015        0.014        0.015
top level                2.119        2.261        1.486        1.197        2.707        2.782        1.465        1.296
clock tree               5.786        5.941        2.414        2.325        5.022        5.147        2.564        2.507
standard cells           31.240       30.771       14.030       12.789       28.756       27.966       12.390       11.414
======================== ============ ============ ============ ============ ============ ============ ============ ============

At random quarter load on ``jde`` the TIE units of lanes 0 and 1 fell by
0.099 and 0.068 mW and the tree below the lane 0 gate from 0.380 to 0.309
mW, which returns most of what 2.0 had added there, while the tree below
the lane 1 gate stayed at 0.301 mW. The timing unit fell by 0.254 mW
and the detector by 0.148 mW, while the top-level cells of the new layout
rose by 0.084 mW. On ``jde4``'s pattern quarter load the history fell from
354.6 to 202.3 uW and the timing unit from 0.851 to 0.568 mW, the detector
from 3.390 to 3.021 mW, and the top-level cells from 1.486 to 1.197 mW.

6. Function
===========

``signoff run --only lock,design,bench,coverage,mutants`` passed at both
levels on the RTL of commit 76dc860: 16 of 16 bench runs, coverage, and
mutants with 27 of 30 caught (90%) and 17 of 20 in control logic (85%).
``lock`` did not apply, since the worktree has no lock folder beside it.
The survivors are 5, 12 and 17, and 90, 95 and 110 in control logic, at
both levels. Survivor 110 is new, since the draw follows the RTL: it holds
``step_next != phase_step`` at 0 in the loop step's load condition. In a
run the step changes only when ``loop_active_next`` changes, which changes
``gain_select`` at the same edge, and ``UPS`` and the loop constant hold
for the run, whose first slot loads both, so the term looks redundant and
the mutant equivalent. That rests on reading only; no proof
(``make mutant-proofs``) was run, and the term was kept.

The equivalence check of ``make equivalence`` proved the placed netlist of
each level equal to the RTL. The own checks of the routed layouts gave the
following lines.

.. code-block:: text

   jde    clock_gating: PASS 8359 of 8433 flops gated, 99.12% against at least 90%
   jde    slvt_share: PASS 4852 of 65826 cells SLVT, 7.37% against at most 25%
   jde    operand_isolation: PASS 30431 slots in each of 3 lanes, no operand change without an edge
   jde4   clock_gating: PASS 9770 of 9844 flops gated, 99.25% against at least 90%
   jde4   slvt_share: PASS 5339 of 81723 cells SLVT, 6.53% against at most 25%
   jde4   operand_isolation: PASS 30431 slots in each of 4 lanes, no operand change without an edge

The isolation check passed on the RTL and on the routed netlist of each
level.

7. Timing
=========

Setup and hold come from sign-off's ``slack`` check on the routed layouts
(``signoff run --only slack,clocks`` on ``jde4``, ``--only slack`` on
``jde``), and insertion and skew from the project's clock check (``make
clock-check CLOCK_STAGE=6_final``). The following table gives them against
the margins kept for chip integration, with the release build of 3a1650c
beside them.

=================================== ========== =============== =============== =============== ===============
Figure                              Margin     ``jde``         ``jde``         ``jde4``        ``jde4``
                                               3a1650c         76dc860         3a1650c         76dc860
=================================== ========== =============== =============== =============== ===============
setup slack, SS                     +15 ps     +28.8 ps        +23.1 ps        +24.5 ps        +23.1 ps
hold slack, FF                      +10 ps     +13.0 ps        +13.0 ps        +13.1 ps        +13.0 ps
insertion of ``clk_smp``, SS        330 ps     310.0 ps        285.8 ps        324.8 ps        320.1 ps
skew, late spread, SS               65 ps      56.1 ps         59.5 ps         57.7 ps         72.0 ps
=================================== ========== =============== =============== =============== ===============

Sign-off's ``clocks`` check passed on ``jde4`` (16 of 16 items). The skew
of ``jde4`` misses the margin of 65 ps by 7.0 ps and stays within the
specification's 80 ps. Its earliest late arrivals are the reset
synchronizers on the leaves of the ungated root (248.1 ps) and leaf nets of
the lane 0 and lane 1 gates and of the detector's candidate flags (250 to
253 ps), against 267.1 ps for the earliest sink of the release build. None
of them is a register that the changes touched, and the latest arrival
(the read clock of the lane 1 pattern bank) is 4.7 ps earlier than the
release build's. The tree was not built again, so whether the spread comes
from the changed netlist or from the thread count was not separated.

Sign-off's ``clocks`` check, with the port registers against their mean
arrival, was not run on ``jde``. The worst setup path of ``jde`` in the
flow's final report runs from the
detector's lane samples to the lane 1 filter (``lane_samples[70]`` to
``filter_phase_7[16]``), which the changes do not touch.

8. Not Checked
==============

The three changes were laid out and measured together, so their shares of
the savings rest on the breakdown of the combined layout, not on a layout
of each. The layouts ran at four threads and the release build at eight, so
part of each difference between them is the layout's own variation, which
the clock tree and top-level rows show. No full sign-off run was made, and
``make views`` was run only as far as the TT parasitics that the power
check reads. Sign-off's ``power`` and ``ir`` checks, the static drop, the
views comparison, ``gatesim``, the layout and deck checks, and the own
scan shift and reset checks were not run on these layouts. The skew of
``jde4`` (section 7) misses its margin, and survivor 110 (section 6) has
neither a better test nor a proof.
