Spare cells
===========

From release 1.2 both levels carry groups of spare cells, so that a late
functional change can be made in metal alone. Each group holds a spare scan
flop and a set of gates around it, on a regular pitch over the level's
standard-cell area.

Groups
------

Every group holds the same cells. Inputs are tied to the group's tie-low, and
outputs are left open. The tie-high is free for an ECO.

.. list-table:: Cells of a group
   :header-rows: 1

   * - instance
     - cell
     - count
     - area (um2)
   * - ``spare_NN_nand2_1``, ``_2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - ``spare_NN_nor2_1``, ``_2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - ``spare_NN_inv_1``, ``_2``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.087
   * - ``spare_NN_aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.146
   * - ``spare_NN_oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 0.146
   * - ``spare_NN_xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 0.175
   * - ``spare_NN_buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 0.073
   * - ``spare_NN_delay``
     - ``HB1xp67_ASAP7_75t_R``
     - 1
     - 0.058
   * - ``spare_NN_tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - 0.044
   * - ``spare_NN_tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.044
   * - ``spare_NN_flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 0.365
   * - group
     -
     - 14
     - 1.487

``NN`` is the group's number, two digits, counted west to east along each line
of groups and lines from south to north. The gates are the x1 sizes, the
smallest that the flow's repair may use itself (the xp sizes are on its
dont-use list), so that an ECO gets the drive that repair would have chosen.
The kit has no x1 buffer, so the buffer is ``BUFx2``. The delay cell is
``HB1xp67``, the smallest of the kit's four ``HB`` delay cells and one of the
two that hold repair chose on the base layouts. An ECO on a routed block may
move hold by a few ps and must mend that without repair. The dont-use list
binds repair alone, so the spare script places it all the same.

.. list-table:: Groups by level
   :header-rows: 1

   * - level
     - standard-cell area
     - groups
     - placed
     - spare area (um2)
     - share of the level's cell area
   * - ``hse_engine``
     - channel, 28.6 x 132.3 um, and north strip, 68.9 x 7.1 um (4,275 um2)
     - 8
     - 5 along the channel at x 35 um, 26.5 um apart; 3 across the north strip at y 136 um, 23 um apart
     - 11.9
     - 0.44% of 2,698 um2
   * - ``kimberley_hse``
     - north band, 279.9 x 44.3 um, with the strips above the engines (12,396 um2)
     - 22
     - two lines of 11, 25.4 um apart, at y 155.9 and 175.2 um
     - 32.7
     - 0.77% of 4,246 um2
   * - block, flat
     -
     - 54
     -
     - 80.3
     - 0.53% of 15,036 um2

The areas are found by query when the first global placement ends
(``flow/scripts/spare_flops.tcl``). The rows, which the floorplan has already
cut around the macros and their halos, less the placement blockages (the hold
buffer channels in front of the memories), are merged into rectangles where
adjacent rows start and end within 2 um. Rectangles smaller than a quarter of a
pitch square are left out. Each rectangle gets ``round(width / pitch)`` by
``round(height / pitch)`` groups at the centres of equal tiles, with
``SPARE_PITCH`` of 25 um. The strips that hold the registers facing each engine
count as area at the top, but a group that falls in one moves to the nearest
row outside it, so the lower line of the top sits on the strips' upper edge and
no spare takes room that the registers were given.

Flow
----

The scan flop and tie-low of each group are created at the start of
``scan_stitch.tcl`` (``POST_GLOBAL_PLACE_SKIP_IO_TCL``), before the chains are
stitched, and placed at the group's site. The flop has its clock on the root
net ``clk``, its data input on the tie-low and its scan enable on ``scan_en``,
so the stitcher takes it by location like any other flop and the tree builder
takes it as a sink. It is not dont_touch, since the tree builder stops on a
dont_touch sink. Both cells are held (``FIRM``) through global placement.

