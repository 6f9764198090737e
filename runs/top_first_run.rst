First top run
=============

Run t1 took ``kimberley_hse`` to GDS and its views, with the four engines of
run e3 as hard macros abutting below a 41 um band. The top's own logic came
out of synthesis at 20,478 cells and 8,273 flops, against 13,000 and 4,500
planned, so its five core chains hold 1,625 flops each and the ring chain 147.

Every path that fails starts at ``scan_en``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ring.command_bits[1]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by ring_clk)
                           500.00  925.47 v input external delay
                                  1049.86   data arrival time
                                   868.90   data required time
                                  -180.95   slack (VIOLATED)

The flow reads the constraints in their flow mode, in which ``scan_en`` is
left free and timed at the functional clock with the 500 ps budget of the
other ports, counted from the mean clock arrival of about 425 ps once the
tree is built. That leaves no time for the tree that drives the scan enable
of 8,273 flops, four engines and the clock gates. In the functional mode
``scan_en`` is held at 0, and in the shift mode its budget is 4 ns, so
neither sign-off mode times these paths so. Without the paths from
``scan_en``, the top meets timing:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - WNS without ``scan_en`` (ps)
   * - placement
     - -179.8
     - -26.8 (``u_ring.live_count[127]``)
   * - final, extracted
     - -181.0
     - +0.8 (``u_merge.edge_out_data[9]``)

The constraints' flow mode then gave the paths from ``scan_en`` ten core
periods for setup, since it changes only between shift and capture at the
shift clock, and no setup check into the ring clock. Run t3 met timing at
every stage:

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS (ps)
     - final WNS (ps)
     - final TNS (ps)
     - final hold WNS (ps)
     - SLVT after the tree
   * - t1
     - -179.8
     - -181.0
     - -26,302
     - +13.7
     - 12.2%
   * - t3
     - +18.1
     - +30.3
     - 0
     - +13.8
     - 4.5%

The tree balanced the engines against the top's registers by the insertion
delay in the engine's timing view. The registers that drive the record bus
are clocked at 386 to 401 ps, and the engines' clock pins at 154 to 174 ps,
which the engines' own 224 to 237 ps of latency brings level with them.

The global router reported 1,260 overflows, on M4 and M6 along the engines'
north edges, where each engine takes 644 pins in 68 um. Its tightest area,
at 105% of what detailed routing can fill, lay between y = 140.2 and 142.5 um,
across the engines' edge, and 0.2% of the die was above 100%. Detailed
routing ended with no markers. The flow's drop analysis, fed at every
M9 pin, read 2.1 mV on VDD. The bump sites that sign-off feeds from were not
analysed here.
