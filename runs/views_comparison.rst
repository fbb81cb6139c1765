.. ===========================================================================
.. views_comparison.rst : run record, hand-off views against flat timing
.. ===========================================================================

=========================================
Hand-off Views against Flat Timing
=========================================

1. Runs
=======

The hand-off views were built by ``make views`` from the routed layout of
the last sign-off run (``6_final.odb``, SHA-256 ``144b0c53``) at commit
``b224c6f``, and compared by ``make views-compare``, both at three threads.
The following table gives the runs and their wall times.

=================================================== ===========
Run                                                 Wall time
=================================================== ===========
``make views``, empty ``build/views``               60 s
``make views``, again from an empty folder          60 s
``make views``, nothing changed                     0.2 s
``make views-compare``                              11 s
``make views-compare COMPARE_CLOCKS=ideal``         13 s
``signoff run ... --only rebuilt``                  1.5 s
=================================================== ===========

The following table lists the views in ``build/views``. The LEF and the
two models are also kept in ``views/``.

============ ================================ ==================================================
View         Files                            Written from
============ ================================ ==================================================
GDS          ``jde.gds``                      the flow's merged GDS, copied
LEF          ``jde.lef``                      the routed database, every layer in use blocked
Liberty      ``jde_SS.lib``, ``jde_FF.lib``   functional mode without port drivers, one corner
                                              to a session
Netlist      ``jde.v``, ``jde_supply.v``      without supply pins and without taps, fill and
                                              decap cells; with supply pins and every cell
SPEF         ``jde_SS.spef`` and so on        OpenROAD's extraction, one file for each corner
SDC          ``jde_func.sdc``, ``jde_shift``  each mode's constraints as resolved on the
             ``.sdc``                         routed layout at all three corners
============ ================================ ==================================================

The timing models are written one corner to a session from the functional
constraints without their ``set_driving_cell`` lines. The test top
(``tests/views/jde_top.v``) places one ``DFFHQNx1`` on every data pin of the
macro, clocked through a ``BUFx12`` for each clock, and drives the clock
ports with the chip's ``BUFx8``. It is read once with the LEF and model of a
corner, and once with the routed netlist and the corner's SPEF, at SS and at
FF.

2. Parasitics
=============

The SPEF of each corner is OpenROAD's extraction of the routed layout with
the kit's rules and the flow's layer values, which give the cut layers the
resistance that the technology LEF leaves at zero. The kit's rules hold one
model, so the three corners get the same parasitics, as in sign-off. All
three files equal sign-off's ``parasitics/SS.spef``, ``TT.spef`` and
``FF.spef`` byte for byte, apart from the ``*DATE`` line.

The router's own extraction of the same layout (the flow's
``6_final.spef``), read in a trial session with the functional constraints,
gave 21.3 ps of setup slack at SS, where sign-off's parasitics gave 28.4 ps
in a session of the same kind. The views therefore take OpenROAD's extraction.

The SDC of each mode is written in a session with all three corners and the
views' SPEF loaded. The following table sets the worst slack of that session
beside the figures of sign-off's report, in ps.

====== ====== =============== =============== =============== ===============
Mode   Corner Setup, views    Setup, sign-off Hold, views     Hold, sign-off
====== ====== =============== =============== =============== ===============
func   SS     28.4            28.7            17.7            17.7
func   TT     171.6           170.5           10.3            10.3
func   FF     220.4           220.3           4.2             4.0
shift  SS     4969.9          4977.7          17.7            17.7
shift  TT     5115.2          5121.0          10.3            10.3
shift  FF     5193.4          5197.8          4.2             4.0
====== ====== =============== =============== =============== ===============

The worst shift path (``ring_in_addr[10]`` to
``u_ring.ring_out_data[15]``) starts within 1.5 ps of sign-off's, from a
reference register of the same latency, but two ``AO33x2`` stages on it take
39.6 and 38.1 ps in the session against 35.9 and 34.3 ps in sign-off's
report. The cause was not traced. Each written SDC, read alone in a session
of one corner, gave the figures of the table at SS, TT and FF in both modes.

3. Timing models against flat timing
====================================

The comparison was repeated by ``make views-compare`` on the refitted,
ECO'd layout of the power change (layout inputs of commit b519a5d), which
the tables of this section give; sections 1 and 2 are from the first
build. The following table gives the worst slack of each interface, and the
model's difference from flat timing over every port of it. A positive
difference is optimism of the model. The 18 stream bits of the fourth slot
are constant and have no path in either view.

