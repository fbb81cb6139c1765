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
M8      horizontal    2.000       7.2          M9
M9      vertical      2.000       7.2          chip grid (block pins)
======= ============= =========== ============ ==================================

Vias from M6 upwards are pitched apart by hand (0.078 um between cuts from M6
to M8, 0.114 um from M8 to M9), since the default arrays break the cut
spacing of the rule deck. M8 and M9 are as wide as the rules allow, because
their sheet resistance carries most of the drop at the bank row.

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

Each bank macro is taken as 3 mW. The following table gives the drop that
the full sign-off run of the table of runs measured at that load and the
workload's cell power (82.8 mW in all), against the specification's limit of
2.5% a rail.

======= ============ ============ ============================================
Rail    Drop         Drop (mV)    Worst place
======= ============ ============ ============================================
VDD     2.36%        16.5         first lane's histogram bank
VSS     2.21%        15.5         last lane's pattern bank
======= ============ ============ ============================================

The drop of the chip grid above the macro comes on top of these figures, so
the share of the limit that the chip grid may take is what is left of it,
0.14 points on ``VDD``.

4. Four-lane derivative
=======================

The four-lane level ``jde4`` keeps the layers, widths and via rules of
section 1. Its M7 straps stand at half pitch (2.7 um) over the bank row, and
its bump sites keep the pitch of section 2 over its own outline, nine
columns centred on the width and three rows, the last 20.64 um from the
north edge. The specification, section 15.6, gives the sites and the reason
for both changes. The sites are the chip's and are not moved for the
outline, so on a die narrower than 188.8 um the pads of the outer columns
overhang the side edges. The feed rule of section 2 then takes only the
straps inside the die under them. The drop of ``jde4`` and the share left to
the chip are to come from its first static drop run, and the feed points are
written from its final DEF as for ``jde``.
