Specification
=============

``kimberley_hse`` range-encodes the AV1 block-header syntax of the 8K60 encoder
chip. Mode decision delivers one 256-bit record for each coded block, tagged
with its tile. A distributor binds each tile to one of ``ENGINES`` tile engines.
Each engine forms the contexts, walks the syntax order, adapts the CDFs and
range-codes one symbol every two cycles. A merger returns the bytes of each tile
as one AXI4-Stream packet. The starting CDFs of a tile are loaded, and its
adapted set is saved, over an AXI4 manager port. A 16-bit register ring on its
own clock configures the block and reads its status. The block is built on
ASAP7 for 1.1 GHz at the SS corner.

The records, the syntax and the coder are defined on the Coding page, the ports
and the rules that hold at them on the Interface page, and the engine's ports
and pipeline on the Tile engine page.

Throughput and engine count
---------------------------

The 8K60 worst case is 7680 x 4320 pixels at 60 frames per second with 1.1
symbols per pixel, which is 2.19 Gsymbols/s. An engine codes one symbol every
two cycles, so at 1.1 GHz it gives 0.55 Gsymbols/s.

.. list-table::
   :header-rows: 1

   * - engines
     - peak rate
     - serves
   * - 2
     - 1.1 Gsymbols/s
     - 8K30 (1.09 Gsymbols/s)
   * - 4
     - 2.2 Gsymbols/s
     - 8K60 (2.19 Gsymbols/s)

Four engines have 0.5% in hand. At 1.1 GHz the block must code 1,991 symbols
per 1,000 cycles, out of a peak of 2,000, and each engine at least 499.5. Stalls
during sustained coding may therefore cost at most 9 symbol slots per 1,000
cycles over the whole block.

The engine count is the top's parameter ``ENGINES``, planned at 4 and accepted
from 2 to 6. At the first synthesis the synthesized standard cells of every
level are summed (the engine's times ``ENGINES``, plus the top's own), and
``ENGINES`` is set to the value that comes nearest 80,000 cells. Because the
exit criteria name four engines and 24 memories, a different value is reported
with its counts before the floorplan is frozen. Where the function is complete,
the planned size is corrected rather than the engine count.

Structure
---------

The design has two levels. The engine is hardened once and placed ``ENGINES``
times, and every engine port is registered on both sides of the engine's edge.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - top
     - ``kimberley_hse``
     - distributor, CDF port manager, merger, configuration ring, reset stages, clock gates, engines
   * - partition
     - ``hse_engine``
     - record queue and sequencer, context builder, CDF store, range coder, output buffer, control and status

Sizes in ASAP7 cells after synthesis, planned and at the first synthesis of the
complete function. Unit counts come from a synthesis that keeps the units
apart, and level totals from the flat netlist that the flow uses. Flops are
counted before the scan swap, which keeps their number.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - planned cells
     - planned flops
     - cells
     - flops
   * - record queue and symbol sequencer
     - ``hse_seq``
     - 2,500
     - 700
     - 3,359
     - 963
   * - context builder
     - ``hse_ctx``
     - 5,000
     - 1,600
     - 3,347
     - 1,089
   * - CDF store, adaptation and forwarding
     - ``hse_cdf``
     - 5,000
     - 600
     - 3,818
     - 560
   * - range coder, carries and byte packing
     - ``hse_rc``
     - 2,500
     - 250
     - 2,262
     - 418
   * - output buffer, engine control and status
     - ``hse_obuf``, ``hse_engine``
     - 1,500
     - 250
     - 2,524
     - 798
   * - engine
     - 
     - 16,500
     - 3,400
     - 15,141
     - 3,828
   * - distributor
     - ``hse_dist``
     - 3,500
     - 1,600
     - 4,539
     - 1,916
   * - CDF port manager
     - ``hse_cdf_axi``
     - 3,500
     - 1,300
     - 10,359
     - 4,001
   * - merger
     - ``hse_merge``
     - 2,500
     - 700
     - 3,904
     - 1,705
   * - configuration ring, registers and crossings
     - ``hse_ring``
     - 3,500
     - 900
     - 1,749
     - 627
   * - top, own logic
     - 
     - 13,000
     - 4,500
     - 20,562
     - 8,271
   * - block at four engines
     - 
     - 79,000
     - 18,100
     - 81,126
     - 23,583

