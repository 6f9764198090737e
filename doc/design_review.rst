Design review
=============

The plan was reviewed against the requirements alone before design work began.
Each finding is a failing case worked through the plan, and the plan was fixed
before the RTL was written. A finding is high where the case gives a wrong
bitstream, a hang or a missed target, and medium where it takes away a margin.
The last column names the bench run (``+test=...``), the test or the run that
covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The kit's memory model ORs a write into the old word. A CDF value of 0x4000 adapted to 0x3C00 reads back as 0x7C00, and every bitstream differs from the model's.
     - high
     - The project's own memory model, with a plain write, is named as the macro's model at both levels and in every simulation.
     - ``tests/run_sram.sh`` writes a lower value over a higher one. Every bench run compares the bytes and the saved CDFs.
   * - R2
     - A core reset clears the binding that enables an idle engine's clock gate before the engine's own reset stage has seen an edge. The engine resumes its old tile when it is woken.
     - high
     - The engine's gate is enabled from the top's first reset stage until one cycle after the engine's own stage releases.
     - ``+test=reset_core`` with one engine idle and one busy, and the four-state run.
   * - R3
     - A core reset in the middle of a save burst leaves the fabric waiting for the rest of the burst. The next save completes the old burst, and stale read data and responses reach the next tile.
     - high
     - ``rst_n`` is the ARESETn of the CDF port and the reset of the record and stream interfaces, so each neighbour resets its side with it (Interface, Reset).
     - ``+test=reset_core``, in mid-burst on every AXI4 channel and mid-packet on the stream, then a whole case.
   * - R4
     - With four engines and tiles opened in raster order over eight tile columns, the fifth tile start waits with ``mi_ready`` low. The other records of the first four tiles queue behind it, and no tile ever ends.
     - high
     - At most ``ENGINES`` tiles may be open at once, as Interface, Records and tiles requires of mode decision. A tile start that finds no free engine waits and is counted.
     - ``+test=tiles5``
   * - R5
     - A tile of the next frame loads the set that a tile of this frame is still saving. AXI4 gives no order between reads and writes, so the load can read old CDFs.
     - high
     - A load waits until every earlier save to an overlapping set has all its write responses.
     - ``+test=frames``, with write responses delayed by hundreds of cycles.
   * - R6
     - Records go round robin over four tiles, with 20 symbols a record in one tile and 4 in the others. The slow engine's full queue holds the port, and the block codes 800 symbols per 1,000 cycles.
     - high
     - Each engine queues four records, a depth set by the port's round trip. Interface states that a full queue holds the port, and the interleave under which the rate holds.
     - ``+test=workload`` measures the rate, and ``+test=unequal`` reports the rate for unequal tiles.
   * - R7
     - Each 64x64 superblock needs 8 reads and 8 write-backs of the single-port line buffer, so a superblock of 2 symbols waits 12 cycles.
     - medium
     - None in the hardware. The bound is stated, line-buffer stalls are counted apart, and at the worst-case density of 1.1 symbols per pixel these cycles cost nothing.
     - ``+test=skip`` holds the stall count to the bound.
   * - R8
     - 8x8 multipliers on this kit missed an 800 ps period by 160 ps at SS with RVT, and the plan gave both 8x9 multiplies and the add 400 ps.
     - medium
     - The multiples of ``fl`` and ``fh`` are formed in the CDF cycle, and the coder's first cycle ends in carry-save form.
     - ``hse_rc`` timed alone at the first synthesis, then the engine's placed timing.
   * - R9
     - The sign-off command adds stated macro power to the memory's own 3.1 mW, so a stated 2 mW counts as 5.1 mW, and the top's drop reads 2.0 to 4.2% against its share.
     - high
     - No macro power is stated to sign-off, whose drop is then an upper bound. The project's IR report uses 2 mW and 1 mW. The budget is shared as 0.5% in the engine and 2.5% above it.
     - The sign-off IR check at both levels, and the project's IR report.
   * - R10
     - A 24 um north band gives about 656 usable M4 and M6 tracks. The buses that cross every engine boundary take 519, and a parallel status bus would add 300.
     - medium
     - The band is 40 um high, and status is read one 32-bit word at a time over the narrow ``st_`` ports.
     - The top's global route and its congestion map.
   * - R11
     - Slots of 66 x 152 um holding 7,000 um2 each are 70% full and the band 34%, and the top's sign-off reads the slots as macros (87%).
     - medium
     - Utilization is defined for the block, flat over both levels, and measured by the project's floorplan check. Each slot is sized so that its synthesized cells fill no more than 60% of the area beside its memories. Binding 62% to each level is not adopted, because the requirement is the block's.
     - The floorplan check at every placement, and the engine's congestion map.
   * - R12
     - The distributor's registers need 1,578 flops and the CDF port manager's 1,311, against 900 and 800 planned, so three top chains would hold about 1,200 flops each.
     - medium
     - The top is planned at 13,000 cells and 4,500 flops, with five core chains and one ring chain.
     - Cell and flop counts at the first synthesis, chain lengths after stitching, and the shift simulation.

