.. ===========================================================================
.. detailed_route_three_lanes.rst : run record, detailed route of three lanes
.. ===========================================================================

=================================
Detailed Route of Three Lanes
=================================

1. Run
======

The first detailed route of the three-lane design stopped after five rounds
with 1,072 violations, which no longer fell.

.. code-block:: text

   Violations left: 375 Metal Spacing on M1, 375 Metal Spacing on M2, 105 Lef58SpacingEndOfLine on M4,
     105 Metal Spacing on M4, 53 Corner Spacing on M4, 51 Lef58EolKeepOut on M4, 5 Lef58EolKeepOut on M2
   29 at ( 9.66 83.52 ) - ( 9.72 84.84 ): pins or wires hemmed in by obstructions or supply wires

2. Cause
========

Two faults lay at the bank edges. The M1 and M2 rails of the rows beside
three bank edges ended 10 nm from the banks' obstructions, which is under the
spacing rule. The M4 faults all lay at the pins of the first lane's pattern
bank, whose east edge (9.71 um) put an M5 track 2 nm inside the pin ends;
the other lanes' pins, at other offsets from the tracks, routed clean.

3. Fix
======

Rows now stop two sites (0.108 um) short of the banks. The core starts at
1.296 um, so that the first pattern bank's pins end between two M5 tracks,
and a lane pair is 30.816 um wide, a multiple of 0.144 um (the common pitch
of the M3 and M5 tracks), so that every lane's pins meet the tracks alike.
The lane channel is 14.096 um wide.

4. Figures
==========

The following table gives the router's figures before and after the fix.

=============================== ================ ================
Figure                          First route      After the fix
=============================== ================ ================
Violations at the end           1,072            0
Rounds                          5 (stopped)      7
Wire length (um)                318,224          322,576
Detailed route time             26 s             about 30 s
=============================== ================ ================

The offsets that clear the pins were found from one failing and five clean
bank edges, not from the rule deck; a changed outline must keep the pair
width and the first bank's offset.