The function is complete at these counts, so ``ENGINES`` stays at 4, which comes
nearest 80,000 cells (three engines would give 66,000 and could not carry the
8K60 rate). The top's own logic is over its plan, mostly in the CDF port
manager's 16-beat write buffer and the per-engine edge registers that the
floorplan asks for. After the first synthesis the reserved record bits 255:158
were taken out of the distributor's registers, and the sign-off runs count
18,786 cells and 7,586 flops in the top's own logic, 15,033 cells in the engine
and 78,827 cells over both levels.

The distributor holds the ingress register, the tile table, the distribution
register and one repeater register group for each engine, placed at that
engine's pins. The CDF port manager serves loads and saves one at a time each,
with the wait masks that keep a load behind an earlier overlapping save and a
save behind an earlier overlapping load (Interface, Ordering). The merger packs
two 64-bit words of one engine into each 128-bit beat and takes engines round
robin. Memories, clock gates and synchronizers are instantiated only through
``hse_sram_256x64``, ``hse_clock_gate`` and ``hse_sync``.

Memories
--------

Every memory is the kit's ``fakeram_256x64``, with 256 words of 64 bits, a size
of 16.72 x 42.0 um, its pins along one long side in M4 and an obstruction on M1
to M4. The block holds 24 of them, six in each engine, and no other shape.

.. list-table::
   :header-rows: 1

   * - memory
     - unit
     - per engine
     - organization
   * - CDF store
     - ``hse_cdf``
     - 4
     - a 256-bit row across the four banks at one address, bank j holding row bits 64j to 64j+63
   * - above line buffer
     - ``hse_ctx``
     - 1
     - 8 words for each superblock column, for tiles up to 2,048 pixels wide
   * - output buffer
     - ``hse_obuf``
     - 1
     - a circular FIFO of 64-bit words of coded bytes

The Memory map page gives the layout of each memory and its instance path. One
access at one address reads or writes a whole CDF row, so no bank-select
multiplexer is needed.

The withdrawn 256x256 shape (``fakeram7_256x256``) is never instantiated. The
flow's macro list is written by a script from the kit's installed memory views
with that shape removed, and the flow stops on any macro that the list does not
hold.

The kit's simulation model ORs each write into the old word. Adaptation lowers
probabilities, so every bitstream would differ from the model's. The project
has its own model of ``fakeram_256x64`` in ``sim/`` with the same pins: a write
replaces the word, read data is valid for the one cycle after an enabled cycle,
and the output is unknown after a cycle without ``ce_in``. It is named as the
macro's model at both levels and in every simulation. The RTL uses or registers
read data in the cycle after the read and never later.

The memory has a typical timing view only, so it is timed with a 10% derate at
every corner. Every figure on this page that rests on the memory's timing or
power view is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - uncertainty, setup
     - uncertainty, hold
   * - ``clk``
     - 1.1 GHz (909 ps)
     - 100 MHz
     - 30 ps
     - 10 ps
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - 300 ps
     - 10 ps

The two clocks are asynchronous. The modes are ``func`` and ``shift``. In
``shift`` the scan enable is 1 and both clocks run at 100 MHz, and capture is
timed in ``func``. Signals cross between the clocks only in ``hse_ring``, through
two-flop synchronizers (``hse_sync``) on the request and acknowledge of
four-phase handshakes whose data is held stable while the request is up. The
commands (commit, snapshot, clear), the status read requests and the status
answer cross this way.

Both resets are synchronous and active low. The chip's reset controller
deasserts ``rst_n`` synchronously to ``clk`` and ``ring_rst_n`` synchronously to
``ring_clk``. The top registers ``rst_n`` in two stages and sends a registered
copy to each engine, placed at the engine's pins, and the engine registers it
once more before its fan-out. Every flop has a synchronous reset or none, so
every flop has a scan equivalent. What each reset alone does to the block and to
its neighbours is given in Interface, Reset.

``clk`` enters on the north edge and drives one root buffer. From its output an
engine branch, built before the clock tree, reaches the four engines: a buffer
centred on the engines' clock pins, one buffer per pair of engines, and each
engine's clock gate beside its clock pin. Each pair buffer also drives one
driver per engine for the top's registers that face that engine, so that an
engine and its facing registers share their clock path down to the pair
buffer. The rest of the band takes its own tree from the root. The band's tree
and the facing registers' trees are delayed to the arrival at the engines' port
registers, which is the engine's clock pin plus its own latency (Integration,
Clocks and resets), within 8 ps at SS and FF.

