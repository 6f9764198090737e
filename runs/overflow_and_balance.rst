Overflow and engine clock balance
=================================

The first global route of the engine's layout e16 ends 2 tracks over the
router's reserve, and that of the top's layout t19 ends 10 over. In both the
detailed router ends with no violation. At the top, engine 3's port registers
are clocked 16.3 ps after the top's registers that face them, where the flow
balances each engine to within 8 ps. Every figure below comes from the flow at
four threads, which rebuilt e16 and t19 byte for byte before any change. Layout
t20 is t19 with a new balancing step, on the same engine e16. The step was not
kept, and the tolerance was set from the flat check instead (below).

Engine overflow
---------------

The two edges are vertical, between CDF banks 0 and 2, and both are on M3:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   M3              159156         84824           53.30%             0 /  1 /  2
   violation type: Vertical congestion
       comment: capacity:17 usage:17 congestion:1
       bbox = (38.7600, 59.2800) - (39.3300, 59.8500) on Layer -
   violation type: Vertical congestion
       comment: capacity:15 usage:16 congestion:1
       bbox = (45.0300, 59.8500) - (45.6000, 60.4200) on Layer -

Each of the two gcell columns holds a whole pair of the 0.12 um M5 straps
(at x = 38.77 and 39.06 um, and at 45.25 and 45.54 um), so M5 keeps
one or two tracks there, against six or seven in the columns beside them. The
global routes of the engine's centre give, per gcell column of 0.57 um:

.. list-table::
   :header-rows: 1

   * - column
     - M3 used (most)
     - M5 used (most)
     - M7 used (most)
   * - x = 38.5 um
     - 10
     - 6
     - 6
   * - x = 39.0 um (overflow)
     - 10
     - 2
     - 6
   * - x = 39.6 um
     - 10
     - 6
     - 6
   * - x = 45.3 um (overflow)
     - 9
     - 1
     - 6
   * - x = 45.9 um
     - 10
     - 6
     - 5

Across the channel the vertical demand peaks between y = 52 and 95 um, beside
the middle pair of banks, at 72 to 79% of the reserved capacity, against 22 to
32% south of y = 20 um. There M7 is full in these columns and M5 nearly
closed, so the last nets that cross them land on M3. The global routes put
10.7 mm of vertical segments longer than 20 um on M3, against 12.3 mm on M7
and 4.7 mm on M5.

The 17 nets of the first edge are three ``cdfs_data`` port nets (from their
output buffers at y = 17 to 30 um up to the north pins), four functional nets
that also carry a scan link, three nets of repair buffer trees, and seven nets
of logic. Over the whole channel at y = 60 um the crossings divide as
follows:

.. list-table::
   :header-rows: 1

   * - nets
     - share of the crossings at y = 60 um
   * - logic
     - 41%
   * - ports (``cdfl_data``, ``cdfs_data`` and their buffers)
     - 23%
   * - repair buffer trees
     - 18%
   * - functional nets with a scan link
     - 10%
   * - clock
     - 7%

Scan links, clock nets with the non-default rule and hold buffers each take
little of it. The scan links add 13 of the 710 crossings at y = 60 um, since
the chains' links are short. Of the 7 clock nets with the tree's non-default
rule, none crosses the two columns. Of the 434 hold buffers, 391 stand at the
input ports along the north edge, and none near the edges. Placement density
there is 59 to 63%, the engine's highest with its north rows, but the placer's
own estimate of its tightest 1% was 0.957 of its aim, and it stopped swelling
cells there.

Changes to the reserve, tried on e16's placed and clock-tree layout alone, move
the figure up and down with no trend:

.. list-table::
   :header-rows: 1

   * - global router's reserve
     - overflow (tracks)
     - tightest area
   * - 25% on every layer (e16)
     - 2
     - 94%
   * - M5 15%
     - 0
     - 95%
   * - M7 15%
     - 0
     - 97%
   * - M5 and M7 20%
     - 0
     - 98%
   * - M5 and M7 15%
     - 3
     - 99%
   * - placer aiming at 0.9 of capacity (new placement)
     - 1
     - 94%

The engine's overflow is the quantization of the strap pairs into single gcell
columns, met in the rows where the channel's vertical demand peaks, and it is
counted against the reserve only. None of these settings follows from a cause
that it removes, and their results scatter, so none was kept. The row stays in
``signoff/pending``.

Top overflow
------------

The ten edges are horizontal, at x = 124 to 145 um and up to 9 um above the
east end of engine 1's strip, six on M2 and four on M4:

