.. ===========================================================================
.. fast_grade_first_pass.rst : run record, first full pass of jde4f
.. ===========================================================================

================================
Fast Grade: First Full Pass
================================

1. Runs
=======

``jde4f`` is the four-lane engine at 800 ps. It was synthesized and laid
out four times at eight threads, each time from synthesis to GDS by the
main flow, and three of the layouts were read by sign-off's whole run. The
first layout ran with the RTL of release 2.0 on an estimated outline, the
second on the outline derived from its routed area, and the last two on
that outline with the M8 and M9 straps of the first and M5 straps added
over the banks. The following table gives them.

=========== =================================================== =================================
Layout      Made from                                           Read by
=========== =================================================== =================================
first       commit 0c68e1c, outline 194.832 x 129.888 um        sign-off's whole run, and its
                                                                ``--only timing`` run
derived     commit d548328, outline 190.944 x 127.296 um        sign-off's whole run with
                                                                ``--record``
bank straps commit b0893c4, M5 straps on 1.8 um over the banks  sign-off's grid, power, ir, drc,
                                                                lvs and routing checks
final       commit a86d740, the same layout with its views      sign-off's whole run with
                                                                ``--record``
=========== =================================================== =================================

.. image:: layout_jde4f.png
   :width: 509
   :alt: routed layout of jde4f, bank row along the north edge

2. Timing at 800 ps and the RTL
===============================

The plan expected every endpoint under about 90 ps of slack at 1.125 GHz
to miss at 800 ps, and listed a register for most stages. Synthesis at
800 ps gave 73,013 cells, 541 more than at 888.9 ps. The first placement,
with scan flops, clock gates, 5% OCV and 27 ps of uncertainty, read as
follows at SS (``make place-report``).

.. code-block:: text

   before repair  worst slack max: -21.8 ps   tns max: -88.6 ps
                  g_lane[*].u_interp -> g_lane[*].u_tie   8 ends  -21.8 ps  20 stages
   after repair   worst slack max: 36.1 ps    tns max: 0.0 ps

The 5% of the period at which RTL work stops is -40 ps, so no register was
added, and the first full pass confirmed it: sign-off read +20.0 ps of
setup at SS and +13.1 ps of hold at FF, and every check passed but
``record``, which had no row of ``jde4f`` yet. The define that was to select
the fast grade's registers selected none and was taken out (commit
266965a), so the fast grade's RTL is that of release 2.0 and is frozen
there. The cycle counts and the latency of 17 cycles are those of ``jde4``.

The following table gives the paths of the plan on the final layout, from
the project's own timer with extracted wires at SS (``make hop-paths
TIMING_STAGE=6_final`` and the placement report of the routed database).

================================================ ===============
Path                                             Slack at SS
================================================ ===============
detector's lane samples into the filters         +15.3 ps
interpolator divider (lane 2)                    +22.0 ps
interpolator into the TIE unit (lane 2)          +22.3 ps
TIE unit, T2 into T3 and T3 into the record      +18.6 ps
loop ring, lane 1's record into the phase        +18.9 ps
pattern bank B2, lane 2                          +22.1 ps
histogram bank B2, lane 2                        +128.2 ps
``m_axis_tready`` into the stream's read pointer +15.5 ps
record hop, TIE unit to bank logic               +175.8 to +218.7 ps
================================================ ===============

Sign-off's worst setup path on the final layout is ``m_axis_tready`` into
the enable of the stream's clock gate (``u_stream.clockgate$_4``), at
+17.6 ps, against the release aim of +15 ps.

3. Outline
==========

The first outline took ``jde4``'s routed area of 9,817 um2 and 8% more for
the registers that the plan expected, 10,600 um2, which gave
194.832 x 129.888 um. That layout routed 10,092 um2 of cells, taps, clock
and hold buffers and spares without fill, 50.9% with the banks, only 0.7%
over ``jde4``'s release build, since no register was added and the upsizing
took little area. The flow's derivation at 54% gave 190.944 x 127.296 um
(commit 142f185). The following table gives the layouts.