Enable registers are clock-gated by synthesis. In addition each engine's clock
passes through its own ``hse_clock_gate`` (the kit's ``ICGx1``) at the top, which
is enabled while the engine is bound or busy, while a record, load beat, credit
or status access is on its way to it, and while its reset is pending. The last
condition holds from the cycle in which the top's first reset stage is asserted
until one cycle after the engine's own stage releases. An idle engine therefore
always sees its reset and never resumes an old tile. The test enable of every
gate is ``scan_en``.

Pipeline and latency
--------------------

A symbol takes a two-cycle slot in the CDF store and in the range coder. The
four banks are read in the first cycle of a slot at the symbol's row, and
written with the previous symbol's adapted row in the second, so one single-port
access serves each cycle. A symbol that uses the row of the symbol just before
it takes the forwarding register instead of the banks' data. The multiples of
``fl`` and ``fh`` are formed in the CDF cycle, the coder reduces the products to
carry-save form in its first cycle, and it subtracts and renormalizes in the
second. Contexts depend only on records and neighbours, never on coding results,
so they are formed ahead of the CDF stage and symbols issue back to back across
record boundaries. Tile engine, Pipeline gives the stages inside the engine.

The latency from a record's acceptance to its first symbol coded, with the
tile's CDFs loaded and no back-pressure, is at most 10 cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - ``mi`` handshake, ingress register
   * - 1
     - tile lookup, distribution register
   * - 2
     - repeater register at the engine's edge
   * - 3
     - engine record register
   * - 4
     - contexts of the first symbol, CDF row address to the banks
   * - 5
     - bank read, forwarding, adaptation, ``fl`` and ``fh`` registered
   * - 6
     - range coder, products to carry-save form
   * - 7
     - subtract and renormalize, first symbol coded
   * - 8, 9
     - margin for timing fixes

The above line buffer is single-port and needs 16 accesses for each superblock
(8 write-backs and 8 reads), one a cycle. A superblock of s symbols is coded in
2s cycles, so one of fewer than 8 symbols stalls the engine by at most 16 - 2s
cycles. These stalls are counted apart in the status words. At
the worst-case density of 1.1 symbols per pixel a 64x64 superblock has about
4,500 symbols, and the line buffer costs nothing.

Each engine queues four records, a depth set by the round trip through the
port, distribution and repeater registers. A record whose engine's queue is
full holds the port, so the full rate holds only under the interleave and
open-tile rules of Interface, Records and tiles.

Timing
------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
The targets:

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - input and output delay, ``mi_*`` (``mi_ready`` included)
     - 320 ps
   * - input and output delay, ``bs_*`` (``bs_tready`` included)
     - 450 ps
   * - input and output delay, ``cdf_*``
     - 500 ps
   * - input and output delay, ``ring_*``
     - 4 ns
   * - input and output delay, other ports in ``func``
     - 500 ps
   * - input and output delay, every port in ``shift``
     - 4 ns
   * - port driver and load
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - skew among registers on port paths
     - 30 ps
   * - setup slack after placement, before routing
     - -45 ps or better (5% of the period)
   * - SLVT cells
     - 25% of all cells, over every level

Port delays count from the mean clock arrival at the registers. The Constraints
page shows how the constraints apply these figures in each mode.

Budgets of the main paths at SS, with scan flops, the memory derate, OCV and
uncertainty:

.. list-table::
   :header-rows: 1

   * - path
     - parts
     - total
     - slack
   * - issue (record or queue head to bank address)
     - 50 ps clock to output, 550 ps contexts, row selection and address multiplexer, 55 ps memory setup, 30 ps uncertainty, 30 ps OCV
     - 715 ps
     - 194 ps
   * - bank read, forwarding, adaptation
     - 240 ps memory, 20 ps wire, 40 ps select, 330 ps adapter, 40 ps setup, 30 ps uncertainty, 30 ps OCV
     - 730 ps
     - 179 ps
   * - forwarding loop
     - 50 ps clock to output, 40 ps select, 330 ps adapter, 40 ps setup, 30 ps uncertainty, 20 ps OCV
     - 510 ps
     - 399 ps
   * - range coder, first cycle
     - 50 ps clock to output, 350 ps partial products to carry-save, 40 ps setup, 30 ps uncertainty, 20 ps OCV
     - 490 ps
     - 419 ps
   * - range coder, second cycle
     - 50 ps clock to output, 450 ps subtraction, leading-zero count and shift, 40 ps setup, 30 ps uncertainty, 25 ps OCV
     - 595 ps
     - 314 ps
   * - engine ports
     - registered on both sides
     - 454 ps each side
     -
   * - distribution buses
     - one register stage over each engine, at most 130 um of wire a stage
     -
     -

The memory's 240 ps is its typical clock-to-output of 218 ps with the 10%
derate. The adapter and coder figures are estimates until the first synthesis,
at which ``hse_rc`` is timed alone.

The engine's clock insertion is about 200 ps. The top's tree is balanced against
it, so that top flops facing an engine are clocked within 30 ps of the engine's
registers, and flat timing across both levels checks this. The memories' clock
pins hang on the register tree, not on a separate macro tree, each on a buffer
of its own that is taken from as high in the tree as the memory's 50 ps of
hold asks, so that the memories are clocked before the registers that write
them. Synthesis uses RVT
and LVT cells, and timing repair may add SLVT cells up to the limit above.

Floorplan
---------

Area
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - memories of one engine
     - 6 x 702.2
     - 4,213
   * - engine scan flops (``SDFHx1``, 0.36 um2)
     - 3,400
     - 1,239
   * - other engine cells (about 0.12 um2 each)
     - 13,100
     - 1,548
   * - engine
     -
     - 7,000
   * - top scan flops
     - 4,500
     - 1,640
   * - other top cells
     - 8,500
     - 800
   * - top, own logic
     -
     - 2,440
   * - block at four engines
     -
     - 30,440

Utilization is the whole block's standard-cell and memory area, summed flat over
both levels, over the top's core. It is 62% at RTL freeze. At the freeze the
placed cells and memories of both levels took about 32,150 um2, so the core
needs 51,850 um2. With the core margins below, the die is held to 52,100 to
53,800 um2 (61% to 63%), and at 3:2 with the north edge long that is about
282 x 188 um. The plan above (30,440 um2) came before synthesis. The outline
is four engine slots and a north band, sized as follows.

Engine slot
~~~~~~~~~~~

Inside an engine the six memories stand in two columns against its west and
east edges, with their pins facing the centre. A column is three memories high
with a 2 um halo between them, which is 3 x 42.0 + 2 x 2 = 130 um, and 16.72 +
2 = 18.72 um wide with the halo on its pin side. In front of the pins a
1.4 um channel is kept free of other cells for the memories' hold buffers.
The first outline, 68.3 um wide, left 28.1 um between the channels, where the
placed engine stood at about 75% local density and its global route
overflowed. The slot is 1.73 um wider (four M5 pin pitches of 0.432 um), which
gives 29.8 um between the channels and 241 um2 more area beside the columns.

.. list-table::
   :header-rows: 1

   * - place
     - contents
   * - west column, mirrored (``MY``)
     - above line buffer at the north end, CDF banks 0 and 1 below it
   * - east column (``R0``)
     - output buffer at the north end, CDF banks 2 and 3 facing banks 0 and 1
   * - between the CDF banks
     - CDF adaptation, forwarding register
   * - south of the adaptation
     - range coder
   * - north end
     - sequencer, context builder, port registers

The memory needs 50 ps of hold at every corner, so each of its 74 inputs takes
a few hold buffers in the channel in front of its pins. The 9.3 um between the
columns' north ends and the slot's north edge hold the port registers.

Every engine pin is on its north edge. The engine has 406 inputs and 238
outputs, 644 pins on 70 um, at most one on every second M5 track.

North band
~~~~~~~~~~

The four slots stand in a row, west to east, below a band that spans the full
width. The band holds the pins, the ingress, the distribution buses, the CDF
port manager and the merger, with the ring at its west end. Three buses run
along the band and cross every engine boundary: the record bus (256 data bits,
valid and a 4-bit age), the CDF load data (128 bits and valid) and the save data
(128 bits and valid), 519 wires in all. They run on the horizontal layers M4
(48 nm pitch) and M6 (64 nm pitch), which give 36.5 tracks per um of band
height. With a quarter of the tracks lost to the grid and to vias, 27.3 tracks
per um are usable.

.. list-table::
   :header-rows: 1

   * - band height
     - usable M4 and M6 tracks
     - crossing buses
   * - 24 um
     - 656
     - 79%
   * - 40 um
     - 1,094
     - 47%
   * - 44.8 um
     - 1,223
     - 42%

The band was first sized so that the crossing buses take no more than half of
the usable tracks (40 um), because each engine's own signals (output words,
status, credits and scan, 126 wires) and the band's local wiring share the
rest. The first layouts overflowed along the band's south edge, over the
engines' pin rows, so the area that the outline gained at the freeze went
there. The band is 44.8 um high. Status is read one 32-bit word at a time over
the narrow ``st_`` ports, so no wide status bus crosses the band.

