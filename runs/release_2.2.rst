.. ===========================================================================
.. release_2.2.rst : run record, release runs of 2.2
.. ===========================================================================

=============
Release 2.2
=============

1. Carried crossing of the last running slot
============================================

The specification, section 5.2, times a carried crossing against ``P[v]``
of its own word, and section 6 has a crossing carried out of the last
running slot *E* complete in slot *E* + 1. In the timing unit of release
2.1 the pair of reference phases (``phase_current``, ``phase_previous``)
loaded only for running slots, so in slot *E* + 1 ``phase_previous`` still
held ``P[E-1]``, and the carried record of word *E* was timed against it:
off by 16 x ``UPS`` modulo one UI, less ``C[E-1]`` with the loop on. Its
symbol centres, pattern address, ``CNT_DISAGREE`` and lane 0 pattern word
followed the wrong TIE, and where a centre moved across an invalid word the
record could be dropped and counted in ``CNT_GAP`` instead.

The locked bench (commit cae47d1) ends its ``pam4`` run with four stops
that carry a crossing out of the last running slot at 5 samples per UI,
the loop off in the first and third and on in the second and fourth
(testbench notes, section 2). ``signoff run --only lock,design,bench`` at
four threads, on the RTL of release 2.1 with that bench, failed the
``pam4`` run at every level, with 14 failed checks over the four stops at
each level (15 of 16 bench items passed):

.. code-block:: text

   jde    fail run/test=pam4: BENCH FAIL slot 257 lane 0: expected keep 11 TIE -848, got keep 11 TIE -1668
          BENCH FAIL stop carry 1 CNT_DISAGREE (register 0x00c): expected 0x00000133 (307), got 0x00000134 (308)
   jde4   fail run/test=pam4: BENCH FAIL slot 280 lane 0: expected keep 11 TIE -1711, got keep 11 TIE 1566
   jde4f  fail run/test=pam4: BENCH FAIL slot 310 lane 0: expected keep 11 TIE -1726, got keep 11 TIE 1550
          BENCH FAIL beat of slot 284 never sent (keep 0x3, tlast 0)
          BENCH FAIL stop carry 3 CNT_GAP (register 0x009): expected 0x0000000a (10), got 0x0000000b (11)

The mend (commit 6bb6279) loads the pair with ``run_delay[6] |
run_delay[7]``, so that it advances once more in slot *E* + 1 and the
carried crossing reads ``P[E]``; the next run's slot 0 loads
``PHASE_INIT`` with priority. The other values that the carried crossing
reads in slot *E* + 1 were read through in the RTL and need no change: the
stamp counts ``run_delay[10]`` and gives *E* + 1; the level history marks
the words after the clearing edge invalid, as the specification now says
in section 3.1; ``run_pam4`` and the loop setting hold until
``run_delay[9:1]`` is clear, after T4 has read them at age 9; the ``UPS``
and ``SPU`` copies and the detector's settings change only once
acquisition is stopped; and the carry's window flag is taken with its own
word. With the mend the same runs passed at every level (16 of 16 bench
items), each stop with 0 failed checks and four records carried out of the
last running slot:

.. code-block:: text

   jde    stop carry 1: last valid word in slot 256, 16 records of the last five words, 0 failed checks
   jde4   stop carry 1: last valid word in slot 279, 21 records of the last five words, 0 failed checks
   jde4f  stop carry 1: last valid word in slot 309, 21 records of the last five words, 0 failed checks
          stop carry: 4 records carried out of the last running slot

The same bench and RTL passed the twelve runs at every level in the
release run below (``bench``, coverage and mutants under sign-off, and the
second simulator).

2. Layouts
==========

The mended RTL was laid out again at all three levels from synthesis with
the main flow, on the outlines, grids and bump sites of release 2.1, at
eight threads in the working tree. Each level took about three minutes
from synthesis to GDS. Sign-off's ``--only slack,electrical`` runs passed
at each level. ``jde`` and ``jde4`` came out at +20.7 and +20.4 ps of setup
at SS, and ``jde4f`` at +12.2 ps, under the release aim of +15 ps, on
``m_axis_tready`` into the stream's ``buffer_count[0]``, a path that
carries two hold buffers (67 ps at SS) for the port's minimum input delay
of 0 ps. Hold was +13.0 ps at FF at every level but ``jde4`` (+12.7 ps).