=============================== ================== ================== ==================
Figure                          First layout       Derived outline    Final
=============================== ================== ================== ==================
Outline (um)                    194.832 x 129.888  190.944 x 127.296  190.944 x 127.296
Setup at placement, SS, before  -21.8 ps           -18.6 ps           -21.1 ps
repair
Setup at placement, SS, after   +36.1 ps           +38.3 ps           +38.5 ps
repair
Global route, edges short       0                  0                  0
of tracks after repair
Router violations               0                  0                  0
Hold buffers of the ECO stage   255                252                243
Setup SS / hold FF (sign-off)   +20.0 / +13.1 ps   +20.9 / +13.0 ps   +17.6 / +13.0 ps
Routed cells, without fill      10,092 um2         10,109 um2         10,082 um2
Utilization with the banks      50.9%              52.9%              52.8%
=============================== ================== ================== ==================

Sign-off's whole run with ``--record`` on the final layout ended as
follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS  0.01756 ns (at least 0), m_axis_tready to u_stream.clockgate$_4/ENA
         hold/func/FF   0.013031 ns (at least 0), ring_in_data[24] to u_ring.mbox_wdata[24]$_DFFE_PP_/D
   PASS  ir           2 of 2 items passed
         drop/VDD  1.5276 % (at most 2.5), 10.7 mV at clkbuf_bank_g_lane_1__u_pattern_bank_u_ram_u_macro
         drop/VSS  1.6211 % (at most 2.5), 11.3 mV at clkbuf_bank_g_lane_1__u_hist_bank_u_ram_u_macro
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS jde4f: 29 passed; not applicable: frozen, antenna, levels, faults, record

The derivation leaves about one point under 54%, from the core margin and
the half grid step that keeps the banks on track, as it left ``jde4``'s
second layout at 53.3%. The die area of 24,306 um2 is the goal in
``signoff/jde4f.toml``.

4. Static drop
==============

The M8 and M9 straps went from 6.4 to 6.0 um before the first drop run, as
the specification plans (section 16.5). The first layout passed at 2.41% on
``VDD`` and 2.35% on ``VSS``. On the derived outline the drop of ``VDD``
rose to 2.68% and failed, at the supply of lane 0's histogram bank, with
the total power unchanged (114.4 against 114.3 mW):

.. code-block:: text

   FAIL  ir
   drop/VDD  2.6773 % (at most 2.5), 18.7 mV at g_lane[0].u_hist_bank.u_ram.u_macro (27.932, 108.624)
   drop/VSS  2.4839 % (at most 2.5), 17.4 mV at g_lane[3].u_pattern_bank.u_ram.u_macro (97.924, 108.24)

The solver's mean drop of ``VDD`` was 1.3 mV and the cells beside the bank
read about 6 mV, so about 13 mV lay between the grid and the bank itself.
Each bank draws its 3.35 mW through its M4 bars, and these meet only the
M5 straps that cross the bank, one or two of each rail at the core pitch of
5.4 um, each 0.12 um wide and tied to M6 every 5.4 um along the bank's
33.6 um. Which banks get one strap and which get two moves with the outline,
which is why the narrower die was worse at lane 0. The bank grid of
``jde4f`` now adds M5 straps on 1.8 um over the inside of each bank, four of
each rail, clear of the pin edge and tied to M6 (``flow/pdn.tcl``,
``PDN_BANK_M5_PITCH_UM``).

=========================== ============== ============== ==============
Figure                      First layout   Derived        Final, with
                                           outline        bank straps
=========================== ============== ============== ==============
power at the carry series   114.3 mW       114.4 mW       114.8 mW
static drop, ``VDD``        2.41%          2.68%          1.53%
static drop, ``VSS``        2.35%          2.48%          1.62%
=========================== ============== ============== ==============

The worst point moved off the bank supplies to the clock buffers of the
bank clock pins in the bank row. ``jde`` and ``jde4`` set no bank strap
pitch and keep their grids.

5. Clock
========

