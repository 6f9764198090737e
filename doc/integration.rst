Integration
===========

``kimberley_hse`` is placed on the chip as one hard block of 275.6 x 183.6 um,
with the north edge long. The outline is fixed at RTL freeze. Its wide
interfaces face the encoder channel on the north edge, its configuration ring
and the ring's clock and reset sit on the west edge, and the east and south
edges carry no pins. The ports and the rules that hold at them are given in
Interface, Ports.

Hand-off views
--------------

Every view is built from a clean checkout by ``make``. Both levels are built,
and the top reads the engine's abstract and timing views as a hard macro. The
files lie under ``build/kimberley_hse/``, where ``final/`` stands for
``results/asap7/kimberley_hse/base/``.

.. list-table::
   :header-rows: 1

   * - view
     - target
     - file
   * - GDS
     - ``final-top``
     - ``final/6_final.gds``, with the engines and the 24 memories merged
   * - netlist
     - ``final-top``
     - ``final/6_final.v``, with the engines and the memories as instances
   * - SPEF
     - ``final-top``
     - ``final/6_final.spef``, the top's own wires
   * - SDC
     - ``final-top``
     - ``final/6_final.sdc``, the committed ``constraints/kimberley_hse.sdc`` as the flow read it
   * - LEF
     - ``views-top``
     - ``views/kimberley_hse.lef``
   * - Liberty
     - ``views-top``
     - ``views/kimberley_hse_ss.lib``, ``_tt.lib`` and ``_ff.lib``

The engine's own views come the same way from ``final-engine`` and
``views-engine`` under ``build/hse_engine/``. Each Liberty file is written in a
session of its own corner, with the clock port's driver left out of every arc
and no derate applied, so the chip applies its own. The memories inside the
block have a typical view only and are timed with a 10% derate at every corner.
Every port of the block is registered, so the memories reach no port arc, but
the block's internal figures at the memories remain estimates.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - north
     - ``mi_*``, ``cdf_*``, ``bs_*``, ``clk``, ``rst_n``, ``scan_*``
     - 874 at four engines
   * - west
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - 36
   * - east, south
     - none
     -

The north pins follow the order of the encoder channel that they abut, in five
groups from west to east. Each group takes a segment of the edge in proportion
to its pin count, 2 um in from each corner.

.. list-table::
   :header-rows: 1

   * - order
     - group
     - pins
   * - 1
     - ``mi_*``
     - 264
   * - 2
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 47
   * - 3
     - ``cdf_ar*``, ``cdf_r*``
     - 196
   * - 4
     - ``cdf_aw*``, ``cdf_w*``, ``cdf_b*``
     - 214
   * - 5
     - ``bs_*``
     - 153

The top's pin script fixes the groups and their order, and the placed pins of
the top's floorplan give each pin's position. A change of the order on either
side needs a new floorplan of the top. The ring pins sit on the west edge
beside the north band.

The ring enters on the west edge from the previous block of the chip's ring and
leaves on the west edge to the next. Interface, Configuration ring gives its
protocol and registers.

Power
-----

The supplies are ``VDD`` and ``VSS``. M8 and M9 straps cover the whole block and
carry power only, and the chip's bumps land on the M9 straps. The sign-off
configuration of the top lists the bump sites at which its IR analysis feeds
the grid. The chip's bump map must place a bump of each rail on each listed
site, or the top's drop must be measured again at the chip's sites. The block's
static drop, inside it and from its bumps, is held within 3% of the supply (2.5%
at the top and 0.5% inside the engine). The drop of the chip's grid above the
bumps is not part of that budget.

AXI4 port
---------

The CDF port issues only full-width INCR bursts of 16 beats (16 bytes a beat),
with every write strobe set, IDs from 0 to ``ENGINES`` - 1, and at most four read
and four write bursts outstanding. No burst crosses a 4 KB boundary, because
every set is 256-byte aligned. The port has no lock, cache, protection, QoS,
region or user signals, and the fabric ties them as follows.

.. list-table::
   :header-rows: 1

   * - signals
     - tied to
     - meaning
   * - ``AWLOCK``, ``ARLOCK``
     - 0
     - normal access
   * - ``AWCACHE``, ``ARCACHE``
     - 0
     - device, non-bufferable
   * - ``AWPROT``, ``ARPROT``
     - 0
     - unprivileged, secure, data
   * - ``AWQOS``, ``ARQOS``
     - 0
     - no priority
   * - ``AWREGION``, ``ARREGION``
     - 0
     - one region

A load waits for the write responses of an earlier save to the same set, so a
write response must mean that a later read of that address returns the written
data. A non-bufferable write gets its response from the memory itself, which
gives that. The AXI4-Stream output has no ``TID``, ``TSTRB`` or ``TUSER``.

Resets
------

``rst_n`` is also the ARESETn of the CDF port and the reset of the mode-info and
bitstream interfaces. Mode decision, the fabric port and the bitstream sink must
reset their side of these interfaces with the same signal, so that no burst,
record or packet survives a core reset on either side. The chip's reset
controller deasserts ``rst_n`` synchronously to ``clk`` and ``ring_rst_n``
synchronously to ``ring_clk``, and holds each for as long as Interface, Reset
requires.

After a core reset the block takes no record until a commit of the
configuration arrives over the ring, so the chip's software commits the
configuration again after every core reset. A ring reset alone drops a ring
packet in progress and leaves the core coding. Interface, Reset states what
each reset does.

Traffic rules
-------------

Mode decision must keep two rules that the block does not check.

- At most ``ENGINES`` tiles are open at once. A tile is ended before one more is
  opened, or the record port stalls for good.
- Records of the open tiles are interleaved in proportion to their symbol
  counts. Each engine queues four records, and a record whose engine's queue is
  full holds the port, so another interleave lowers the rate but loses nothing.

A tile start whose tag an engine still owns waits until that tile's last beat
has been taken at the stream port. Interface, Records and tiles states these
rules in full.

Scan
----

The block has 22 scan chains at four engines, with ``scan_en`` as the shift
enable and the test enable of every clock gate. Shift runs at 100 MHz on both
clocks. Specification, Scan gives the chains and their planned lengths. A chain
may invert, because the kit's scan flop has only an inverted output.

Status
------

The state at the landing of layout e8 with t10, from the runs recorded in
``runs/``:

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - sign-off of ``hse_engine``
     - SIGNOFF PASS (run e8-s1)
   * - sign-off of ``kimberley_hse``
     - SIGNOFF OPEN on one DRC marker at the south end of a thin M5 strap of the engine's grid, every other check passing (run t10-s2)
   * - flat timing across both levels
     - passes in both modes at SS and FF (setup +25.5 ps, hold +8.0 ps, boundary skew 19.4 ps)
   * - shift simulation through every chain
     - passes on all 22 chains
   * - IR report with the specified memory power
     - engine 0.43%, top 0.82%, with vectorless cell power (an estimate)
   * - outline and pin order
     - 275.6 x 183.6 um; the north pin order is set by the flow's pin script
   * - global routing of the top
     - 52 overflows before detailed routing, which ends with no violation
