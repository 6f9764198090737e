Repair after routing and the ECO
================================

Hold repair aims at 15 ps before routing, but the engine of run e6 ended at
+1.6 ps in the flow's final report and +4.9 ps at sign-off (FF, from
``cdfl_data`` into ``load_data``). Two things took the margin. The repair after
global routing stopped short on the engine's input ports and scan paths:

.. code-block:: text

   [INFO RSZ-0046] Found 177 endpoints with hold violations.
       final |     263 |     307 |            0 |    +0.4% |   6.330 |   0.000 | live\[7\]\[5\]$_SDFFE_PP0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

and extraction then read shorter delays than the global routes had. Flat
timing reads hold inside a block 4 to 6 ps worse than the block alone, so
+1.6 ps left no room.

The route stage of each level now ends with a round of repair on its own
extraction, read for each corner. It takes no step where setup, hold (12 ps in
the engine, 10 ps at the top), slew, capacitance and fanout are met. Otherwise
it repairs with the fillers out and only new and resized cells free to move,
takes the wires off every net whose pins changed or moved, and routes those
nets alone again. At the top the same round first balances the engines'
clocks (Engine clock balance).

.. list-table::
   :header-rows: 1

   * - run
     - flow hold (ps)
     - sign-off hold, FF (ps)
     - sign-off setup, SS (ps)
     - cells changed after routing
   * - e6
     - +1.6
     - +4.9
     - +6.4
     -
   * - e8
     - +10.0
     - +9.5
     - +17.5
     - 4, 8 nets routed again
   * - t10
     - +8.2
     - +6.9
     - +60.0
     - 12, 24 nets routed again

At the top the hold margin before routing is 8 ps (Band congestion). Flat
timing of e8 and t10 reads its worst hold at 8.0 ps, on a scan input of the
top. The ten worst hold paths at FF all end in the top's own registers, so
none inside an engine is below 10.6 ps.

The ECO (``make eco``) runs the same round on each level's final database. It
reads sign-off's parasitics from ``build/signoff/LEVEL/parasitics`` where a
sign-off run left them, and acts only below 5 ps of hold or 12 ps of engine
clock gap, so that a layout that the route stage closed comes out unchanged.
It writes the database, DEF, netlist, parasitics and GDS of its own variant
(``results/asap7/LEVEL/eco/``), the top's GDS with the engine's from its own
ECO. On e8 and t10 it found nothing to repair, and the DEF and netlist of both
levels equal those of the flow, in 31 s. With sign-off's parasitics of e8 and
the hold margin raised to 15 ps for a trial, it added 22 hold buffers and
resized one cell, routed 46 nets again with no router marker, and left setup
at +18.6 ps, in 41 s.
