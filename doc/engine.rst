Tile engine
===========

``hse_engine`` codes one tile at a time. It is hardened once and placed
``ENGINES`` times. Every port is registered inside the engine, and the top drives
and samples every engine port from a register placed beside the engine's pins.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, gated at the top while the engine is idle
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's reset stages; registered again inside
   * - ``rec_valid``
     - in
     - 1
     - a record arrives
   * - ``rec_data``
     - in
     - 158
     - bits 157:0 of the record; the reserved bits above are not carried
   * - ``rec_age``
     - in
     - 4
     - cycles from the record's acceptance to ``rec_valid``, minus 3, saturating at 15
   * - ``rec_credit``
     - out
     - 1
     - one pulse for each record taken from the engine's queue; the top starts with 4 credits
   * - ``cdfl_valid``
     - in
     - 1
     - a CDF load beat; the 512 beats of a load arrive after the tile start record, in row order, and are always taken
   * - ``cdfl_data``
     - in
     - 128
     - the beat
   * - ``cdfs_req``
     - out
     - 1
     - high from the coder's flush until the save's last beat is sent
   * - ``cdfs_credit``
     - in
     - 1
     - one pulse for each save beat the engine may send
   * - ``cdfs_valid``
     - out
     - 1
     - a save beat
   * - ``cdfs_data``
     - out
     - 128
     - the beat, in the load's layout
   * - ``out_valid``
     - out
     - 1
     - a coded word
   * - ``out_data``
     - out
     - 64
     - bytes, the first in bits 7:0
   * - ``out_nbytes``
     - out
     - 4
     - valid bytes, 8 except on the tile's last word (1 to 8)
   * - ``out_last``
     - out
     - 1
     - the tile's last word
   * - ``out_credit``
     - in
     - 1
     - one pulse for each word the top can take; the engine starts with 4 credits
   * - ``busy``
     - out
     - 1
     - the engine holds a tile, a record, a coded word or a save beat
   * - ``cfg_seg_enable``, ``cfg_frame_intra``
     - in
     - 1 each
     - committed configuration, static while a tile is open
   * - ``st_snap``
     - in
     - 1
     - latch every counter into its snapshot register
   * - ``st_clear``
     - in
     - 1
     - clear every counter
   * - ``st_addr``
     - in
     - 3
     - status word, see the interface page
   * - ``st_data``
     - out
     - 32
     - snapshot of the selected word, two cycles after ``st_addr``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan, stitched by the flow; ``scan_out`` is tied low in the RTL

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - record queue and sequencer
     - ``hse_seq``
     - four-record queue with bypass, tile state, syntax walk, symbol issue
   * - context builder
     - ``hse_ctx``
     - above and left entry flops, prefetch and write-back registers, above line buffer
   * - CDF store
     - ``hse_cdf``
     - four banks, load and save, forwarding register, adaptation, fl and fh selection
   * - range coder
     - ``hse_rc``
     - two-cycle range update, carry resolution, byte packing
   * - output buffer
     - ``hse_obuf``
     - 256-word FIFO in one memory, output port
   * - control and status
     - ``hse_engine``
     - reset stage, counters, snapshot and status port

Pipeline
--------

A symbol takes a two-cycle slot in the CDF store and in the range coder. With
the record in the engine's record register in cycle 3:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 3
     - record register (``rec_valid`` sampled)
   * - 4
     - contexts of the first symbol; its row address goes to the banks, which register it
   * - 5
     - bank read; the row or the forwarding register is adapted; ``fl``, ``fh`` and their multiples are registered
   * - 6
     - range coder multiply, to carry-save form
   * - 7
     - subtract and renormalize; the first symbol is coded

The banks read in the first cycle of a slot and write the previous symbol's
adapted row in the second, so one single-port access serves each. A symbol that
uses the row of the symbol just before it takes the forwarding register instead
of the bank's stale data.

Internal interfaces
-------------------

Sequencer to CDF store, in the issue cycle (combinational, at most every second
cycle):

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``iss_valid``
     - a symbol is issued this cycle
   * - ``iss_row[7:0]``
     - its CDF row, taken by the banks at the end of the cycle
   * - ``iss_literal``
     - a literal bit, coded with the fixed CDF; the banks are not read
   * - ``iss_value[3:0]``
     - the symbol value
   * - ``iss_nsyms[4:0]``
     - the symbol count N, 2 to 14
   * - ``iss_flush``
     - no symbol: flush the coder (the tile end); ``iss_valid`` is high with it

The sequencer issues only while ``rc_room`` from the range coder is high, and
never in two consecutive cycles.

CDF store to range coder, registered at the end of the adaptation cycle:
``cod_valid``, ``cod_flush``, ``cod_fl[15:0]``, ``cod_fh[15:0]``, ``cod_value[3:0]``,
``cod_nsyms[4:0]`` and any precomputed multiples the coder takes. These are
private to ``hse_cdf`` and ``hse_rc``.

Range coder to output buffer: ``word_valid``, ``word_data[63:0]``,
``word_nbytes[3:0]``, ``word_last``, with ``word_ready`` back. The coder pulses
``sym_done`` when a symbol is coded and ``flush_done`` when the tile's last word
has been handed on.

Load and save share the CDF store's banks with coding and never overlap it: a
tile codes only after its 512 load beats, and saves only after the coder's
flush.