The ECO stage on the routed layout repaired setup only under 0 ps. It now
repairs the ends under +17 ps at SS, the aim and 2 ps, as it does for hold,
by resizing and buffering in place, and fails only where setup stays under
0 ps (commit 4a632fb). On ``jde4f`` it found one end and upsized one cell,
and the following table gives its report against the one before. ``jde``
and ``jde4`` read +20.5 and +20.4 ps before the stage, so it found no setup
end there, and the ``jde4`` layout built with the new stage equalled the
one built before it byte for byte.

=========================== ================== ==================
``jde4f``, ECO stage        aim of 0 ps        aim of +17 ps
=========================== ================== ==================
setup at SS, before / after +13.11 / +13.14 ps +13.11 / +17.16 ps
hold at FF, before / after  +4.03 / +13.04 ps  +4.03 / +13.04 ps
cells resized               0                  1
hold buffers added          266                266
sign-off setup at SS        +12.2 ps           +16.3 ps
=========================== ================== ==================

The worst path of ``jde4f`` stays on the same port, at +16.3 ps. The Liberty
views of the three layouts were written with ``make views`` and committed
(commit 968f051); their LEFs did not change.

3. Release run
==============

``make signoff`` of commit 968f051 ran from an empty build folder in a
clean clone, with a copy of the lock folder beside it, at eight threads, in
9,653 s (2 h 40 min 53 s). It built the three levels in turn, each from
synthesis to GDS, its hand-off views, their comparison with flat timing,
sign-off's whole run and the project's own checks, and ended with status 0.
Each level gave SIGNOFF PASS with ``lock`` and ``record`` checked:

.. code-block:: text

   SIGNOFF PASS jde: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS jde4: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS jde4f: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed at every level, and each of their spoiled cases
failed as it must. The following lines are the views comparison and the
own checks of ``jde4f``:

.. code-block:: text

   compare_timing: PASS 1444 figures within their bounds
   PASS insertion_SS: latest arrival 291.2 ps at g_lane[2].u_pattern_bank.shift_copy[2]$_DFF_P_/CLK (limit 350), ...
   PASS skew_SS: 38.3 ps between sinks, late 252.9 to 291.2, early 215.3 to 251.5 (limit 80); 75.9 ps from early to late
   clock_gating: PASS 9770 of 9844 flops gated, 99.25% against at least 90%
   slvt_share: PASS 18589 of 81323 cells SLVT, 22.86% against at most 25%
   scan_shift: PASS 4 chains, 9844 of 9844 scan flops
   reset_x: PASS every output known for 400 clk_smp cycles after reset
   power_ratio: pattern     quarter / full   43.0% against at most 45%
   power_ratio: random      quarter / full   41.7% against at most 45%
   power_ratio: random_pam4 quarter / full   40.6% against at most 45%
   power_ratio: PASS ratios of standard-cell power
   operand_isolation: PASS 30400 slots in each of 4 lanes, no operand change without an edge
   loop_sum: PASS
   bench_second: PASS 12 runs of jde4

The ``bench_second`` line of ``jde4f`` names ``jde4``, the top module that
both four-lane levels share. The DEF of each level equals the one built in
the working tree at commit 4a632fb, at the same thread count.

The following table gives the time of each level in ``make signoff`` (UTC on
the day of the run), from the creation of the level's synthesis folder to
that of the next level's, and for ``jde4f`` to the end of ``make signoff``.
The record and release runs of section 4 ran beside it from 13:55 on, one
at a time, so the times are longer than those of 2.1 (7,563 s in all).

============ ================= =================================================
Level        Time              Part of the run
============ ================= =================================================
``jde``      2,300 s           13:21 to 13:59, with the record run of ``jde``
                               beside its own checks from 13:55
``jde4``     3,658 s           13:59 to 15:00, with the record run of ``jde``,
                               then its release run and the record run of
                               ``jde4`` beside it
``jde4f``    3,693 s           15:00 to 16:02, with the release run of ``jde4``
                               and the record run of ``jde4f`` beside it
============ ================= =================================================

4. Record and release runs
==========================