.. code-block:: text

   [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (127.7, 156.2) (130.0, 158.5) um: 104% of what detailed routing can fill; 0.2% of the die is above 100%.
   M2              313790        103124           32.86%             1 /  0 /  6
   M4              375657        167566           44.61%             1 /  0 /  4

The band's horizontal demand fills 20 to 24 of the 25 to 26 tracks of most
0.57 um rows from y = 155.9 to 165 um, over x = 57 to 228 um, and 5 to 10 of 15
to 17 above y = 170 um. The rows just above the strips hold 2 to 3.5 times the
cells of the rows higher up, at no higher area density, because the cells there
are small:

.. list-table::
   :header-rows: 1

   * - row (lower edge)
     - cells over x = 57 to 228 um
   * - y = 155.52 um (first row above the strips)
     - 352
   * - y = 155.79 um
     - 510
   * - y = 156.06 to 157.14 um
     - 273 to 331
   * - y = 162 to 170 um
     - 119 to 166

Between y = 155.5 and 158 um stand 594 ``INVx1``, 484 ``AO32x1``, 547 repair
buffers, 99 clock gates and 40 clock leaf buffers. The ``AO32x1`` are the load
multiplexers of the registers in the strips, and the inverters feed back their
outputs, so every strip register has its own logic on the far side of the
strip's fence. The eight edges of the report (two of them 2 tracks over) carry
158 nets: 88 repair buffer nets of the band's buses, 62 of logic, 4 with a scan
link, 3 of clock (one with the non-default rule) and one slew buffer's. The
band's buses run through the strips and along their upper edge, where they meet
that logic.

Own logic was taken into the strips: the cells whose every load is a strip
register or the engine, within three cells of them, 517 an engine (303
inverters, 202 ``AO32x1`` and 12 other gates, 38 um2). The cells that serve
only a strip were also joined before each legalization, since repair buffers,
clock gates and clock leaf buffers were still heaped on the strip's upper edge:

.. list-table::
   :header-rows: 1

   * - top layout
     - overflow (tracks)
     - tightest area
     - global routes' demand (tracks)
   * - t19
     - 10
     - 104%
     - 579,593
   * - own logic in the strips, 14 um
     - 28
     - 111%, at engine 2's ``out_data`` pins
     - 559,794
   * - own logic in the strips, 16 um
     - 5
     - 102%
     - 558,597
   * - own logic and serving cells, 14 um
     - 29
     - 108%, at engine 2's ``out_data`` pins
     - 558,171
   * - own logic and serving cells, 16 um
     - 9
     - 105%
     - 558,518

In a strip of 14 um the logic's wires filled the strip's tracks at engine 2's
output pins, where the buses to engine 3 pass through the strip. At 16 um the
streak above the strips thinned, but the edges at x = 124 to 145 um stayed,
where the CDF port manager's FIFO and the buses of all four engines meet. The
best of these, own logic in a strip of 16 um, cost the top its timing. Its
routed setup before any repair read +0.4 ps against +53.6 ps, all four engines
came 11 to 19 ps late, and the final setup at SS was +3.3 ps, on ``rst_n``
through four hold buffers into the CDF port manager. No change was kept, and
the top's row stays in ``signoff/pending``.

Engine clock balance
--------------------

The clock enters at x = 94.4 um on the north edge. The tree's root buffer
stands beside it at x = 101.3 um and drives two buffers of the second level,
each of which drives two engines' clock gates and two register subtrees. Each
gate stands beside its engine's clock pin, which is at the engine's west end.
On t19 at SS, from the routed layout:

.. list-table::
   :header-rows: 1

   * - engine
     - gate's buffer (x)
     - gate from it (um)
     - pin arrival (ps)
     - pin slew (ps)
     - port latency (ps)
     - facing registers (ps)
     - gap (ps)
   * - 0
     - 62.1 um
     - 53
     - 159.4
     - 20.2
     - 206.4
     - 360.0
     - -5.9
   * - 1
     - 62.1 um
     - 20
     - 157.7
     - 22.8
     - 207.3
     - 365.4
     - +0.3
   * - 2
     - 176.4 um
     - 27
     - 163.8
     - 23.1
     - 207.4
     - 365.9
     - -5.4
   * - 3
     - 176.4 um
     - 48
     - 170.8
     - 25.0
     - 208.2
     - 362.6
     - -16.3

Engine 3 is the tree's farthest sink, 123 um from the root. Against engine 2,
which hangs on the same buffer, its gate's output comes 6.1 ps later (48 um of
wire against 27), the wire from gate to pin takes 0.9 ps more, its slower slew
adds 0.8 ps to the engine's own latency, and its facing registers, on that
buffer's other subtree, are clocked 3.3 ps earlier. These add to 11.1 ps,
against 10.9 ps between the two gaps. Engines 0 and 2 are 5 to 6 ps late for
the same reasons in a smaller measure.

