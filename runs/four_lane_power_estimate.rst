.. ===========================================================================
.. four_lane_power_estimate.rst : run record, power ratios of jde4 estimated
.. ===========================================================================

============================
Four-Lane Power Estimate
============================

1. Estimate
===========

The idle and quarter-load ratios of ``jde4`` are estimated here for four
lanes from the unit power breakdown of ``jde``, before ``jde4`` has a layout.
Every ``jde4`` figure below is therefore an estimate and not a measurement.
The base is the layout of release 1.3 that release 1.4 keeps (run F of the
run record "Power Recovery", with the TT Liberty, the hand-off views' TT
parasitics and 10,000 cycles a phase), whose units are known on the
pseudo-random phases. Run F gave the pattern phases as totals only (29.069,
12.074 and 0.975 mW). Their units are therefore run A's (run record "Power
Breakdown of the Pseudo-Random Workload"), each scaled by its own change from
run A to run F on both pseudo-random workloads at the same load, and the
rest of the total (-0.07 mW at full load, +0.23 mW at quarter load) is put
in the clock tree. The tables are written by ``scripts/four_lane_power.py``,
which holds these figures.

The phases of ``jde4`` follow the rules below. Pattern full load is four
edges a cycle (the clock pattern at 4 samples per UI) and quarter load one
(a transition every fourth UI at the same rate, all in lane 0).
Pseudo-random NRZ full load runs at its densest rate, 3.0 crossings a word as
on ``jde``, and quarter load at a quarter of that. Pseudo-random PAM4 follows
the same rule, which can be read two ways, so both are estimated: ``jde``'s
PAM4 phases unchanged (3.0 and 0.75 crossings a word), or the densest rate of
the PAM4 walk (a timed step in every UI at 4 samples per UI, 4.0 a word, with
quarter load at 1.0 a word from PRBS23 at 8 samples per UI).

2. Records by Lane
==================

Records by lane come from the testbench's power run on the RTL, seed 1,
under the simulator. For ``jde`` it is the release 1.4 bench as it stands.
For ``jde4`` it is a copy of that bench in the build folder with ``LANES`` =
4, the top ``jde4`` and the full-rate pattern at 4 samples per UI, and two
more copies with the PAM4 walk at 4 and PAM4 PRBS23 at 8 samples per UI, or
NRZ PRBS23 at 8. The rate check of each pseudo-random phase, which divides
by ``LANES``, failed as expected on every phase below four lanes' rate (for
example ``random_full at 0.7504 of the full edge rate``). Every other check
of these runs passed, records against the model included, with no crossing
dropped. The following table gives the records a cycle by lane.

==================== =================== ========= ========================= =========
Phase                jde records         jde       jde4 records              jde4
                     by lane             crossings by lane                   crossings
==================== =================== ========= ========================= =========
pattern full         1.000 1.000 1.000   3.00      1.000 1.000 1.000 1.000   4.00
pattern quarter      0.750 0.000 0.000   0.75      1.000 0.000 0.000 0.000   1.00
NRZ full             0.984 0.943 0.826   3.00      0.968 0.907 0.722 0.406   3.00
NRZ quarter          0.622 0.128 0.000   0.75      0.622 0.128 0.000 0.000   0.75
PAM4 full, 3.0       1.000 1.000 1.000   3.00      1.000 1.000 1.000 0.000   3.00
PAM4 quarter, 0.75   0.627 0.125 0.000   0.75      0.627 0.125 0.000 0.000   0.75
PAM4 full, 4.0       \-                  \-        1.000 1.000 1.000 1.000   4.00
PAM4 quarter, 1.0    \-                  \-        0.757 0.251 0.000 0.000   1.00
NRZ quarter, 1.0     \-                  \-        0.750 0.249 0.000 0.000   1.00
==================== =================== ========= ========================= =========

At NRZ full load four lanes take the 2,493 crossings in 10,000 cycles that
three lanes drop, and lane 3 takes 0.41 records a cycle. At quarter load on
random data lane 1 wakes for the second crossing of a word, 0.128 records a
cycle in NRZ and 0.125 in PAM4, as on ``jde``, since the signals are the
same. At pattern quarter load lane 0 takes a record in every cycle, against
three cycles of four on ``jde``. At 3.0 crossings a word PAM4 never reaches
lane 3.

