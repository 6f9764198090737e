Engine power grid
=================

Run e1 took the engine to GDS with M5 straps of 0.12 um at a pitch of 2.592 um
for each supply. Timing closed, but the flow's static analysis, which feeds the
grid at the M7 supply pins with vectorless activity, read a worst drop of
2.0% on VDD and 1.8% on VSS, against the engine's share of 0.5%:

.. code-block:: text

   Net              : VDD
   Total power      : 3.45e-02 W
   Average IR drop  : 9.08e-04 V
   Worstcase IR drop: 1.29e-02 V
   Percentage drop  : 2.05 %

A map of the node voltages in 3 by 5 um bins showed 1 to 3 mV over most of
the engine and a single area of 6 to 13 mV at the south edge, between the
lower CDF banks, where the range coder's multiplier is placed. The M7 and M6
straps are continuous there, so the drop comes from the rail segments and
their via stacks from M2 to M5, each of which carries the current of about ten
cells of the densest logic in the engine.

Run e2 halved the M5 pitch to 1.296 um, so each stack serves half as many
cells. Signal wiring still took about 18% of the M5 tracks that the straps
leave free, and the global router found 2 overflows on M3, which detailed
routing cleared.

.. list-table::
   :header-rows: 1

   * - run
     - M5 pitch (um)
     - worst drop VDD
     - worst drop VSS
     - WNS (ps)
   * - e1
     - 2.592
     - 12.9 mV (2.05%)
     - 11.2 mV (1.78%)
     - +21.8
   * - e2
     - 1.296
     - 8.2 mV (1.30%)
     - 8.5 mV (1.34%)
     - +10.3

The drop is still above the engine's share. In run e6, on later RTL, the same
analysis read 6.2 mV on VDD and 6.8 mV on VSS (0.99% and 1.08%). The figure is vectorless, and
sign-off judges the drop at the workload's activity, which was not run. The
hotspot stays where the range coder is placed, so a placement guide that
spreads it, or M3 straps over that area, is the next step if sign-off shows
the same.
