First pass of the 8K30 derivative's top
=======================================

Runs t8k30a and t8k30b take the top at two engines (revision 1's function,
synthesized from the patched copies) to GDS and views on the outline of
record (Outline of the 8K30 derivative's top), with e8k30b's views and GDS.
The flow is the four-engine top's, with the die, the band's height for the
ring pins, the root beside the clock pin and the branch's row set for this
die. Each took under three minutes from the netlist on four threads.

Clock branch with one pair
--------------------------

The branch script built a centre buffer above the pair buffers. With one pair
that buffer would only add a stage, so the pair's buffer takes its place:
``clkbuf_engines`` stands midway between the two engines' gates, hangs on the
root's net beside the band's buffer, and drives both gates and both facing
drivers. The four-engine top keeps its branch: its floorplan, placement and
clock tree databases rebuilt from t29's netlist with the changed scripts are
equal to t29's byte for byte (``2_1_floorplan``, ``2_4_floorplan_pdn``,
``3_2_place_iop``, ``3_5_place_dp`` and ``4_1_cts``).

A gate on a tap cell
--------------------

On e8k30a's views the first clock tree stopped at legalization:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    TAP_TAPCELL_ROW_362_255 (TAPCELL_ASAP7_75t_R) overlaps engine_slot\[0\].u_clock_gate.u_icg (ICGx8DC_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The branch holds each engine's gate, 2.59 um wide, beside the engine's clock
pin, and e8k30a's pin put engine 0's gate over a tap. The engine pins of the
four-engine top miss the tap columns. A branch cell that lands on a fixed
cell now steps along its row to the nearest free place. On e8k30b, whose
clock pin is 0.77 um further west, neither gate covers a tap and none moves.

Clock slew at a spread gate
---------------------------

Sign-off's clock check failed on t8k30a at the typical corner:

.. code-block:: text

   fail slew/func/TT: 76.569 ps (at most 60), u_merge.skid_beat[147]$_DFFE_PP_/CLK; 6 of 5762 pins over

Synthesis's clock gate ``clockgate$_19`` (``ICGx3``) drives eight bits of the
merger's skid register, ``u_merge.skid_beat[151:144]``. The placer put six of
them at x = 64 to 67 um, beside the logic that feeds them, and two at x = 178
um beside the gate, and the tree builder leaves a gated net as it is, so the
gate drove 124 um of bare wire. On t29 the widest gate spans 59 um at
placement.

Before the tree is built, a gate whose registers span more than
``CLOCK_GATE_SPAN`` (60 um, half-perimeter) now gets a twin on the same clock,
enable and test enable, placed at the centre of the far group
(``clock_gate_split.tcl``, run ahead of the branch from ``top_pre_cts.tcl``).
Its clock pin is a sink of the band's tree like the gate's own. On t8k30b it
split that gate alone:

.. code-block:: text

   Clock gate clockgate$_19 spans 119.8 um: a twin takes 6 of its 8 registers

.. list-table::
   :header-rows: 1

   * - figure
     - t8k30a
     - t8k30b
   * - worst clock slew at TT, sign-off (ps)
     - 76.6, 6 pins over 60
     - 32.4
   * - setup at SS, hold at SS and FF, the flow's final sessions (ps)
     - +52.4, +24.8, +5.1
     - +52.9, +22.8, +5.1
   * - setup at SS and hold at FF, sign-off (ps)
     - +44.9, +4.3
     - +56.1, +4.2
   * - engines' clock pins at SS, FF (ps)
     - 124.6 and 123.9, 69.5 and 68.8
     - 123.9 and 124.6, 68.5 and 69.3
   * - gaps of engines 0 and 1 at SS, FF (ps)
     - +6.9 and +0.3, -1.6 and -2.4
     - +0.4 and +0.4, -2.6 and -2.1
   * - facing registers about their port registers at SS (ps)
     - 0.0 to +12.0, -7.7 to +5.0
     - -6.0 to +4.7, -7.8 to +5.2
   * - facing registers about their port registers at FF (ps)
     - -6.2 to +1.4, -7.6 to +0.2
     - -7.3 to +0.1, -7.2 to +1.1
   * - band registers' mean less the port registers, SS and FF (ps)
     - -3.3, -4.4
     - -1.9, -4.3
   * - flat boundary skew, worst of both modes at SS and FF (ps)
     - 17.6
     - 10.8
   * - top's core clock skew at SS and FF, own check (ps)
     - 44.1, 24.1
     - 18.9, 14.0
   * - overflow after the first global route, router violations
     - 0, 0
     - 0, 0
   * - top's cell area after routing, without fill and taps (um2)
     - 3,188
     - 3,208
   * - hold buffers
     - 1,102
     - 1,133

