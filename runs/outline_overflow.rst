Outline at 62% and overflow before detailed routing
===================================================

The outline of record until this run, 275.6 x 183.6 um, held the block at
64.9% flat utilization, and the floorplan check accepted 62 +- 3 points. The
check now accepts 62 +- 1, and the outline is fixed at 52,100 to 53,800 um2.
The first global route overflowed on the engines' pin rows at the top (52
tracks in t10) and in the engine's centre (8 in e8).

The added area went where the reports showed it short. Each engine is 1.73 um
wider, which widens the logic between its memory columns, and the north band
is 3.8 um taller (Specification, Floorplan). The die is 282.528 x 187.38 um,
52,940 um2, at an aspect of 1.51, and the floorplan check reads 61.4% on
layout e11 with t14.

Engine
------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - hold buffers
   * - e8
     - outline of record
     - 8
     - not counted
   * - e9
     - 69.984 um wide, thin straps between the halos (Strap ends)
     - 2
     - 2,656
   * - e10
     - hold margins 5 and 3 ps (Hold margins)
     - 2
     - 2,064
   * - e10, density 0.59
     - target density near the free area's average
     - 13
     -
   * - e10, density 0.65
     -
     - 3
     -
   * - e10, inflation 3
     - routability inflation 3 in place of 2
     - 1
     -
   * - e11
     - routability inflation 4
     - 0
     - 1,843

The hot spots lay in the centre column beside CDF banks 0 and 2, on vertical
tracks that the CDF load data takes from the north pins down to the banks. A
lower target density spread the logic into the channels' mouths and made it
worse. The placer's routability mode swells cells in the areas that its
route estimate marks congested. With the swelling raised from 2 to 4 the
first route ends with no overflow, at the cost of some setup margin after the
clock tree (+0.9 ps against +4.6 ps, mended by the repair that follows):

.. code-block:: text

   M5              133185         20804           15.62%             0 /  0 /  0
   Total           735650        222196           30.20%             0 /  0 /  0

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
   * - t10
     - outline of record
     - 52
   * - t11
     - new outline, engine e9
     - 74
   * - t12
     - hold margins 4 and 3 ps, engine e10
     - 50
   * - t12, strip 14 um
     - strips 14 um high in place of 10
     - 22
   * - t12, strip 16 um
     -
     - 16
   * - t12, strip 18 um
     -
     - 29
   * - t12, strips released after placement
     - the legalizer no longer keeps other cells out of the strips
     - 584
   * - t12, strip cells adopted
     - every cell that placement left in a strip joins it
     - 511
   * - t12, cells moved over the band
     - cells above a strip moved up in proportion, density 0.40
     - 2 to 9
   * - t12, pins in bit order
     - every north pin placed by script, in bit order, spread evenly
     - 87
   * - t12, placement without timing
     - the placer's timing mode off
     - 50
   * - t13
     - strip 14 um, cells moved over the band, density 0.40, engine e11
     - 17
   * - t14
     - strip 14 um, density 0.40, new buffers at the pins join the strip
     - 3

Two findings decided the top. First, the legalizer treats a strip as a fence
for every cell outside its group, so the strips keep the engines' pin rows free
of the band's logic. Releasing them after placement put repair buffers and
logic on the pin rows, and the first route overflowed by 584 tracks there.
Second, the repair before legalization puts each new buffer at the pin it
serves, which for a facing register is on the engine's edge, below the strip.
The legalizer then pushed those buffers out of the strip onto the row above
it, and the congestion map showed one hot row along the strips' top edge. Such
cells now join the strip of the engine below them before each legalization
(``strip_join.tcl``), 900 of them in t14. The strips are 14 um high, where the
row above them carries less of the band's through traffic than at 10 um.

Moving the band's cells by script (the proportional move) gave from 2 to 17
tracks on engines that differed only in their placement, so it was dropped.
Pins placed in bit order and spread over the edge gave 87, because the placer
then spread the band's logic under them; the pin placer's own order within
each group's segment is kept, and Integration, Pin order gives it. The
placer's timing mode adds about 2,400 buffers to the band, but without it
the overflow was 50.

t14 ends its first global route with 3 tracks over the router's reserve, each
on one gcell edge with free tracks, two on M2 and one on M4 at x = 126 to
137 um, y = 159 to 163 um, 4 to 7 um above engine 1's strip:

.. code-block:: text

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (117.4, 157.3) (119.7, 159.6) um: 104% of what detailed routing can fill
   M2              313384        103259           32.95%             1 /  0 /  2
   M4              375657        169826           45.21%             1 /  0 /  1

A raised swelling in the top's placement (4) gave the same 3 tracks with a
tightest area of 102%. Detailed routing ends with no violation. The top's
overflow stays listed in ``signoff/pending`` with this figure: the remaining
edges are where the band's logic meets the strip's fence, and removing them
needs the band's cells to cross that fence, which the legalizer does not
allow.

What was not tried: a taller band, which the outline's area goal leaves no
room for at 61% to 63%, and a smaller top, which the frozen RTL fixes.
