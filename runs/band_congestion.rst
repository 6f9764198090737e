Band congestion
===============

Run t5 left 1,089 global-routing overflows in the north band after the first
route and 1,378 after the repairs that follow it, on M2, M4 and M6 between
y = 141 and 170 um. Three causes showed in its reports.

- The repair after global routing buffered 4,858 nets and added 5,255 buffers,
  nearly all for the layout tool's own crosstalk rule on nets into the
  engines, which no limit of the project asks for:

  .. code-block:: text

     [INFO RSZ-9972] Found 3742 net(s) into or over blocks that need sharper edges.
     [INFO RSZ-0038] Inserted 5255 buffers in 4858 nets.

- The top's registers that face an engine were not at its pins. Engine 0's
  output registers stood at x = 242 um, 170 um east of it, beside the merger,
  and engines 1 to 3's status registers beside the ring at the west end, so
  their wires ran the length of the band.
- Hold repair after the clock tree added 3,358 buffers, most of them on scan
  paths and on input ports.

The layout tool's crosstalk buffering is now off (``tools/``). Every register
that faces an engine, found through at most three cells of logic from the
engine's pins, is held to a 10 um strip of the band above that engine, as the
plan asks. The top's hold margin for repair before routing went from 15 to
8 ps, since the repair after routing now brings every end to 10 ps on the
extracted layout (Repair after routing and the ECO). The global router keeps
0.15 of the M4 and M6 tracks in the top for detailed routing in place of 0.25.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, first route
     - overflow, after repair
     - router markers
   * - t5
     - none
     - 1,089
     - 1,378
     - 0
   * - t8
     - strips
     - 1,772
     - 2,307
     - 0
   * - t9
     - strips, no crosstalk buffering
     - 1,384
     - 438
     - 0
   * - t10
     - t9 with record bits 157:0, hold margin 8 ps, M4 and M6 at 0.15
     - 52
     - 28
     - 0

The strips alone made it worse, because the repair buffers then crowded them.
In t10 the hold repair before routing added 1,628 buffers, and the band's M4
and M6 are 48% used.

Three other changes were tried on the RTL of t10 and dropped. Without the
strips the overflow was 191. A band 4.3 um taller gave 226 to 611 on one
placement, no better than the outline of record. Engine pins on M5 and M7,
which needed an engine 69.12 um wide to keep both pin grids, gave 622 against
380 with the same settings on M5 alone. Taking the band's M6 straps out left
49 to 122 detailed-routing markers. An M4 and M6 share of 0.10 gave 16 to 20,
but the global router's own estimate of its tightest area then rose from 110%
to 113 to 116% of what detailed routing can fill, so the lower count says
little, and 0.15 was kept.

The 28 left in t10 lie around x = 123, y = 152 um, at the east end of engine
1's pin row, where 95 timing-repair buffers and about 100 gates of the
record, save and output paths meet:

.. code-block:: text

   [INFO GRT-9010] 28 gcell edges exceed the adjusted capacity by 28 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (123.1, 151.6) (125.4, 153.9) um: 110% of what detailed routing can fill

The global router stops its rounds once no edge lacks real tracks, so these
remain counted against its reserve. Detailed routing ends with no marker in
every run above. The overflow before detailed routing is not yet zero.