The registers that face an engine are held to a strip of the band, 14 um
high, above that engine's pins. The legalizer keeps every other cell out of a
strip, so the pin rows carry only these registers, their repair buffers and
their wires. About 540 registers face each engine, about 240 um2, which fill a
strip of 70 x 14 um to a quarter and leave room for the buffers.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - size
   * - north band
     - full width
     - 279.9 x 44.8 um
   * - engine slots
     - four columns below the band, west to east, orientation ``R0``
     - 69.984 x 140.4 um each
   * - core margin
     - every edge of the die
     - 1.296 um west and east, 1.08 um south and north

The sizes are multiples of the placement grid (rows of 0.27 um, sites of
0.054 um, M5 pin pitch of 0.048 um). The top's outline is 282.528 x 187.38 um,
52,940 um2 with an aspect of 1.51.

All wide interfaces sit on the north edge in the pin order of the encoder
channel, which Integration, Pins gives. The ring and its clock and reset sit
on the west edge. The east and south edges carry no pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layers
   * - engine
     - M1 and M2 rails, M5, M6 and M7 straps, supply pins on M7
   * - top
     - rails and straps as in the engine under the band's cells, M8 and M9 straps over the whole die, fed at the chip's bumps
   * - signals
     - M1 to M7, with the router starting at M2

