Engine clock branch
===================

Through release 1.2 the top's clock was the tree builder's own. Each engine's
clock gate hung on a second-level buffer beside register subtrees of the band,
and on t25 engines 0 and 3 stood 12.8 and 17.3 ps after their facing registers
at SS (Overflow and engine clock balance). From t27 the engines' clock is built
by ``flow/scripts/engine_branch.tcl`` before the tree builder runs, and the
tree's targets are set after it by delay ahead of the drivers of each subtree
(``flow/scripts/engine_clocks.tcl``, run from ``cts_repair.tcl`` and again in
the routed repair).

Structure
---------

The clock port's net has one load, ``clkbuf_root``, at the place where 1.2's
tree put its own root (x = 95.7 um, y = 156.6 um, 31 um below the pin). Its
output drives two buffers:

- ``clkbuf_band``, the root of the band's tree, which the tree builder builds
  over the 5,295 registers that face no engine, with delay cells ahead of it;
- ``clkbuf_engines``, centred on the four engines' clock pins, which drives one
  buffer per pair of engines (``clkbuf_engine_pair_0`` and ``_1``). Each pair
  buffer stands midway between its two engines' clock gates and drives them,
  each gate beside its engine's clock pin, and one facing driver per engine
  (``clkbuf_engine_facing_0`` to ``_3``) beside the pair buffer.

Each facing driver takes the engine's facing registers and the top's clock
gates whose every register faces that engine (536 registers and 42 gates an
engine), and the tree builder builds its tree. So each engine shares its clock
path with its facing registers down to the pair buffer (C2). The halves are
alike in cells (``BUFx12`` buffers, ``ICGx8DC`` gates of LVT) and in their
placement, one being the other moved by 139.97 um. The branch's nets have the
tree's non-default rule, and its cells and nets are dont_touch, so no repair
resizes or buffers them. Two steps were tried and not kept:

- The facing registers on the pair net itself, with the tree builder padding
  them to the engines' latency behind the gates. The pair net then carried the
  tree's own buffers, and the router made the two gates' wires unequal: on one
  layout engine 1's gate came 9.4 ps after engine 0's at SS.
- The gates whose registers also face no engine moved with their facing ones.
  An engine's tag and configuration then shared one gate across the band (slew
  208 ps at a register), which the strip registers' change now avoids.

Targets
-------

The tree builder balances each listed net within itself and has no target
for a tree's latency. After the tree, delay is put ahead of each facing driver
and of the band's buffer, one cell at a time from ``CLOCK_DELAY_CELLS``, until
no addition, swap or removal lowers the larger of the two corners' gaps. Each
try reads only the driver's output arrival at SS and FF, since every register
behind it moves with that. The target is the engines' port-register arrival:
the arrival at the engine's clock pin plus the engine's own latency from its
timing view's table at the pin's slew (``hse_engine_ss.clock`` and
``hse_engine_ff.clock``). The facing registers of each engine aim at their own
engine, the band at the four engines' mean. After routing the same step runs
on the extracted layout for any engine over ``ENGINE_CLOCK_TOLERANCE`` (8 ps)
or a band over ``BAND_CLOCK_TOLERANCE`` (8 ps) at either corner (C3, C4). It
acts only on the band side.

On t29, the release's top, the placed layout took three or four cells ahead of
each facing driver and three ahead of the band. The routed repair found engine
2 at -10.7 ps at FF and the band 16.6 ps early at SS, added a cell ahead of
engine 2's driver, swapped one of the band's, and read the constraints again,
since the band's delay moves the register that the port budgets count from.
Without that second reading (t27), the timing-ECO round found an input-port
hold end at 3.8 ps that the repair's stale budgets read at 5.2 ps, and changed
the layout.

.. code-block:: text

   Engine engine_slot\[2\].u_engine: facing registers -5.9 ps at SS, -10.7 ps at FF after the port registers
   Band: registers -16.6 ps at SS, -11.9 ps at FF after the engines' port registers
   Delay ahead of clkbuf_engine_facing_2: add BUFx6f_ASAP7_75t_L, gap 8.9 ps at SS, -2.0 ps at FF as estimated
   Delay ahead of clkbuf_band: clkbuf_band_delay_2 to BUFx8_ASAP7_75t_R, gap 1.3 ps at SS, -1.0 ps at FF as estimated
   Engine engine_slot\[2\].u_engine: facing registers 1.3 ps at SS, -4.3 ps at FF after the port registers, extracted in round 1

