.. ===========================================================================
.. static_drop_bank_row.rst : run record, static drop at the bank row
.. ===========================================================================

=============================
Static Drop at the Bank Row
=============================

1. Run
======

The first full sign-off of the routed three-lane design failed four checks:
static drop, the structure check, the port buffers and the record of
figures.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 577 s
           fail drop/VDD: 5.7483 % (at most 2.5), 40.2 mV at g_lane[0].u_hist_bank.u_ram.u_macro (27.932, 97.824)
           fail drop/VSS: 4.89 % (at most 2.5), 34.2 mV at g_lane[0].u_hist_bank.u_ram.u_macro (27.932, 97.44)
   FAIL  structure    5 of 6 items passed, 40 s
           fail constant_output: 18 constant outputs not listed under [[allow]] what = "constant_output"
   FAIL  electrical   12 of 13 items passed, 174 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

2. Cause
========

The drop map put 20 to 40 mV over the north-west quarter, where the six
banks draw 3 mW each, against 3 to 15 mV elsewhere. The banks were fed from
bumps about 20 um away along M8 and M9 straps of 1.6 um on a 21.6 um pitch,
which carry most of that drop at sign-off's sheet resistance. Feeding each
bump at five points along its strap instead of three moved the drop from
5.75% to 5.71%, so the points were not the cause.

The stream word's fourth slot has no lane with three lanes, so its data and
keep bits are tied low. The first two scan chains ended on a flop that drove
its port directly, since stitching had removed the port buffer that
placement put on the tied output.

3. Fix
======

The M8 and M9 straps are now 2 um wide, the widest the rules allow, on a
7.2 um pitch, and the M7 straps are on a 5.4 um pitch. The bump sites stay
where they were (the power grid document), with the feed points on the new
straps. The constant outputs are listed under ``[[allow]]`` with their
reason, and each chain now ends in a buffer of its own beside its port.

The project's reset check on the routed netlist then found two scan outputs
unknown for 220 cycles after both resets, because the last flop of a chain
need not have a reset; choosing chain ends by their reset did not cure it.
Each chain now passes an AND with ``scan_en`` before its buffer, so that the
scan outputs are low outside shift, as the RTL drives them, and the
equivalence check compares them too.

4. Figures
==========

The following table gives the sign-off figures before and after. The last
column is the run that wrote ``signoff.csv``, on the layout with the scan
output gates.

=============================== ================ ================ ================
Figure                          First grid       Stronger grid    Scan outputs
                                                                  gated
=============================== ================ ================ ================
Drop on VDD                     5.75% (40.2 mV)  2.36% (16.5 mV)  2.36% (16.5 mV)
Drop on VSS                     4.89% (34.2 mV)  2.21% (15.5 mV)  2.21% (15.5 mV)
Power (mW)                      82.8             82.8             82.8
Setup slack (ps)                +25.0            +20.5            +28.7
Hold slack (ps)                 +5.0             +5.2             +4.0
Clock latency, mean at SS (ps)  217.6            223.1            217.8
Clock skew (ps)                 19.8             19.6             21.3
Router violations               0                0                0
Wire length (um)                322,576          320,051          321,191
Checks failed                   4                1 (record)       none
=============================== ================ ================ ================

One run between the last two columns failed the exceptions check: with the
scan outputs gated, the false path to them matched no path in functional
mode. It now stands only in the layout flow, where ``scan_en`` is free.

The drop passes with 0.14 points to spare, and rests on assumed bump sites
and on the banks' power as the specification states it (3 mW each), so the
figure is an estimate.
