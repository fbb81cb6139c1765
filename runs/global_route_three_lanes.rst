.. ===========================================================================
.. global_route_three_lanes.rst : run record, global route of three lanes
.. ===========================================================================

=================================
Global Route of Three Lanes
=================================

1. First route
==============

The three-lane design reached global routing in the refitted outline with the
platform's reservation of a quarter of every layer. The first route left 14
edges over capacity, and repair left 4, beside the bank channels and in the
fit sequencer. Detailed routing was not started on it.

.. code-block:: text

   Total          2723226        550113           20.20%             3 /  0 / 14
   4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

2. Fix
======

M4 and up carry no cell pins, so their reservation was lowered, and a stage
check now fails global routing while any edge stays over capacity after the
last reroute. That check failed once, on a later placement that left one
edge over (reservations of 0.20 and 0.10), below the last lane's pattern
bank where the fit sequencer's nets pass west. It then also failed
wrongly once, on a congestion report left by the run before, since the
router writes one only for edges over capacity; the stage now removes the old
reports first.

.. code-block:: text

   grt_post: 1 gcell edges are over capacity after repair (.../congestion_post_recover_power.rpt)
   grt_post: no gcell edge over capacity

3. Figures
==========

The following table gives the figures at global routing. Timing is read with
the sign-off constraints of the functional mode, setup at SS and hold at SS
and FF, on wires estimated from the global routes.

=============================== ==================== ==================== ====================
Figure                          Reservation 0.25     0.25 and 0.15        0.15 and 0.05
=============================== ==================== ==================== ====================
Edges over capacity, final      4                    0                    0
Setup WNS at SS (ps)            +9.2 (flow)          +6.8                 +14.5
Setup TNS (ps)                  0                    0                    0
Hold WNS, SS and FF (ps)        \-                   +18.9, +4.9          +18.7, +6.4
Wire length (um)                425,130              \-                   426,765
=============================== ==================== ==================== ====================

The last column is the layout that was routed and signed off, with the
floorplan changes of the run record "Detailed route of three lanes" and the
power grid of the run record "Static drop at the bank row".