====== ========== ===== ======== ======= ======= ========== ==============
Corner Interface  Check Ports    Model   Flat    Difference Range
====== ========== ===== ======== ======= ======= ========== ==============
SS     sample     setup 161/161  558.1   558.7   -0.5       -0.9 to -0.3
SS     sample     hold  161/161  -13.1   -12.6   -0.5       -0.6 to -0.2
SS     stream_in  setup 1/1      560.9   561.2   -0.3       -0.3 to -0.3
SS     stream_in  hold  1/1      -14.7   -14.2   -0.6       -0.6 to -0.6
SS     stream_out setup 73/91    553.9   554.9   -0.9       -1.0 to -0.9
SS     stream_out hold  73/91    158.6   158.9   -0.2       -0.3 to -0.2
SS     ring_in    setup 55/55    9390.6  9390.7  -0.1       -0.1 to 0.0
SS     ring_in    hold  55/55    62.5    62.5    0.0        -0.1 to 0.0
SS     ring_out   setup 51/51    9789.6  9790.0  -0.4       -0.4 to -0.4
SS     ring_out   hold  51/51    71.2    71.2    0.0        0.0 to 0.1
FF     sample     setup 161/161  710.3   712.2   -1.9       -2.2 to -1.7
FF     sample     hold  161/161  -41.4   -42.4   1.0        1.0 to 1.6
FF     stream_in  setup 1/1      717.6   719.3   -1.7       -1.7 to -1.7
FF     stream_in  hold  1/1      -31.6   -32.6   1.0        1.0 to 1.0
FF     stream_out setup 73/91    679.9   679.1   0.8        0.8 to 0.8
FF     stream_out hold  73/91    100.5   102.2   -1.7       -1.7 to -1.7
FF     ring_in    setup 55/55    9676.0  9676.1  -0.1       -0.2 to -0.1
FF     ring_in    hold  55/55    21.6    21.6    0.0        0.0 to 0.1
FF     ring_out   setup 51/51    9875.5  9875.6  -0.2       -0.2 to -0.1
FF     ring_out   hold  51/51    40.5    40.6    -0.1       -0.1 to 0.0
====== ========== ===== ======== ======= ======= ========== ==============

The following table gives the clock latency from the clock port without
derate: the earliest and latest arrival at the macro's sinks in flat timing
(registers and bank clock pins), and the pin arrival plus the model's
``min_clock_tree_path`` and ``max_clock_tree_path`` at the pin's slew.

====== ======== ===== ======== ========= ========== ======== ========= ==========
Corner Clock    Sinks Flat     Model min Difference Flat     Model max Difference
                      earliest                      latest
====== ======== ===== ======== ========= ========== ======== ========= ==========
SS     clk_smp  7865  205.2    209.5     4.3        262.4    266.6     4.3
SS     clk_ring 135   78.2     78.6      0.4        86.9     87.3      0.4
FF     clk_smp  7865  128.2    130.7     2.5        167.3    169.9     2.5
FF     clk_ring 135   48.1     48.4      0.2        54.2     54.4      0.2
====== ======== ===== ======== ========= ========== ======== ========= ==========

The negative hold slack of the sample and stream inputs belongs to the test
top, whose flops are clocked about 100 ps after the port, well before the
macro's registers. A chip clocks its flops near the macro's insertion delay,
which the clock tree arcs give.

4. Differences
==============

With the clock ports driven ideally (``COMPARE_CLOCKS=ideal``), every port
lies within 0.9 ps of flat timing and the latencies agree to 0.1 ps, at
both corners. The rest of the difference above comes from the ``BUFx8``
driver. To the driver, the model's ``clk_smp`` pin is 17.0 fF at one node,
where flat timing has the port wire's resistance between the driver and most of
that capacitance. The driver's delay is 4.3 ps longer at SS (2.6 ps at FF)
in the model, for the macro and for the top's flops on the same net, so the
port slacks move by 2.4 ps at most. The ``clk_ring`` pin is 4.1 fF, and
its difference is 0.3 ps.

The model carries its clock-to-output and clock tree delays without derate,
and its setup and hold checks with the constraints' derates inside. The top
therefore derates the model as it derates a cell. In a trial with the
model's derate set to 1.0, the stream outputs read 20.7 ps more setup slack
and 12.9 ps more hold slack than flat timing.