Second review
-------------

A second review of the fixed plan found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The next superblock's above context is prefetched from the line buffer. In a tile one superblock wide the next superblock lies below the current one, whose array has not been written back yet. In a tile two superblocks wide the prefetch can read a word before the write-back of the superblock that has just ended.
     - high
     - A tile one superblock wide takes the next above array from the current one. Every superblock writes back before it prefetches.
     - ``+test=random``, with tiles one and two superblocks wide, and ``+test=workload`` (two wide).
   * - S2
     - A tile ends, and a new tile with the same tag starts on another engine while back-pressure still holds the old tile's last beats. The two packets of one TDEST interleave.
     - high
     - A tile start waits while an engine still owns its tag, until that tile's TLAST beat has been taken. The save's write responses do not hold the tag.
     - ``+test=tagreuse``, both cases
   * - S3
     - A short tile saves into a set that a tile started earlier is still loading, so the load can read adapted rows.
     - high
     - A save waits until every earlier load of an overlapping set has its last read data. The CDF port manager keeps a wait mask for each load and save.
     - ``+test=frames``
   * - S4
     - It was not stated whether the core codes on after a core-only reset with the configuration committed before it.
     - medium
     - Settled. A core reset invalidates the core's copy of the configuration, and ``mi_ready`` stays low until a new commit arrives over the ring.
     - ``+test=reset_core`` and ``+test=ring``

Release review
--------------