The gates are created after repair of the placement, in
``spare_gates.tcl`` (``POST_RESIZE_TCL``), in the two rows above each flop, all
inputs on the group's tie-low net ``spare_NN_low`` and dont_touch. The flop and
tie-low are then released, and detailed placement legalizes the group. The
tie-low and tie-high are dont_touch too. The tie-low net is not, because a
dont_touch net refuses new connections. Repair leaves the net whole because its
driver is dont_touch, and says so at each stage (RSZ-9918).
An ECO clears dont_touch on the cells that it uses before rewiring them.

Hook order within placement:

.. list-table::
   :header-rows: 1

   * - stage
     - hook
     - work
   * - first global placement
     - ``PRE_GLOBAL_PLACE_SKIP_IO_TCL`` (top)
     - strips for the registers facing each engine (``top_regions.tcl``)
   * - first global placement
     - ``POST_GLOBAL_PLACE_SKIP_IO_TCL``
     - spare flops and tie-lows (``spare_flops.tcl``), then stitching
   * - repair
     - ``POST_RESIZE_TCL``
     - spare gates (``spare_gates.tcl``)
   * - detailed placement
     - ``PRE_DETAIL_PLACE_TCL`` (top)
     - new cells join the strips (``strip_join.tcl``)

Content and pitch
-----------------

