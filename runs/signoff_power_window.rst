.. ===========================================================================
.. signoff_power_window.rst : run record, sign-off power window and drop
.. ===========================================================================

==========================================
Sign-Off Power Window and Static Drop
==========================================

1. Runs
=======

Sign-off gave 72.4 mW for ``jde`` at release 1.4 and 45.4 mW on the
release build of commit 3a1650c, and the static drop followed it from 2.36%
to 1.58% on ``VDD``. Every run below is ``signoff run signoff/LEVEL.toml
--only power`` (or ``power,ir``) at one thread, with its own output folder,
on the netlist, DEF and GDS of that release build, unless it names the
layout with the grid of section 4. Each window is given by ``from_ns`` and
``to_ns`` of the ``[power]`` table. The reports of 1.4 and of the whole 2.0
runs are those of the release records of both builds. Unit sums come from
``power/instances.tsv`` with ``scripts/power_by_unit.py``. Bank figures there
are the Liberty power alone, and ``macro_power_mw`` adds the 3 mW a bank
that the locked limits set.

2. Cause of the fall
====================

The workload run of 1.4 is one acquisition run of 11,000 slots, and its
steady interval (1,129.3 to 10,539.9 ns) takes 83% of its 11,301.67 ns.
The bench of 2.0 keeps that run unchanged and then runs the carry series
and the two advance runs. Each of them is set up, started, stopped and
checked over the register ring, and the carry series also reads its banks
back over the ring (233 ring accesses in the run log, against 31 at 1.4). With acquisition stopped, the lane and bank clocks stand
at their gates. The run grows to 35,931.67 ns, and its four full-load phases
take 13,674.7 ns of it. Sign-off averages the power over the whole run when
no window is set, so its figure fell although no unit draws less.

The following table gives sign-off's power groups for ``jde``. Over the
first 11,301.67 ns, the span of the 1.4 run, release 2.0 gives 72.7 mW
against 72.4 mW, and every group agrees within 3.4%.

=========================== =========== =========== =========== =========== ===========
Figure                      1.4, whole  2.0, whole  2.0, 0 to   2.0, steady 2.0, carry
                            run         run         11,301.67   interval    series
                                                    ns
=========================== =========== =========== =========== =========== ===========
Power (mW)                  72.40       45.44       72.69       80.02       83.92
Internal (mW)               43.82       21.69       44.06       49.97       52.69
Switching (mW)              9.72        4.88        9.78        11.19       12.38
Leakage (mW)                0.86        0.86        0.86        0.86        0.86
Clock (mW)                  4.26        2.41        4.24        4.73        5.59
Sequential (mW)             8.28        4.59        8.56        9.70        12.40
Combinational (mW)          9.05        4.38        9.07        10.44       10.75
Macro (mW)                  50.83       34.06       50.83       55.14       55.19
Window (ns)                 11,301.67   35,931.67   11,301.67   9,410.6     1,952.9
Energy (nJ)                 818.3       1,632.7     821.6       753.0       163.9
=========================== =========== =========== =========== =========== ===========

The following table gives the same runs summed by unit. Every unit of the
whole 2.0 run is at about half of its 1.4 figure, and all of them come back
over the same span of the run. Only the bank logic (0.94 mW) stays near its
1.4 figure, because the banks accumulate in every slot of the carry series
and the advance runs.

=========================== =========== =========== =========== =========== ===========
Unit (mW)                   1.4, whole  2.0, whole  2.0, 0 to   2.0, steady 2.0, carry
                            run         run         11,301.67   interval    series
                                                    ns
=========================== =========== =========== =========== =========== ===========
Bank macros, Liberty        32.83       16.06       32.83       37.14       37.19
Lane interpolators          6.47        3.12        6.51        7.51        7.62
Lane TIE units              3.30        1.55        3.43        3.96        3.51
Lane bank logic             1.10        0.94        1.12        1.17        4.42
Detector                    4.31        2.19        4.41        5.05        5.20
Timing unit                 0.77        0.44        0.75        0.85        0.80
Stream                      0.20        0.11        0.22        0.25        0.23
Fit sequencer               0.19        0.08        0.20        0.23        0.11
Registers and ring node     0.02        0.02        0.02        0.01        0.01
Clock tree and gates        3.49        2.01        3.50        3.91        4.61
Repair and port buffers     1.63        0.87        1.61        1.83        2.14
Other cells                 0.09        0.05        0.09        0.10        0.09
Standard cells              21.58       11.38       21.87       24.88       28.74
=========================== =========== =========== =========== =========== ===========