Static IR drop is held within 3% of the supply on each rail. The drops of the
two levels add, so the budget is shared as 0.5% inside the engine and 2.5%
above it. The top takes the larger share because it carries the whole block's
current from the bumps over M8 and M9.

Each CDF bank is taken to draw 2 mW and each other memory 1 mW, which is 10 mW
for an engine and 40 mW for the block. The memory's timing view already charges
about 3.1 mW at 1.1 GHz (1.345 pJ on each clock edge and 129 uW of leakage).
The sign-off command adds any macro power that it is given to that view's own,
so a stated 2 mW would count as 5.1 mW. No macro power is therefore stated to
it, and its drop, which charges every memory with 3.1 mW, is an upper bound.
The project's own IR report scales the memory currents to the specified 2 mW
and 1 mW and gives the drop that is held to the budget. Both figures are
estimates, because the memory has an abstract and a typical view only.

Scan
----

Every flop is a scan flop, and the chains are declared in the RTL with their
outputs tied low and stitched by the flow. At four engines there are 22 chains
(``4*ENGINES+6`` in general).

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - flops a chain (planned)
   * - 4i to 4i+3
     - engine i, four chains
     - about 850
   * - 4*ENGINES to 4*ENGINES+4
     - the top's ``clk`` flops, five chains
     - about 720
   * - 4*ENGINES+5
     - the top's ``ring_clk`` flops
     - the ring's flops

No chain mixes clocks, and none ends on a synchronizer's first stage. Chains are
stitched by location after the first global placement and ordered again once
the clock tree is built, so that a link stays within one clock leaf where it
can, and the order and length of each chain are reported. ASAP7's scan flop has only an inverted output, so
a chain may invert, and the shift simulation allows for it. Every clock gate
passes the clock while ``scan_en`` is 1, so every flop shifts. A chain of 850
flops loads in 8.5 us at 100 MHz.

Spare cells
-----------

