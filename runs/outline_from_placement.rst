.. ===========================================================================
.. outline_from_placement.rst : run record, outline from the first placement
.. ===========================================================================

====================================
Outline from the first placement
====================================

1. Run
======

The full RTL with four lanes was synthesized and placed at the first outline
estimate of 184.0 x 122.7 um (cells estimated at 9,576 um2). The floorplan
check failed on utilization.

.. code-block:: text

   FAIL utilization: 58.1% of the core, target 54% (placed: 45.9 to 55.0)

2. Cause and fix
================

The units came out larger than their first estimates, chiefly the TIE units
(about 4,200 cells each against 1,500) and the fit sequencer (9,100 against
7,000). The outline was refitted from the placed area: standard cells with taps
and scan flops, 10,350 um2, plus 4% for the clock tree and hold buffers,
gives 10,760 um2 and, with the banks, a die of 195.7 x 130.5 um. A clock tree
run on that placement, with hold repair, reached 54.7%.

3. Figures
==========

The following table gives the figures before and after the refit. Timing is
at the slow corner with ideal clocks, 5% derates and 27 ps of setup
uncertainty, before and after the setup repair that ends placement.

=============================== ================ ================
Figure                          Estimated        Refitted
=============================== ================ ================
Die (um)                        184.0 x 122.7    195.7 x 130.5
Standard cells, placed          68,278           69,477
Cell area, placed (um2)         10,228           10,320
Utilization, placed             58.1%            52.2%
Setup WNS, placed (ps)          -38.0            -30.9
Setup TNS, placed (ps)          -653             -595
Setup WNS after repair (ps)     +41.0            +38.7
SLVT share after repair         13.8%            16.7%
=============================== ================ ================

The RTL changed slightly between the two runs, which accounts for part of
the difference in cells. Both placements used a synthesis at medium effort.

4. Not done
===========

The routed area, which fixes the outline at RTL freeze, is not yet known.
The 4% allowance for the tree and hold buffers rests on one clock tree run
on the refitted placement, without routing.
