.. ===========================================================================
.. README.rst : layout runs of the jitter engine
.. ===========================================================================

=============
Layout Runs
=============

1. Table of runs
================

The following table lists the runs that decided something, oldest first,
each with its record. Setup is the worst slack at the slow corner and hold
the worst over the slow and fast corners, with the sign-off constraints of
the functional mode; before the tree the clocks are ideal, and before routing
the wires are estimated. Overflow counts global-routing edges over capacity
after repair, DRC the router's violations at the end, and area the
standard cells with taps, banks left out.

=============================== ============= ========= ========= ========= ========== ======= ============
Run                             Stage         WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC     Area (um2)
=============================== ============= ========= ========= ========= ========== ======= ============
Outline from the first          placement     +38.7     0         \-        \-         \-      10,320
placement (four lanes)
Bank clocks on the register     clock tree    +18.6     0         +5.1      \-         \-      10,764
tree (four lanes)
Outline for three lanes         placement     +37.5     0         \-        \-         \-      8,252
Global route of three lanes     global route  +14.5     0         +6.4      0          \-      8,883
Detailed route of three lanes   detailed      \-        \-        \-        0          0       8,883
                                route
Static drop at the bank row     sign-off      +28.7     0         +4.0      0          0       8,883
Standard-cell power by unit     sign-off      +28.7     0         +4.0      0          0       8,883
and kind
Hold margin ECO                 ECO           +28.7     0         +12.5     \-         0       9,000
Power change at the frozen      global route  \-        \-        \-        1          \-      9,187
outline
Outline after the power change  sign-off      +17.3     0         +12.9     0          0       9,288
Area recovery: chains by clock  ECO           +19.5     0         +13.0     0          0       8,962
gate and delay cells, frozen
outline
Area recovery: small cells in   ECO           +21.0     0         +13.0     0          0       8,048
synthesis and layout
Release 1.1                     sign-off      +25.3     0         +12.9     0          0       8,007
Functional ECO, first full      sign-off      +5.2      0         +12.8     \-         0       8,220
build (commit 154f07b)
Release 1.2                     sign-off      +2.9      0         +12.8     \-         0       8,223
1.2 RTL through the main flow   sign-off      +20.5     0         +12.9     0          0       8,076
(commit efca0a5)
Release 1.3                     sign-off      +28.1     0         +12.9     0          0       8,064
Release 1.4: metal-only ECO     sign-off      +28.1     0         +13.0     0          0       8,064
Four lanes, first layout,       ECO           +21.6     0         +13.0     0          3       9,817
estimated outline (6744a05)
Four lanes, derived outline     sign-off      +17.8     0         +13.0     0          0       9,848
(6744a05)
Three lanes, release build of   sign-off      +28.8     0         +13.0     0          0       8,111
2.0 (3a1650c)
Four lanes, release build of    sign-off      +24.5     0         +13.1     0          0       9,916
2.0 (3a1650c)
Four-lane floorplan, placement  sign-off      +24.5     0         +13.1     0          0       9,916
by unit (3a1650c)
Three lanes, root buffer at     sign-off      +20.9     0         +12.9     0          0       8,110
the clock pin (17b4407)
Four lanes, root buffer at the  sign-off      +31.9     0         +13.0     0          0       9,931
clock pin (17b4407)
Three lanes, M8 and M9 straps   sign-off      +20.9     0         +12.9     0          0       8,081
on 6.4 um, drop at full load
Power ratios with margin,       sign-off      +23.1     0         +13.0     \-         \-      8,195
three lanes (76dc860)
Power ratios with margin, four  sign-off      +23.1     0         +13.0     \-         \-      10,042
lanes (76dc860)
Mutants and latency of 2.0,     RTL bench     \-        \-        \-        \-         \-      \-
both levels (4b24260)
Mutants of 2.0 on the RTL of    RTL bench     \-        \-        \-        \-         \-      \-
76dc860, both levels (dc7bc94)
Three lanes, combined, bank     sign-off      +19.7     0         +13.0     \-         0       8,100
clocks one level up (c1c65d0)
Four lanes, combined, bank      sign-off      +19.5     0         +13.0     \-         0       9,930
clocks one level up (c1c65d0)
Three lanes, release build of   sign-off      +20.1     0         +13.0     0          0       8,101
2.0 (0fde93c)
Four lanes, release build of    sign-off      +15.1     0         +13.0     0          0       9,929
2.0 (0fde93c)
Fast grade, first layout,       sign-off      +20.0     0         +13.1     0          0       9,996
estimated outline (0c68e1c)
Fast grade, derived outline     sign-off      +20.9     0         +13.0     0          0       10,014
(d548328)
Fast grade, bank straps on the  sign-off      +17.6     0         +13.0     0          0       9,987
derived outline (a86d740)
Three lanes, release build of   sign-off      +20.1     0         +13.0     0          0       8,101
2.1 (199d107)
Four lanes, release build of    sign-off      +15.1     0         +13.0     0          0       9,929
2.1 (199d107)
Fast grade, release build of    sign-off      +17.6     0         +13.0     0          0       9,987
2.1 (199d107)
Fast grade, mended timing unit  sign-off      +12.2     0         +13.0     0          0       \-
(8462075)
Fast grade, ECO setup aim of    sign-off      +16.3     0         +13.0     0          0       9,942
+17 ps (4a632fb)
Three lanes, release build of   sign-off      +20.7     0         +13.0     0          0       8,100
2.2 (968f051)
Four lanes, release build of    sign-off      +20.4     0         +12.7     0          0       9,919
2.2 (968f051)
Fast grade, release build of    sign-off      +16.3     0         +13.0     0          0       9,942
2.2 (968f051)
=============================== ============= ========= ========= ========= ========== ======= ============