The content is set by the first change that the spares must carry, revision 1
at the top, and by a typical late fix. Revision 1 drives ``cdf_arid[3]`` and
``cdf_awid[3]`` high, and adds a read-only register at ring address 0x07 that
reads 0x0001. In gates, the D input of ``u_ring.ring_out_data[0]`` becomes
``old_D | (ring_in_valid & data_phase & hit_read & hit_address == 8'h07)``, an
11-input AND with address bits 7 to 3 inverted, and an OR. NOR2 takes the
inverted bits without inverters, and the OR folds into an OAI22 whose second
pair keeps one input on the tie-low:

.. list-table:: Revision 1 in spare gates
   :header-rows: 1

   * - net
     - gate
     - function
   * - ``u1``
     - NAND2
     - ``~(ring_in_valid & data_phase)``
   * - ``u2``
     - NAND2
     - ``~(hit_read & hit_address[2])``
   * - ``u3``
     - NAND2, or AOI22 with B1 and B2 left tied low
     - ``~(hit_address[1] & hit_address[0])``
   * - ``v1``, ``v2``
     - NOR2
     - ``~a[7] & ~a[6]``, ``~a[5] & ~a[4]``
   * - ``w1``, ``w2``
     - NOR2
     - ``~u1 & ~u2``, ``~u3 & ~a[3]``
   * - ``x1``, ``x2``
     - NAND2, or AOI22
     - ``~(w1 & w2)``, ``~(v1 & v2)``
   * - ``n``
     - INV
     - ``~old_D``
   * - D
     - OAI22, B2 tied low
     - ``~((x1 | x2) & n)`` = ``old_D | hit``

That is five NAND2 (an AOI22 with its second pair low serves as one), four
NOR2, one inverter and one OAI22. Two groups hold four NAND2, two AOI22, four
NOR2, four inverters and two OAI22, so the register takes two groups beside the
ring at the west end of the band (``u_ring.ring_out_data[0]`` is placed at x 2
um, y 178 um, 15 um from group 12 and 34 um from group 01). The two ports are
on the north edge at x 141.5 and 179.9 um, 12 um from the tie-high of group 17
and 25 um from those of groups 18 and 19. A typical late fix (a qualified
enable or a corrected compare: a register, an AOI or OAI, an XOR and an
inverter or two) takes one group, so the group holds one of each kind that such
fixes use, with a buffer for a long net and a delay cell for hold. More NAND2
and NOR2 in every group would fit revision 1 into one group, at a third more
area everywhere, for a change that is made once.
The ECO itself found four of the terms already formed by the base's logic
(Revision 1 as a metal-only ECO), so it took five gates of group 12 and one
inverter each of groups 17 and 18.

The pitch sets how far a fix reaches for its group. At 25 um every standard
cell lies within 28.4 um (engine) and 26.4 um (top), Manhattan, of a complete
group, so a fix adds at most about 60 um of wire, to the group and back. The
first layout with spares tiled the top's band above the strips alone, one line
of 11 groups, and left the registers at the foot of the strips 41.4 um from a
group, so the strips now count as area.

The distance is computed from the placed DEF by ``scripts/spare_distance.py``,
which fails on a missing file and on a layout without a complete group:

.. code-block:: text

   $ python3 scripts/spare_distance.py build/kimberley_hse/3_place.def
   groups: 22, complete: 22 (1 aoi22, 1 buf, 1 delay, 1 flop, 2 inv, 2 nand2, 2 nor2, 1 oai22, 1 tiehi, 1 tielo, 1 xor2)
   PASS spare_distance: 26.4 um (Manhattan) from u_ring.engine_edge[1].edge_st_data[31]$_DFF_P_ to spare_05, over 21990 standard cells
   $ python3 scripts/spare_distance.py build/hse_engine/3_place.def
   PASS spare_distance: 28.4 um (Manhattan) from _26267_ to spare_05, over 16141 standard cells
   $ python3 scripts/spare_distance.py hse_engine_release_1.1/3_place.def
   FAIL spare_distance: hse_engine_release_1.1/3_place.def holds 0 spare groups and 16141 other cells
   $ python3 scripts/spare_distance.py missing.def
   FAIL spare_distance: [Errno 2] No such file or directory: 'missing.def'

Results
-------

Base is e16 with t19, the layouts of release 1.1. e17 with t21 are the first
layouts with spares, at four threads. e19 with t23 are the layouts of release
1.2, with the repair after the tree changing a few cells at a time and the
memory clocks able to take a level past their inputs' setup with delay stages
(e18 with t22 had the first of these alone). Overflow is the global router's at
the end of the first global route. Slacks are the flow's final ones, one corner
a session.

.. list-table:: Layouts with and without spares
   :header-rows: 1

   * - figure
     - e16
     - e17
     - e19
     - t19
     - t21
     - t23
   * - overflow (tracks)
     - 2
     - 1
     - 8
     - 10
     - 7
     - 13
   * - setup at SS (ps)
     - +15.7
     - +13.7
     - +14.9
     - +53.0
     - +51.4
     - +34.1
   * - hold at FF (ps)
     - +4.7
     - +6.4
     - +6.3
     - +4.4
     - +3.2
     - +4.0
   * - hold buffers
     - 434
     - 398
     - 402
     - 1,436
     - 1,389
     - 2,202
   * - SLVT cells after the tree
     - 0
     - 2,342
     - 2
     - 1,284
     - 1,295
     - 6

Flat, e19 with t23 hold 3,810 hold buffers (324.5 um2), against 3,172 on the
base, with none on a memory pin. Utilization over both levels is 61.5% with the
spares and 61.35% without them. The chains are the engine's 4 of 959 flops (957
on the base) and the top's 1,492 x 4 and 1,493 on the core clock (1,487 and
1,488 x 4) with 147 on the ring clock. Every standard cell lies within 28.4 um
(engine) and 26.5 um (top) of a complete group.

SLVT rose at e17 although its timing did not. The layout tool's setup repair
after the tree aims 1 to 1.5% of the period past zero for the wires to come,
and below that it sizes every cell together. The base engine reached the tree
at +26.7 ps and was left alone. With spares every cell of the engine sits a
little elsewhere (median 0.9 um), and the worst path at that point, on no spare,
came to +2.2 ps, so 3,864 cells were resized, 2,507 of them to SLVT. From e18
the repair changes a few cells at a time (``tools/repair_options.tcl``), and
SLVT fell to 2 cells in the engine and 6 at the top, against 0 and 1,158 on the
base.

