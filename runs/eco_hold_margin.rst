.. ===========================================================================
.. eco_hold_margin.rst : run record, hold margin ECO on the routed layout
.. ===========================================================================

=================
Hold Margin ECO
=================

1. Run
======

The signed-off layout of the three-lane design met setup by +28.7 ps and
hold by only +4.0 ps at FF, against the hold margin of 10 ps that the
specification (section 13.6 "Hold margin") asks at SS, TT and FF in both
modes. An ECO stage now runs between detailed routing and the final report.
It was tried at commit 973cd72 on a copy of the signed-off routed database
(``5_route.odb``, the same file byte for byte as in ``build/flow``), in a
build folder of its own, with the router and timer at 4 threads. Each
result was then judged by the sign-off command's slack check alone
(``--only slack``, at the command's default core count) on the final DEF.

2. Stage
========

``make finish`` runs the stage after the flow's detailed route and fill
cells. The flow's density fill step only copies ``5_route.odb`` to
``6_1_fill.odb`` while metal fill is off, so the stage writes that file in
its place, and the final report, DEF, netlist and GDS are made from it as
before. Its stamp covers ``flow/eco.tcl`` and the extraction script, so the
stage runs again after either changes or after a new route.

The stage times the layout at SS, TT and FF with the functional constraints
(``scan_en`` free, as in the flow), and takes every end under the hold
target or under zero setup slack. Hold repair aims 1 ps past the target and
pads only the ends under it. An end that repair leaves gets a ``BUFx2``
before its pin where its setup slack is at least 50 ps and its net is not
``dont_touch``. Unchanged cells are locked while the new ones are legalized,
and the wires of every net whose pins changed or moved are removed before
an incremental global route and a detailed route. Routing that stops with
DRT-1231 has the named nets removed as well and runs again. Each round is
timed again on its extracted wires, and up to three rounds run while an end
stays under a target and the last round changed something. Fill cells and
the supply connections then go back in. The stage fails when the router
leaves a violation or an antenna, or when any corner ends under a target,
unless ``ECO_ALLOW_MISS=1`` is given. Its summary is
``reports/.../5_4_eco.rpt`` and its log ``logs/.../5_4_eco.log``. When
nothing is under a target, ``6_1_fill.odb`` is ``5_route.odb`` unchanged.

The following table gives the settings in ``flow/config.mk``.

===================== ======================= =====================================
Variable              Value                   Use
===================== ======================= =====================================
``ECO_HOLD_MARGIN``   10 ps                   the specification's hold margin
``ECO_HOLD_GUARD``    2 ps                    allowance for the difference
                                              between the stage's timer and
                                              sign-off's, for a target of 12 ps
``ECO_CORNERS``       slow, typical, fast     corners timed and repaired
``ECO_DELAY_CELL``    ``BUFx2_ASAP7_75t_L``   cell before the pins that repair
                                              leaves
``ECO_ALLOW_MISS``    0                       1 writes the layout despite a miss
===================== ======================= =====================================

3. Timing against sign-off
==========================

The first version of the stage timed the router's own extraction. On the
ECO'd layout it read +12.80 ps at FF where sign-off read +10.12 ps, and on
the worst end, a bank address input, 6.2 ps better than sign-off.

.. code-block:: text

   sign-off  g_lane[0].u_pattern_bank.u_ram.u_macro/raddr_in[0]   0.0101   slack (MET)
   stage                                                           16.3743   slack (MET)

Both extractions use the kit's rules, but the router's gave 9% more net
capacitance than OpenROAD's on the same layout, with half as much again to
ground and a third less as coupling, so its data paths were slower. The
stage now writes a DEF and extracts it with OpenROAD, by the hand-off views'
extraction script, which gave each of the 60,911 nets of the ECO'd layout
the same capacitance as sign-off's extraction. The following table compares
the stage's own figures (after the ECO, except the first row) with sign-off's
on the same layouts, each cell as stage / sign-off in ps.

============================ =============== =============== =============== ===============
Layout                       Hold FF         Hold TT         Hold SS         Setup SS
============================ =============== =============== =============== ===============
Signed-off, before the ECO   4.15 / 4.02     10.33 / 10.32   17.69 / 17.66   28.35 / 28.66
Signed-off, after the ECO    12.55 / 12.54   19.00 / 18.96   27.01 / 26.94   28.35 / 28.66
Flow margin 10 ps, after     12.83 / 12.78   18.90 / 18.87   26.32 / 26.24   21.11 / 21.15
Flow margin 13 ps, after     13.06 / 13.05   20.35 / 20.38   29.53 / 29.52   20.44 / 20.88
Changed RTL, after           13.05 / 12.45   17.23 / 17.20   23.33 / 23.37   22.48 / 22.59
============================ =============== =============== =============== ===============

The stage read hold at most 0.6 ps better than sign-off here, and 0.7 ps in
a separate session on an earlier layout, which the guard of 2 ps covers.

4. Signed-off layout
====================

On the signed-off layout the stage found 1,267 ends under 12 ps, and closed
them in one round. Nine in ten were scan inputs at FF, where sign-off
counted 1,129 scan inputs, 108 data inputs and one bank input under 12 ps.
The stage added 1,591 hold buffers and resized 37 cells, moved no cell, and
routed 3,256 nets again with no router violation and no antenna. Cell area,
as the final report gives it, rose from 10,568 to 10,685 um2 (54% to 55% of
the core). The following table gives
sign-off's slack before (the full sign-off run) and after (the slack check
on the ECO'd DEF).

====== ====== ================= ================= ================ ================
Mode   Corner Setup before (ps) Setup after (ps)  Hold before (ps) Hold after (ps)
====== ====== ================= ================= ================ ================
func   SS     +28.66            +28.66            +17.66           +26.94
func   TT     +170.48           +170.55           +10.32           +18.96
func   FF     +220.26           +219.99           +4.02            +12.54
shift  SS     +4,977.71         +4,962.77         +17.66           +26.94
shift  TT     +5,120.96         +5,112.01         +10.32           +18.96
shift  FF     +5,197.77         +5,192.48         +4.02            +12.54
====== ====== ================= ================= ================ ================

The slack check passed 36 of 36 items in 149 s. The stage took 64 s, of
which the two extractions took about 23 s each, and ``make finish`` with the
final report and the GDS merge about 80 s. The ECO'd ``6_1_fill.odb`` came
out the same byte for byte in four runs, one of them from an empty build
folder and the last with the final script.

5. Hold margin of the flow
==========================

The flow repairs hold to 5 ps. Two full runs from an empty build folder at
4 threads tried a higher margin, so that the stage would only mend the rest.
At 5 ps the flow at 4 threads gave the signed-off routed database again,
byte for byte, so the three runs differ only in the margin. The following
table gives them, each with the stage. Hold before the ECO is the stage's
reading, the figures after it are sign-off's, and the area is the final
report's.

========== ============= ============ ============= ============ ============ ==========
Flow       Hold buffers  Hold FF      ECO cells     Setup SS     Hold FF      Area
margin     (tree, global before ECO   (ends mended) after (ps)   after (ps)   (um2)
           route)        (ps)
========== ============= ============ ============= ============ ============ ==========
5 ps       3,633, 762    +4.15        1,591 (1,267) +28.66       +12.54       10,685
10 ps      4,451, 892    +7.46        835 (474)     +21.15       +12.78       10,709
13 ps      5,549, 856    +10.16       110 (26)      +20.88       +13.05       10,738
========== ============= ============ ============= ============ ============ ==========

The routed layout kept 0.9 to 2.8 ps less hold at FF than the flow's margin.
A higher margin left the stage less to do, but cost 7 to 8 ps of setup
slack at SS and more area, for about the same hold at the end, so the
flow's margin stays at 5 ps.

6. Changed RTL
==============

The stage also ran on a layout of RTL with changes to the detector, stream
and tie units that were not yet committed, built from synthesis in the same
build folder. Its first round closed 1,041 ends with 1,441 cells, and the
routed wires then took two ends to +10.78 ps at FF, under the target. A
second round added 14 cells and ended at +13.05 ps, in 81 s for the stage.
Sign-off's slack check read +12.45 ps of hold at FF and +22.59 ps of setup
at SS. Before the rounds were added, the same layout failed the stage:

.. code-block:: text

   MISSED: hold at fast is 10.78 ps, under 12 ps
   FAIL

7. Checks of the stage
======================

The stage's own verdict was seen on these inputs, the first three with the
final script:

- A copy of the signed-off layout with ``dont_touch`` on the cells and nets
  from ``ring_in_addr[15]`` to the worst end, which no edit may then mend:
  FAIL at +4.17 ps, make stopped with exit 2, and no ``6_1_fill.odb`` was
  written. The third round changed nothing and ended the rounds.
- The same with ``ECO_ALLOW_MISS=1``: the layout was written, the summary
  ends with ``MISSED, written as ECO_ALLOW_MISS asks``, and make went on.
- The ECO'd layout given to the stage again: nothing under a target, and
  ``6_1_fill.odb`` equal to its input byte for byte, in about 30 s.
- ``ECO_HOLD_MARGIN=40`` on the signed-off layout, meant as a miss, was
  met in three rounds instead: 30,150 cells, +42.46 ps of hold at FF and
  +2.00 ps of setup at SS in the stage's timer, in 225 s. Its third round
  ran setup repair on 7 ends, the only time that it ran. 3,460 cells
  changed place, and their nets were routed again.
- The delay cells alone, with hold repair taken out of a scratch copy of
  the script: 1,486 ``BUFx2`` cells took FF hold to +12.81 ps in the
  stage's timer (before the extraction moved to OpenROAD).

8. Not checked
==============

- Only sign-off's slack check was run. Its routing, antenna, electrical,
  placement, equivalence, clock, power, drop, deck and record checks were
  not run on any ECO'd layout. The router's own check, ``check_antennas``
  and ``check_placement`` passed in every round. ``runs/signoff.csv`` still
  holds the figures from before the ECO.
- The committed hand-off views come from the layout before the ECO and were
  not rebuilt.
- Setup repair ran only in the probe at a 40 ps margin, on no layout that
  missed setup, and DRT-1231 never occurred, so its handling is untried.
- The delay cells never ran in the trials; repair left no end. The scratch
  run above is their only test.
- The stage times the functional constraints with ``scan_en`` free and does
  not load the shift-mode constraints; sign-off read the same hold in both
  modes on every layout here.