The combined rows and the release rows are the record "Release 2.0". The
combined layouts were built in the working tree at eight threads and read
by sign-off's ``--only`` runs; the layout of commit 3441112 before them is
given in that record only, since its reports were overwritten. The release
rows are ``make signoff`` of commit 0fde93c from an empty build folder in a
clean clone, with the lock beside it, and their layouts equal those of the
working tree at commit 133a7e8. Their overflow is the global router's
count of edges short of tracks after repair; its last report also lists 8
tracks over on as many edges at ``jde`` and 2 at ``jde4``, and detailed
routing ended with no violation.

The first global route of three lanes left 4 edges over capacity after
repair, and the first detailed route 1,072 violations; the figures above
are those after the fixes that the records give.

The static drop run is the full sign-off run of the RTL freeze (commit
8326978), which gave SIGNOFF PASS on the layout with the scan outputs held
low outside shift. Sign-off counts 8,804 um2 of cells there, as it leaves
taps out, and its utilization is 54.2%. The power breakdown reads that
signed-off layout and adds no layout stage, so its row repeats the figures
of that layout. The hold margin ECO ran on a copy of the same routed
database, and its row gives sign-off's slack check on the ECO'd layout and
the final report's area less the banks.

The power change (run record "Quarter-Load Power at Its Cause") was first
laid out at the frozen outline. Global routing stopped there with one edge
over capacity after repair, at 56% utilization, and the timing of that run
was not measured with the sign-off constraints. The last row is the full
sign-off run of commit 71c3544 on the refitted outline, which
wrote ``signoff.csv``. Sign-off counts 9,204 um2 of cells and 54.1%
utilization there, and gave SIGNOFF OPEN because the die area goal is not
met (specification, section 13.3). Both layouts of the power change are in
the record "Outline after the Power Change".

The area recovery (record "Area Recovery") took the design back to the
outline fixed at RTL freeze. Its two rows give the ECO stage's own timer on
the routed layout and the final report's area less the banks; the record
gives every run of it. The row of release 1.1 is the full sign-off run of
``make signoff`` from an empty build folder in a clean checkout of commit
4508505. It gave SIGNOFF PASS. Sign-off counts 7,928 um2 of cells there,
without taps, and 49.7% utilization.