This review was of the layout and the hand-off of the release. A finding is
low where it touches only how the files read.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The layout of record (275.6 x 183.6 um) stood at 64.9% flat utilization against the specification's 62%, and the floorplan check passed it because it accepted 62 +- 3 points.
     - medium
     - The floorplan check accepts 1 point. The outline is 282.528 x 187.38 um (52,940 um2), with each engine slot 1.73 um wider and the north band 3.8 um taller.
     - The floorplan check in CI (61.4% on the current layout), and the run record Outline at 62% and overflow before detailed routing.
   * - V2
     - DRC rule V5.M5.EN.1 fails at the south ends of the engine's 24 nm M5 straps over the memories' halos. Where the grid trims such a strap back to its bar via to M6, the cut has no M5 enclosure. The deck samples windows, so the engine's own sign-off run missed the fault and the top's found it once, in ``engine_slot[3]``.
     - high
     - The thin straps stand only between the halos of the two memory columns, which the grid script finds by query.
     - DRC in the sign-off runs of both levels, and the reading of every strap end in the run record Strap ends.
   * - V3
     - The first global route overflowed before detailed routing, by 8 tracks in the engine's centre and 52 along the engines' pin rows at the top.
     - medium
     - The outline grew where the reports showed it short (V1). The engine's placement swells cells in congested areas. The top's registers that face an engine stand in a strip 14 um high, which the repair buffers at the engine's pins join. The top keeps 3 tracks, which stay listed in ``signoff/pending``.
     - The flow-results check in CI (overflow after the first global route), and the run record Outline at 62% and overflow before detailed routing.
   * - V4
     - Hold repair added 1,628 buffers at the top before routing, up to nine of them on one CDF input path, which then held 77 to 85 ps of hold slack at FF. Repair margins of 8 to 15 ps were stacked on the 10 ps hold uncertainty.
     - medium
     - The margins follow the measured difference between the flow's final hold and sign-off's. They are 5 ps before routing and 6 ps after in the engine, and 4 ps and 3 ps at the top, and every repair pads only ends that miss its margin. The hold report gives each level's hold buffers by class (``make hold-report``).
     - The hold report, and the run records Hold margins and Hold buffers.
   * - V5
     - The testbench notes did not list the mutants that survived, and two branches of ``hse_rc`` were never taken.
     - medium
     - Directed cases kill the forwarding-register mutant and take both branches. Every other survivor is listed with the reason why no legal input can reveal it, except engine mutant 14 (a queue admission limit of ``hse_rc`` read as 9), which a legal input can reveal in principle and which no case reached then (V10). Coverage and mutants run in CI.
     - The testbench notes (Top-level testbench), and CI's bench steps.
   * - V6
     - The hand-off constraints took the mode from an environment variable and sourced a Tcl file installed with the sign-off command, so they could not be read on their own.
     - medium
     - ``make handoff`` writes one plain SDC for each mode and level from the final layout.
     - The hand-off read-back, which reads each SDC on its netlist and finds every object that it names.
   * - V7
     - Comments in the constraints and flow scripts ran to paragraphs of capitalized prose.
     - low
     - The comments are cut to labels and short reasons in lower case, with no code changed.
     - Reading.
   * - V8
     - The hand-off SDCs count every port budget from ``-reference_pin`` on a register's clock pin inside the block. A chip-level run on the top's Liberty model and abstract has no such pin, so it had no constraint to apply at the block's ports. The models had never been timed against the block, and their setup arcs, written without the derate, read the inputs up to 31.5 ps looser than the layout.
     - high
     - ``make handoff`` writes a port-only SDC for each mode, whose budgets count from the clock at the block's port with the reference register's clock arrival of the final layout added (Integration, Port budgets). The models of both levels keep the block's derate in their setup and hold arcs.
     - The hand-off read-back, which times the models in a chip of one instance against the routed top at every port group (within 5 ps looser and 11 ps tighter, with the layout's reconvergence credit off) and must fail on a copy with a budget 50 ps longer, and the run record Timing models at the chip.
   * - V9
     - The README named release 1.0 only as the commit tagged ``v1.0``, and the repository as delivered holds the branch and no tag.
     - medium
     - Each release is named by its commit hash in the README's release history, with the commit its figures come from.
     - Reading.
   * - V10
     - Engine mutant 14, which lets the range coder admit a symbol with room for nine values in its eight-value queue, survived. A legal stream can reveal it: five values waiting with the packing window stopped and no symbol in flight, then two symbols that each emit two values.
     - medium
     - The case ``queuelimit`` reaches that state at each engine, with a segment ID and a skip flag of 13 bits each from position 14 or 15. The mutant writes the ninth value over the first, and the bytes differ from the reference model's.
     - The testbench's ``+test=carry`` run, and the sign-off mutants (engine 27 of 30 and 20 of 20, with mutant 14 caught).
   * - V11
     - The engine's Liberty models, which the top's flow and sign-off read, carried no derate in their setup and hold arcs, while the top's did. On e11 they read every engine input 4 to 25 ps looser than the routed engine (``rec_age``, setup at SS), so the top's paths into the engines were timed without the block's 5%.
     - medium
     - The engine's models are written as the top's are, and ``make handoff`` checks them against the routed engine at 100 port groups, with a copy whose record inputs' budget is 50 ps longer that must fail. The top was laid out again on them. Flat timing across both levels stays the figure of record at the boundary.
     - The hand-off read-back (``model_timing_hse_engine`` and its control), and the run record Timing models at the chip.

   * - V12
     - The first global route of e16 ended 2 tracks over the reserve between the CDF banks, where e11 ended at 0, and t19 ended 10 over beside engine 1's register strip, where t14 ended at 3. The flow's own rule is no overflow before detailed routing.
     - medium
     - Causes read from the congestion maps and the nets on the edges. In the engine, the columns that hold a pair of M5 straps keep one or two M5 tracks where the channel's vertical demand peaks at 72 to 79%. At the top, the strip registers' own load multiplexers and inverters stand on the rows just above the strips' fence, where the band's buses run. Neither was cured in release 1.2: changes of the reserve scattered between 0 and 3 tracks, the logic taken into the strips gave 28 tracks, and strips of 16 um gave 5 at a cost of 50 ps of setup. In release 1.3 the engine's M5 pairs are centred on the router's column boundaries, and the engine's first route ends with no overflow (e21, e22), so its row is removed. At the top the strip registers lost their load multiplexers, and the first route of t27 still ends 11 tracks over, on the shared buses' repair buffers along the strips; that row stays.
     - The first global route of every layout in the runs table, and the run record Overflow and engine clock balance.
   * - V13
     - Engine 3's port registers were clocked 16.3 ps after the top's facing registers, against the flow's balancing tolerance of 8 ps, and no balancing step closed it.
     - medium
     - Cause: engine 3's clock gate hangs on a second-level tree buffer that also drives register subtrees, 48 um away, and is the tree's farthest sink (123 um from the root), so it is 11 ps later than engine 2 on the same buffer, and no step moves a gate by less than a whole level (45 ps). A branch of its own from the tree's entry closed it to 6.3 ps but took the top's sign-off hold from +4.5 to +2.3 ps, so it was not kept. The tolerance is 12 ps, from the flat check's 30 ps less the facing registers' spread of up to 15 ps and 3 ps of estimate error. On the release's top, t25, engines 0 and 3 stand 12.8 and 17.4 ps late for the same cause, over the tolerance, and the flat boundary skew reads 28.1 ps within 30; the balance is listed as missed. From release 1.3 the engines' clock is a designed branch, and every engine's gap on t27 is within 6 ps at SS and FF with the tolerance back at 8 ps (run record Engine clock branch).
     - The flow's engine clock record in the route log of every top layout, and the flat check (own checks).
   * - V14
     - The top's timing-ECO round repaired nothing but took the fillers out and put them back, so its database differed from the base that sign-off read.
     - medium
     - Fillers come out only after a step or repair has been made, a round that changed nothing writes no database, and make then copies the base's final files and fails if the round's output differs from them byte for byte. The round no longer reads sign-off's parasitics, which in a rebuild belong to the layout before.
     - ``make eco``: odb, DEF and GDS equal to the base's at both levels.
   * - V15
     - The engine model check's tighter limit, 11 ps, was set from the largest difference seen, 10.5 ps at ``cdfl_data`` setup, whose cause is not traced.
     - low
     - Not traced. On e20 the model check's largest differences are 3.7 ps looser (``cdfl_valid`` hold at FF) and 6.4 ps tighter (``cdfl_valid`` setup at SS), and the 10.5 ps at ``cdfl_data`` setup of e16 is not seen. The difference stays listed as untraced, and the limits stand.
     - The hand-off read-back (``model_timing_hse_engine``) on the release's engine.
   * - V16
     - Neither level held a spare cell, so a functional change after tape-out needed new base layers.
     - high
     - Spare groups at both levels, and revision 1 of the top made in metal alone (Specification, Spare cells and Revision 1).
     - The sign-off run of ``kimberley_hse_eco1`` with its ``[frozen]`` table, and the run records Spare cells and Revision 1 as a metal-only ECO.
   * - V17
     - The engine's eight spare flops stood on the root clock net beside the gated leaves, and the tree builder took 119 buffers for 3,836 sinks where release 1.1 took 73 for 3,828, so the engine's power rose 0.146 mW and its area 6.8 um2 beyond the spares.
     - medium
     - Each spare flop is clocked through a clock gate of its own, held enabled, with its test enable on ``scan_en``, beside it in its group. That alone gave 105 buffers: the count follows the placement, whose spare groups left the tree builder's leaves bounded by their span rather than their load. Leaf clusters up to 80 um across gave 89 buffers. The engine's cell area now differs from 1.1's by the spares alone, and its power by the spares and 0.070 mW in the tree; the 73 within 5 is missed.
     - The tree's buffer count in the clock-tree log of every engine layout, and power and area by class (``scripts/cell_classes.py``) on the engine's sign-off run; run record Spare cells.
   * - V18
     - The flat session added the timer's term for inputs that switch together to two full adders of engine 0 (15.8 ps) and the engine's own session, and sign-off's, did not, while the reason was not known.
     - medium
     - Traced: the term is on in every session, and the timer picks the gates that take it from the instance name and the case analysis. The engine read alone under the name ``engine_slot[0].u_engine`` takes it on the same two adders, and the flat session with engine 0 renamed does not. Since no engine-level session can reproduce it, the engine's routed setup keeps its aim of 18 ps past zero, 2 ps over the largest flat-only figure on e20 (16.0 ps).
     - ``make own-two-sessions`` (the same path in four sessions), and the flat check; run record Two timing sessions on one engine path.
   * - V19
     - The ring's status register loads only on the engine's own fetch, and the capture step falls exactly when the word has passed the engine's two registers and this one. A capture one cycle early reads the previous word, and the ring run caught that only where consecutive status words differed.
     - medium
     - The ring run reads every status word of engine 0 in an order whose consecutive values differ, and checks that each captured word is the addressed one.
     - ``+test=ring``: with the capture step one cycle early in a scratch copy of the RTL it fails with "status capture: engine 0 word 1 reads 7, expected 1", at four and at two engines.
   * - V20
     - The project's own flat check held boundary pairs within 30 ps while the target was 22 ps, so a layout at 25 ps passed it and the 22 ps figure was read by hand from its report.
     - medium
     - The check holds every pair within 22 ps, the bound that it reports.
     - The judged case ``flat_skew_over`` (a pair 24.5 ps apart) fails it and ``flat_skew_under`` (21.5 ps) passes (``make own-cases``); release 1.3's sessions judged again read 15.3 ps, none over.

Review of the ECO plan
----------------------

The plan for spare cells and the first metal-only ECO was read against the
requirements, the released design and the sign-off command's rules before the
work began.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The ECO's configuration was to include the top's locked limits, but the lock check requires a configuration to include the locked limits file of its own name, and including both defines every key twice.
     - high
     - ``signoff/kimberley_hse_eco1.toml`` includes only ``signoff/kimberley_hse_eco1.limits.toml``, a copy of the top's limits, with the coverage exclusions.
     - The ECO's lock check.
   * - E2
     - The base testbench reports ``load 0 uses ID 8, which is no engine`` on the first burst of every load of revision 1 and expects 0 at 0x07. It already has twelve runs, the most allowed, and a patch that only deleted these checks would let mutants of the new constants survive.
     - high
     - The bench patch indexes engines by ``cdf_arid[2:0]``, checks the ID on every burst of every load and save, and reads 0x0001 at 0x07 after each reset and around a write (``eco/README.rst``). The ECO's allow reasons are restated for IDs 8 to 15. Three mutants of the new constants are planted as faults in the ECO's configuration.
     - The patched bench on the patched RTL, its netlists and the ECO's layout (the ECO's ``bench``, ``gatesim``, ``mutants`` and ``faults``), and its failure on the base RTL.
   * - E3
     - The top's sign-off hold is a few ps at FF, and a reroute can move slack by several ps; the flow's ECO round would then insert hold buffers and take fillers out, either of which breaks a metal-only change.
     - high
     - The ECO routes only the nets whose pins it changes, removes no filler and runs no repair, and its report checks every cell and fill against the base. Hold at FF and the engines' clock gaps are compared with the base before sign-off. Each spare group holds a delay cell.
     - ``make revision1-timing``, and the ECO's ``frozen`` and ``slack`` checks.
   * - E4
     - At the top the engine is one block instance, so the frozen comparison passes whatever the engine's GDS holds, and the top's ECO rule merged the engine's ECO-round GDS while the top's sign-off read the engine's base GDS.
     - medium
     - Revision 1 merges the engine GDS that revision 0's sign-off reads, and the ECO's ``[[macro]] hse_engine`` names that file. The timing-ECO round of the top merges it too.
     - The hand-off read-back, which compares the engine cell in the base and revision-1 GDS with the engine's own (``same_hse_engine``).
   * - E5
     - A spare flop created after scan insertion is a plain or unstitched flop, which fails the floorplan check, and a free clock pin never becomes a tree sink.
     - high
     - Each group's spare is a scan flop created before stitching, on the root ``clk`` net, with its data input tied low and its scan enable on ``scan_en``, stitched into a chain.
     - The floorplan check's chains (engine 4 of 959, top 1,492 x 4 and 1,493) and the scan shift simulation through every chain.