The runs with ``--record`` and then with ``--release`` on the same build
gave SIGNOFF PASS at every level (``record`` is not applicable in a run that
writes it). The ``--record`` runs rewrote the figures of ``runs/signoff.csv``
that the new layouts moved, all within sign-off's 2% (for instance setup of
``jde`` from +20.1 to +20.7 ps and its synthesized cells from 58,842 to
58,416), and the release runs read the rewritten file.

.. code-block:: text

   jde   --record   SIGNOFF PASS jde: 29 passed; not applicable: frozen, antenna, levels, faults, record     1,121 s
   jde4  --record   SIGNOFF PASS jde4: 29 passed; not applicable: frozen, antenna, levels, faults, record   1,489 s
   jde4f --record   SIGNOFF PASS jde4f: 29 passed; not applicable: frozen, antenna, levels, faults, record  1,511 s
   jde   --release  SIGNOFF PASS jde: 30 passed; not applicable: frozen, antenna, levels, faults             1,238 s
   jde4  --release  SIGNOFF PASS jde4: 30 passed; not applicable: frozen, antenna, levels, faults          1,602 s
   jde4f --release  SIGNOFF PASS jde4f: 30 passed; not applicable: frozen, antenna, levels, faults         1,687 s

The ``--release`` runs checked ``lock`` (3 of 3 items), ``goals`` (3 of 3)
and ``record`` (58 of 58 figures) at every level.

5. Checksums
============

``runs/release_2.2.sha256`` gives the checksums of the DEF, the synthesized
and final netlists and the GDS of the three levels of this build, the GDS as
the digest of ``scripts/gds_digest.py``, which clears the write dates of the
stream's headers. Every line differs from ``runs/release_2.1.sha256``, since
every level was synthesized and laid out again.

6. Margins
==========

The following table gives each aim of the release on this build. Setup and
hold are sign-off's, at SS and FF. Insertion and skew (the late spread of
the ``clk_smp`` sinks) come from the project's clock check at SS, the drop
from sign-off's static analysis at the workload's carry series, and the
power ratios from the project's power check at each level's own clock.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Figure
     - Aim
     - ``jde``
     - ``jde4``
     - ``jde4f``
   * - Setup at SS
     - +15 ps or more
     - +20.7 ps
     - +20.4 ps
     - +16.3 ps
   * - Hold at FF
     - 10 ps or more
     - +13.0 ps
     - +12.7 ps
     - +13.0 ps
   * - Insertion, SS
     - 330 ps or less
     - 291.3 ps
     - 306.9 ps
     - 291.2 ps
   * - Skew, SS
     - 65 ps or less
     - 43.3 ps
     - 44.3 ps
     - 38.3 ps
   * - Drop per rail, carry series
     - 2.5% or less
     - 2.45% / 2.24%
     - 2.28% / 2.30%
     - 1.52% / 1.61%
   * - Quarter / full load
     - 45% or less
     - 43.4%
     - 42.2%
     - 43.0%
   * - Idle / full load
     - 15% or less
     - 3.2%
     - 3.3%
     - 3.3%

Every aim holds at every level. Against 2.1, setup of ``jde4`` rose from
+15.1 to +20.4 ps, and ``jde4f`` fell from +17.6 to +16.3 ps, after the ECO
stage's setup repair (+12.2 ps before it). Insertion rose by 19.8 ps on
``jde`` and 13.9 ps on ``jde4`` and fell by 6.9 ps on ``jde4f``, and the
late spread rose by 16.6, 6.5 and 8.3 ps, each within its aim. The
drop of ``VDD`` on ``jde`` still leaves 0.05 point of the 2.5% to the chip's
grid.

7. SLVT share of the fast grade
===============================

The SLVT share is 22.86% on ``jde4f`` (18,589 of 81,323 cells, taps, fill
and banks left out) against 20.07% at 2.1, 7.50% on ``jde4`` and 6.05% on
``jde``, within the specification's 25% with 2.1 points to spare. ``make
slvt-by-unit TIMING_STAGE=6_final`` on the same layout (built in the working
tree) gives the following figures, counted as in the run record "Release
2.1", section 4.

===================== ======== ======== ========== ========== =============
Unit                  Cells    SLVT     Share      From       SLVT cells on
                                                   synthesis  paths < 80 ps
