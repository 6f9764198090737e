Engine for 8K30, first layouts
==============================

The 8K30 derivative hardens the base engine's netlist (``hse_engine``, 15,033
cells) again as level ``hse_engine_8k30``, on a nearly square outline, so that
two of them stand side by side under the derivative's north band. Runs e8k30a
and e8k30b are its first two layouts. They differ only in the width of the CDF
channel.

Outline
-------

A core about 96 um high holds two memories a column, so the six memories stand
in three columns of two, each ``R0`` or ``MY``. The CDF banks face each other
across the adaptation logic (banks 0 and 1 mirrored on the west edge, banks 2
and 3 in the second column), and the line and output buffers stand on the east
edge with their pins facing the context builder and the range coder. The
north strip keeps the port registers and the sequencer. Halos (2 um) and the
channels in front of the pins (1.404 um, five hold buffers) are the base's.
The second column also keeps a halo on its back.

The area beside the memories is counted as for the base engine (runs, Engine
outline): the die less each column with its halos and channel.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die, 241 x 0.432 um wide and 360 rows high
     - 104.112 x 97.2 um, 10,120 um2
   * - core, with the base's 0.54 um margins
     - 0.54 0.54 103.572 96.66
   * - west and east columns: 16.72 + 2 + 1.404 um wide, 2 x 42.0 + 2.016 + 2 um high
     - 20.124 x 88.016 um each
   * - second column, with its back halo
     - 22.124 x 88.016 um
   * - area beside the columns
     - 4,630 um2
   * - standard cells, synthesized with scan flops
     - 2,544 um2, 54.9%
   * - standard cells after routing (e8k30b, spares and hold buffers included)
     - 2,751 um2, 59.4%

The base engine reads 60.4% by the same count (e22, 2,724 um2 on 4,512 um2).
The memories' M4 pins land on their tracks, since every memory row starts on a
multiple of 48 nm, and the width keeps the north pins on the top's M5 tracks.

The grid is the base's (runs, Engine straps): M5 strap pairs centred on every
third boundary of the global router's 0.57 um columns, and thin pairs in the
middle column of each pitch in both gaps between memory columns
(``flow/scripts/engine_grid_8k30.tcl``). The memories are placed by
``flow/scripts/engine_macros_8k30.tcl``. Spares, scan, the clock tree and the
repair margins are the base engine's settings. The spare groups come to 12 on
the 25 um pitch (three areas: the CDF channel, the context and coder area, and
the north strip), and the four chains hold 960 flops each.

First layout
------------