The project's clock check (``make clock-check CLOCK_STAGE=6_final``) gives
the following figures at SS, against the caps of 350 and 80 ps and the
aims of 330 and 65 ps.

=========================== ============== ==============
Figure                      First layout   Final
=========================== ============== ==============
insertion, latest sink      293.9 ps       298.1 ps
skew, late spread           44.5 ps        30.0 ps
=========================== ============== ==============

6. Placement by unit
====================

``placement_jde4f.png`` shows the final layout's cells by unit
(``scripts/unit_placement.py``). The units stand as on ``jde4``: the four
TIE units gather east of the hub round the shared timing unit, whose
history and phase they all read, the interpolators south of them and of the
fit sequencer, and each lane's bank logic in its channel under its banks.
From each TIE unit's cells to its own banks' pin side the mean Manhattan
distance is 137.6, 135.0, 94.2 and 81.6 um for lanes 0 to 3, against
151.0, 102.6, 74.7 and 62.3 um on ``jde4``'s release build by the same
script. The hop keeps at least 175.8 ps at 800 ps, so no unit was moved.

.. image:: placement_jde4f.png
   :width: 600
   :alt: cells of jde4f coloured by unit

7. Own checks and power
=======================

``make LEVEL=jde4f -k checks checks-faults`` on the final layout at four
threads passed every own check, and each was seen to fail on its spoiled
input. The following table gives the figures.

=================================== ========================== ==============
Check                               Target                     Final layout
=================================== ========================== ==============
gated flops                         at least 90%               99.25%
SLVT share, placed / routed         at most 25%                21.54% / 20.07%
scan chains                         four, every flop shifted   9,844 flops
outputs known after reset           every output               RTL and netlist
operand isolation                   no change without an edge  30,400 slots a
                                                               lane
idle / full, pattern                at most 15%                3.2%
quarter / full, pattern             at most 45%                43.2%
quarter / full, pseudo-random NRZ   at most 45%                41.7%
quarter / full, pseudo-random PAM4  at most 45%                40.7%
views against flat timing           3 ps ports, 5 ps latency   0.6 and 0.6 ps
=================================== ========================== ==============

Full load on the pattern workload is 34.903 mW of standard cells at TT,
1.7% over ``jde4``'s 30.9 mW scaled to the clock. The SLVT share rose from
13.96% on the first layout to 20.07% on the final one, within the 25% but
closer to it than ``jde4``'s 6.2%.

The views of the final layout (``make views-update``, commit a86d740) gave
the comparison with flat timing 0.6 ps at the ports and on the latency, and
sign-off's ``rebuilt`` check held the committed LEF and models to the
layout.

8. Released levels
==================

``jde`` and ``jde4`` at commit a86d740, which holds the level plumbing, the
constraints that take the period from the level and the bank grid setting
of ``jde4f``, were laid out again from synthesis at eight threads. Their
DEF, synthesized and final netlists and GDS digest equal
``runs/release_2.0.sha256``, so they keep their 2.0 layouts and
sign-off.

9. Not done
===========

- The fast grade adds no register, so no directed test of a deferred drop
  on ``m_axis_tready`` was written, and the mutant draws of ``jde4f`` reach
  no added stage. Sign-off's draw at ``jde4f`` caught 27 of 30 and 17 of 20,
  with the survivors of ``jde4``'s draw (5, 12, 17, 90, 95 and 110), which
  the record "Mutants and Latency of Release 2.0" answers on the same RTL.
  They were not proved again at 800 ps, since the proofs do not depend on
  the clock.
- The die-area goal was added to ``signoff/jde4f.toml`` after the final run
  had read it, so that run did not judge it. Its die area of 24,306.4 um2
  is under the goal of 24,307 um2.
- No whole ``make signoff`` of ``jde4f`` from an empty build folder in a
  clean clone was run, and no run with ``--release``.
- The flow's own drop analysis was not read; the drop figures are
  sign-off's, on assumed bump sites and typical-only bank views.
- The views comparison's spoiled cases, the clock check and the own checks
  ran on the final layout; the first and derived layouts were read by
  sign-off and the clock check alone.