Review of the clock plan
------------------------

The plan for the engines' clock branch, the spare flops' clock and the band's
boundary was read against the requirements, the records of release 1.2 and the
flow's scripts before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - A branch buffer on the clock port's net, 50 to 70 um from the pin, made the root 3.0 ps later at SS on t20 and took ``mi_valid`` to ``u_dist.skid_valid`` from +4.5 to +2.3 ps of sign-off hold at FF.
     - high
     - One root buffer, where 1.2's tree put its own, is the port net's only load, and the band's tree and the engine branch both start at its output. Every top register aims at the engines' port registers, so the budgets' reference stays with them.
     - Sign-off hold at FF and the input-port hold buffers of each top layout against t25 (``make hold-report``); run record Engine clock branch.
   * - C2
     - With the branches meeting only at the root, each engine lost the clock path that it shared with its facing registers, about 4 ps of common-path credit at FF on every boundary pair.
     - high
     - Each pair buffer drives its engines' gates and a facing driver per engine beside it, so that an engine and its facing registers share the path down to the pair buffer.
     - Flat hold at FF in both modes on the boundary pairs (own checks).
   * - C3
     - A boundary skew of 20 ps cannot be met with a tolerance of 8 ps read at SS only, when the facing registers spread up to 15.2 ps about their mean.
     - medium
     - The gap is read at SS and FF, each with the engine's port-latency table of that corner, the tolerance is 8 ps at both, and the skew bound is 22 ps. The spread aimed at is 9 ps.
     - The gaps in the route log and the final reports of each top layout, and the flat boundary skew in both modes (own checks).
   * - C4
     - The routed balancing acted on the engine side, which would break a mirrored branch or find nothing to do once the branch is kept from edits.
     - medium
     - The routed balancing changes only the delay ahead of a facing driver or the band's buffer, and the branch's cells and nets are dont_touch.
     - The routed repair's balancing lines in the route log of each top layout.
   * - C5
     - Strip registers that load every cycle from a bus that all engines share switch every engine's port pins and input wires for every engine's traffic, and one gate shared by a region's spare flops is a branch across the engine.
     - medium
     - Shared-bus and must-hold strip registers are enable flops behind clock gates, only registers fed from their own engine load every cycle, and each spare flop has a gate of its own.
     - Power by class at both levels against release 1.2 (``scripts/cell_classes.py`` on the sign-off runs); run records Strip registers without load multiplexers and Spare cells.