Flat timing needs the macro's parasitics joined to the top's nets. With the
macro's SPEF read under its instance name, the nets through the macro's
ports were annotated in part, and the wire between each port and the
macro's first cell was lost. In a trial with an earlier test top,
``clk_smp`` then reached the root buffer at 0 ps instead of 12.1 ps, and the
two views disagreed by up to 34 ps. ``scripts/views/stitch_spef.py`` now
writes one SPEF for the top, in which each port node is taken by the top's
pin on that net. Its first version dropped the first net of the file, which
is ``clk_ring``. The following table gives the ring figures of the driven
run before and after that fix.

======================================== ============ ============
Figure (ps)                              Before       After
======================================== ============ ============
Ring input hold difference, SS           -1.3         0.0
Ring output setup difference, SS         -1.7         -0.4
Ring input setup difference, FF          0.8          -0.1
Ring output hold difference, FF          0.8          -0.1
``clk_ring`` latency difference, ideal   1.1 to 1.3   0.0
======================================== ============ ============

The stitch now fails when it writes fewer nets than it reads, and the
comparison fails when a net that reaches a pin of the macro has no
parasitics. Run on the stitched SPEF without ``clk_ring``, it stopped with
``nets into the macro lack parasitics: clk_ring``.

The model writer warns that it leaves out exceptions given with ``-to``.
Those are the bounds between the two clocks, and the model has no arc
between a pin of one clock and a register of the other, so no port arc is
affected.

5. Repeatability
================

Two builds from empty folders gave byte-identical LEF, Liberty, SDC and
netlists, and a model written at one thread equals the one written at three.
Each committed view carries a first line that names ``make views`` in place
of the writer's stamp. Sign-off's ``rebuilt`` check compared the committed
views with the built ones:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
           pass views/jde.lef: equals build/views/jde.lef
           pass views/jde_SS.lib: 0 entries differ from build/views/jde_SS.lib
           pass views/jde_FF.lib: 0 entries differ from build/views/jde_FF.lib

A new layout changes the built views, and ``make views-update`` then copies
them to ``views/`` for the commit.

6. Release 1.1 layout
=====================

The comparison was run again with ``make views-compare`` and
``make views-compare-faults`` on the layout at the frozen outline, in an
earlier build of that layout. Its routed DEF, LEF, timing models, netlists
and SDC files are byte-identical to those of the sign-off run of commit
4508505, its SPEF files differ only in the ``*DATE`` line, and its GDS only
in time stamps, so the figures hold for the layout of commit 4508505. Every
port slack and clock latency was within its bound (1,372 figures). The
following table gives the largest difference from flat timing at each
corner, with the sign of section 3.

====== ==================== ============ ============ ============
Corner Largest at a port    Port (ps)    ``clk_smp``  ``clk_ring``
                                         latency (ps) latency (ps)
====== ==================== ============ ============ ============
SS     stream_out setup     -1.1         4.6          0.4
FF     sample setup         -2.3         2.7          0.2
====== ==================== ============ ============ ============

On the layout of section 3 the same figures were -1.0 and -2.2 ps at the
ports and 4.3 and 2.5 ps on the ``clk_smp`` latency. Each of the four
spoiled comparisons failed on its own figure:

.. code-block:: text

   compare_timing: FAIL SS stream_out setup m_axis_tdata[0]: model 521.88, flat 543.83, differs by -21.95 ps, 18.95 ps over the 3.0 ps bound
   compare_timing: FAIL SS latest latency clk_smp: model 298.36, flat 273.79, differs by +24.58 ps, 19.58 ps over the 5.0 ps bound
   compare_timing: .../faults/missing/flat_SS.tsv lacks the arrival_max_rise figure of clk_ring
   compare_timing: .../faults/unparsed/model_SS.tsv:160: unparsed figure 'n/a'

7. Release 2.0 layouts
======================

The views of both levels were built by ``make views`` from the routed
layouts of ``make signoff`` of commit 3a1650c, with the view scripts of
commit 690d00f and ``VIEWS_RESULTS`` set to that build's results, and
compared by ``make views-compare`` at two threads. The models equal the
committed ones byte for byte. The comparison failed at both levels:

