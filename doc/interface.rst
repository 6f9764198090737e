Interface
=========

``kimberley_hse`` takes block records from mode decision, codes each tile's
records on one of its ``ENGINES`` tile engines, and returns each tile's bytes as
one AXI4-Stream packet. It loads each tile's starting CDFs and saves the adapted
set over an AXI4 manager port. A 16-bit register ring on ``ring_clk`` sets the
configuration and reads the status counters. Record, CDF and stream formats are
given in the coding page.

Ports
-----

All ports are synchronous to ``clk`` except the ring's, which are synchronous to
``ring_clk``. Every output is driven from a register, and every input is
registered before it is used.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous; also ARESETn of the CDF port and the reset of the mode-info and bitstream interfaces
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, synchronous to ``ring_clk``
   * - ``mi_valid``
     - in
     - 1
     - a record is offered
   * - ``mi_ready``
     - out
     - 1
     - the record is taken on a cycle with both high
   * - ``mi_tile``
     - in
     - 6
     - tile tag
   * - ``mi_data``
     - in
     - 256
     - record
   * - ``cdf_ar*``, ``cdf_r*``
     - 
     - 
     - AXI4 read address and data: ``arid[3:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arvalid``, ``arready``; ``rid[3:0]``, ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``, ``rready``
   * - ``cdf_aw*``, ``cdf_w*``, ``cdf_b*``
     - 
     - 
     - AXI4 write: ``awid[3:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awvalid``, ``awready``; ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``, ``wvalid``, ``wready``; ``bid[3:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``
   * - ``bs_tvalid``
     - out
     - 1
     - AXI4-Stream valid
   * - ``bs_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``bs_tdata``
     - out
     - 128
     - coded bytes, the first in bits 7:0
   * - ``bs_tkeep``
     - out
     - 16
     - valid bytes, from bit 0 up; all ones except on the last beat of a packet
   * - ``bs_tlast``
     - out
     - 1
     - last beat of the tile
   * - ``bs_tdest``
     - out
     - 6
     - tile tag
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring words from the previous block
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring words to the next block, one ``ring_clk`` cycle later
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``4*ENGINES+6``
     - scan chains; bits 4i to 4i+3 are engine i's, the next five the top's core flops, the last the ring flops

The CDF port drives no AWLOCK, AWCACHE, AWPROT, AWQOS or their read equivalents;
the fabric ties them to 0 (normal, non-cacheable, unprivileged, secure).

Records and tiles
-----------------

A tile is the records of one tag from a tile start to its tile end. The
distributor binds a tile start to the lowest engine that is free, and sends the
tile's later records to that engine in the order they were taken. The engine
owns the tile's tag from the binding until the tile's last stream beat has been
taken. The save's write responses do not hold the tag, but the engine is free
again only once the save has all of them and the last beat has been taken.

A tile start that finds no engine free, or its tag owned by an engine, is taken
and waits in the distributor. The port takes at most one more record, then
holds ``mi_ready`` low until the tile start is bound. Each tile start that waits
is counted once in the top's status. At most ``ENGINES`` tiles are open at once:
mode decision must end a tile before it opens one more, or the port stalls for
good. At two engines (the 8K30 derivative) a record of a third open tile blocks
the records that would close the first two.

Each engine queues four records. A record whose engine's queue is full holds the
port, and records behind it for other engines wait too. The full rate of
``ENGINES`` symbols per two cycles holds while mode decision interleaves the
tiles' records in proportion to their symbol counts. Records of a tag that has
no open tile are taken and dropped, and counted.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - records for one engine
     - coded in the order taken
   * - a CDF load against an earlier save to an overlapping 8 KB set
     - the load's first read waits until every write response of the save has arrived
   * - a CDF save against an earlier load of an overlapping set
     - the save's first write address and write data wait until the load's last read data has arrived
   * - two loads, or two saves
     - served one at a time in the order of their tile start or tile end records
   * - an engine's output buffer, read and write in one cycle
     - the write goes ahead; the read sees only words written in earlier cycles
   * - a ring write to ``CONFIG`` against a commit in progress
     - the commit carries the value from the cycle it was issued; the new value needs another commit
   * - a status snapshot against counting in the same cycle
     - the snapshot holds the counts before that cycle's events
   * - two engines' beats for the stream
     - interleaved beat by beat, round robin; each tile's beats stay in order, and each tag has one engine at a time

"Earlier" is the order in which the tile start and tile end records were taken.
Sets overlap when their start addresses differ by less than 8 KB.

CDF port
--------

A load reads 256 rows (8 KB) from ``load_addr`` as 32 bursts of 16 beats of 16
bytes (INCR, ``arsize`` 4); beat ``2r`` is bits 127:0 of row ``r`` and beat
``2r+1`` bits 255:128. A save writes the same layout to ``save_addr`` with every
strobe set. From revision 1, ``arid`` and ``awid`` are 8 plus the engine's
number, because the chip's CDF fabric port is shared with another manager,
which owns IDs 0 to 7; on the base layout (revision 0) they are the engine's
number. ``rid`` and ``bid`` are not read. Loads are served one at a time, and
so are saves. A load's first read address waits for the last read data of the
load before it, and a save's first write for every write response of the save
before it. A load and a save may run at once. At most four read bursts and four
write bursts are outstanding. An error response is counted and otherwise
ignored; the data is used as it arrives.

Reset
-----

Both resets are synchronous and active low, and each must be held for at least
four cycles of its clock.

``rst_n`` alone returns the core to idle: every tile is dropped, every engine is
freed, queued records and coded bytes are lost, and the counters are cleared.
Outstanding AXI4 transactions and the stream's packet are abandoned, since the
neighbours reset their side with the same signal. The core's copy of the
configuration becomes invalid, and ``mi_ready`` stays low until a commit from
the ring arrives. The ring's registers and its traffic are not disturbed.

A command that the ring took more than two ``ring_clk`` cycles before ``rst_n``
is released is acknowledged without effect. That covers a command in progress
at the reset, and a request left high by the ring's state at power-up. One
taken in the last two ``ring_clk`` cycles may take effect, and ``STATE`` bit 0
shows whether a commit did. Software reads that bit after a core reset and
commits again. A status read in progress at a core reset still completes, and
its word may be 0.

``ring_rst_n`` alone returns the ring's registers to their reset values and drops
a ring packet in progress. The core goes on coding with its last committed
configuration. A command or status read in progress is abandoned, and its
answer is not delivered.

While a domain is in reset its ports take no transfer. From the first clock
edge that samples the reset low, ``mi_ready``, ``bs_tvalid``, ``cdf_arvalid``,
``cdf_awvalid``, ``cdf_wvalid`` and ``ring_out_valid`` are 0, and ``cdf_rready``
and ``cdf_bready`` are 0. A transfer in the first cycle after reset ends is
taken as usual, except that ``mi_ready`` waits for the first commit after a core
reset. A ring word may arrive in the first ``ring_clk`` cycle in which
``ring_rst_n`` is high.

Configuration ring
------------------

Ring words travel in packets of two, a header and a data word, on consecutive
or separate cycles with ``ring_in_valid`` high. Every word is passed on one
``ring_clk`` cycle later. A header whose ``done`` bit is clear and whose ``hops``
field is 0 is for this block: a write takes the data word, a read replaces the
data word with the register's value, and either sets ``done`` in the header it
passes on. Other headers are passed on with ``hops`` decremented when not 0.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
   * - 15:13
     - ``op``: 1 write, 2 read; others are passed on and ignored
   * - 12
     - ``done``
   * - 11:8
     - ``hops``
   * - 7:0
     - register address

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - read
     - 0x4B48
     - block identifier
   * - 0x01
     - ``CONFIG``
     - read, write
     - 0
     - bit 0 ``seg_enable``, bit 1 ``frame_intra``; takes effect at the next commit
   * - 0x02
     - ``COMMAND``
     - write
     - 0
     - bit 0 commit ``CONFIG`` to the core, bit 1 snapshot the status counters, bit 2 clear them; reads 0. A write of 0 is no command. Bits may be combined, and a snapshot with a clear holds the counts before the clear. A clear keeps the last snapshot.
   * - 0x03
     - ``STATE``
     - read
     - 0; bit 0 follows the core
     - bit 0 the core holds a valid configuration, bit 1 a command is in progress, bit 2 a status read is in progress
   * - 0x04
     - ``STATUS_SEL``
     - read, write
     - 0
     - bits 2:0 the unit (engine 0 to ``ENGINES``-1, or 7 for the top), bits 6:4 the word; a write starts a status read
   * - 0x05
     - ``STATUS_LO``
     - read
     - 0
     - bits 15:0 of the last status word read
   * - 0x06
     - ``STATUS_HI``
     - read
     - 0
     - bits 31:16 of the last status word read
   * - 0x07
     - ``REVISION``
     - read
     - 0x0001
     - layout revision, from revision 1; writes are ignored. Revision 0, the base layout, leaves 0x07 unimplemented, so it reads 0

Other addresses, and bits that no field names, read 0 and ignore writes. A
command written while a command is in progress, or a status read written while
a status read is, is dropped. The two kinds run independently, and software
polls ``STATE`` before it writes either. A commit, snapshot or clear takes
effect in the core within 10 ``ring_clk`` cycles.

.. list-table:: Status words of an engine (snapshot values)
   :header-rows: 1

   * - word
     - count
   * - 0
     - symbols coded
   * - 1
     - block records coded
   * - 2
     - stall cycles: above line buffer
   * - 3
     - stall cycles: coder back-pressure (output buffer full or carry run)
   * - 4
     - stall cycles: tile open and loaded, record queue empty
   * - 5
     - cycles waiting for the CDF load
   * - 6
     - largest latency from a record taken to its first symbol coded, in cycles; a record's wait between the port and its engine counts at most 18 cycles
   * - 7
     - tiles coded

.. list-table:: Status words of the top (unit 7, snapshot values)
   :header-rows: 1

   * - word
     - count
   * - 0
     - core cycles since the last clear
   * - 1
     - tile starts that waited for a free engine or tag
   * - 2
     - AXI4 error responses
   * - 3
     - records dropped (no open tile for their tag, or an illegal kind)

A unit without an engine, and top words 4 to 7, read 0. Counters wrap at
2^32, except the latency, which holds its largest value.