No step of the flow can make a late gate earlier by less than a whole level.
On t19 the estimates for engine 3, whose gap they read at -15.4 ps, were
-36.2 to -72.2 ps for the other gate cells and +45.0 ps for the gate one level
up, on the root buffer's net, so every step left it farther off. Three other
steps were tried in the routed repair, on t19's placement:

- A copy of the gate's buffer, on the root's net beside the gate. Engine 3 came
  to -6.5 ps, and engine 2, whose buffer lost that load, went to -15.0 ps. The
  rounds then swung the two between +12.4 and -17.4 ps, and hold repair added
  49 cells.
- The gate one level up with each slower gate cell. It ended at -5.9, +0.4,
  +0.7 and -4.3 ps, but the long branch on the root's net slowed the whole
  register tree, hold fell to -59.9 ps in the rounds, repair added 187 cells,
  and routed setup fell from +53.6 to +32.9 ps.
- A buffer of the gate's own on the clock port's net, halfway to the gate. It
  ended at -7.6 ps on t19, but its 110 um of wire on the port's net slowed the
  root buffer from 47.0 to 79.3 ps at SS, and final setup fell to +47.7 ps. On
  the placement with the 16 um strips three engines took such a buffer, the
  port's net broke its slew limit by 18.5%, and one branch took 181 ps.

The step tried on t20 gave a late gate that shares
its buffer a copy of that buffer beside the tree's root, fed from the clock's
entry above the root, together with each gate cell, so that the early branch
is taken back by a slower gate, one such branch at most. Its
estimates for engine 3 on t19's final layout ran from +24.0 ps (``ICGx8DC``)
to -27.0 ps (``ICGx2`` RVT). In the flow the step chose ``ICGx3`` LVT, with a
``BUFx12`` beside the root:

.. code-block:: text

   Engine engine_slot\[3\].u_engine: port registers -16.3 ps before the top's facing registers
   Engine engine_slot\[3\].u_engine: port registers 0.7 ps before the top's facing registers, as estimated after a step
   Engine engine_slot\[3\].u_engine: port registers -6.3 ps before the top's facing registers, extracted in round 1
   Routed: setup 53.6 ps, hold 3.0 ps, slew 8.8% under its limit, over the limits: capacitance 0, fanout 0

.. list-table::
   :header-rows: 1

   * - engine
     - t19 (ps)
     - t20 (ps)
   * - 0
     - -5.9
     - -5.9
   * - 1
     - +0.3
     - +0.3
   * - 2
     - -5.4
     - -5.6
   * - 3
     - -16.3
     - -6.3

The clock port now drives two buffers in place of one, and the root buffer's
output comes 3.0 ps later at SS (56.2 to 59.2 ps). That costs the input ports
some hold, because a port path takes the tree's whole early to late spread. At
FF the capture clock of ``u_dist.skid_valid`` comes 2.6 ps later while the mean
arrival that the budgets count from moves 1.1 ps, so ``mi_valid`` falls from
+6.4 to +4.9 ps in the flow's timing. Sign-off's worst hold, on that path, is
+2.3 ps against +4.5 ps on t19:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 276 s
   figures: period_ns=0.909 setup_slack_ns=0.056351 hold_slack_ns=0.002268
   hold/func/FF: 0.002268 ns (at least 0), mi_valid to u_dist.skid_valid$_DFF_P_/D

The estimate of the chosen step read 7 ps earlier than the extraction, so on
another layout a second round may be needed, and the step cannot mend two late
engines that share the entry. Since it took the top's sign-off hold under the
+3 ps that the release holds, it was not kept.

The flow's tolerance is instead set from what it protects. The flat check holds
every register pair across an engine's pins within 30 ps, the top's facing
registers spread up to 15.2 ps about their mean (t10 at FF, Engine clock
balance), and the step estimates were up to 3 ps off the extraction in the
rounds read. An engine's mean gap may therefore be 12 ps, and
``ENGINE_CLOCK_TOLERANCE`` is 12 ps. On the layouts of release 1.2 (e19 with
t23) the routed repair took one step each for engines 2 and 0, and the gaps
ended at 2.3, 9.5, 3.2 and 1.7 ps. Engine 1's 9.5 ps has no step that helps,
for the same reason as engine 3's on t19; it is within the tolerance.