.. code-block:: text

   jde   compare_timing: FAIL SS earliest latency clk_smp: model 237.01, flat 231.84, differs by +5.17 ps, 0.17 ps over the 5.0 ps bound
   jde   compare_timing: FAIL SS latest latency clk_smp: model 301.58, flat 296.43, differs by +5.14 ps, 0.14 ps over the 5.0 ps bound
   jde   compare_timing: FAIL FF sample setup smp_data[6]: model 829.54, flat 833.21, differs by -3.67 ps, 0.67 ps over the 3.0 ps bound
   jde   compare_timing: FAIL FF sample hold smp_data[6]: model -36.56, flat -39.57, differs by +3.01 ps, 0.01 ps over the 3.0 ps bound
   jde4  compare_timing: FAIL SS earliest latency clk_smp: model 247.26, flat 242.03, differs by +5.23 ps, 0.23 ps over the 5.0 ps bound
   jde4  compare_timing: FAIL SS latest latency clk_smp: model 314.96, flat 309.76, differs by +5.20 ps, 0.20 ps over the 5.0 ps bound

At ``jde4`` every port stayed within its bound, the nearest being the FF
setup of ``smp_data[11]`` at -2.94 ps. Every ``clk_ring`` figure was within
0.4 ps at both levels.

The view scripts changed since release 1.4 only in taking the level's name,
and neither known hazard of the model writer applies. Each model is written
in a session with its own corner alone, and from the functional constraints
without their ``set_driving_cell`` lines. With the clock ports driven ideally
(``COMPARE_CLOCKS=ideal``) both levels passed, every clock latency within
0.05 ps and every port within 1.7 ps (``jde``) and 1.0 ps (``jde4``), at
both corners. The models therefore hold the macro's own timing, and the
whole latency difference comes from the test top's ``BUFx8`` at the clock
port, as in section 4.

The ``clk_smp`` pin of each macro feeds an unbuffered trunk that runs from
the southwest corner to the root buffer at the hub. A Liberty pin holds that
trunk as one capacitance, so a timer reading the model has the driver charge
the whole trunk before the pin switches, and then adds the trunk's wire delay
inside the clock tree arcs. Flat timing sees the trunk's resistance shield
most of it from the driver. The trunks of release 2.0 are longer and heavier
than that of release 1.4, and the driver's error grew by about 1 ps at SS.
The following table gives the trunk and the arrival at the driver's output
(the clock port) in each view at SS, in sessions of the same test top
without derates.

============ ================ ================ ============ ============ ==========
Layout       Pin capacitance  Trunk            Port, model  Port, flat   Latency
             of the SS model  resistance       (ps)         (ps)         difference
                                                                         (ps)
============ ================ ================ ============ ============ ==========
1.4 rebuild  17.30 fF         1,871 ohm        14.4         8.9          +4.7
2.0 ``jde``  18.16 fF         2,119 ohm        15.1         8.5          +5.2
2.0 ``jde4`` 19.48 fF         2,034 ohm        16.0         9.2          +5.2
============ ================ ================ ============ ============ ==========

The 1.4 row is the rebuild of release 1.4 at commit 2f16515 (run record
"Rebuild of Release 1.4"), whose comparison gave 2.5 ps at the ports and
4.7 ps on the latency. At the ports the test top's flops hang on the same
port net through their ``BUFx12``, so in the model they are clocked later
than flat timing by the driver's error, 4.9 ps at FF, while the macro's
capture moves by only 3.1 ps. ``smp_data[6]`` of ``jde`` adds 1.4 ps of its
own, which the ideal run also shows. Its pin reaches its input buffer over
7.3 fF of wire, which the model lumps in the same way.

No change to the views, or to how they are written, removes this. A Liberty
pin cannot hold the trunk's resistance. A pin capacitance or arcs fitted to
one driver would be wrong for every other driver, and would understate the
load that the chip's clock driver must carry. The models stay as they are,
and the bounds too.

The error goes with the trunk, which two trials on copies of the routed
layouts, outside the flow, showed. The first placed a ``BUFx12`` at the
``clk_smp`` pin of ``jde`` to drive the trunk. The second moved the root
buffer itself (``clkbuf_0_clk_smp``, a ``BUFx12``) from the hub to the pin at
both levels, so that it drives the trunk and the first-level gates. Each copy
was routed incrementally with no violation, and its views passed
``make views-compare``. On the first copy ``make views-compare-faults`` also
caught all four spoiled cases. The following table gives the largest
differences and the flat ``clk_smp`` arrivals at SS without derate.

===================== ========== ============ ============== ==============
Layout                Port (ps)  ``clk_smp``  Flat earliest  Flat latest
                                 latency (ps) (ps)           (ps)
