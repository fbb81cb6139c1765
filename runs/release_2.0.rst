.. ===========================================================================
.. release_2.0.rst : run record, closing and release runs of 2.0
.. ===========================================================================

=============
Release 2.0
=============

1. Closing steps
================

Release 2.0 holds ``jde`` and ``jde4``. After the build of commit 3a1650c
(run record "Four-Lane Derivative: First Full Pass") five changes were laid
out separately: sign-off's power taken over the workload's carry series with
the straps of ``jde`` on 6.4 um (run record "Sign-Off Power Window and
Static Drop"), the root buffer at the ``clk_smp`` pin (run record "Hand-off
Views against Flat Timing", section 8), three RTL changes for quarter-load
power (run record "Power Ratios with Margin"), a bench marker case and the
latency count (run record "Mutants and Latency of Release 2.0"), and the
floorplan measurements (run record "Four-Lane Floorplan"). They were then
laid out together in the working tree at eight threads, the thread count of
the release build, and read with sign-off's ``--only`` runs of timing,
power, drop, placement and routing, the own clock check, the views
comparison and the own power check. Two steps followed from those runs.

The combined layout of commit 3441112 met setup and hold at both levels
(+43.6 and +20.1 ps at SS), but the own clock check read a late spread of
71.1 ps on ``jde4`` against the release margin of 65 ps. The latest sinks
were the 16 bank clock pins, up to 28 ps after the latest register, while
the power RTL had brought some leaf nets under the lane 0 and 1 gates
forward to 254 ps:

.. code-block:: text

   PASS skew_SS: 71.1 ps between sinks, late 254.1 to 325.2, early 216.8 to 282.1 (limit 80)
   TOP 325.229431 {g_lane[1].u_pattern_bank.u_ram.u_macro/rclk}
   TOP 319.715240 {g_lane[2].u_pattern_bank.u_ram.u_macro/rclk}
   TOP 296.751099 {g_lane[1].u_hist_bank.b4_valid$_SDFF_PP0_/CLK}

Each bank's clock buffer had hung on the net that feeds the leaf buffers of
its branch, level with them, and reached the histogram bank over 42 to
67 um of wire. It now hangs one level higher (commit c1c65d0), and the late
spread fell to 38.2 ps on ``jde4`` and 25.1 ps on ``jde``.

On that layout the views comparison failed at ``jde4`` on one pin:

.. code-block:: text

   compare_timing: FAIL FF sample setup smp_data[1]: model 828.21, flat 831.87, differs by -3.66 ps, 0.66 ps over the 3.0 ps bound
   compare_timing: FAIL FF sample hold smp_data[1]: model -43.61, flat -46.85, differs by +3.24 ps, 0.24 ps over the 3.0 ps bound

The pin at x = 5.0 um fed its input buffer at x = 73.3 um, since placement
pulls each input buffer towards its loads, and the timing model lumps that
wire into the pin's capacitance. The clock-tree stage now puts every input
port's buffer back next to its pin (commit 133a7e8), 220 at ``jde4``. The
comparison then passed at both levels within 0.5 and 0.6 ps at the ports
and 0.3 and 0.4 ps on the latency. The cost is on ``m_axis_tready``, whose
buffer now drives the wire from the east edge into the stream, and which
sets the worst setup path of ``jde4``.

The views were written from that layout (commit 04c8fbc), and sign-off's
runs with ``--record`` on it gave SIGNOFF PASS at both levels with 29 checks
passed (``lock`` was not applicable in the tree), which wrote
``runs/signoff.csv`` (commit 0fde93c). The following table gives the
figures of the three combined layouts, from sign-off's slack reports and the
own clock check at SS.

=================================== ============ ============ ============
Figure (``jde`` / ``jde4``)         3441112      c1c65d0      133a7e8
=================================== ============ ============ ============
Setup, SS (ps)                      +43.6 /      +19.7 /      +20.1 /
                                    +20.1        +19.5        +15.1
Hold, FF (ps)                       +13.1 /      +13.0 /      +13.0 /
                                    +13.0        +13.0        +13.0
Insertion, SS (ps)                  296.8 /      269.1 /      271.5 /
                                    325.2        294.9        293.0
Late spread, SS (ps)                54.9 /       25.1 /       26.7 /
                                    71.1         38.2         37.8
Views comparison                    pass /       pass /       pass /
                                    pass         fail         pass
=================================== ============ ============ ============

The own power check of ``jde4`` on the layout of 3441112 stopped with
"idle activity covers 98.0% of the pins, under 99%". On the layout of
133a7e8 every phase annotated 100.0% of the pins and the check passed. The
cause of the first failure was not traced.

2. Release run
==============

``make signoff`` of commit 0fde93c ran from an empty build folder in a
clean clone, with a copy of the lock folder beside it, at eight threads, in
73 min 49 s. It gave SIGNOFF PASS at both levels with 30 checks passed,
``lock`` and ``record`` among them:

.. code-block:: text

   SIGNOFF PASS jde: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS jde4: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed at both levels, the views comparison and its spoiled
cases included:

.. code-block:: text

   jde   compare_timing: PASS 1372 figures within their bounds
   jde4  compare_timing: PASS 1444 figures within their bounds
   jde   power_ratio: random      quarter / full   43.5% against at most 45%
   jde4  power_ratio: pattern     quarter / full   41.8% against at most 45%

The runs with ``--release`` and ``--record`` on the same build gave
SIGNOFF PASS at both levels (``record`` is not applicable in a run that
writes it), and the ``--record`` runs left ``runs/signoff.csv`` as
committed, so the record, the timing models and ``views/`` are those of
this build.

.. code-block:: text

   jde   --release  SIGNOFF PASS jde: 30 passed; not applicable: frozen, antenna, levels, faults
   jde4  --release  SIGNOFF PASS jde4: 30 passed; not applicable: frozen, antenna, levels, faults
   jde   --record   SIGNOFF PASS jde: 29 passed; not applicable: frozen, antenna, levels, faults, record
   jde4  --record   SIGNOFF PASS jde4: 29 passed; not applicable: frozen, antenna, levels, faults, record

The DEF and both netlists of each level equal those of the working tree's
build byte for byte. The GDS differs only in the write dates of its library
and structure headers, so ``runs/release_2.0.sha256`` gives the digest of
``scripts/gds_digest.py`` for it, which clears those dates, beside the plain
checksums of the DEF and netlists. The digest script fails on a cut stream
and on an empty file.

The README's targets table gives the figures of this build. The routed
layouts and their cells by unit are below, ``jde4`` first.

.. image:: layout_jde4.png
   :width: 503
   :alt: routed layout of jde4

.. image:: placement_jde4.png
   :width: 700
   :alt: placement of jde4 by unit, TIE units of lanes 1 to 3 and the timing unit in the east, fit sequencer in the west

.. image:: layout.png
   :width: 466
   :alt: routed layout of jde

.. image:: placement_jde.png
   :width: 700
   :alt: placement of jde by unit

On this layout the northeast corner of ``jde4`` holds none of the fit
sequencer. Lane cells fill 33% of it, the registers and ring node 4% and the
timing unit 3%, and the fit sequencer stands west of the centre below the
banks of lanes 0 and 1.

3. Continuous integration
=========================

``.ci/run`` on commit 0fde93c passed in 992 s (16 min 32 s), from a clean
clone with an empty ``HOME`` and an environment that held ``PATH`` alone,
while the release build ran beside it.

4. Not checked
==============

The setup margin of ``jde4`` is +15.1 ps, 0.1 ps over the release margin.
The drop of ``VDD`` on ``jde`` leaves 0.05 point of the 2.5% to the chip's
grid. The bank macros have typical views only. No layout of the combined
tree was run at another thread count.
