.. ===========================================================================
.. power_recovery.rst : run record, quarter-load power on pseudo-random data
.. ===========================================================================

=================
Power Recovery
=================

1. Cause
========

On the main flow's layout of the 1.2 RTL, quarter load drew 48.2% of full
load on the pseudo-random NRZ phases and 46.0% in PAM4, against the
specification's 45% (run record "Power Breakdown of the Pseudo-Random
Workload"). Lane 1 kept its clock running for records in one cycle of
eight, lane 0 and the control branch ran their trees in every cycle, and
registers on the word rate were clocked while their outputs held. The
design aim was 43% on each workload and 13% idle. The workload, its phases,
the power check and its parasitics are those of release 1.2 in every run
below.

2. Runs
=======

Each run is the main flow from synthesis to GDS, then the power check: the
testbench's power run on the routed netlist, with the TT Liberty and the
hand-off views' TT parasitics, 10,000 cycles a phase. The following table
gives the standard-cell power of every phase in mW. Runs B to D are single
changes on the start, and E is the combination that was taken. The release
build (run F, section 5) gave the same DEF as run E and the same figures.

==== ================================================== ======== ======== ====== ======== ======== ======== ========
Run  Change                                             Pattern  quarter  idle   NRZ      quarter  PAM4     quarter
                                                        full                     full              full
==== ================================================== ======== ======== ====== ======== ======== ======== ========
A    start, commit efca0a5                              31.047   13.451   1.698  28.275   13.629   30.185   13.883
B    lane stage gates at the hub (attempt 1)            32.420   14.152   1.989  29.408   13.738   31.502   13.988
C    register enables, register block gate (attempt 2)  30.658   12.976   1.250  27.946   13.132   29.883   13.485
D    larger second-level gates (attempt 3)              29.538   12.408   1.197  26.865   12.157   28.620   12.409
\    held TIE phase alone                               31.111   13.364   1.663  28.313   13.523   30.215   13.762
E    C, D and the held TIE phase                        29.069   12.074   0.975  26.488   11.730   28.332   12.096
==== ================================================== ======== ======== ====== ======== ======== ======== ========

The following table gives the quarter-load ratio of each workload and the
idle ratio of the pattern workload.

==== ========== ========== ========== ==========
Run  Pattern    NRZ        PAM4       Idle
==== ========== ========== ========== ==========
A    43.3%      48.2%      46.0%      5.5%
B    43.7%      46.7%      44.4%      6.1%
C    42.3%      47.0%      45.1%      4.1%
D    42.0%      45.3%      43.4%      4.1%
\    43.0%      47.8%      45.5%      5.3%
E    41.5%      44.3%      42.7%      3.4%
==== ========== ========== ========== ==========

Runs A, B and C have no spare cells, and the others have the spare groups
of the main flow, which add leakage of a few microwatts. Run B applies
``runs/power_recovery_stage_gates.patch`` to commit a807f21. Run C is the
RTL of commit 923c6b4 on commit 73de502, the held TIE phase alone is the
TIE unit of commit 4de76ca on commit 85dfd34, D is the synthesis setting of
commit 651514d on commit 85dfd34, and E is the RTL and synthesis setting of
commit 651514d on commit 85dfd34, without the ECO stage's check for nets
without wires, which found none. Its DEF equals that of run F.

3. Attempts
===========

Attempt 1 gave every data stage of each lane a first-level gate at the hub
(66 gates), fed from the free clock and enabled by the lane enable and the
stage's load condition. It was predicted to save 1.3 mW at random quarter
load, and its review cut that to 0.57 mW at most, since only the branch
tree above the second-level gates scales. The lane trees fell as predicted
(lane 1 from 0.585 to 0.19 mW, lane 0 from 0.70 to 0.60 mW), but the trunk
now drove 72 gate clock pins (root of ``clk_smp`` from 0.112 to 0.318 mW,
in every phase), and the 22 subtrees from the hub to each lane raised full
load by 1.1 to 1.4 mW. Its ratios fell only because full load rose, so it
was not taken.

