.. ===========================================================================
.. power_grid.rst : power grid and assumed supply bumps
.. ===========================================================================

==================================
Gotland-JDE Power Grid and Bumps
==================================

1. Grid
=======

The macro has one supply pair, ``VDD`` and ``VSS``. Standard cells take it
from M1 and M2 rails along every row, and straps on M5 to M9 carry it down
from the chip grid, whose pins are on M9. The bank macros carry their
supplies on horizontal M4 bars, which the M5 straps cross and join. The
following table gives the straps; the pitch holds one strap of each net.

======= ============= =========== ============ ==================================
Layer   Direction     Width (um)  Pitch (um)   Joined to
======= ============= =========== ============ ==================================
M1, M2  horizontal    0.018       0.54         each other, and M2 to M5
M5      vertical      0.120       5.4          M6, and the banks' M4 bars
M6      horizontal    0.288       5.4          M7
M7      vertical      0.544       5.4          M8
M8      horizontal    2.000       6.4          M9
M9      vertical      2.000       6.4          chip grid (block pins)
======= ============= =========== ============ ==================================

Vias from M6 upwards are pitched apart by hand (0.078 um between cuts from M6
to M8, 0.114 um from M8 to M9), since the default arrays break the cut
spacing of the rule deck. M8 and M9 are as wide as the rules allow, because
their sheet resistance carries most of the drop at the bank row. Both
levels have them on 6.4 um. ``jde`` had them on 7.2 um until its drop was
judged at full load (section 3).

2. Supply bumps
===============

The static drop is computed with the chip feeding M9 at assumed bump sites.
The following table gives them, in microns from the die's south-west corner.
Each bump is a square pad of 16 um. A column belongs to ``VDD`` where the
sum of its row and column index is even, and to ``VSS`` otherwise, so that
each rail has twelve bumps.

=========== =====================================================
Rows (y)    20, 58, 96
Columns (x) 10.5 + 21.6 k, for k = 0 to 7 (10.5 to 161.7)
Pad         16 x 16 um, centred on the site
Feed        five points, 3.5 um apart, along every M9 strap of the
            bump's rail that lies wholly under the pad and inside the die
=========== =====================================================

The feed points in the sign-off configuration are written from the final DEF
by ``scripts/bump_sources.py``, and must be written again whenever the
outline or the straps move. The chip's bump map has to give each rail at
least this cover over the macro.

3. Static drop
==============

The grid is judged at full load. Sign-off takes the power of the workload
run over its carry series (``carry_start_ns`` to ``carry_end_ns``), the
full-load phase with the most standard-cell power, in which every bank
accumulates in every slot. Each bank macro draws its Liberty power in that
window and the 3 mW that the specification sets. Without a window, sign-off
averaged the whole run, whose stopped spans between the phases pulled the
power of ``jde`` down to 45.4 mW and hid the load of the grid (run record
"Sign-Off Power Window and Static Drop").

The following table gives the drop of each rail at both levels against the
specification's limit of 2.5%, from sign-off's ``power`` and ``ir`` checks
in its record run on the layouts of commit 133a7e8 at eight threads, which
have the straps of section 1. Power includes the banks. The last column is the worst pin of the
input registers on the south edge, which ``scripts/drop_map.py`` read from
the same runs.

========= ========= ========== ======== ============ ================================= ================
Level     Power     Rail       Drop     Drop (mV)    Worst place (x, y in um)          Input registers
          (mW)
========= ========= ========== ======== ============ ================================= ================
``jde``   83.3      ``VDD``    2.45%    17.2         lane 0 histogram bank             0.46%
                                                     (27.9, 97.8)
``jde``   83.3      ``VSS``    2.24%    15.7         lane 2 pattern bank (67.1, 97.4)  0.36%
``jde4``  102.9     ``VDD``    2.28%    16.0         lane 0 histogram bank             0.36%
                                                     (27.9, 106.5)
``jde4``  102.9     ``VSS``    2.30%    16.1         lane 3 pattern bank (97.9, 106.1) 0.33%
========= ========= ========== ======== ============ ================================= ================

The worst drop of each rail lies at the supply node of a bank, in the bank
row by the top bump row. The standard cells see at most 1.64% (``jde``) and
1.46% (``jde4``), along the north edge above the banks. The input registers
on the south edge see less than 0.5% at both levels, although the lowest
bump row of ``jde4`` lies about 30 um from that edge against 20 um on
``jde``. On straps of 7.2 um, the release build of commit 3a1650c reached
2.58% on ``VDD`` of ``jde``. The drop of the chip grid above the macro comes
on top of these figures, so the chip grid may take what is left of the
limit, 0.05 points on ``VDD`` and 0.26 points on ``VSS`` of ``jde``, and
0.22 and 0.20 points on ``jde4``.

4. Four-lane derivative
=======================

The four-lane level ``jde4`` keeps the layers, widths, pitches and via rules
of section 1. Its bump sites keep the pitch of section 2 over its own
outline, in nine columns centred on the width and three rows, the last
20.64 um from the north edge. The specification, section 15.6, gives the
sites. The sites are the chip's and are not moved for the outline, so on a
die narrower than 188.8 um the pads of the outer columns overhang the side
edges. The feed rule of section 2 then takes only the straps inside the die
under them. The feed points are written from the final DEF of ``jde4`` as
for ``jde``, and section 3 gives its drop.

5. Fast grade
=============

The fast grade ``jde4f`` keeps the layers, widths and via rules of section
1 with two changes, both settings of its own level (``flow/jde4f.mk``): the
M8 and M9 straps stand on a 6.0 um pitch (``PDN_TOP_PITCH_UM``), and the
grid of the bank macros adds M5 straps of each rail, 0.12 um wide on a
1.8 um pitch, over the inside of each bank, clear of its pin edge and tied
to M6 (``PDN_BANK_M5_PITCH_UM``). With the M5 straps of the core pitch alone
a bank at 3.35 mW dropped 2.68% of ``VDD``, 13 mV of it between the grid
and the bank (specification, section 16.5). Its bump sites keep the pitch of
section 2 in nine columns centred on its 190.944 um width and three rows,
the last 20.64 um from the north edge; no pad overhangs the die. The feed
points are written from its final DEF by the same script (165 on ``VDD``,
160 on ``VSS``). On the release build of 2.2 the drop is 1.52% on ``VDD``
and 1.61% on ``VSS`` at the workload's carry series (integration notes,
section 12.7).