Both levels carry spare cells, so that a late functional change can be made in
metal alone. They stand in groups on a 25 um pitch over each level's
standard-cell area: 8 in the engine (five along the channel, three across the
north strip) and 22 at the top (two lines of 11 in the north band, the lower
one on the upper edge of the engines' register strips). No group stands in a
register strip or a hold-buffer channel.

.. list-table:: Cells of a group
   :header-rows: 1

   * - kind
     - cell
     - count
   * - ``nand2``, ``nor2``, ``inv``
     - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
   * - ``aoi22``, ``oai22``, ``xor2``
     - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 1 each
   * - ``buf``, ``delay``
     - ``BUFx2``, ``HB1xp67``
     - 1 each
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
   * - ``flop``, ``gate``, ``enable``
     - ``SDFHx1``, ``ICGx1``, ``TIEHIx1``
     - 1 each

Instances are named ``spare_NN_KIND`` (``spare_NN_KIND_N`` where a group has two),
with groups numbered west to east and south to north. A group is 1.793 um2, so
the spares take 14.3 um2 of an engine and 39.4 um2 of the top. Every gate input
is tied to its group's tie-low and every gate output is open, and the gates are
dont_touch. The flop is a scan flop clocked through a clock gate of its own
(``gate``), whose clock input is on the level's root ``clk`` net, whose enable
is held high by the group's ``enable`` tie-high and whose test enable is on
``scan_en``. The flop so stands at the depth of the gated leaves, and the clock
tree takes the gate as a sink. Its data input is tied low and its scan enable
is on ``scan_en``, and it is stitched into a chain like any other flop. An ECO
that uses it rewires its data input and adds loads to its output, so the chain
stays whole. An ECO that needs a register with an enable may move the gate's
enable from the tie-high to the functional enable instead of building a
multiplexer.

The content follows from the two kinds of change that the spares must carry.
The first change, revision 1 below, needs an eight-bit address compare ORed
into one register input and two ports driven high. Built from spare gates alone,
with no term of the base logic reused, that is five NAND2, four NOR2, one
inverter and one OAI22, which two groups hold. A typical late fix (a qualified
enable or a corrected compare) takes a register, an AOI or OAI, an XOR and an
inverter or two, which one group holds, with a buffer for a long net and a
delay cell for the hold that a reroute can cost. The pitch keeps every standard
cell within about 28 um of a complete group, so a fix adds at most about 60 um
of wire.

Revision 1
----------

Revision 1 of the top is a metal-only ECO on the base layout (revision 0). It
sets ``cdf_arid`` and ``cdf_awid`` to 8 plus the engine number, because the
chip's CDF fabric port is shared with another manager, which owns IDs 0 to 7,
and adds the read-only ``REVISION`` register at ring address 0x07, which reads
0x0001 (Interface, Configuration ring). ``rtl/`` stays as frozen, so that the
flow rebuilds the base. The RTL and testbench changes are the patches in
``eco/``, which make applies to copies, and the ECO is a script on the top's
routed base database that reconnects tie cells and spare gates and routes only
the nets that it changes. It adds, removes, moves and resizes no cell, fill
included, and runs no repair. The engine is not changed: revision 1 merges the
same engine GDS as revision 0.

8K30 derivative
---------------

The 8K30 encoder chip takes a derivative of the block, the same function and
interfaces at ``ENGINES = 2``, closed at the same clock, corners, uncertainties
and port budgets. Two engines serve 8K30 (Requirements, item 2): its worst case
is 7,680 x 4,320 pixels x 30 frames x 1.1 symbols, 1.095 Gsymbols/s, which is
996 symbols per 1,000 cycles at 1.1 GHz, against at most 1,000 from two
engines. The four-engine block stays the block of record and rebuilds as
released beside it.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - ``kimberley_hse_8k30``
     - ``kimberley_hse`` at ``ENGINES = 2``
     - the top's units at two engines, with revision 1's function
   * - ``hse_engine_8k30``
     - ``hse_engine``
     - the engine's netlist unchanged (15,033 cells), hardened on an outline of its own

The derivative carries revision 1's function from its first netlist (CDF IDs 8
plus the engine, ``REVISION`` at 0x07 reading 0x0001), because the 8K30 chip's
CDF fabric splits its IDs in the same way. Its sources are copies of ``rtl/``
and ``tb/`` with revision 1's patches applied and then
``eco/derivative_8k30_rtl.patch``, which sets the top's ``ENGINES`` to 2, so
``rtl/`` still elaborates the four-engine block as released. No other RTL
change was needed at two engines. The scan ports are ``scan_in[13:0]`` and
``scan_out[13:0]``.

