Engine straps
=============

The engine's M5 straps are set against the global router's cell grid. The
router counts tracks in cells of 0.57 um, from the die's origin, at both levels
(the database's ``GCellGrid`` after the first global route: X at 0, 570, 1140
and on, 122 columns in the engine and 495 at the top; the route log gives the
origin, ``GRT-0023 Grid origin: (0, 0)``). The grid cannot be set from the
design: a cell grid made in the database before the route is replaced by the
router's own.

Cause
-----

A 0.12 um M5 strap keeps 72 nm from any signal wire (the spacing table's value
for wide metal), so it closes the tracks whose wires would come closer: six
tracks where the strap is centred between two tracks, as the straps of release
1.2 were, and five where it is centred on one. A pair of them at a spacing of
0.168 um closes 12 tracks, 0.576 um, which is more than a cell column holds
(11.9 tracks). At the pitch of 1.296 um the pairs drift by 0.156 um against the
columns from one pair to the next, so about one pair in four lies wholly in a
column, and that column keeps no M5 track. Over the CDF channel (x = 19.95 to
50.7 um, 53 columns) the free M5 tracks per column, read from the straps of
e20, were:

.. list-table::
   :header-rows: 1

   * - free M5 tracks in a column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - columns, e20
     - 3
     - 3
     - 3
     - 4
     - 8
     - 4
     - 4
     - 4
     - 4
     - 12
     - 4
   * - columns, e21
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
     - 32
     - 0
     - 3
     - 14

Where the vertical demand peaks (y = 50 to 90 um, beside the middle banks) the
nets that such a column cannot take land on M3, and the first global route of
e20 ended with 8 edges one track over, at x = 22.8 to 43.3 um.

Grid
----

From e21 the wide pairs repeat every three cell columns (1.71 um), each pair
centred on a column boundary, so that the columns on either side lose half a
pair each. The thin pair (two 0.024 um straps, 0.264 um apart) stands in the
middle of the third column, between the memory columns' halos as before, and
now one track clear of them. Every M5 strap is put on an M5 track
(``-snap_to_grid``), which moves each by at most 24 nm, so that a wide strap
closes five tracks and a thin one closes one. The first pair's centre is the
first multiple of 1.71 um past the core's edge, and the script derives every
offset from the grid's cell size, the core and the memories' positions.

.. list-table::
   :header-rows: 1

   * - figure
     - e20
     - e21
   * - wide pair pitch (um)
     - 1.296
     - 1.71 (three cell columns)
   * - first wide pair (VSS, VDD, um)
     - 1.128 to 1.248, 1.416 to 1.536
     - 1.488 to 1.608, 1.776 to 1.896 (centre 1.692, boundary at 1.71)
   * - thin pairs
     - midway between the wide pairs
     - in the middle column of each pitch, 19 pairs from x = 19.49 um
   * - rail via stacks to M5, each supply
     - one per 0.648 um
     - one per 0.855 um
   * - M5 share of the core under supply metal
     - 22%
     - 17%
   * - router's M5 resources after its reserve
     - 133,185
     - 179,199
   * - router's M3 resources after its reserve
     - 159,156
     - 161,674

The M6 and M7 straps, the via cut pitch from M6 to M7, the memories' macro grid
(M4 rails to the M5 straps that cross them) and the memories' halo of 2 um are
unchanged.

Trials
------

Each grid was first tried on the placed and clock-tree layout of e20, whose
placement was made for the old straps: the power grid was removed and built
again, and the route stage ran as in the flow. The old grid rebuilt this way
gives e20's figure exactly.

.. list-table::
   :header-rows: 1

   * - grid on e20's placement
     - first global route (tracks over)
   * - 1.296 um, as released
     - 8
   * - 1.296 um, shifted by 0.1, 0.2 and 0.3 um
     - 4, 13, 10
   * - 1.296 um, on tracks
     - 3
   * - 1.14 um (two columns), pairs and thin pairs on boundaries
     - 11
   * - 1.14 um, no thin pairs
     - 1
   * - 1.71 um, thin pair mid-column, off tracks
     - 1 (1 with the pairs one or two columns further east)
   * - 1.71 um, two thin pairs on the other boundaries
     - 3
   * - 2.28 um (four columns), thin pair on the middle boundary
     - 2
   * - 1.71 um, thin pair mid-column, on tracks (kept)
     - 1

Shifts of the old pitch scatter from 3 to 13, as the reserve changes did on e16
(Overflow and engine clock balance). The pitch of two columns with thin pairs
left 4 or 5 tracks in every column, and the router then took M5 for 7.7% of its
demand against 15.7%, so M3 overflowed more. The single edge left on e20's
placement by the kept grid lies where that placement had its tightest area
(x = 38.8 um, y = 79.2 um).

Result
------

e21 is the engine laid out again from its floorplan with the new grid and the
spare flops at the gated depth (Spare cells), at eight threads. Its first global
route ends with no overflow, and the route log has no ``GRT-9010`` line:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 1702 tracks on 1404 gcell edges, 8 edges short of tracks.
   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 5/30
   [INFO GRT-9011] Tightest area (41.0, 62.7) (43.3, 65.0) um: 90% of what detailed routing can fill; 0.0% of the die is above 100%.
   M3              161674         79500           49.17%             0 /  0 /  0
   M5              179199         28761           16.05%             0 /  0 /  0
   M7              133280         36870           27.66%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - e20
     - e21
   * - first global route, tracks over
     - 8
     - 0
   * - first routes before the rounds (tracks)
     - 3,536
     - 1,702
   * - tightest area
     - 94%
     - 90%
   * - M3, M5, M7 usage
     - 53.5%, 15.7%, 29.4%
     - 49.2%, 16.1%, 27.7%
   * - router DRC after detailed routing
     - 0
     - 0
   * - setup SS, hold SS (ps)
     - see Spare cells
     - +18.08, +21.22
   * - setup FF, hold FF (ps)
     - see Spare cells
     - +105.36, +6.08

The first global route is read once per layout. Another placement may find
another hot spot: the grid leaves six or more M5 tracks in every column of the
channel, but does not bound the demand.

Not run or not met
------------------

- The cell size of 0.57 um is the router's own choice and is written into the
  grid script. The flow does not check that the router still uses it; a
  different size would put the pairs back into single columns.
- Sign-off's static drop rose from 0.065% (e20) to 0.115% on e21
  (``signoff run signoff/hse_engine.toml --only power,ir``), against the
  engine's share of 0.5%, with the rail via stacks 0.855 um apart in place of
  0.648 um. Power was 20.846 mW. The project's own IR check (``make
  own-ir-engine``) was not run on e21, since its activity is recorded on both
  levels' final netlists and the top was not laid out on e21.
- Sign-off's ``grid`` and ``drc`` checks passed on e21 (``--only drc,grid``).
  The deck ran on 36 of the die's 105 windows, as it samples them, so a strap
  end in another window is unchecked until a run with another seed or the
  top's run.