The rest of the 2.0 run, 22,257 ns without a full-load phase, takes
523.0 nJ of the 1,632.7 nJ (23.5 mW), and 18 mW of that are the six banks'
fixed 3 mW, which sign-off adds whatever the activity.

Each figure is right for what it averages. 45.4 mW is the mean power of the
2.0 workload run and 72.4 mW that of the 1.4 run, and either gives the
run's energy. Neither is the power at full load, at which a grid must be
judged. The 1.4 run was mostly full load, so its figure lay only 10% under
the steady interval's 80.0 mW. The 2.0 run is mostly ring traffic with
acquisition stopped, so its figure lies 43% under it, and the drop of 1.58%
understated the load of the grid.

3. Window
=========

The workload printed the start and end of its steady interval only. The
testbench now also prints ``carry_start_ns``, ``carry_end_ns``,
``advance0_start_ns``, ``advance0_end_ns``, ``advance1_start_ns`` and
``advance1_end_ns``, from the words over which each run counts its edges.
The lines are printed only, and no stimulus, check or time of the run moved
(the steady interval and every count of the run log are those of the release
build), and sign-off's ``design`` and ``bench`` passed on ``jde`` with them.
The following table gives the power of each full-load phase.

=================== ======================= ======================= =======================
Phase               ``jde``, standard cells ``jde4``, standard      Power with banks
                    (mW)                    cells (mW)              (mW), ``jde`` /
                                                                    ``jde4``
=================== ======================= ======================= =======================
steady interval     24.88                   25.90                   80.02 / 99.42
carry series        28.74                   29.67                   83.92 / 103.22
advance of one UI   28.25                   26.93                   83.40 / 100.45
advance of one UI   28.23                   26.88                   83.39 / 100.40
and 0.2 sample
=================== ======================= ======================= =======================

The carry series draws the most at both levels, so both configurations set
``from_ns = "carry_start_ns"`` and ``to_ns = "carry_end_ns"``. Its banks
accumulate in every slot, since its window of 60,000 words outlasts the run,
and its bank logic draws 4.42 mW on ``jde`` against 1.17 mW over the steady
interval. The first window of that run ends at slot 2,047, and its banks
stand still through the fit gap of 8,192 slots, three quarters of the
interval. The advance runs accumulate too, but their edges carry no
jitter, and their TIE units and bank logic draw less at both levels (3.23
and 4.07 mW on ``jde``, against 3.51 and 4.42 mW). The bank macros draw
about the same in every phase, because their clocks run whenever a lane
takes records.

4. Drop
=======

At the carry series, ``jde`` fails on ``VDD`` on the release layout, whose
M8 and M9 straps stand on 7.2 um.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 587 s
           fail drop/VDD: 2.5793 % (at most 2.5), 18.1 mV at g_lane[0].u_hist_bank.u_ram.u_macro (27.932, 97.824)

The worst drop lies at the supply node of lane 0's histogram bank, at the
top bump row, 17 um along M8 from the nearest ``VDD`` bump (x = 10.5 um)
and 26 um from the next (53.7 um), while a ``VSS`` bump (32.1 um) stands
beside it. The standard cells see at most 1.54% on ``VDD``, at the north
edge above the banks, so the drop is the banks' current on the M8 and M9
straps, as the record "Static Drop at the Bank Row" found. ``jde4``, with
banks of the same power in the same place and the straps on 6.4 um, gave
2.29%. The M8 and M9 straps of ``jde`` therefore stand on 6.4 um too
(``flow/jde.mk``), and the feed points were written again from the new DEF
with ``scripts/bump_sources.py --columns 8 --first-column 10.5``. That gives
125 points on ``VDD`` and 130 on ``VSS``, against 120 and 60 on 7.2 um. The
bump sites did not move. ``make LEVEL=jde THREADS=3 gds`` laid out the same
netlist again in this change's build (3 min 54 s).

The following table gives sign-off's drop at the carry series on both
grids of ``jde`` and on ``jde4``, with the worst place of each rail and the
worst pin of the input registers.

========= ============= ============ ============ ======================================= ==================
Level     Grid (M8, M9) Rail         Drop         Worst place (x, y in um)                Input registers
========= ============= ============ ============ ======================================= ==================
``jde``   7.2 um        ``VDD``      2.58%        lane 0 histogram bank (27.93, 97.82)    0.42%
                                     (18.1 mV)