===================== ========== ============ ============== ==============
``jde``, 3a1650c      3.7        5.2          231.8          296.4
``jde``, added buffer 1.6        0.1          243.6          308.4
``jde``, root moved   1.6        0.1          227.1          296.9
``jde4``, 3a1650c     2.9        5.2          242.0          309.8
``jde4``, root moved  1.0        0.1          238.9          307.2
===================== ========== ============ ============== ==============

The added buffer is one more stage and delays every sink by 12 ps. Moving
the root buffer keeps the latest arrival within 0.5 ps at ``jde`` and takes
2.6 ps off it at ``jde4``, but the earliest ``jde`` sink comes 4.7 ps sooner,
so the spread without derate widens from 64.6 to 69.8 ps. Either is a change
of the clock tree of both layouts, which was not made here.

``make signoff`` now runs ``make views-compare`` and
``make views-compare-faults`` at each level and fails when they fail, so it
fails at both levels until the trunk is driven from inside the macro.

8. Root buffer at the clock pin
===============================

The flow now builds the tree as before and then moves its root buffer. The
post-clock-tree step (``flow/cts_post.tcl``) takes the one cell on the
``clk_smp`` port net, which must be a buffer, sets it into the row nearest
the pin at the west edge of the core, legalises it and fixes it there. This
happens after the bank clock pins are hung on the register tree and before
the constraints are read again for the timing repair, so the repair, global
and detailed routing, the ECO stage and the views all see the buffer at the
pin. The buffer then drives the trunk to the hub, which keeps the tree's
non-default rule, and the pin itself carries only a short stub. The step
prints where the buffer went:

.. code-block:: text

   jde   cts_post: clkbuf_0_clk_smp moved from (85.860, 56.700) to (1.404, 2.160), 1.5 um from the clk_smp pin
   jde4  cts_post: clkbuf_0_clk_smp moved from (92.070, 61.290) to (1.404, 2.160), 1.5 um from the clk_smp pin

The step stops the flow when the port net holds anything but one buffer.
Run on the placed database of ``jde``, before the tree, it stopped with
``cts_post: clk_smp drives 11 pins, not the tree's root buffer alone``.

``clk_ring`` keeps its root buffer, since its comparison stayed within
0.4 ps. The input buffers of the sample pins are not moved either. With the
trunk driven from inside, ``smp_data[6]`` of ``jde`` differs from flat timing
by -0.4 ps (setup) and +0.5 ps (hold) at FF, so the 7.3 fF of its own input
wire is no longer near the bound.

Both levels were laid out from synthesis with ``make gds LEVEL=... THREADS=4``
at commit 17b4407, whose RTL, constraints and other flow scripts are those of
3a1650c. The synthesized netlists equal those of the 3a1650c build byte for
byte. ``make views``, ``make views-compare`` and ``make views-compare-faults``
then ran at four threads, and each passed at both levels, with every spoiled
case failing on its own figure. The following table gives the largest
differences from flat timing and the flat ``clk_smp`` arrivals of the
comparison at SS without derate.

================== ============ ============== ============== ============== ==============
Layout             Port (ps)    ``clk_smp``    ``clk_ring``   Flat earliest  Flat latest
                                latency (ps)   latency (ps)   (ps)           (ps)
================== ============ ============== ============== ============== ==============
``jde``, 3a1650c   3.7          5.2            0.4            231.8          296.4
``jde``, 17b4407   0.9          0.1            0.4            226.5          297.8
``jde4``, 3a1650c  2.9          5.2            0.4            242.0          309.8
``jde4``, 17b4407  1.1          0.1            0.3            238.1          307.9
================== ============ ============== ============== ============== ==============

.. code-block:: text

   jde   Bounds: 3.0 ps on every port slack, largest difference 0.9 ps; 5.0 ps on every clock latency, largest difference 0.4 ps.
   jde   compare_timing: PASS 1372 figures within their bounds
   jde4  Bounds: 3.0 ps on every port slack, largest difference 1.1 ps; 5.0 ps on every clock latency, largest difference 0.3 ps.
   jde4  compare_timing: PASS 1444 figures within their bounds

The clock and timing figures of the new layouts come from
``signoff run -j 4 signoff/LEVEL.toml --only timing --out build/LEVEL/so-timing``,
which passed all eight timing checks at both levels, from ``--only
placement`` for the area, and from the project's clock check
(``make clock-check CLOCK_STAGE=6_final``). The following table sets them
beside the ``make signoff`` run of 3a1650c, with the release margins.

