Engine outline
==============

The engine's outline follows from its six memories and its synthesized
standard cells, which must fill no more than 60% of the area beside the
memories, their halos and their channels.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - memories, 6 of 16.72 x 42.0 um
     - 4,213 um2
   * - standard cells, synthesized (15,573 cells, 3,869 flops)
     - 2,237 um2
   * - the same with every flop a scan flop
     - 2,519 um2
   * - one column: 16.72 um, a 2 um halo and a 1.40 um channel wide, three memories, two 2.016 um gaps and a 2 um halo high
     - 20.12 x 132.0 um
   * - outline
     - 68.256 x 140.4 um
   * - area beside the two columns
     - 4,270 um2
   * - standard cells over that area
     - 59%

The channel in front of each memory's pins is a soft blockage as wide as
five BUFx2 cells (1.40 um), since every input of the memory needs about that
many hold buffers and the pins stand one to a row.

The first outline was 68.04 um wide. The top's first floorplan then stopped
when the second engine was placed:

.. code-block:: text

   [ERROR MPL-0041] Couldn't place engine_slot\[1\].u_engine. Found overlap
   with other macros: engine_slot\[0\].u_engine.

68.04 um is a whole number of sites but not of M5 tracks (48 nm), so engines
placed side by side cannot all have their north pins on the top's tracks. The
width became 68.256 um, a multiple of 0.432 um, and the top's core starts at
1.296 um, so that every engine lands on both grids. Run e3 used this outline:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold WNS (ps)
     - note
   * - placement
     - +35.0
     -
     - ideal clocks, 73.8% of the core with the memories
   * - clock tree and repair
     - +2.8
     - +15.0
     - latency 224 to 237 ps, skew 13 ps, 9.8% SLVT
   * - global route
     - +1.9
     - +15.0
     - 2 overflows
   * - final, extracted
     - +3.9
     - +0.2
     - 0 router markers, worst drop 9.1 mV on VDD

Hold repair inserted 2,540 buffers after the tree and 531 more after global
routing, most of them on scan paths and at the memories' inputs. The final
hold slack at the fast corner is 0.2 ps, below the 15 ps margin that repair
aims at, because extraction found shorter delays than the estimate.