e18 put one hold buffer on a memory pin (bank 3's ``wd_in[6]``) in the routed
repair. Its memory clock had moved one level up the tree and stopped at +4.0 ps
of hold against the 5 ps margin, because the next level failed its inputs'
setup by the estimate, and the input then fell under the routed repair's 6 ps.
From e19 a level that fails setup is kept with delay stages that take the setup
back, where its hold gains, and the memories aim at the routed margin. Bank 3
now stands two levels up with one stage, at +15.7 ps.

The top's hold buffers rose from 1,389 on t21 to 2,202 on t23, 473 of them
added at the inputs after global routing, which t21 and t19 did not need. The
engine's timing models changed with e19, and the input ports take the tree's
whole early to late spread; the cause was not traced further. The flat total
stays within release 1.1's bars of 5,200 buffers and 450 um2.

Power and area
--------------

Sign-off's power and cell area, by class of cell, from the per-instance power
report and the final DEFs of release 1.1's layouts (e16 with t19, rebuilt from
477c898 and read by sign-off's power check alone, which gave 20.697 and 6.834 mW
as their records) and 1.2's (e20-s1, t25-s1), classed by
``scripts/cell_classes.py``. The top's own power leaves out the engines; its
``power_mw`` counts the four at the engine's whole-run figure.

.. list-table::
   :header-rows: 1

   * - class
     - engine power (mW)
     - engine area (um2)
     - top's own power (mW)
     - top area (um2)
   * - spare cells
     - +0.009
     - +11.9
     - +0.029
     - +32.7
   * - clock tree (tree buffers and clock gates)
     - +0.146 (506 to 552 cells)
     - +6.8
     - -0.107 (925 to 901 cells)
     - -7.9
   * - hold buffers
     - +0.000 (434 to 402)
     - -1.0
     - +0.004 (1,436 to 1,518)
     - +5.1
   * - other logic, flops and memories
     - +0.009
     - +0.3
     - -0.017
     - -19.4
   * - total
     - 20.697 to 20.862
     - 2,709.3 to 2,727.3
     - 6.834 to 6.744 (89.621 to 90.191 with the engines)
     - 4,382.1 to 4,392.6

The spare cells themselves cost little, since their inputs are tied and only
the flops' clock pins toggle. In the engine the clock tree grew with them: the
tree builder took its 3,836 sinks (3,828 and 8 spare flops) with 119 buffers
where it had taken 3,828 with 73. The spare flops stand on the root ``clk``
net, apart from the clock gates that drive every other flop, and the cause of
the extra buffers beyond that was not traced. So the engine's ``power_mw`` and
``cell_area_um2`` do not change by the spares alone. The top's own power and
area fell by more than the spares added, with a smaller tree (177 tree buffers
against 201 on t19) and less other logic. On t24 the top had grown by 768
input-port hold buffers and 32 tree buffers; t25, laid out again on e20's
views, has neither. The three swaps of e20 change the engine by 0.0001 mW and
no area.

``scripts/cell_classes.py`` stops on a master without a LEF size, a DEF without
components, and an instance that the power table lacks; it was seen to stop on
each of the first and last (a LEF list without the LVT cells, and a power table
cut to its first 100 rows). Its area totals equal sign-off's ``cell_area_um2``
on all four layouts.

Fixes in the flow's own scripts
-------------------------------