Attempt 2 took the register block off the always-on control branch and gave
enables to registers that load on every word but hold their value: the
detector's compares of thresholds 0 and 2 in NRZ mode, its flag, select and
rank registers, and the timing unit's gain mask and constant part. The
review predicted 0.29 mW for the register block's gate, 0.09 mW for the
compares, 0.04 mW for the gain registers and at most 0.11 mW for the
detector's enables at random quarter load. The run saved 0.50 mW at random
quarter load and 0.33 mW at full load (registers 0.073 to 0.012 mW, control
branch 0.847 to 0.524 mW, detector 2.858 to 2.732 mW, timing unit 0.825 to
0.773 mW). The register block's gate was enabled in 0% of the cycles of
every phase but random full load (25%, the drop counter).

Attempt 3 changed the second-level gates that synthesis infers from
two-drive gates split by drive (610 gates, 12.6 bits a gate) to four-drive
gates of up to 256 bits (212 gates). Their clock pins were spread over the
die (lane 1's 87 gates span 130 um), so the branch trees above them were
long and ran whenever the first-level gate was open. With fewer gates the
tree builder puts the wire behind each gate, where it runs only while the
gate is enabled. At random quarter load the trees above the gates fell from
0.700 to 0.273 mW (lane 0), 0.585 to 0.295 mW (lane 1) and 0.847 to 0.437 mW
(control), while those below rose from 0.148 to 0.503 and 0.017 to 0.107 mW.
It saved 1.47 mW at random quarter load and 1.41 mW at full load, with
setup, insertion and skew within the margins.

The held TIE phase replaces the phase that was forced to zero between
edges, which switched the edge-phase adder twice for a lone edge. It saved
0.106 mW at random quarter load and cost 0.04 mW at full load.

A synthesis weighted for power by the activity of the pattern and random
phases at the ports was also tried. It gave 9.6% more cells, and global
routing ended with one edge over capacity, so it was not laid out further.

4. Result
=========

Run E meets the specification's 45% on every workload and the design aim of
43% on the pattern and PAM4 workloads. The random NRZ workload stays at
44.3%, 1.3 points over the aim. What remains there is the word-rate front
end and timing unit (detector 2.53 mW at quarter load, 65% of its full
load; timing unit 0.70 mW, 105%), lane 0, which takes 62% of its full-load
records at a quarter of the edge rate, and lane 1, which still wakes for
one record in eight cycles. Idle is 3.4 to 3.7% of full load.

5. Release Run
==============

Run F is ``make signoff`` from an empty build folder in a clean checkout of
commit e1c21c9. Its sign-off run failed ``rebuilt`` and ``record`` only,
which compare the committed timing models and ``runs/signoff.csv`` with the
new layout. Both were written again from the build (``make views-update``
and ``--record``), and the run with ``--record`` on the same build gave:

.. code-block:: text

   SIGNOFF PASS jde: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The run with ``--release`` on the same build gave:

.. code-block:: text

   SIGNOFF PASS jde: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone has no shared lock beside it, so ``lock`` did not apply there;
``signoff lock`` in the project passes. The views comparison (``make
views-compare``) on the same build gave 2.5 ps on port slacks and 4.7 ps on
clock latency, within its bounds of 3 and 5 ps (``compare_timing: PASS 1372
figures within their bounds``).

The own checks of the same build gave:

.. code-block:: text

   clock_gating: PASS 8096 of 8199 flops gated, 98.74% against at least 90%
   slvt_share: PASS 4787 of 64768 cells SLVT, 7.39% against at most 25%
   scan_shift: PASS 4 chains, 8199 of 8199 scan flops
   reset_x: PASS every output known for 400 clk_smp cycles after reset
   operand_isolation: PASS 30431 slots in each of 3 lanes, no operand change without an edge
   loop_sum: PASS
   PASS insertion_SS: latest arrival 287.3 ps at g_lane[1].u_pattern_bank.u_ram.u_macro/rclk
   PASS skew_SS: 52.3 ps between sinks, late 235.1 to 287.3, early 203.2 to 247.5 (limit 80)
   power_ratio: pattern     idle    / full    3.4% against at most 15%
   power_ratio: pattern     quarter / full   41.5% against at most 45%
   power_ratio: random      quarter / full   44.3% against at most 45%
   power_ratio: random_pam4 quarter / full   42.7% against at most 45%
   power_ratio: PASS ratios of standard-cell power

Sign-off gives setup +28.1 ps at SS, hold +12.9 ps at FF, 7.7 ps of port
skew and 2.36% of static drop, and the own clock check 287.3 ps of
insertion and 52.3 ps of skew at SS, within the margins asked for chip
integration (+15 ps, 330 ps and 65 ps).

The following table gives the power of each unit in mW on the pseudo-random
phases in the start run (A) and in the release (F). It was written by
``scripts/power_table.py --compare`` from the two breakdowns' CSV files.

======================== ========= ========= ========= ========= ========= ========= ========= =========
Unit                     NRZ full            quarter             PAM4 full           quarter
                         A         F         A         F         A         F         A         F
======================== ========= ========= ========= ========= ========= ========= ========= =========
detector                 4.245     3.888     2.858     2.533     4.800     4.551     3.128     2.891
lane 0 interpolator      2.442     2.355     1.645     1.565     2.480     2.397     1.631     1.550
lane 0 TIE               1.270     1.287     0.991     1.024     1.272     1.214     0.995     1.030
lane 0 pattern bank      1.153     0.972     0.810     0.671     1.067     0.883     0.816     0.677
lane 0 histogram bank    0.881     0.732     0.622     0.510     0.912     0.761     0.633     0.520
lane 1 interpolator      2.323     2.185     0.364     0.326     2.484     2.350     0.357     0.320
lane 1 TIE               1.196     1.221     0.242     0.211     1.274     1.247     0.237     0.206
lane 1 pattern bank      1.069     0.909     0.201     0.157     1.040     0.877     0.182     0.138
lane 1 histogram bank    0.828     0.675     0.156     0.117     0.884     0.726     0.156     0.117
lane 2 interpolator      2.067     1.980     0.010     0.009     2.466     2.382     0.010     0.009
lane 2 TIE               1.102     1.093     0.034     0.024     1.337     1.286     0.035     0.023
lane 2 pattern bank      0.963     0.783     0.002     0.002     1.130     0.923     0.002     0.002
lane 2 histogram bank    0.750     0.630     0.001     0.001     0.897     0.762     0.001     0.001
timing unit              0.802     0.666     0.825     0.699     0.901     0.771     0.825     0.700
stream                   0.273     0.238     0.218     0.185     0.267     0.232     0.218     0.184
fit                      0.178     0.156     0.088     0.075     0.166     0.149     0.091     0.079
registers                0.085     0.024     0.073     0.007     0.073     0.007     0.073     0.007
ring                     0.017     0.014     0.017     0.014     0.017     0.014     0.017     0.014
top level                2.408     2.250     1.263     1.197     2.468     2.202     1.268     1.201
clock tree               4.224     4.431     3.210     2.405     4.251     4.598     3.207     2.427
standard cells           28.274    26.488    13.629    11.730    30.185    28.332    13.883    12.096
======================== ========= ========= ========= ========= ========= ========= ========= =========

The clock tree row falls by 0.8 mW at random quarter load and rises by 0.2
mW at full load, since the tree builder now puts most of its buffers behind
the second-level gates, where they run at full load and mostly stop at
quarter load.

6. Not Checked
==============

The attempts B to D and the held TIE phase were measured by the power check
and the clock check, and B and C also by sign-off's slack and equivalence
checks, but none by a full sign-off run. The predicted savings of
attempts 2 and 3 were not split among their parts by separate layouts.