3. Model
========

Each unit's power in a phase of ``jde4`` is ``jde``'s power in the phase of
the same signal, changed as the following table gives. Records are records
a cycle.

========================= ================================================================
Unit                      Model
========================= ================================================================
lanes and their banks     each of the four lane units draws its stopped power (lane 2 at
                          NRZ quarter load, 0.036 mW for the four units) plus its energy
                          per record in ``jde``'s phase times its records. A lane without
                          records there takes the mean of the busy lanes. A lane draws
                          about 5.3 mW at one record a cycle on the full-load signals
                          and 6.0 mW on the quarter-load signals.
lane clock branches       0.28 mW above the unit gates while the first-level gate is
                          open, which it is in nearly every cycle once the lane takes
                          records, plus 0.82 mW per record below them, and 0.002 mW
                          stopped. The figures are run D's split at random quarter load
                          (run record "Power Recovery", attempt 3).
shared clock tree         run F's clock tree less the lane branches, 1.23 to 1.33 mW in
                          its four pseudo-random phases (mean 1.28 mW), the same in
                          every loaded phase and grown by 8.6% for the die width of
                          190 um against 174.96 um (+0.11 mW)
detector                  a word-rate part and a part per crossing a word, fitted from
                          ``jde``'s full and quarter load (pattern 2.23 mW and 0.923 mW,
                          NRZ 2.08 and 0.602, PAM4 2.34 and 0.738), plus 0.30 mW per
                          record that is placed instead of dropped, plus a fourth lane
                          select at 600 of 7,800 cells of the word-rate part (0.16 to
                          0.18 mW), because it sees the sample window in every word
top level, stream, fit    linear in the records, from ``jde``'s full and quarter load,
                          plus 0.05 mW in the top level for the wiring to a fourth TIE
                          unit
timing unit, registers,   unchanged, since they follow the word rate and are shared
ring
idle                      ``jde``'s idle plus 0.112 mW: the stopped lane 3 with its gate
                          (0.038 mW), leakage of the other new cells (0.007 mW), and 8.6%
                          of the idle power other than about 0.2 mW of leakage
                          (0.067 mW), which is the control branch and the root
========================= ================================================================

4. Results
==========

The following table gives the change from ``jde``'s phase to ``jde4``'s by
group, in mW.

==================== ======== ======= ======== ======== ======= ======= ======= ========
Phase                jde base Lanes   Lane     Detector Top     Stream, Clock   jde4
                     (mW)             branches          level   fit     trunk   (mW)
==================== ======== ======= ======== ======== ======= ======= ======= ========
pattern full         29.069   +5.328  +1.100   +1.094   +0.568  +0.037  +0.110  37.306
pattern quarter      12.074   +1.552  +0.207   +0.402   +0.179  +0.009  +0.110  14.534
NRZ full             26.488   +1.367  +0.485   +0.235   +0.181  +0.017  +0.110  28.882
NRZ quarter          11.730   +0.036  +0.002   +0.160   +0.050  +0.000  +0.110  12.088
PAM4 full, 3.0       28.332   +0.036  +0.002   +0.180   +0.050  +0.000  +0.110  28.709
PAM4 quarter, 0.75   12.096   +0.037  +0.002   +0.180   +0.050  +0.000  +0.110  12.474
PAM4 full, 4.0       28.332   +5.269  +1.100   +0.918   +0.495  +0.052  +0.110  36.277
PAM4 quarter, 1.0    12.096   +1.566  +0.212   +0.365   +0.164  +0.013  +0.110  14.527
NRZ quarter, 1.0     11.730   +1.535  +0.206   +0.310   +0.181  +0.017  +0.110  14.087
==================== ======== ======= ======== ======== ======= ======= ======= ========

The following table gives the estimate of each workload and phase against
``jde``'s measured figures (run F). The PAM4 walk at 4.0 crossings a word has
no ``jde`` phase, and its estimate starts from ``jde``'s PAM4 phases.

================== ======== ========= ========= ======== ======== ======
Workload           Phase    jde (mW)  jde4      jde      jde4     Limit
                            measured  estimate  / full   / full
