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
=============================== ============= ========= ========= ========= ========== ======= ============

The first global route of three lanes left 4 edges over capacity after
repair, and the first detailed route 1,072 violations; the figures above
are those after the fixes that the records give.

The last row is the full sign-off run that wrote ``signoff.csv`` and gave
SIGNOFF PASS, on the layout with the scan outputs held low outside shift.
Sign-off counts 8,804 um2 of cells, as it leaves taps out, and its
utilization is 54.2%.

2. Figures of the routed design
===============================

The project's own clock check (``make clock-check CLOCK_STAGE=6_final``)
times every register and bank clock pin of ``clk_smp`` on the routed design
of the last row above, 7,994 sinks in all, with the wires extracted and one
corner loaded at a time. Insertion is the latest arrival. Skew is the spread
of the late arrivals, from the earliest sink to the latest, and the spread of
the early arrivals is smaller at every corner. Every late arrival carries the
same 5% late derate, which puts no derate between two sinks and makes the
figure 1.05 times the spread without derates. The specification reads its
80 ps limit against that spread (specification, section 13.5). The last column is the latest late
arrival less the earliest early arrival, each with its 5% derate, and is
given for information.

The following table gives the check's figures against the specification's
limits of 350 ps and 80 ps.

======== ==================== ==================== ====================
Corner   Insertion (ps)       Skew (ps)            Late against early
                                                   with derates (ps)
======== ==================== ==================== ====================
SS       269.3                48.7                 80.6
TT       206.2                39.6                 64.0
FF       171.7                35.8                 55.2
======== ==================== ==================== ====================

``layout.png`` shows the routed design without its supply straps. It is
written by ``make layout-picture``, which also writes a full-size picture
under ``build/``.