================================== ============== ========== ========== ========== ==========
Figure                             Margin         ``jde``    ``jde``    ``jde4``   ``jde4``
                                                  3a1650c    17b4407    3a1650c    17b4407
================================== ============== ========== ========== ========== ==========
Setup, SS (sign-off)               at least +15   +28.8 ps   +20.9 ps   +24.5 ps   +31.9 ps
Hold, FF (sign-off)                at least +10   +13.0 ps   +12.9 ps   +13.1 ps   +13.0 ps
Insertion, SS (own)                at most 330    310.0 ps   311.3 ps   324.8 ps   324.3 ps
Skew, late spread, SS (own)        at most 65     56.1 ps    60.1 ps    57.7 ps    58.6 ps
Earliest sink, SS, early (own)     \-             219.5 ps   215.0 ps   229.8 ps   227.2 ps
Mean arrival, SS (sign-off)        \-             244.7 ps   244.5 ps   259.3 ps   256.3 ps
``clock_skew_ns`` (sign-off)       \-             29.3 ps    34.4 ps    29.9 ps    29.3 ps
Port registers to mean (sign-off)  44 ps          6.9 ps     10.1 ps    8.3 ps     8.8 ps
Cell area (sign-off)               \-             8,111 um2  8,110 um2  9,916 um2  9,931 um2
Utilization (sign-off)             at most 54.5%  50.6%      50.6%      54.1%      54.1%
================================== ============== ========== ========== ========== ==========

Every margin holds at both levels. The latest sink of each level stays
within 1.3 ps of the 3a1650c build. The earliest ``jde`` sink comes 4.5 ps
sooner, as in the trial of section 7, and the late spread grows by 4.0 ps to
60.1 ps, 4.9 ps inside its margin. At ``jde4`` the spread grows by 0.9 ps.

Setup at ``jde`` fell by 7.9 ps. Its worst path now runs from the detector's
lane select to the lane 0 interpolator
(``u_detect.lane_samples[5]`` to ``g_lane[0].u_interp.filter_phase_2[13]``),
whose capture clock arrives 37 ps before its launch clock, through the lane
gate on one side and the front-end gate on the other. The repair after the
tree took another course than in 3a1650c: it inserted no setup buffers and
1,462 hold buffers, against 203 and 1,038 there, and ended at 11.9 ps of
estimated setup slack, against 24.4 ps. Setup at ``jde4`` rose by 7.4 ps. Which part
of either change is the root buffer's and which the repair's is not known.

9. Not done
===========

The models cover the functional mode at SS and FF only. Scan shift and the
typical corner have no model. The comparison fails when a port slack differs
from flat timing by more than 3 ps or a clock latency by more than 5 ps
(``scripts/views/compare_timing.py``), and ``make views-compare-faults``
shows it failing on spoiled models. The largest differences lie 0.7 ps and
0.4 ps under their bounds, so a later layout may break them without a fault
in the models. Those bounds came after the runs of
sections 1 to 4, which passed whenever both views gave figures for the same
ports, and section 6 gives the first run held to them. The ideal-clock run
of section 4 and the repeatability builds of section 5 were not repeated on
the layout of release 1.1. The written SDC keeps no comments, so the reasons
for its exceptions stand in the source constraints only. The cause of the
7.8 ps shift-mode difference from sign-off was not found. The GDS is the
flow's merged GDS, copied, and the LEF abstract was checked only against the
Liberty pin list and by the ``rebuilt`` check.

With the root buffer at the pin (section 8), the comparison passes at both
levels, 2.1 ps and 1.9 ps inside the port bound and at least 4.6 ps inside
the latency bound. That layout was timed with ``--only timing`` and
``--only placement``, the project's clock check and its spoiled cases
(``make clock-check-faults``, which passed at both levels) alone. Its DRC, LVS,
routing, antenna, power and drop checks, the other own checks and a whole
sign-off run were not made, and its grid is that of 3a1650c. The committed
LEF and models in ``views/`` are still those of 3a1650c, so they must be
written again from the release build, as must the clock figures of the
integration notes. The trial copies of section 7 were checked by the router
alone, with the fill cells near the pin taken out and not put back, and
neither sign-off nor the project's clock check was run on them. The
repeatability builds of section 5 were not repeated.