e8k30a set the CDF channel (the cells between the two bank columns' channels)
to 17.30 um, which left 23.36 um for the context builder and the range coder.
The cell area was split from the plan's unit sizes, the CDF store being about
a third of the logic outside the north strip.

Placement met the target (+35.4 ps against -45 ps) and the first global route
ended with no overflow, so the layout went on. Routed, it fell short of the
engine's setup aim of 18 ps:

.. code-block:: text

   [INFO GRT-9011] Tightest area (31.9, 61.6) (34.2, 63.8) um: 77% of what detailed routing can fill; 0.0% of the die is above 100%.
   Routed: setup 4.2 ps, hold 6.3 ps, slew 29.7% under its limit, over the limits: capacitance 0, fanout 0
   Setup swaps: 4 cells swapped in place, worst setup 7.5 ps
   SS setup_worst_slack 7.65 hold_worst_slack 21.98

Cause
-----

The worst register-to-register paths ended in the CDF forwarding register
(``u_cdf.fwd_data[194]`` at +16.3 ps, then ``fwd_data[164]``, ``[191]`` and
``[157]``), and the worst path overall was ``scan_in[0]`` through three hold
buffers into ``live[1][26]``, a flop whose clock came 40 ps before the mean
arrival that the port budgets count from. The routed congestion map showed the
CDF channel dense over most of its height, with the tightest tile in it, while
the context and coder area kept free space in its south-west corner. The CDF
channel had too little of the logic width.

Fix
---

e8k30b moves the second column 2.16 um east (``CDF_CHANNEL_WIDTH`` 19.44 um,
19.46 after snapping to the site), which gives the CDF channel 19.46 um and the
context and coder area 21.20 um. Nothing else changed.

.. code-block:: text

   Memory columns at x = 0.540 (MY), 43.524 and 86.852 um (R0)
   [INFO GRT-9038] Overflow of the first routes: 1378 tracks on 993 gcell edges, 454 edges short of tracks.
   [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 1 edges short of tracks.
   Total           829556        184690           22.26%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (27.4, 16.0) (29.6, 18.2) um: 74% of what detailed routing can fill; 0.0% of the die is above 100%.
   Setup swaps: 1 cells swapped in place, worst setup 19.8 ps
   SS setup_worst_slack 20.28 hold_worst_slack 12.88
   FF setup_worst_slack 106.23 hold_worst_slack 6.15

.. list-table::
   :header-rows: 1

   * - figure
     - e8k30a
     - e8k30b
   * - CDF channel, context and coder area (um)
     - 17.30, 23.36
     - 19.46, 21.20
   * - WNS after placement (ps)
     - +35.4
     - +39.2
   * - WNS after the clock tree and repair (ps)
     - +17.6
     - +29.1
   * - WNS after global routing (ps)
     - +10.5
     - +15.4
   * - first global route: overflow, tightest area
     - 0, 77%
     - 0, 74%
   * - first routes before the rounds (tracks)
     - 697
     - 1,378
   * - global route wire length (um)
     - 139,831
     - 138,976
   * - tree buffers, latency (ps), skew (ps)
     - 159, 212.7 to 228.9, 16.2
     - 83, 217.5 to 234.4, 16.9
   * - hold buffers after the tree and after global routing
     - 591, 58
     - 563, 47
   * - worst register-to-register setup at SS (ps)
     - +16.3 (``u_cdf.fwd_data[194]``)
     - +28.8 (``u_rc.run[31]``)
   * - final setup SS, hold SS, hold FF (ps)
     - +7.65, +21.98, +6.30
     - +20.28, +12.88, +6.15
   * - sign-off setup, hold (ps)
     - +10.57, +5.76
     - +20.48, +5.13
   * - cell area (um2)
     - 2,764
     - 2,751
   * - router DRC
     - 0
     - 0

The worst setup of e8k30b is again a scan input (``scan_in[0]`` to
``live[1][29]``, +20.3 ps), and the worst register-to-register path moved from
the CDF store to the range coder. The first global route took more tracks
before its rounds than e8k30a's, and ended with none over in both.

Checks
------

The project's floorplan check read the placed engine against its own
configuration (``MEMORY_COLUMNS``, ``PIN_SIDES``) with ``make
floorplan-check-engine8k30``:

.. code-block:: text

   PASS halos: 6 memories, 0 cells inside a 2 um halo
   PASS pins/engine: 546 signal pins, 0 on the wrong side
   PASS orientation/memories: west to east MY bank0 bank1 (pins east); R0 bank2 bank3 (pins west); R0 line out (pins west)
   PASS chains/engine: 4 chains of 960, 960, 960, 960 flops, 3840 flops in all

The same layout held to the base engine's configuration fails
``orientation/memories`` (columns of 2, 2, 2 memories where 3, 3 are planned),
and the case ``derivative_orientation`` (bank 3 mirrored in the second column)
fails it as expected. The flow results check passes for the level (setup
+19.0 ps, hold +5.7 ps, no router violation, no unrouted net, no overflow).
``signoff run --early`` on the placed DEF passed its five checks.

e8k30b-s1 is the whole sign-off run with ``--record`` (12 min at ``-j 6``):
SIGNOFF FAIL, 21 checks passed, among them slack, clocks, electrical, routing,
drc, lvs, equiv and rtl. Every failure comes from the bench, which runs the
engine inside the top at two engines on the four-engine cases: 9 of its 12
runs end on the watchdog after 250,000 cycles (``skip``, ``ring`` and
``reset_ring`` pass), so bench, gatesim, coverage and mutants fail, and power
and ir have no workload.

Sign-off at two engines
-----------------------

Once the testbench ran at two engines against the model's two-engine cases,
e8k30b-s2 (the whole sign-off run with ``--record``, eight threads, 12 min)
gave SIGNOFF PASS, 27 checks passed, on the same layout:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 209 s
   PASS  power        3 of 3 items passed, 276 s
   PASS  ir           2 of 2 items passed, 316 s
   PASS  gatesim      24 of 24 items passed, 316 s
   PASS  mutants      2 of 2 items passed, 362 s
   SIGNOFF PASS hse_engine_8k30: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +20.5 ps at SS and hold +5.1 ps at FF, the workload gives 999
symbols per 1,000 cycles, and the mutants are caught 27 of 30 and 20 of 20, with
every line and branch covered. Sign-off gives 21.784 mW with the workload and a
static drop of 0.168%. The project's own IR report reads 0.209% with the
specified memory power (``make own-checks-8k30``).

Not run or not met
------------------

- Input ports take 561 hold buffers (51.7 um2), where the base engine's
  input ports take 356, with the same constraints. Traced later (Input-port
  hold buffers of the 8K30 derivative's engine): the capture clocks are not
  late; the CDF load-data registers stand 44 um from their pins against 89 um
  in the base engine, so their wires give less delay.
- The scan inputs' first flops still bound setup (+20.3 ps at SS), about as on
  the base engine, whose worst is a scan output.
- Flat timing with the derivative's top, and the engine's timing model check
  against this layout, were not run.