The two rows after release 1.1 are the functional ECO of release 1.2 (record "Functional
ECO"), each the full sign-off run of ``make signoff`` from an empty build
folder in a clean checkout. Overflow is left blank because the ECO's
incremental global route leaves gcell edges over the adjusted capacity,
every one with free tracks, which the detailed router cleared. Area there is
the final report's, less the banks, with the spare cells.

The last two rows are full sign-off runs of the main flow. The first is
the layout of the 1.2 RTL, without spare cells, that the records "Power
Breakdown of the Pseudo-Random Workload" and "ECO Hold Rounds against
Sign-Off" read; the attempts of the record "Power Recovery" were laid out
from it and measured by the power check, not by sign-off. The second is
release 1.3, made with ``make signoff`` from an empty build folder in a
clean checkout of commit e1c21c9. Area is the final report's, less the
banks, with the spare cells.

The row of release 1.4 is the full sign-off run of ``make signoff`` from an
empty build folder in a clean checkout of commit 79dfece, which
rebuilt the 1.3 layout, held it to its checksum and wired the interlock from
nine spare cells (record "Metal-only ECO"). The incremental global route of
the 18 changed nets left no edge over capacity. The area is unchanged, since
no cell was added or moved.

The four-lane rows are the record "Four-Lane Derivative: First Full Pass".
The first ran on the outline estimated from the first synthesis of
``jde4`` and gives the ECO stage's own timer, since its detailed route left
three violations that the ECO stage mended (the DRC column counts them). The
second ran on the outline derived from the first one's routed area, and its
figures are sign-off's ``--only`` runs of timing and layout. The last two
rows are ``make signoff`` of commit 3a1650c from an empty build folder in a
clean clone, which laid out both levels with the main flow. Area there is
sign-off's cell area, taps and spares in and banks out.

The floorplan row is the record "Four-Lane Floorplan". It measures the
routed layouts of that release build by unit and adds no layout stage, so
its row repeats the figures of the release build of ``jde4``. Its one global
placement with the lane columns as fences was not carried further, and the
record gives its figures.

The two rows of the root buffer are the record "Hand-off Views against Flat Timing",
section 8. Both levels were laid out from synthesis with the root buffer of
``clk_smp`` moved to its pin, at four threads. Their figures are sign-off's
``--only timing`` and ``--only placement`` runs, and the overflow and DRC
columns the router's own counts. No whole sign-off run was made on them.

The row of the straps on 6.4 um is the record "Sign-Off Power Window and Static Drop". With
sign-off's power taken over the workload's carry series, the drop of the
release layout of ``jde`` reached 2.58% on ``VDD``, and the same netlist was
laid out again at three threads with its M8 and M9 straps on 6.4 um. Its
figures are sign-off's ``--only`` runs of slack, placement, routing, power
and drop on that layout, which gave 2.45% on ``VDD`` and 2.24% on ``VSS``.

The two rows of the power ratios are the record "Power Ratios with Margin", the RTL of
commit 76dc860 laid out by the main flow at four threads. Their figures are
sign-off's ``--only`` runs of the slack check, area is the final report's
standard-cell area without the banks, and the router's overflow and
violations were not read.

The two rows of the mutants of 2.0 (record "Mutants and Latency of Release
2.0") lay nothing out. The first gives the survivor proofs and draws of
sign-off's ``mutants`` check on the RTL of commit 3a1650c, with the bench of
commit 4b24260, and the latency count that the bench and the specification
now share. The second repeats the default draw and draw 1 at both levels
and draw 5 on ``jde4`` on the RTL of commit 76dc860, which the power
changes left and the release carries, with the bench of commit dc7bc94, and
the proofs of their survivors on that RTL.

The three rows of the fast grade are the record "Fast Grade: First Full
Pass", each a whole sign-off run of ``jde4f`` at 800 ps on a layout built
in the working tree at eight threads. The first gave SIGNOFF FAIL on
``record`` alone, the second on ``ir`` (2.68% of ``VDD`` at a bank), and the
third, with ``--record``, SIGNOFF PASS. Area is sign-off's cell area, banks
out.

The three release rows of 2.1 are the record "Release 2.1": ``make signoff``
of commit 199d107 from an empty build folder in a clean clone, with the lock
beside it, at eight threads. Their layouts equal those of release 2.0
(``jde``, ``jde4``) and of commit a86d740 (``jde4f``) byte for byte, so
their figures are those rows' figures.

The two rows of the mended timing unit and the three release rows of 2.2 are
the record "Release 2.2". The first two are layouts of ``jde4f`` built in the
working tree at eight threads and read by sign-off's ``--only
slack,electrical`` runs; the first was not read for area. The release rows
are ``make signoff`` of commit 968f051 from an empty build folder in a clean
clone, with the lock beside it, at eight threads; their DEFs equal those of
the working tree at commit 4a632fb, so the second row is the layout of the
release row of ``jde4f``. Area is sign-off's cell area, banks out.

2. Figures of the routed design
===============================

The project's own clock check (``make clock-check CLOCK_STAGE=6_final``)
times every register and bank clock pin of ``clk_smp`` on the routed design
of the row of release 1.4, 8,077 sinks in all, of
which 12 are bank clock pins, the spare cells' tied clock pins left out, with the wires extracted and one corner loaded
at a time. Insertion is the latest arrival. Skew is the spread
of the late arrivals, from the earliest sink to the latest, and the spread of
the early arrivals is smaller at every corner. Every late arrival carries the
same 5% late derate, which puts no derate between two sinks and makes the
figure 1.05 times the spread without derates. The specification reads its
80 ps limit against that spread (specification, section 13.5). The last
column is the latest late arrival less the earliest early arrival, each with
its 5% derate, and is given for information.

The following table gives the check's figures against the specification's
limits of 350 ps and 80 ps. At SS the last column is over 80 ps, and the
limit is not read against it. Release 1.0 gave 271.8, 43.5 and 77.8 ps at
SS, release 1.1 285.7, 47.2 and 81.6 ps, and release 1.2 314.5, 77.4 and
111.2 ps. Release 1.3 gave the same figures as 1.4, whose one new sink is the
used spare flop on a leaf of the register block's gate.

======== ==================== ==================== ====================
Corner   Insertion (ps)       Skew (ps)            Late against early
                                                   with derates (ps)
======== ==================== ==================== ====================
SS       287.3                52.3                 84.1
TT       217.5                42.3                 64.9
FF       179.1                37.0                 55.1
======== ==================== ==================== ====================

``layout.png`` and ``layout_jde4.png`` show the routed designs of ``jde``
and ``jde4`` of the release build of 2.0 (commit 0fde93c) without their
supply straps, and ``placement_jde.png`` and ``placement_jde4.png`` the
cells of the same layouts coloured by unit; the record "Release 2.0" shows
them. ``placement_jde_3a1650c.png`` and ``placement_jde4_3a1650c.png`` are
the same pictures of the build of 3a1650c, which the record "Four-Lane
Floorplan" measures. ``scripts/unit_placement.py`` draws them from each
level's final DEF. ``make LEVEL=... layout-picture`` writes the routed
pictures under ``build/`` at 0.1 and 0.4 um a pixel, and the small ones were
copied here.
``layout_jde4f.png`` and ``placement_jde4f.png`` show the final layout of
``jde4f`` (commit a86d740) in the same way, which is also the layout of the
release build of 2.1.
``layout_jde_2.2.png``, ``layout_jde4_2.2.png`` and ``layout_jde4f_2.2.png``,
and ``placement_jde_2.2.png``, ``placement_jde4_2.2.png`` and
``placement_jde4f_2.2.png``, show the three layouts of the release build of
2.2 (commit 968f051) in the same way; the record "Release 2.2" shows them.
``eco_change.png`` is the area of the metal-only change of release 1.4 with
its used cells and new nets highlighted.