Release 1.1 targets
-------------------

The targets of release 1.1, which takes back the area and power that hold
repair spent, each with the run that meets it or the reason it is missed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - result on e16 with t19
     - run, or reason
   * - hold buffers at most 5,200 in the flat design, at most 450 um2, memory pins at most 250 an engine
     - 3,172 buffers, 266.4 um2, no memory-pin buffer
     - ``make hold-report``; run record Hold buffers
   * - sign-off power at or below 1.0.1's at each level
     - engine 20.697 mW (20.751), top 89.621 mW (89.862)
     - e16-s1, t19-s1
   * - cell area falls by at least the hold buffers' area removed
     - engine 121.2 um2 for 120.3 um2, top 155.3 um2 for 146.9 um2
     - e16-s1, t19-s1
   * - sign-off hold at least +3 ps at both levels
     - engine +3.6 ps, top +4.5 ps
     - e16-s1, t19-s1
   * - the flow's final hold within 2 ps of sign-off's, e11's gap explained, margins from measured differences
     - engine 1.1 ps apart, top 0.1 apart (+4.4 against +4.5); e11's gap traced to the budgets' reference register and sign-off's extraction, 1.1 ps of it not traced
     - run records Hold margins and Hold buffers
   * - SIGNOFF PASS with the lock check, the release bars, flat timing, own checks
     - SIGNOFF PASS at both levels with the lock check (e16-s2, 28 checks; t19-s2, 30) and with the release bars (e16-r1, t19-r1); own checks 7 of 7, flat +14.6 ps setup and +4.4 ps hold, boundary skew 23.5 ps
     - e16-s2, t19-s2, e16-r1, t19-r1, own checks
   * - the engine's models with the derate, checked (V11)
     - 100 group checks within 4.2 ps looser and 10.5 ps tighter
     - ``make handoff``
   * - the top's overflow after the first global route
     - 10 tracks, 3 on t14; the engine's 2 tracks, 0 on e11
     - missed: the top's band congestion moves with the engine's models; the engine's cause was not found (run record Hold buffers)
   * - input port hold buffers taken off at their cause
     - 391 an engine and 1,111 at the top, the largest class
     - missed: two schedules of the port registers' clocks moved the shortfall onto the registers' own fanout (run record Hold buffers)

