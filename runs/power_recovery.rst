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
gives the standard-cell power of every phase in mW, and the quarter-load
and idle ratios to full load. Runs B to D are single changes on the start,
E is the combination that was taken, and F is the release build.

===== ========================================= ======= ======= ===== ======= ======= ======= ======= ======= ======= =====
Run   Change                                    Pattern                NRZ random        PAM4 random     Ratios (quarter)
----- ----------------------------------------- ----------------------- --------------- --------------- ---------------------
\     \                                         full    quarter idle  full    quarter full    quarter pattern NRZ     PAM4
===== ========================================= ======= ======= ===== ======= ======= ======= ======= ======= ======= =====
A     start, commit efca0a5                     31.047  13.451  1.698 28.275  13.629  30.185  13.883  43.3%   48.2%   46.0%
B     lane stage gates at the hub (attempt 1)   32.420  14.152  1.989 29.408  13.738  31.502  13.988  43.7%   46.7%   44.4%
C     register enables and the register         30.658  12.976  1.250 27.946  13.132  29.883  13.485  42.3%   47.0%   45.1%
      block's gate (attempt 2)
D     larger second-level gates (attempt 3)     29.538  12.408  1.197 26.865  12.157  28.620  12.409  42.0%   45.3%   43.4%
\     held TIE phase alone                      31.111  13.364  1.663 28.313  13.523  30.215  13.762  43.0%   47.8%   45.5%
E     C, D and the held phase                   29.069  12.074  0.975 26.488  11.730  28.332  12.096  41.5%   44.3%   42.7%
===== ========================================= ======= ======= ===== ======= ======= ======= ======= ======= ======= =====

Runs A, B and C have no spare cells, and the others have the spare groups
of the main flow, which add leakage of a few microwatts. Run B applies
``runs/power_recovery_stage_gates.patch`` to commit a807f21. Run C is the
RTL of commit 923c6b4 on commit 73de502, D is the synthesis setting of
commit efbfd2f on commit 85dfd34, and E is commit efbfd2f.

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