The first run stopped in the tree's stage (FLW-0952, no flop drives the scan
input of ``load_data[116]``). Repair had buffered the shared output net of the
link's flop through a ``CKINVDCx20`` inverter, which the chain reordering did
not follow. ``scan_order.tcl`` now follows ``CKINV`` cells as it follows
``INV``, as the stitcher already did.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make ci-floorplan``
     - 10 passed on e17 with t21 (utilization 61.5%, SLVT 9.8%) and on e19 with t23 (61.5%, SLVT 0.0%)
   * - ``make ci-flow-results``
     - 10 passed and 2 pending, the first global route's overflow at each level, listed since release 1.1
   * - ``make own-scan``
     - every chain shifted right at both levels: engine 4 of 959 flops over 1,982 cycles, top 22 chains over 3,050 cycles
   * - ``make equivalence``
     - both final netlists equivalent to the RTL (scan_en held at 0)
   * - sign-off ``lock,design,structure,equiv,rtl,crossings``, engine
     - 6 passed
   * - the same, top
     - 6 passed
   * - sign-off ``placement,grid,macros`` and ``--early`` on the placed DEF, both levels
     - all passed

The spare flops are extra registers with their data input tied low and their
output only on the scan path, so the equivalence checks need no setting for
them. The structure check takes the open outputs and tied inputs as they are.
Sign-off's slack, electrical, routing, power and IR checks, the bench on the
netlists and the project's flat timing were not run on these layouts.

Flat setup of e19 with t24
--------------------------

The own checks on e19 with t24 read flat setup at -0.6 ps at SS in ``func``, on
engine 0's path from CDF bank 2's read data (``rd_out[58]``) into
``u_cdf.cod_fl3[8]``. The engine's own session on the same netlist and
parasitics reads that endpoint at +15.2 ps, with the same clock arrivals. The
15.8 ps lie in the A to CON arcs of two full adders of the path, ``_19145_``
(+7.0 ps) and ``_19147_`` (+8.7 ps), with the same input slews and loads in
both sessions.

The timer's delay report of those arcs names the difference: the flat session
adds its term for inputs that switch together (6.7 and 7.8 ps before the 5%
derate), and the engine's session does not. The timer counts the two adders'
drivers among those whose inputs carry one signal in the flat session only:
their inputs reconverge from one bank read bit, through the adder before them
(``_19144_``) on one side and an inverter on the other. A flat session with the
term turned off read the path at +15.7 ps. Both sessions were run on the
databases of the clean-checkout rebuild of release 1.2, at SS in ``func``.

Why the session of one level leaves the term out was not traced. The sign-off
command reads the engine alone, at +16.5 ps.

A first layout change, from that cause, aimed the engine's routed setup repair
18 ps past zero in place of 0, so that the engine keeps the 15.8 ps that the
flat session adds (layout e20a, flow only, not committed). The repair swapped 3
cells to a faster threshold voltage and routed their nets again, and the flow's
engine setup went from 15.2 to 18.9 ps with hold unchanged. Flat timing of that
engine with t24's top, netlists and parasitics, read setup +14.0 ps at SS in
``func``. But the rerouted nets moved their neighbours, the engine's timing
views changed with it (the load ranges and delays of most port arcs), and the
top, laid out again on them from its floorplan, came out a layout whose engine
3 was clocked 29.3 ps after the top's facing registers, whose balancing steps
left hold at -47.9 ps for the repair after them, and whose timing-ECO round
stopped on a failed legalization (230 cells moved up to 60 um on the routed
layout). That change was not kept.

The change that was kept reaches the same aim without touching a wire. After
the routed repair, ``flow/scripts/setup_swaps.tcl`` repairs setup to
``ROUTED_SETUP_MARGIN`` (18 ps in the engine, unset at the top) with swaps for
twins of another threshold voltage and the same footprint only, in place, and
stops on any other change; the timing-ECO round makes none. On e20 it swapped
three cells:

.. code-block:: text

   Setup swaps: _18871_ from AO32x1_ASAP7_75t_R to AO32x1_ASAP7_75t_L
   Setup swaps: _19153_ from FAx1_ASAP7_75t_L to FAx1_ASAP7_75t_SL
   Setup swaps: input299 from BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
   Setup swaps: 3 cells swapped in place, worst setup 18.9 ps