Release 1.2 targets
-------------------

The targets of release 1.2, which designs spare cells into both levels and
makes the first functional change as a metal-only ECO, each with the run that
meets it or the reason it is missed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - result on e20 with t25 and revision 1
     - run, or reason
   * - spare groups at both levels, content and pitch derived, with groups, cells, area, chain lengths and distance stated
     - engine 8 groups and top 22 of 14 cells (1.487 um2), 11.9 and 32.7 um2; chains 4 x 959 and 1,492 x 4, 1,493, 147; every cell within 28.4 and 26.6 um of a complete group
     - run record Spare cells, ``scripts/spare_distance.py``
   * - SIGNOFF PASS at both levels with the lock check and with the release bars
     - PASS at both levels and at revision 1, lock check and release bars included
     - e20-s1; e20-r1, t25-r1, t25r1-r1 (one ``make signoff`` with the release bars)
   * - flat timing at or above zero, boundary skew at most 30 ps
     - setup +13.2 ps, hold +5.2 ps, skew 28.1 ps
     - own checks; on e19 with t24 setup read -0.6 ps, traced to the timer's term for inputs that switch together, which the flat session adds to two full adders and the engine's session does not; the engine's routed setup now aims 18 ps past zero by swaps in place (e20), after a first attempt that rerouted nets was not kept (run record Spare cells)
   * - sign-off hold at least +3 ps at SS and FF
     - engine +5.7, top +4.4, revision 1 +4.4 (t23 read +2.7 at the top, and the routed margin went from 3 to 5 ps)
     - e20-s1, t25-s1, t25r1-s1
   * - the flow's final hold within 2 ps of sign-off's
     - engine 0.6 apart (+6.3 against +5.7), top 0.8 apart (+5.2 against +4.4)
     - ``final_timing_FF.rpt``, e20-s1, t25-s1
   * - hold buffers at most 5,200 flat and 450 um2, none on memory pins
     - 3,126 (402 x 4 + 1,518), 267.5 um2, none on a memory pin
     - ``make hold-report``
   * - outline, M1 to M7, IR, DRC and LVS, 22 chains, throughput 1,999, mutants, coverage, both model checks
     - as in the README's table; model checks engine within +3.7 and 6.4 ps, top within +4.2 and 8.7 ps, each control failing as it must
     - the sign-off runs, own checks and ``make handoff``
   * - ``power_mw`` and ``cell_area_um2`` change only by the spares
     - engine 20.697 to 20.862 mW (+0.009 spare cells, +0.146 clock tree) and 2,709.3 to 2,727.3 um2 (+11.9 spares, +6.8 clock tree); top's own 6.834 to 6.744 mW (+0.029 spares, -0.107 clock tree, +0.004 hold buffers, -0.017 other) and 4,382.1 to 4,392.6 um2 (+32.7 spares, -7.9 clock tree, +5.1 hold buffers, -19.4 other); top 89.621 to 90.191 mW with the engines
     - missed in the engine: the tree builder made 46 more buffers for its 8 spare flops, cause beyond the root net not traced; met at the top (run record Spare cells, ``scripts/cell_classes.py``)
   * - utilization at freeze with and without the spares, 62 +- 1 without
     - 61.5% with, 61.35% without
     - floorplan check in CI
   * - V12: the first global route's overflow cured at each level
     - engine 8 tracks (2 on e16), top 9 (10 on t19, 13 on t24)
     - missed: the causes are found, and no attempt at them was kept (three at the top, the reserve and the placer in the engine); run record Overflow and engine clock balance; both rows stay pending
   * - V13: each engine within the balancing tolerance, or the tolerance from a stated reason
     - on t25 engines 0 and 3 at 12.8 and 17.4 ps, over the 12 ps set from the flat check's 30 ps, with no step that helps; flat boundary skew 28.1 ps; on t24 2.3, 9.5, 3.2 and 1.7 ps; engine 3's 16.3 ps on t19 traced to its place on the tree
     - missed on t25: the route log of t25, and the run record Overflow and engine clock balance
   * - V14: a timing-ECO round that repairs nothing leaves its database as it was
     - the round's odb, DEF and GDS equal the base's at both levels
     - ``make eco``
   * - revision 1 as a metal-only ECO with its own sign-off
     - 23 pins reconnected on spare and tie cells, 18 nets routed again, 0 cells added, removed, moved or resized; SIGNOFF PASS with its ``[frozen]`` table and the release bars
     - run record Revision 1 as a metal-only ECO, t25r1-s1, t25r1-r1
   * - the ECO netlist proved equal to the patched RTL
     - EQUIVALENT
     - ``make equivalence-revision1``, in CI
   * - hand-off views written from the ECO database, with the model checks
     - 44 of 44 read back, the top's views from revision 1; the engine cell alike in the base and revision-1 GDS and the engine's own
     - ``make handoff``
   * - one ``make signoff`` from a clean checkout of the release
     - SIGNOFF PASS at all three with the release bars and the own checks 7 of 7, in 85 minutes from a clean checkout of 9d96620; every record check passed
     - ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release``: e20-r1, t25-r1, t25r1-r1 (on e19 with t24 at bcfe637: e19-r3, t24-r3, r1-r3, all PASS)
   * - CI with the ECO stage and its equivalence check
     - 15 of 15 on a clean clone of 9d96620, empty home folder, 24 minutes (and on bcfe637 and a1236ce, the layouts before)
     - ``.ci/run``