Sizes
~~~~~

Counts of the top's own logic at its first synthesis, from a synthesis that
keeps the units apart (``make synth-units``), on today's RTL at both engine
counts. The flat netlists that the flow uses hold 17,650 cells at four engines
and 13,377 cells (2,447.5 um2) at two. The plan's estimate of about 16,000
cells at two engines scaled the four-engine top's sign-off count, and the
synthesized count is that much lower.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, four engines
     - flops, four engines
     - cells, two engines
     - flops, two engines
   * - distributor
     - 2,967
     - 1,230
     - 2,121
     - 870
   * - CDF port manager
     - 9,482
     - 4,001
     - 7,195
     - 3,309
   * - merger
     - 3,568
     - 1,705
     - 2,317
     - 1,009
   * - configuration ring, registers and crossings
     - 1,786
     - 628
     - 1,681
     - 554
   * - reset stages, clock gates, engine edges
     - 136
     - 22
     - 104
     - 12
   * - top, own logic
     - 17,939
     - 7,586
     - 13,418
     - 5,754

The CDF port manager shrinks least, because its write buffer and its read and
write channels do not depend on the engine count.

Outline
~~~~~~~

The base engine (69.984 x 140.4 um) cannot serve, because two of them side by
side give a die 143 um wide and 187 um high. The derivative's engine keeps the
base engine's contents on a nearly square outline with its pins on its north
edge only, and two of them stand side by side under the north band.

A core about 96 um high holds two memories a column, so the six memories stand
in three columns of two, each ``R0`` or ``MY``, never turned, because a memory
turned ``R90`` lays its M4 supply rails along the M5 straps that feed it. The
CDF banks stand in two columns facing each other across the adaptation (banks 0
and 1 mirrored on the west edge, banks 2 and 3 in the second column), and the
line and output buffers stand on the east edge, facing the context builder and
the range coder. The north strip holds the ports' registers and the sequencer.
With the base's 2 um halos and 1.404 um pin channels, and a halo on the second
column's back, the columns take 5,490 um2 and leave 4,630 um2 beside them, which
the engine's 2,544 um2 of synthesized cells fill to 54.9% (59.4% after
routing), within the 60% rule. The CDF channel between the bank columns' pin
channels is 19.44 um wide, which left the worst internal path 20.3 ps past zero
where 17.3 um left it at 7.7 ps (runs, Engine for 8K30). The grid is the base
engine's: M5 strap pairs centred on the global router's 0.57 um column
boundaries, thin straps between the memory columns, M6 and M7 straps and supply
pins on M7.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - engine die
     - 104.112 x 97.2 um (241 pitches of 0.432 um by 360 rows), core margins 0.54 um
   * - top die
     - 210.816 x 134.19 um, 28,290 um2, aspect 1.57
   * - top core
     - margins as the base (1.296 um west and east, 1.08 um south and north), 27,492 um2
   * - north band
     - 208.2 x 34.83 um (129 rows)
   * - engines
     - two abutting on the core's south edge, ``R0``

Utilization is counted as for the block: the engines' memories and cells and
the top's cells, flat, over the top's core. The derivative's top is narrower
by two engines but holds most of the top's logic, so a band at the density
that the base band routes at (33.4% on t29, 4,140 um2 of cells at placement
on 12,396 um2 of rows) is 43.74 um high and gives a flat utilization of only
57.7%. A band of 34.83 um gives 62%. Both outlines were placed and taken
through the first global route on the derivative engine's views (runs, Outline
of the 8K30 derivative's top):

.. list-table::
   :header-rows: 1

   * - figure
     - band at the base's density
     - 62% flat
   * - die (um), aspect
     - 210.816 x 143.10, 1.47
     - 210.816 x 134.19, 1.57
   * - band density at placement
     - 33.9%
     - 42.2%
   * - flat utilization at placement, with and without the spares
     - 57.7%, 57.4%
     - 61.5%, 61.3%
   * - WNS at placement and after global routing (ps)
     - +82.2, +19.4
     - +78.3, +36.6
   * - overflow after the first global route
     - 0
     - 0

The 62% outline routes as cleanly and times better, because the band is 72 um
shorter than the base's and its buses cross one engine boundary instead of
three, so M4 and M6 stay at 39% and 38% of their tracks over the die against
42% on the base top. It is the proposed outline, at 62.7% flat after routing.
The die-area goal joins the locked limits once the outline is fixed.