The top of the release, t25, was laid out again on the views of e20, whose
routed setup swaps changed one input port's buffer (Spare cells). Its routed
repair read the gaps at -12.8, -3.5, -6.2 and -17.4 ps and found no step that
helps engine 0 or engine 3, for the same reason as engine 3's on t19: each is
its second-level buffer's far engine. Two engines therefore stand over the
tolerance on t25. The figure that the tolerance protects holds: flat timing of
e20 with t25 reads the worst register pair across an engine's pins at 28.1 ps
(engine 3's ``cdfl_data[3]``, func at SS), within 30 ps, and sign-off's slack
checks pass (t25-s1). No further step was tried, so V13's balance is missed on
t25 and stays listed in the README.

Figures
-------

Slacks are the flow's final reports (``final_timing_SS.rpt``,
``final_timing_FF.rpt``), hold buffers ``make hold-report``, flat timing and
boundary skew ``make own-flat`` at SS and FF in both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - e16 with t19
     - e16 with t20
   * - first global route, engine (tracks)
     - 2
     - 2
   * - first global route, top (tracks)
     - 10
     - 10
   * - engine setup SS, hold SS, setup FF, hold FF (ps)
     - +15.65, +19.40, +103.86, +4.72
     - unchanged
   * - top setup SS, hold SS (ps)
     - +52.99, +11.59
     - +52.99, +9.57
   * - top setup FF, hold FF (ps)
     - +204.80, +4.41
     - +201.09, +3.30
   * - hold buffers, engine, top, flat
     - 434, 1,436, 3,172
     - 434, 1,435, 3,171
   * - engine gaps 0 to 3 (ps)
     - -5.9, +0.3, -5.4, -16.3
     - -5.9, +0.3, -5.6, -6.3
   * - flat setup, hold (ps)
     - +14.6, +4.4
     - +14.6, +4.0
   * - boundary skew, worst pair (ps, limit 30)
     - 23.5 (engine 3)
     - 19.1 (engine 2, ``cdfl_data[127]``)
   * - sign-off slack, setup SS and hold FF (ps)
     - +59.6, +4.5 (t19-s1)
     - +56.4, +2.3 (``--only slack``)

The top's worst hold at FF moved to ``scan_en`` into ``u_ring.snap_count[65]``,
0.3 ps above the routed repair's margin of 3 ps. Flat setup is an engine path
from a CDF bank into ``cod_fl3``, which the clock balance does not reach.

Runs
----

``make flow NUM_CORES=4`` rebuilt e16 and t19 before any change, then each
variant. The placement variants were judged at the first global route, with
the flow's stages up to it, and the one with the best route was taken to the
end. The reserve and the balancing steps were first tried in the layout tool on
the saved databases of e16 and t19 (``4_cts.odb``, ``6_final.odb``), with the
flow's own estimates. On t20 ``make hold-report``, ``make own-flat``, ``make
eco``, ``make ci-flow-results`` (10 passed, 2 pending) and ``signoff run
signoff/kimberley_hse.toml --only slack`` ran.

Not run or not met
------------------

- The overflow of release 1.2's layouts is 8 tracks in the engine (e19 and
  e20, in the channel between the CDF banks at y = 50 to 87 um) and 9 at the
  top (t25, at x = 116 to 145 um, y = 154 to 166 um, above engine 1's strip;
  13 on t23 and t24), on the same causes. Both rows stay
  in ``signoff/pending``; three attempts at the top (logic into 14 and 16 um
  strips, with and without the cells that serve them) and the reserve changes
  in the engine each followed a cause and none was kept.

- The engine's 2 tracks and the top's 10 remain. Both rows stay in
  ``signoff/pending``.
- The balancing step cost the top's hold at FF 1.1 ps in the flow's report
  and 2.2 ps in sign-off's (+2.3 ps against +4.5 ps), on the input ports,
  because the clock port drives a second buffer, and was not kept.
- The ECO round (``make eco``) on t20 read the top's hold at 2.9 ps against
  its 3 ps margin and added one hold cell. On the layouts of release 1.2 it
  changes nothing at either level, and its output equals the base's.
- Whole sign-off, the hand-off views' model check and the scan shift
  simulation were not run on t20.

Release 1.3
-----------

The causes found above were taken on in release 1.3. The engine's M5 pairs are
centred on the global router's column boundaries, and the first global route
of e21 and e22 ends with no edge over (Engine straps), so the engine's pending
row is removed. The strip registers lost their load multiplexers and feedback
inverters (Strip registers without load multiplexers): on t26, with the clock
of release 1.2, the first route ended 14 tracks over, on the repair buffers of
the shared buses that now run along the strips, and on t29, with the designed
engine clock and each facing gate beside its registers, 4 over, in and above
the strips of engines 1 and 2. The top's row stays. The engines' clock is now a
branch designed before the tree builder runs (Engine clock branch), and on t29
every engine's mean gap is within 7.4 ps at SS and FF, with the tolerance back
at 8 ps at both corners and the flat boundary skew at 15.3 ps.