Release 1.3 targets
-------------------

The targets of release 1.3, which designs the engines' clock branch, clocks the
spare flops at the gated depth and takes the first global route's overflow on
at its causes, each with the run that meets it or the reason it is missed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - result on e22 with t29 and revision 1
     - run, or reason
   * - V13, C1 to C4: the engine branch built before the tree, each engine's mean gap within 8 ps at SS and FF
     - SS +3.0, -2.3, +1.3, -7.4 ps; FF -3.4, -4.0, -4.3, -6.5 ps; engine clock pins within 1.0 ps at SS
     - ``final_timing_SS_branch.rpt`` and ``final_timing_FF_branch.rpt`` of t29; run record Engine clock branch
   * - C3: facing registers within 9 ps of their engine's port registers
     - -14.5 to +7.0 ps over the four engines and both corners
     - missed: the tree builder's own skew inside a facing tree, 5 to 20 ps, which the delay ahead of a driver moves as a whole; run record Engine clock branch
   * - C3: flat boundary skew at most 22 ps in both modes at SS and FF
     - 15.3 ps at most (func at SS)
     - own checks
   * - C1: sign-off hold at least +3 ps at SS and FF at both levels and on revision 1, input-port hold buffers at most 1,137
     - engine +5.8, top +4.8, revision 1 +4.8 ps; 901 input-port hold buffers
     - e22-s2, t29-s1, t29r1-s1, ``make hold-report``
   * - C2: flat hold at FF on the boundary pairs
     - flat hold +5.1 ps at FF, the worst inside the band; every boundary pair within 15.3 ps
     - own checks
   * - C4: routed balancing on the band side only
     - t29's routed repair added a cell ahead of engine 2's facing driver and swapped one of the band's; the branch's cells and nets are dont_touch
     - the route log of t29
   * - V17: spare flops at the gated depth, the engine's tree at 1.1's 73 buffers within 5
     - every spare flop behind a gate of its own; 89 tree buffers
     - missed after two attempts (105 with the gates, 89 with leaf clusters up to 80 um); run record Spare cells
   * - V17, C5: power and area by class against 1.1 (engine) and 1.2 (top)
     - engine area +14.3 um2 for the spares' 14.35, power +0.081 mW (spares 0.020, tree 0.070); top 90.392 mW against 90.191, own cells 7.279 against 6.744 mW (clock tree +0.699 mW)
     - e22-s2, t29-s1, ``scripts/cell_classes.py``; the engine's power and the top's clock tree stay above their aim
   * - V12, C5: strip registers without load multiplexers, the testbench unchanged
     - 808 multiplexers and inverters gone; bench, mutants (28 of 30, 19 of 20) and coverage (100%) as before
     - run record Strip registers without load multiplexers
   * - V12: 0 tracks over after the first global route at both levels
     - engine 0 (8 on e20), top 4 (9 on t25)
     - the engine's row is removed; the top's stays pending, on the shared buses along the strips of engines 1 and 2 (run records Engine straps and Strip registers without load multiplexers)
   * - V18: the two sessions' term traced, the engine's setup aim set from it
     - the timer picks the gates for its joint-input term by instance name and case analysis; the aim stays 18 ps
     - ``make own-two-sessions``; run record Two timing sessions on one engine path
   * - revision 1 made again on the new base
     - 23 pins reconnected, no cell added, removed, moved or resized; patches unchanged
     - ``make revision1``, t29r1-s1
   * - every target of 1.2 held
     - as in the README's table of release 1.3
     - the release run and the own checks