================== ======== ========= ========= ======== ======== ======
pattern            full     29.069    37.306    \-       \-       \-
                   quarter  12.074    14.534    41.5%    39.0%    45%
                   idle     0.975     1.087     3.4%     2.9%     15%
NRZ                full     26.488    28.882    \-       \-       \-
                   quarter  11.730    12.088    44.3%    41.9%    45%
                   idle     0.985     1.097     3.7%     3.8%     15%
PAM4, 3.0 a word   full     28.332    28.709    \-       \-       \-
                   quarter  12.096    12.474    42.7%    43.5%    45%
                   idle     0.985     1.097     3.5%     3.8%     15%
PAM4, 4.0 a word   full     \-        36.277    \-       \-       \-
                   quarter  \-        14.527    \-       40.0%    45%
                   idle     \-        1.097     \-       3.0%     15%
================== ======== ========= ========= ======== ======== ======

Every estimate is within its limit. The pattern ratio falls to 14.534 /
37.306 = 39.0%, because full load gains a whole lane (5.3 mW, 1.1 mW in its
clock branch and 1.1 mW in the detector) while quarter load gains only lane
0's fourth record in four cycles. NRZ falls to 12.088 / 28.882 = 41.9%,
because full load takes the crossings that three lanes drop and lane 3 (+2.4 mW), while
quarter load has the same lane records as on ``jde`` and adds only the
fourth lane's standing costs (0.36 mW). The PAM4 walk gives 14.527 / 36.277
= 40.0%. Idle stays between 2.9% and 3.8%.

PAM4 at 3.0 crossings a word is the only ratio that rises, from 42.7% to
12.474 / 28.709 = 43.5%. Its full load never reaches lane 3, so it gains
only the standing costs (0.38 mW) that quarter load pays as well. That
leaves about 0.45 mW of quarter-load power to the limit, and the estimate
is over the design aim of 43%. With every standing cost of the fourth lane doubled
it reaches 44.2% (NRZ 42.6%). What does not shrink with the edge rate there
is the front end: the detector (3.07 mW), the shared clock tree (1.36 mW),
the top level (1.25 mW, 0.92 mW of it word rate) and the timing unit
(0.70 mW), 51% of quarter-load power. Should the measured ratio come out
over 45%, the cut lies in the detector's registers that load in every valid
word (the port register, the compares and the level codes, which drew 512,
134 and about 240 uW at random quarter load in run A) and in the front
branch of the tree. Running the PAM4 full-load phase as the walk at 4
samples per UI gives 40.0% without a design change.

Quarter load must stay at a quarter of the full phase's rate. With NRZ
quarter load at a quarter of four lanes' rate (1.0 crossings a word, PRBS23
at 8 samples per UI) against full load at 3.0, the same model gives 14.087 /
28.882 = 48.8%, over the limit, because lane 1 then takes 0.25 records a
cycle.

5. Typical-Only Bank Views
==========================

Every figure of ``jde`` here is at the typical corner, and the bank macros
have a typical view only. The pattern and histogram bank units (about 1.6 of
the 5.3 mW of a lane at full load) draw power that depends on the macro's
pin loads and read data, and the lane branches drive the bank clock pins. The
Lanes and Lane branches columns therefore rest on the typical-only bank
view, and so does every ratio above. The macros' own power is outside the
standard-cell power that the limits judge.

6. Not Checked
==============

No layout of ``jde4`` exists, and its clock tree (planned at 310 ps), outline
and placement can split the power differently. The power run on the first
routed ``jde4`` replaces this estimate.

The pattern units of run F are derived from run A, and the unit split of
idle was not kept, so the idle change rests on the total of 0.975 and
0.985 mW. No breakdown of the release 1.3 layout was run for this record.

The lane records come from a copy of the release 1.4 bench set to four lanes
in the build folder, and not from the project's bench for ``jde4``, whose
phases (the PAM4 reading and the pattern's edge positions) are still to be
set. The record energies at 4 samples per UI (pattern and PAM4 walk) are
taken from ``jde``'s phases at 16/3, and lane 3 at NRZ full load uses the
full-load energy of lanes 0 to 2. Lane 0 at pattern quarter load uses the
quarter-load record energy. With the full-load energy it would draw 0.7 mW
less, giving 37.1%. The detector's cost per placed record, the share of a
lane select, the top-level wiring and the growth with the die width are
judgements and not measured.
