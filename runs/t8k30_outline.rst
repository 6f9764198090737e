Outline of the 8K30 derivative's top
=====================================

The derivative's top holds two ``hse_engine_8k30`` partitions of 104.112 x
97.2 um (engine run e8k30b), abutting on the core's south edge, and the north
band above them. The die is 210.816 um wide: the two engines and the base's
core margins of 1.296 um. Only the band's height was open.

Its own logic came out of synthesis at 13,377 cells, 5,754 registers and
2,447 um2, against about 16,000 cells in the plan's estimate. Scan flops,
repair and spares bring it to about 3,060 um2 at placement and 3,210 um2
after routing, against the plan's 3,680 um2.

Two outlines were placed and taken through the first global route:

- A sizes the band from the shared units' area at the density that the
  four-engine band routes at. On t29 that band is 12,396 um2 of rows holding
  4,140 um2 of cells at placement (33.4%), and 4,316 um2 after routing. A band
  of 43.74 um (162 rows) gives the same density here.
- B sizes the core for 62% flat utilization, which leaves a band of 34.83 um
  (129 rows).

A gives 57.7% flat, under the 61% floor, so B is the outline unless it fails
placement or routing.

.. list-table::
   :header-rows: 1

   * - figure
     - A, band at the base's density
     - B, 62% flat
   * - die (um)
     - 210.816 x 143.10
     - 210.816 x 134.19
   * - aspect
     - 1.473
     - 1.571
   * - core (um2)
     - 29,347
     - 27,492
   * - band (um2)
     - 9,108
     - 7,252
   * - top cells at placement (without taps), scan flops
     - 15,417, 5,770
     - 15,264, 5,762
   * - top cell area at placement (um2)
     - 3,084
     - 3,058
   * - spare groups
     - 16
     - 8
   * - band density at placement
     - 33.9%
     - 42.2%
   * - flat utilization at placement (floorplan check)
     - 57.7% (fails 62 +- 1)
     - 61.5%
   * - the same without the spares of both levels
     - 57.4%
     - 61.3%
   * - WNS at placement, ideal clocks (ps)
     - +82.2
     - +78.3
   * - WNS after the clock tree and repair (ps)
     - +5.1
     - +23.1
   * - WNS after global routing and its repair (ps)
     - +19.4
     - +36.6
   * - first routes before rip-up (tracks over)
     - 1,907
     - 1,757
   * - overflow after the first global route (tracks)
     - 0
     - 0
   * - tightest area, share of what detailed routing can fill
     - 95%, x 88.9 um, y 103.7 um
     - 93%, x 99.2 um, y 110.6 um

Utilization is the floorplan check's: two engines of 6,921 um2 (e8k30b's
placement, memories and cells) and the top's cells over the top's core. The
spares are 21.5 um2 an engine and 14.3 um2 (B) or 28.7 um2 (A) at the top.

B routes as cleanly as A and times better after the clock tree. Its band is
denser than the base's, but it is also 72 um shorter than the base's and
carries buses across one engine boundary instead of three, so M4 and M6 stay
at 39% and 38% of their tracks over the die, against 42% on t29. The tightest
area of both lies in engine 0's strip, 4 to 17 um west of the boundary between
the engines. B is the outline of record. The first full pass on it (t8k30a)
is the same run as B up to the first global route. After routing, the top's
cells of t8k30b take 3,230 um2 with the taps and e8k30b's routed engine 7,006
um2, so the flat utilization after routing is 62.7%.

Two earlier pairs of the same runs were not kept. The first used a stand-in
for the engine (the four-engine engine's abstract stretched to 103.896 x 97.2
um, with its timing views) and gave 2 tracks over for A and 3 for B, all on M2
in engine 0's strip above the stand-in's pins. Those two figures rest on the
stand-in. The second used the derivative engine's first views (e8k30a) and
ended both first routes with no overflow, as here. Every figure in the table
is from e8k30b's views.

The outline's area joins the locked limits when it is fixed. The derivative's
engine may still be laid out again on the same outline, which leaves the top's
outline as it is but moves its pins and its figures.