===================== ======== ======== ========== ========== =============
interpolators         21,125   8,714    41.25%     6,381      7,857
timing unit           2,383    765      32.10%     562        613
TIE lane 0            5,822    1,689    29.01%     1,022      1,380
TIE lanes 1 to 3      17,237   4,067    22.21% to  2,730      3,545
                                        25.67%
detector              8,553    954      11.15%     586        555
pattern banks         6,093    844      13.85%     561        531
fit sequencer         8,200    841      10.26%     515        193
other units           11,910   715      2.41% to   203        162
                                        10.21%
===================== ======== ======== ========== ========== =============

12,560 of the SLVT cells are as synthesis mapped them, and the rest were
resized or inserted by the layout. The share was 22.95% after the
placement's repair (21.54% at 2.1). The interpolators hold 724 SLVT cells
more than at 2.1, the four TIE units 965 more (5,756 against 4,791) and the
timing unit 103 more. No change was made, since the share
stays within 25%. The slack figures come from the project's own timer,
which reads these paths about 9 to 10 ps below sign-off (run record
"Release 2.1", section 4).

8. Mutants
==========

Sign-off's ``mutants`` check on the RTL of this release gave 27 of 30 over
all modules and 17 of 20 in control logic at every level (one more proved
equivalent by sign-off), with the survivors of 2.0: 5, 12, 17, 90, 95 and
110 of the default draw, at the same places, with line numbers moved by the
mend. ``make mutant-proofs`` (outside CI, one core a proof) was run on the
2.2 RTL for the survivors with a proof case and the fault case:

.. code-block:: text

   jde   mutant default_5: proved, the miter is a constant 0
   jde   mutant default_17: proved (wall 0.41 s)
   jde   mutant default_110: proved (wall 3.03 s)
   jde   mutant fault_counter: refuted, as it must be
   jde4  mutant default_5: proved, the miter is a constant 0
   jde4  mutant default_17: proved (wall 0.43 s)
   jde4  mutant default_110: NOT proved (Property UNDECIDED at 1,200 s)
   jde4  mutant fault_counter: refuted, as it must be
   jde4  mutant default_110: proved (wall 5099.13 s), with MUTANT_SECONDS=5400

Survivor 110 (``step_next != phase_step`` stuck at 0 in the loop step's load)
was proved on ``jde4`` in 7.20 s on the 2.0 RTL. On the 2.2 RTL the same
rules left it undecided at their limit of 1,200 s, which does not count as a
proof, and a second run with a limit of 5,400 s proved it in 5,099 s. The
survivors 12, 90 and 95 are kept with the reasons of the testbench notes.
Draws 1 and 5 and their proofs were not repeated on the 2.2 RTL, and
``jde4f``, which draws the mutants of ``jde4``, was not proved again.

9. Continuous integration
=========================

``.ci/run`` on commit 9fd9aab (the release commit 968f051 with the bench
notes' times and a comment of the make include) passed in 1,250 s (20 min
50 s) in a clean clone with an empty ``HOME`` and an environment that held
``PATH`` alone, beside the record and release runs of ``jde4f`` (load
average up to 23). The levels ended after 1,124 s (``jde``), 1,247 s
(``jde4``) and 1,250 s (``jde4f``), over the 20 minutes with the machine
shared; the tools README gives the run on the release documents alone.

10. Layout
==========

The routed layouts and their cells by unit, each from the level's final
DEF of this build (``make layout-picture`` at 0.4 um a pixel and
``scripts/unit_placement.py``):

.. image:: layout_jde4f_2.2.png
   :width: 509
   :alt: routed layout of jde4f, bank row along the north edge

.. image:: placement_jde4f_2.2.png
   :width: 700
   :alt: placement of jde4f by unit

.. image:: layout_jde_2.2.png
   :width: 466
   :alt: routed layout of jde

.. image:: layout_jde4_2.2.png
   :width: 503
   :alt: routed layout of jde4

``placement_jde_2.2.png`` and ``placement_jde4_2.2.png`` show the cells of
``jde`` and ``jde4`` by unit in the same way.

11. Not checked
===============

The bank macros have typical views only, so their timing, power and drop
are estimates. The bump sites are assumed. No layout of 2.2 was run at
another thread count. Draws 1 and 5 of the mutants and their proofs were
not repeated on the 2.2 RTL, and the survivors of ``jde4f`` were not proved
on it. The bench times of the testbench notes were taken on a machine that
ran a layout at the same time.