Review of the 8K30 derivative plan
----------------------------------

The plan for the two-engine derivative (Specification, 8K30 derivative) was
reviewed against the requirements, the released block and its locked limits
before its first layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - The first outline, 204 x 136 um, took the 27,700 um2 that 62% needs as its die, with no core margins, and 3,300 um2 of the top's own cells. Its core of 26,957 um2 would hold 17,200 um2 at 63.8%, and the released top's cells scaled to two engines give 65.1%, past the floorplan check's 63%.
     - high
     - The core is sized for 62% with the base's margins. At the first synthesis the top's own logic is 13,377 cells (2,447.5 um2), and at placement 3,058 um2, so the die is 210.816 x 134.19 um.
     - The floorplan check on the derivative's placement: 61.5% with the spares and 61.3% without, 62.7% after routing.
   * - D2
     - The top's own logic shrinks far less than the engine count, so a band of about 38 um holds it at 43% to 47% of its area against 34% in the base band, whose first global route is still over.
     - medium
     - The band was sized from the shared units' area at the base band's density (43.74 um), which gives 57.7% flat, so the 62% outline (a band of 34.83 um) was also placed and routed. Both first global routes end with no overflow, and the 62% outline times better after the tree (+23.1 against +5.1 ps).
     - The first global route of both outlines (runs, Outline of the 8K30 derivative's top).
   * - D3
     - A 100 x 97 um engine with two columns of two memories and a south pair leaves 4,213 um2 for 2,724 um2 of cells (64.7%), the south pair faces the backs of the CDF banks, and turning it ``R90`` lays its M4 rails along the M5 straps.
     - high
     - Three columns of two memories, ``R0`` or ``MY``, the CDF banks facing each other across the adaptation and the line and output buffers facing the context builder and coder, on 104.112 x 97.2 um: the cells fill 54.9% of the area beside the memories (59.4% after routing). The floorplan check reads the derivative's orientations and pin sides from its configuration.
     - The floorplan check on e8k30b and its failing case ``derivative_orientation`` (bank 3 mirrored), and e8k30b's first global route (no overflow).
   * - D4
     - At two engines the bench reported an error below 1,991 symbols per 1,000 cycles, the five-tile run expected exactly one waiting start, and the model's cases opened four tiles at once, which at two engines stalls the mode-info port for good.
     - high
     - Every check that scales takes its bound from the bench's ``ENGINES``; Interface states that at most ``ENGINES`` tiles are open; the model writes two-engine cases that keep to it; the five-tile run at two engines shows a third tile's start waiting until a tile closes.
     - The twelve runs at two engines on the RTL and both netlists: 999 symbols per 1,000 cycles (499.8 and 500.0 per engine), latency 7 cycles; ``+test=tiles5`` counts three waiting starts, each a tile start right after a tile end while the other engine holds an open tile, and every tile's bytes and saved CDFs match the model's.