Top floorplan and clock
~~~~~~~~~~~~~~~~~~~~~~~

The band holds the distributor, the CDF port manager and the merger, with the
ring in its west end, and one register strip of 14 um along each engine's north
edge, as in the base. The clock is the base's design (Clocks, resets and modes)
with one pair: a root buffer beside ``clk`` is the port net's only load, and a
single buffer centred on the two engines' clock pins, on the root's output,
drives both engines' gates and their facing subtrees, so no centre buffer
stands above it. The band tree targets the engines' port-register arrival, with
a tolerance of 8 ps at SS and FF, the facing registers within 9 ps of their
target and the flat boundary skew within 22 ps. A synthesis clock gate whose
registers spread over more than 60 um gets a twin beside the far group before
the tree, because one such gate broke the 60 ps clock slew limit at TT on the
first pass. Spare groups stand on the base's 25 um pitch at both levels, 12 in
the engine and 8 at the top.

The bench runs at two engines against cases that the model writes at two
engines (``tests/cases/engines2/``), and every check that scales with the
engine count takes its bound from it (Verification).

Verification
------------

The reference model (``model/``) follows the Coding page bit for bit. It also
decodes its own output, and its self-test checks that the decoder recovers every
coded field and the same adapted rows for random legal tiles. A generator writes
the testbench's cases from the model into ``tests/cases/``.

The self-checking testbench of ``kimberley_hse`` rests only on the specification
pages and the model's cases, never on the RTL. It checks every stream byte and
every saved CDF set against the model, and checks the AXI4 and stream handshake
rules at every port. Its runs:

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``+test=workload``
     - sustained coding with every engine busy, measured over the ring from the status counters (``FIGURE sym_per_kcycle`` and ``FIGURE engines``) against the rate of Throughput and engine count (1,991 at four engines, 996 at two, and 499.5 for each engine). Its activity gives power.
   * - ``+test=latency``
     - one record after the load, ``FIGURE first_symbol_cycles`` at most 10
   * - ``+test=random``
     - random tiles one and two superblocks wide with random back-pressure on every channel
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-burst on every AXI4 channel and mid-packet on the stream, with one engine idle and one busy, then an ``mi`` access in the first cycle after the reset and the whole case again; then a core reset at each of the 32 cycles after a tile's load
   * - ``+test=reset_ring``
     - ``ring_rst_n`` alone in mid-traffic, the core coding on with its committed configuration, a ring access in the first cycle after the reset
   * - ``+test=ring``
     - every register and status word, packets for other blocks, and a core reset without a new commit
   * - ``+test=carry``
     - long runs of 0xFF bytes and carries into them, an output buffer filled by a stopped stream, and a tile end at a full packing window
   * - ``+test=tiles5``
     - more tiles than engines, each tile start that must wait for a free engine counted (one at four engines, three at two)
   * - ``+test=frames``
     - loads of sets just saved, with write responses delayed by hundreds of cycles
   * - ``+test=unequal``
     - unequal tiles, rate reported as ``FIGURE unequal_sym_per_kcycle``
   * - ``+test=skip``
     - superblocks of skip blocks, line-buffer stalls against the bound of Pipeline and latency
   * - ``+test=tagreuse``
     - a tile tag reused while the old tile's packet is held by back-pressure, then after a core reset a tag reused right after its packet's last beat while the old save's write responses are held, whose new tile loads on the lowest free engine within 8 cycles of that beat

The sign-off command runs these on the RTL and on the netlists, measures
coverage and runs mutants. The project's own checks cover the rest:

.. list-table::
   :header-rows: 1

   * - check
     - covers
   * - ``tests/run_sram.sh``
     - the memory model's plain write and unknown read data
   * - datapath test
     - CDF store, range coder and output buffer against the model for thousands of random symbols
   * - four-state run
     - no control output unknown after reset has been applied for four cycles
   * - shift simulation
     - every scan chain flushed end to end
   * - floorplan check
     - flat utilization, halos, pin sides, memory orientation, chains, routing layers, SLVT share
   * - flat timing
     - both levels with their parasitics, port-register skew across the engine edge
   * - IR report
     - drop with the specified memory power, against each level's share