``jde``   7.2 um        ``VSS``      2.40%        lane 2 pattern bank (67.11, 97.44)      0.48%
                                     (16.8 mV)
``jde``   6.4 um        ``VDD``      2.45%        lane 0 histogram bank (27.93, 97.82)    0.41% at
                                     (17.2 mV)                                            (160.35, 2.70)
``jde``   6.4 um        ``VSS``      2.24%        lane 2 pattern bank (67.11, 97.44)      0.36% at
                                     (15.7 mV)                                            (132.92, 2.43)
``jde4``  6.4 um        ``VDD``      2.29%        lane 0 histogram bank (27.93, 106.46)   0.38% at
                                     (16.0 mV)                                            (100.25, 2.16)
``jde4``  6.4 um        ``VSS``      2.29%        lane 3 pattern bank (97.92, 106.08)     0.34% at
                                     (16.1 mV)                                            (101.71, 2.43)
========= ============= ============ ============ ======================================= ==================

Both levels now meet the limit of 2.5% a rail at full load. Their power
there is 83.89 mW (``jde``, new grid) and 103.22 mW (``jde4``). Away from
the banks the worst standard cell sees 1.52% on ``VDD`` and 1.64% on ``VSS``
at ``jde``, and 1.32% and 1.46% at ``jde4``, each along the north edge above
the bank row. The input registers (``u_detect.input_data``) along the south
edge of ``jde4`` see at most 0.38%, although its lowest bump row lies
about 30 um from that edge against 20 um on ``jde``, so the risk left open
by the design review does not arise. The detector draws 3.2 to 5.2 mW
spread over the whole width, against about 9 mW for each bank.

``runs/drop_jde4.png`` (``scripts/drop_map.py``) shows the drop of
``jde4`` at the carry series, ``VDD`` on the left and ``VSS`` on the right,
on a scale from dark blue at no drop through green and yellow to red at
2.5%, with the feed points in black. Each bank is a single supply node,
drawn as a square in the bank row.

.. image:: drop_jde4.png
   :width: 570
   :alt: static drop of jde4 at the carry series, VDD left, VSS right

5. Layout with the new grid
===========================

The following table gives the figures of ``jde`` on the release layout and
on the layout with the M8 and M9 straps on 6.4 um. Setup and hold come from
sign-off's ``slack`` over every mode and corner, area and routing from its
``placement`` and ``routing``. ``grid`` and ``macros`` passed too.

=============================== ==================== ====================
Figure                          Release layout       6.4 um grid
=============================== ==================== ====================
Setup slack, SS                 +28.8 ps             +20.9 ps
Hold slack, FF                  +13.0 ps             +12.9 ps
Cell area (sign-off)            8,111 um2            8,081 um2
Utilization                     50.6%                50.5%
Router violations               0                    0
Signal wire on M8, M9           0                    0
Drop, ``VDD`` / ``VSS``         2.58% / 2.40%        2.45% / 2.24%
=============================== ==================== ====================

The setup slack fell by 7.9 ps, although no signal can use M8 or M9. The
layout ran at three threads against eight for the release build, so its
placement and repair differ. The ECO stage's own timer gave +20.8 ps
against +28.0 ps on the release layout. The slack stays above the release
margin of +15 ps.

6. Not checked
==============

- The new ``jde`` layout was not run through the whole sign-off. ``drc``,
  ``lvs``, the other timing checks, ``rebuilt``, ``record`` and the own
  checks (clock, power ratios, scan) were not run on it.
- Its LEF changes with the M9 pins, so the committed ``views/jde.lef``,
  the strap positions in the integration notes (24 straps a rail on
  7.2 um) and sign-off's ``rebuilt`` need the views written again from the
  layout of the release run.
- ``runs/signoff.csv`` holds ``power_mw`` of the whole runs (45.44 and
  50.50 mW) and none of the new figures of the bench, so ``record`` fails
  on both levels until the next run with ``--record``.
- The bench of ``jde4`` ran with the new lines only as the workload of its
  power runs, which passed.
- ``VDD`` of ``jde`` leaves 0.05 points of the 2.5% to the chip grid, and
  ``jde4`` 0.21 points on each rail.
- Bank power rests on the typical-only Liberty view and the 3 mW a bank of
  the specification, so every drop here is an estimate.
