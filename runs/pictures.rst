Pictures
========

The pictures in ``images/`` are the flow's own, drawn from the DEF of runs e22
and e8k30b (engines) and t30 and t8k30c (tops) by ``flow/scripts/pictures.tcl``
and reduced to 600 pixels with ``convert -resize 600x600``. The pictures of the
tops' clock branches are drawn from t30's and t8k30c's final GDS and DEF by
``scripts/layout_picture.py --clock``, and the README's picture from t30's final
GDS by the same script. Congestion is the global router's usage per tile, from
blue (free) to red (full).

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
     - the top's congestion; the red line lies in and just above the 14 um
       register strips over the engines, where the shared record and read-data
       buses run along the strips and the last global-route overflows stand
   * - ``kimberley_hse_clock_branch.png``
     - the engine branch's routed wires in red over the top: the root below the
       clock pin, the centre buffer, the two pair buffers each with its engines'
       gates at the west ends of the engines, and the facing drivers' nets into
       the strips