The tree builder sizes every clock gate on the nets that it is given. On t27
it made all 748 of the top's gates ``ICGx8DC``, where 1.2's tree had made most
of them ``ICGx2`` and ``ICGx3``, and the top's own power rose from 6.74 to
10.26 mW, 3.6 mW of it in the clock tree (615.9 um2 of tree and gates against
242.6). Gates taken back to ``ICGx2`` after the tree left gated registers up to
56 ps late. t28 withheld gates larger than ``ICGx3`` from the tree builder, which then
chose ``ICGx2p67DC`` (0.70 um2 against 0.28 for ``ICGx2``), and t29 withholds
the ``DC`` gates as well (``TOP_CLOCK_GATES_UNUSED``). On t29 every moved gate
also stands beside its registers: the tree builder leaves a gated net as it is,
and the gate of engine 3's configuration, whose enable comes from the
distributor, had stood far enough from its two registers for a clock slew of
98 ps at TT (t28-s1), over the 60 ps that sign-off allows.

Figures
-------

From the final reports of each layout (``final_timing_SS_branch.rpt`` and
``final_timing_FF_branch.rpt``, one corner a session on the extracted layout),
t25 read by the same script on release 1.2's database. A gap is the facing
registers' mean arrival less the engine's port registers' arrival, so a
negative gap is an engine clocked after its facing registers.

.. list-table::
   :header-rows: 1

   * - figure
     - t25 (release 1.2)
     - t29
   * - engine clock pins at SS, engines 0 to 3 (ps)
     - 151.7, 148.0, 150.2, 159.8
     - 191.4, 191.8, 190.8, 190.9
   * - engine clock pins at FF (ps)
     - 80.4, 76.1, 80.5, 89.7
     - 104.2, 104.6, 104.2, 104.3
   * - gaps at SS (ps)
     - -12.8, -3.4, -6.1, -17.3
     - +3.0, -2.3, +1.3, -7.4
   * - gaps at FF (ps)
     - -11.7, -3.2, -6.8, -15.0
     - -3.4, -4.0, -4.3, -6.5
   * - facing registers about their engine's port registers at SS, least and most (ps)
     - -21.5 to -7.7, -14.3 to +3.1, -11.9 to -0.2, -24.4 to -11.2
     - -3.8 to +7.0, -14.3 to +3.2, -11.7 to +6.5, -14.5 to -3.2
   * - facing registers about their engine's port registers at FF (ps)
     - -15.6 to -8.7, -10.4 to +1.1, -11.9 to -3.3, -20.8 to -11.3
     - -7.5 to -1.0, -10.7 to -0.6, -12.1 to -0.1, -11.0 to -3.8
   * - band registers' mean less the engines' port registers, SS and FF (ps)
     - -11.8, -10.0
     - -5.5, -6.6
   * - engines' port registers at SS and FF (ps)
     - 364.2, 195.9
     - 398.7, 216.1

The branch's cells on t29, with their routed output wire and arrival at their
output:

.. list-table::
   :header-rows: 1

   * - cell
     - place (um)
     - output wire (um)
     - arrival SS, FF (ps)
   * - ``clkbuf_root`` (``BUFx12``)
     - 95.69, 156.60
     - 17.3
     - 48.9, 24.6
   * - ``clkbuf_engines`` (``BUFx12``)
     - 113.29, 156.60
     - 164.0
     - 92.0, 45.3
   * - ``clkbuf_engine_pair_0``, ``_1`` (``BUFx12``)
     - 43.90 and 183.87, 156.60
     - 97.9, 86.3
     - 159.4 and 156.5, 84.3 and 82.1
   * - engine gates 0 to 3 (``ICGx8DC`` LVT)
     - 8.26, 78.25, 148.23, 218.21, all at 142.02
     - 0.8 each
     - 190.9, 191.3, 190.2, 190.3; 103.6, 104.0, 103.6, 103.7

The pair buffers' output wires include the facing drivers' short stubs. The
engines' clock pins lie within 1.0 ps of each other at SS and 0.4 ps at FF,
against 11.8 and 13.6 ps on t25. The price is latency: the engines' port
registers are clocked 34 ps later at SS than on t25, since the branch puts three
buffers ahead of each gate where 1.2's tree put two, and the band and facing
trees are padded to match.

Not met, or not checked here
----------------------------

The facing registers spread up to 14.5 ps about their engine's port registers
(engine 3 at SS), against the 9 ps that the plan allows, and every engine but
engine 0 reaches past 9 ps at one corner. The tree builder's
own skew within a facing tree is 5 to 20 ps at placement, and the delay ahead
of a driver moves the whole tree. The flat boundary skew that the spread feeds
is given in the README's table from the project's own flat check. The delay
steps' estimates were within 2 ps of the extraction for the facing drivers and
about 20 ps off for the band, whose long trunk the estimate prices on lower layers;
the routed step mends that.
