Strap ends
==========

Sign-off run t10-s2 left one DRC marker at the top, rule V5.M5.EN.1 at
(255.85, 2.52) um, inside ``engine_slot[3]`` at (49.79, 1.44) um of the engine.
The engine's own run e8-s1 passed, because the deck samples windows and its
sample missed the spot.

The engine's grid placed a pair of 24 nm M5 straps between the wide pairs. The
router's via from M5 to the 288 nm M6 strap is a single bar cut 24 nm wide and
288 nm long (rule ``M6_M5widePWR1p152``, no M5 enclosure). Inside a strap the
strap itself encloses the bar to the north and south, which the rule allows.
The grid builder trims each strap back to its last connection. Over the
memories' halos, and in the core margin west of the west column, the rows are
cut, so a thin strap there has no rail via below its first M6 strap, and its
south end stops flush with the bar. The cut then has no enclosure on two
adjacent sides. The north ends were clean only because rows run above the
memory columns.

The thin straps now stand only between the halos of the two memory columns,
where every row has its rail vias. The grid script finds the columns by query
and derives the first offset and the number of pairs from them.

Every strap end of both grids was then read from the DEF: for each via of the
supply nets, the enclosure of its cut on each side by the lower metal, from the
via's own shape and the same net's straps, against the deck's rules for V2 to
V7. This was a reading of the layouts for this fault, not a check of the
project.

.. list-table::
   :header-rows: 1

   * - layout
     - vias read
     - cuts short on two adjacent sides
   * - engine floorplan before the change (outline of e9)
     - 66,785
     - 9 (all thin-strap south ends in the halos and margin)
   * - engine e11, final
     - 51,601
     - 0
   * - top t14, final
     - 4,311
     - 0

The engine's and the top's sign-off runs that follow give the DRC figures
(Sign-off records).
