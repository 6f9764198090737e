Band halo
=========

Run t1 left 1,260 global-routing overflows on M4 and M6 in a strip about 2 um
high along the engines' north edges, where the record, CDF and output buses
reach 644 pins in each 68 um. Run t2 widened the row keep-out above the
engines from 0.54 um to 2.16 um, to leave the pins a channel free of cells.

The global router's tightest area in both runs lay between y = 140.2 and
142.5 um, across the engines' edge, at 105% (t1) and 106% (t2) of what
detailed routing can fill.

.. list-table::
   :header-rows: 1

   * - run
     - keep-out above the engines (um)
     - overflow
     - die above 100%
     - run time to detailed route
   * - t1
     - 0.54
     - 1,260
     - 0.2%
     - 3 min
   * - t2
     - 2.16
     - 1,907
     - 0.4%
     - 8 min

The tightest area lies across the engines' edge, half of it inside the
engines' own obstruction, so the keep-out took cells away from the band
without giving the pins more tracks, and the cells it displaced crowded the
rest of the band. The keep-out went back to 0.54 um. The comparison is not
clean: the RTL of the top changed between the two runs, and t2 still had the
failing ``scan_en`` paths of t1, whose repair added buffers in the band. In
every run detailed routing ended without markers.
