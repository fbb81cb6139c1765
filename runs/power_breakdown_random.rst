.. ===========================================================================
.. power_breakdown_random.rst : run record, power of the pseudo-random phases
.. ===========================================================================

==================================================
Power Breakdown of the Pseudo-Random Workload
==================================================

1. Run
======

Release 1.2 meets the quarter-load ratio on the pattern workload (43.3%) and
misses it on the pseudo-random phases: 48.2% in NRZ and 46.0% in PAM4,
against the specification's 45%. This run splits the power of every phase by
unit and kind on a routed layout of the 1.2 RTL, to find where the
quarter-load excess lies. The layout is the main flow's, from synthesis to
GDS, of commit efca0a5, whose sources are those of release 1.2. The
workload, the phases, the parasitics (the hand-off views' TT extraction) and
the power check are those of release 1.2. The commands were the following.

.. code-block:: text

   make finish views
   make check-power-activity CHECK_STAGE=6_final
   make -k check-power power-breakdown JDE_DETAIL_PHASE=random_quarter \
       POWER_BREAKDOWN_PHASES="full quarter idle random_full random_quarter
       random_pam4_full random_pam4_quarter random_idle"

The power check gives the same ratios as on the ECO layout of release 1.2.

.. code-block:: text

   power_ratio: pattern     quarter / full   43.3% against at most 45%
   power_ratio: random      quarter / full   48.2% against at most 45%, missed
   power_ratio: random_pam4 quarter / full   46.0% against at most 45%, missed
   power_ratio: random      idle    / full    6.1% against at most 15%

2. Power by Unit
================

The following table gives the standard-cell power of each unit in mW at full
and quarter load, for the pattern phases and for the pseudo-random phases in
NRZ and PAM4. It was written by ``scripts/power_table.py`` from the
breakdown's CSV file.

======================== ============ ======== ====== ============ ======== ====== ============ ======== ======
Unit                     pattern full quarter  ratio  NRZ full     quarter  ratio  PAM4 full    quarter  ratio
======================== ============ ======== ====== ============ ======== ====== ============ ======== ======
detector                 5.361        3.226    60%    4.245        2.858    67%    4.800        3.128    65%
lane 0 interpolator      2.609        1.994    76%    2.442        1.645    67%    2.480        1.631    66%
lane 0 TIE               1.332        1.248    94%    1.270        0.991    78%    1.272        0.995    78%
lane 0 pattern bank      1.042        0.988    95%    1.153        0.810    70%    1.067        0.816    77%
lane 0 histogram bank    0.847        0.706    83%    0.881        0.622    71%    0.912        0.633    69%
lane 1 interpolator      2.611        0.011    0%     2.323        0.364    16%    2.484        0.357    14%
lane 1 TIE               1.275        0.016    1%     1.196        0.242    20%    1.274        0.237    19%
lane 1 pattern bank      1.027        0.002    0%     1.069        0.201    19%    1.040        0.182    17%
lane 1 histogram bank    0.834        0.001    0%     0.828        0.156    19%    0.884        0.156    18%
lane 2 interpolator      2.575        0.010    0%     2.067        0.010    0%     2.466        0.010    0%
lane 2 TIE               1.307        0.015    1%     1.102        0.034    3%     1.337        0.035    3%
lane 2 pattern bank      1.020        0.002    0%     0.963        0.002    0%     1.130        0.002    0%
lane 2 histogram bank    0.835        0.001    0%     0.750        0.001    0%     0.897        0.001    0%
timing unit              0.947        0.831    88%    0.802        0.825    103%   0.901        0.825    92%
stream                   0.267        0.228    85%    0.273        0.218    80%    0.267        0.218    82%
fit                      0.133        0.087    65%    0.178        0.088    49%    0.166        0.091    55%
registers                0.073        0.074    102%   0.085        0.073    85%    0.073        0.073    99%
ring                     0.016        0.017    101%   0.017        0.017    101%   0.017        0.017    101%
top level                2.685        1.359    51%    2.408        1.263    52%    2.468        1.268    51%
clock tree               4.251        2.635    62%    4.224        3.210    76%    4.251        3.207    75%
standard cells           31.047       13.451   43%    28.274       13.629   48%    30.185       13.883   46%
======================== ============ ======== ====== ============ ======== ====== ============ ======== ======

The pseudo-random full-load phase in NRZ draws 28.3 mW against 31.0 mW on
the pattern, because 8% of its crossings are dropped and a beat carries 2.75
records on average. Its quarter-load phase draws about as much as the
pattern's (13.6 mW against 13.5 mW), but spends it differently: lane 1 takes
records and the clock tree runs more.

3. Clock Tree by First-Level Gate
=================================

The following table splits the clock tree row by the first-level gate on
each buffer's path from its port (mW). Buffers behind a second clock gate
are counted apart.

.. code-block:: text

   Clock tree cells by first-level gate (mW)                Cells      full   quarter      idle random_full random_quarter random_pam4_full random_pam4_quarter random_idle
   ------------------------------------------------------------------------------------------------------------------------------------------------------------------------
   g_gate[0].u_gate_lane                                       55     0.700     0.700     0.002     0.700     0.700     0.700     0.700     0.002
   g_gate[0].u_gate_lane, below unit gates                     30     0.238     0.178     0.001     0.234     0.148     0.238     0.149     0.001
   g_gate[1].u_gate_lane                                       40     0.625     0.002     0.002     0.625     0.585     0.625     0.582     0.002
   g_gate[1].u_gate_lane, below unit gates                     14     0.129     0.001     0.001     0.122     0.017     0.129     0.017     0.001
   g_gate[2].u_gate_lane                                       62     0.707     0.002     0.002     0.707     0.002     0.707     0.002     0.002
   g_gate[2].u_gate_lane, below unit gates                     14     0.094     0.000     0.000     0.077     0.000     0.094     0.000     0.000
   root of clk_ring                                             9     0.010     0.010     0.010     0.010     0.010     0.010     0.010     0.010
   root of clk_smp                                             23     0.121     0.115     0.107     0.121     0.118     0.121     0.118     0.107
   root of no port                                             24     0.000     0.000     0.000     0.000     0.001     0.000     0.001     0.000
   u_gate_ctrl                                                 47     0.847     0.847     0.847     0.847     0.847     0.847     0.847     0.847
   u_gate_ctrl, below unit gates                               12     0.003     0.003     0.001     0.003     0.003     0.003     0.003     0.001
   u_gate_fit                                                  75     0.002     0.002     0.002     0.002     0.002     0.002     0.002     0.002
   u_gate_fit, below unit gates                                 2     0.000     0.000     0.000     0.000     0.000     0.000     0.000     0.000
   u_gate_front                                                61     0.760     0.759     0.002     0.760     0.760     0.760     0.760     0.002
   u_gate_front, below unit gates                               3     0.014     0.014     0.000     0.014     0.014     0.014     0.014     0.000
   

4. Causes
=========

The quarter-load excess on the pseudo-random phases has the following
causes, largest first.

Lane 1 wakes for single records. Two timed crossings fall into one word in
17% of the words at a quarter of the edge rate, and the compaction gives the
second one to lane 1. Lane 1 then takes 0.128 records a cycle (1,279 in the
10,000 cycles of the NRZ phase, its ``filter_valid`` high 12.8% of the
time). Its first-level gate is enabled while any of its sixteen stages holds
a record, so each record keeps the whole lane clock running for 16 to 21
cycles. The activity file shows that gate enabled 93.6% of the time, and the
lane's buffers above the unit gates draw 0.585 mW against 0.625 mW at full
load. With its units, lane 1 draws 1.56 mW at quarter load, of which about
1.0 mW is clock in cycles where none of its stages loads.

Lane 0 runs its clock in every cycle. At 0.62 records a cycle its tree above
the unit gates draws 0.700 mW, as at full load.

The control branch is never gated. Its 47 buffers draw 0.847 mW in every
phase, idle included, for the register block (58 clock gates and 12 flops),
the timing unit (57 and 67), the stream (22 and 9) and the detector's
control (2 and 12).

The front end follows the word rate. The detector draws 2.86 mW at quarter
load (67% of its full load), most of it in the registers that load on every
valid word: the port register (512 uW), the compare results (134 uW) and
three copies of the level codes (about 240 uW). The front branch's buffers
add 0.76 mW.

Registers are clocked in every cycle while their outputs hold. In all, 534
flops in 133 groups draw 629 uW at random quarter load, of which 610 uW are
clock pins. The largest are the detector's rank selects, crossing flags and
rank indexes (about 300 uW), which hold zero without a crossing, and the
timing unit's values derived from the settings (about 160 uW).

The history store takes random data. On the pattern workload each write
stores the word that it overwrites, since the pattern repeats every 256
samples, the store's depth. On random data each write changes the word: the
store toggles 0.031 a bit and cycle, against 0.0007 to 0.0025 on the
patterns, and its 512 flops draw 292 uW at random quarter load, 44 uW of it
in clock pins. Its write data reaches all sixteen words in every cycle.

The timing unit and the stream follow time, not edges. They draw 0.83 and
0.22 mW at quarter load, 103% and 80% of their full-load power.

5. Not Checked
==============

The split of lane 1's clock into wasted and useful cycles rests on the
activity of its gate and stage valids, not on a layout with the clock
stopped. The breakdown reads the routed database without the spare cells of
the later layouts.
