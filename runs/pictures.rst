Pictures
========

The pictures in ``images/`` are the flow's own, drawn from the DEF of run e19
(engine, whose placement and global route e20 keeps) and run t25 (top) by ``flow/scripts/pictures.tcl`` and reduced to 600
pixels with ``convert -resize 600x600``. Congestion is the global router's
usage per tile, from blue (free) to red (full).

.. list-table::
   :header-rows: 1

   * - picture
     - what it shows
   * - ``hse_engine_3_place.png``
     - the engine after placement: the two memory columns with their pins facing
       the centre, the logic between them and the port registers along the north
       edge
   * - ``hse_engine_3_place_congestion.png``, ``hse_engine_5_route_congestion.png``
     - the engine's congestion at placement and after routing; the densest tiles
       lie in the CDF logic between the banks
   * - ``kimberley_hse_3_place.png``
     - the top after placement: the north band above the four engine slots, with
       its two lines of spare groups
   * - ``kimberley_hse_3_place_congestion.png``, ``kimberley_hse_5_route_congestion.png``
     - the top's congestion; the red line lies just above the 14 um register
       strips over the engines, where the band's logic meets the strips' fence and
       the last global-route overflows stand
