Engine grid density
===================

The flow's static analysis of the engine, with vectorless activity at the slow
corner and the supply fed at the M7 pins, read 0.98% on VDD and 1.08% on VSS
before this run, against the engine's share of 0.5%. Sign-off, at the
workload's activity, read 0.13% on the same layout. The flow's worst nodes lay
at the south edge between the lower CDF banks, on three cells of the range
coder's renormalize shift (``OR2x4``, ``OR2x4`` and ``AND2x4``), which drive
the shift selects to 28 to 56 loads. Vectorless propagation gives them 58 to
86 uW each, and the 9 x 12 um around them 30 to 40 uW/um2, about ten times the
engine's average. Their cell density there is no higher than elsewhere (55 to
77%), so spreading the coder would not lower it much.

The share of the drop that each part of the grid carries was found by halving
the resistance of one layer or via at a time on the placed layout:

.. list-table::
   :header-rows: 1

   * - part
     - share of the worst drop
   * - M1 and M2 rails
     - 35%
   * - M6 straps, 5.4 um pitch
     - 29%
   * - vias M2 to M5 (V2 to V4)
     - 15%
   * - M5 straps
     - 11%
   * - vias M5 to M7 (V5, V6)
     - 9%
   * - M7 straps (the supply pins)
     - none

The rails and their via stacks carry half of it, because each stack, one every
1.296 um, takes the whole current of the hot cells beside it. Run e8 therefore
adds a thin M5 strap (one track) of each supply midway between the existing
pairs, which doubles the rail-to-M5 stacks for about 15% of the M5 tracks, and
draws M6 at 1.8 um and M7 at 5.4 um. M6 was the least used signal layer in the
engine (13%). M5 straps of 0.12 um at half the pitch read 0.47% but left 796
global-routing overflows, so that variant was dropped.

.. list-table::
   :header-rows: 1

   * - grid
     - flow VDD
     - flow VSS
     - sign-off
     - global-route overflow
   * - M5 1.296, M6 5.4, M7 10.8 um (run e6)
     - 0.98%
     - 1.08%
     - 0.13%
     - 1
   * - the same, on the placed layout of e6
     - 0.97%
     - 1.06%
     -
     -
   * - M6 2.7, M7 5.4, on that layout
     - 0.61%
     - 0.63%
     -
     -
   * - thin M5 between, M6 1.8, M7 5.4, on that layout
     - 0.43%
     - 0.47%
     -
     -
   * - the same, run e8
     - 0.39%
     - 0.42%
     - 0.071%
     - 4

Run e8 also has the RTL that carries record bits 157:0 only, so part of the
change from e6 comes from its smaller port set. The project's own IR check,
with 2 mW for each CDF bank and 1 mW for each other memory, reads 0.100% on
e8. The four overflows of e8 lie in the CDF adaptation between the banks, where
M3 is 54% used, and detailed routing ends with no marker. The flow's figure
stays a vectorless estimate, and it still peaks on the same three cells.
