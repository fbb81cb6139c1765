.. ===========================================================================
.. outline_power_change.rst : run record, outline after the power change
.. ===========================================================================

==================================
Outline after the Power Change
==================================

1. Run
======

The power change (specification, section 14) was laid out first at the
outline fixed at RTL freeze, 174.96 x 116.64 um. Global routing stopped on
one edge over capacity after repair, and the area at that stage was already
two points over the specification's 54%.

.. code-block:: text

   Design area 10872 um^2 56% utilization.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   Error: global_route.tcl, 121 grt_post: 1 gcell edges are over capacity after repair

2. Cause
========

The change adds about 200 um2 in synthesis, most of it the read of the
16-word history store in each TIE unit (53,959 cells and 9,208 um2 against
52,430 and 9,000 um2). The layout stages add more than before: hold repair
at global route inserted 724 buffers, and the area grew by about 390 um2
from the clock tree to global route, against 64 um2 at the freeze. With the
ECO's hold buffers the routed cells come to about 9,280 um2 with taps,
against 8,883 um2 at the freeze, so the frozen outline no longer holds 54%
within a point.

3. Fix
======

The outline is derived again from the new area in ``flow/config.mk``
(``CELL_AREA_UM2`` from 8,610 to 9,030 um2). It stays a 1.5:1 rectangle on
the same grids, and the bank row, pins and bump sites follow it by query.
The die grows by 4.0%, past the locked goal of 20,408 um2, which stands in
``signoff/pending`` with both figures. The following table gives the stages
of the refitted layout, whose sign-off run is recorded in ``signoff.csv``.

============================== ============= ============= ============= =============
Figure                         Placed        Clock tree    Global route  Sign-off
============================== ============= ============= ============= =============
Design area with banks (um2)   10,146        10,446        10,854        \-
Utilization                    50%           52%           54%           54.1%
Overflow                       \-            \-            0             \-
============================== ============= ============= ============= =============

The following table compares the outlines.

================ ===================== =====================
Figure           Frozen outline        Refitted outline
================ ===================== =====================
Die (um)         174.96 x 116.64       178.416 x 118.944
Die area (um2)   20,407                21,222
Core area (um2)  19,500                20,271
Utilization      56% at global route   54.1% at sign-off
================ ===================== =====================

4. Not Tried
============

The area could also come down at the frozen outline, for example with a
store of ten words, the depth that the history needs, and a read mux of
160 rather than 256 samples. That is an RTL change with its own review, and
was not attempted.