The gaps are the facing registers' mean arrival less their engine's port
registers', from the flow's final branch reports. The routed balancing put one
cell ahead of each facing driver on t8k30a, which left engine 0 at +6.9 ps at
SS, within the 8 ps tolerance but with its latest facing register 12 ps past
the target. On t8k30b every facing register is within 7.8 ps of its target at
both corners. The sign-off figures are from runs of the clock, slack and
electrical checks alone (``--only``).

Sign-off
--------

One whole run of the sign-off command on t8k30b (t8k30b-s1, eight threads,
16 min 41 s) gave SIGNOFF FAIL. These checks passed: lock, design, size,
equiv, rtl, crossings, placement, grid, macros, routing, drc, lvs, parasitics,
corners, slack, clocks, electrical, sdc, constrained, exceptions and mutants.
Setup is
+56.1 ps at SS and hold +4.2 ps at FF, the worst clock slew 32.4 ps and the die
aspect 1.571.

.. code-block:: text

   FAIL  bench        7 of 16 items passed, 237 s
           fail run/test=workload: BENCH FAIL, after: ERROR: cycle 250001: watchdog: the run did not end within 250000 cycles
   FAIL  structure    6 of 7 items passed, 15 s
           fail listed: 4 [[allow]] names that match no finding: constant_output cdf_arid[1], constant_output cdf_arid[2], constant_output cdf_awid[1], constant_output cdf_awid[2]
   FAIL  levels       0 of 1 items passed, 0 s
           fail hse_engine: build/signoff/hse_engine_8k30/report.json says FAIL
   SIGNOFF FAIL kimberley_hse_8k30 (not signed off): 21 passed; failed: bench, coverage, gatesim, structure, power, ir, levels, goals, record

Every run of the testbench at two engines stops on its watchdog, on the RTL as
on both netlists, so coverage, gatesim, power and ir, which run its workload,
fail with it, and goals has none of the bench's figures. Levels fails because
the engine's own run fails on the same bench, and record because
``runs/signoff.csv`` has no row for the level yet. Structure fails on the
configuration's allow list alone: at two engines the CDF IDs' bits 2 and 1 are
not constant outputs of the netlist, so those four names must leave the list.
None of these is a fault of the layout.

The static drop was therefore not measured by sign-off. An estimate with the
same layer resistances and bump sources, the engines at the four-engine
block's measured 20.86 mW each and the top's cells at 5.0 mW spread by area
(t29's 6.74 mW scaled to the cell area), gives 7.45 mV on VDD (1.06%) and 9.54
mV on VSS (1.36%), against the top's share of 2.5%. The same estimate on t29
gives its signed-off 5.85 and 10.3 mV.

Once the testbench ran at two engines and the four names left the allow list,
t8k30b-s2 (the whole sign-off run with ``--record``, eight threads) gave
SIGNOFF PASS, 29 checks passed, on the same layout, with e8k30b-s2 as the
engine's run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 47 s
   PASS  ir           2 of 2 items passed, 349 s
   PASS  gatesim      24 of 24 items passed, 439 s
   PASS  drc          3 of 3 items passed, 610 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS kimberley_hse_8k30: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +56.1 ps at SS and hold +4.2 ps at FF, power 48.694 mW with both
engines, and the static drop 1.424% (9.97 mV) against the top's share of 2.5%,
close to the estimate above. The project's own checks at two engines
(``make own-checks-8k30``) pass 6 of 6: the scan shift through all 14 chains,
flat setup +28.8 ps and hold +5.1 ps with the boundary skew at 10.8 ps, the
clock trees, and the drop with the specified memory power (0.209% in the
engine, 0.358% at the top).

Not checked here: the input-port hold buffers against the four-engine top.