``input299`` buffers an input port, so the engine's views changed in that
port's input capacitance and arcs, and the top was laid out again on them
(t25). t25 closed in the flow (setup +47.0 ps at SS, hold +5.2 ps at FF), its
timing-ECO round repaired nothing, and its input ports took 1,137 hold buffers
where t24's took 1,666, so the top holds 1,518 in all (2,204 on t24). Its first
global route ends 9 tracks over the reserve (13 on t24). Engines 0 and 3 stand
12.8 and 17.4 ps after the top's facing registers, over the tolerance of 12 ps,
with no balancing step that helps (Overflow and engine clock balance).

Flat timing of e20 with t25 reads setup +13.2 ps (func at SS, engine 0's
``rd_out[43]`` into ``u_cdf.cod_fl3[9]``), hold +5.2 ps (func at FF) and
boundary skew 28.1 ps within 30, so the pending row was removed. Sign-off reads
the engine at +20.0 ps (e20-s1) and the top at +51.6 ps (t25-s1).

Spare flops at the gated depth
------------------------------

From release 1.3 each spare flop is clocked through a clock gate of its own,
at the depth of the gated leaves, as every other flop of the engine that sits
behind a gate. The gate (``spare_NN_gate``, ``ICGx1_ASAP7_75t_R``) takes the
root clock, its enable is held high by a tie-high of its own
(``spare_NN_enable`` on net ``spare_NN_high``), its test enable is on
``scan_en``, and its output (``spare_NN_clock``) drives the flop alone. No gate
is shared by the spares of a region, since a shared gate would be a branch
across the level. ``spare_flops.tcl`` places the four cells side by side in one
row (tie-high, gate, flop, tie-low) and holds them through global placement.
``spare_gates.tcl`` frees them with the rest of the group. The gate is not
dont_touch, for the same reason as the flop, and the tie-high is. A group now
holds 16 cells and 1.793 um2.

.. list-table:: Cells added to each group
   :header-rows: 1

   * - instance
     - cell
     - area (um2)
   * - ``spare_NN_gate``
     - ``ICGx1_ASAP7_75t_R``
     - 0.262
   * - ``spare_NN_enable``
     - ``TIEHIx1_ASAP7_75t_R``
     - 0.044

The kit's clock gate has an unconditional arc from CLK to GCLK and a falling
arc under the condition ``ENA + !ENA * SE``. With the enable tied high that
condition is always true, and OpenSTA then disables the unconditional arc
(``report_disabled_edges`` reads ``CLK GCLK constant ENA=1``), so only the
falling edge passes and a rising-edge flop behind the gate is unclocked. The
flow's own timer keeps the unconditional arc, so the flop is timed with the
tie-high as it is: on e21 the worst hold at FF is the scan link from
``spare_05_flop``, launched through ``spare_05_gate`` (+6.08 ps). Sign-off
times the gate from a copy of the Liberty without that condition. Because a
change of timer would leave the scan links untimed and without hold repair,
``spare_gates.tcl`` stops the flow (FLW-968) unless every spare flop's scan
input has a timed path. It was seen to stop on a placed e21 whose
``spare_03_gate`` had its clock pin left open.

The chains are stitched by location as before (four chains of 959 flops, the
spare flops among them). An ECO that uses a spare flop leaves its gate enabled
and rewires the data input and the output, as in release 1.2. An ECO that needs
a register with an enable may instead move the gate's enable from
``spare_NN_high`` to the functional enable, which gives a loadable register
without a multiplexer. The test enable stays on ``scan_en``, so the chain
still shifts. In either case nothing else is connected to the gate's output.

Tree buffers
------------

Moving the spare flops behind gates does not bring the engine's tree back to
release 1.1's size. The tree builder takes the same number of loads either way
(a spare flop's clock pin becomes its gate's), and the leaves that it builds
follow the placement:

.. list-table::
   :header-rows: 1

   * - layout
     - sinks
     - tree buffers
     - leaf buffers
     - skew, slowest register slew (ps)
   * - release 1.1 (e16), rebuilt from 477c898 with the tools of 1.2
     - 3,828
     - 73
     - 60
     - 11.3, 45.2
   * - release 1.2 (e20), spare flops on the root
     - 3,836
     - 119
     - 103
     - 12.0, 45.6
   * - e21, spare flops behind their gates
     - 3,836
     - 105
     - 94
     - 19.3, 37.7
   * - e21's placement, spare flops and gates taken off the clock
     - 3,828
     - 116
     - 104
     - 13.5, 37.9
   * - e22, e21 with leaf clusters up to 80 um across
     - 3,836
     - 89
     - 75
     - 13.1, 46.4

The rebuild of release 1.1 reproduces its 73 buffers, and with the same
netlist the only difference of its placement is the spare cells. Taking the
spares off the clock on e21's placement gives more buffers, not fewer, so the
count follows where the placement puts the other cells, not the depth of the
spare flops. The tree builder's leaves on e16 drove more loads each, at a
slowest register slew above its aim of 37.5 ps. The tree builder fills a leaf
up to its load limit of 64 pins or a span, and on e21 the span bounded most
leaves: e16's 60 leaves drove 64 pins each, e21's 94 drove 41 on average. With
the span raised to 80 um (``-sink_clustering_max_diameter``, e22) the leaves
grew to 51 pins and the tree to 89 buffers, at a slowest register slew of
46.4 ps, as on e16. A span of 150 um gave the same tree, and an aim of 45 ps for
the register slew (``-max_slew``) gave 119 buffers. The target of 73 buffers
within 5 is missed by 11, and what limits the last leaves was not traced.

Power and area
--------------

Sign-off's power (``signoff run signoff/hse_engine.toml --only power,ir``) and
the final DEF, classed by ``scripts/cell_classes.py`` with the kit's LEFs and
the power check's ``instances.tsv``. Release 1.1's figures are those of 1.2
less the differences in the table above. The hold report was not run on e21,
so hold buffers stand with the other logic.

.. list-table::
   :header-rows: 1

   * - class
     - 1.1 (e16) power (mW), area (um2)
     - 1.2 (e20)
     - e21
     - e21 against 1.1
   * - spare cells
     - 0, 0
     - 0.010, 11.90
     - 0.020, 14.35
     - +0.020, +14.35
   * - clock tree (tree buffers and clock gates)
     - 1.569, 134.25 (506 cells)
     - 1.715, 141.05 (552)
     - 1.688, 142.49 (540)
     - +0.119, +8.24
   * - hold buffers, other logic and flops
     - 2.458, 2,575.0
     - 2.467, 2,574.3
     - 2.472, 2,581.6
     - +0.014, +6.6
   * - total
     - 20.697, 2,709.3
     - 20.862, 2,727.3
     - 20.846, 2,738.4
     - +0.149, +29.1

On e22, the engine of release 1.3 (e22-s1):

.. list-table::
   :header-rows: 1

   * - class
     - e22 power (mW), area (um2)
     - e22 against 1.1
   * - spare cells
     - 0.020, 14.35
     - +0.020, +14.35
   * - clock tree
     - 1.639, 136.94 (521 cells)
     - +0.070, +2.69
   * - hold buffers, other logic and flops
     - 2.451, 2,572.3
     - -0.007, -2.7
   * - memories
     - 16.668
     - -0.002
   * - total
     - 20.778, 2,723.6
     - +0.081, +14.3

The engine's cell area differs from 1.1's by the spares alone (+14.3 um2 for
+14.35), and its power by the spares and 0.070 mW in the clock tree, whose 16
buffers more than 1.1's stay.

The gates and their tie-highs add 2.45 um2 and 0.010 mW to the spares. The
tree's 424 functional gates were sized up more by repair on e21 (119.9 um2
against 117.9 on e20), so the tree's area rose although the tree builder made
14 buffers fewer. The engine's power and area therefore still differ from 1.1's
by more than the spares.
