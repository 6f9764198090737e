Reference model
===============

The reference model in ``model/`` codes tiles exactly as the coding page
defines them, and it gives every byte and saved CDF that the testbench expects.
It is written in Python 3 with the standard library only. ``hse_model.py`` holds
the records, the syntax walk, the CDF adaptation, the range coder and the block
level, ``hse_decode.py`` the decoder, and ``test_model.py`` the self-test.

Tile level
----------

``encode_tile(records, start_rows, cfg)`` takes the records of one tile, from its
tile start to its tile end, the 256 starting rows as 256-bit integers and the
configuration (bit 0 ``seg_enable``, bit 1 ``frame_intra``). It returns the
tile's bytes and its 256 adapted rows. ``TileEncoder`` does the same one block
at a time. With ``trace=True`` it keeps ``(row, N, value, fl, fh)`` for every
symbol, with row ``None`` for a literal bit.

``SymbolCoder`` codes symbols on rows directly, without the syntax walk, and
``SteeredCoder`` chooses the values itself so that the coder emits long runs of
0xFF with or without a carry into them. Both serve unit tests of the CDF store
and the range coder. ``carry_runs`` lists the 0xFF runs of a coder's output
values and whether a carry reaches them.

Block level
-----------

``run_block(stream, cfg, memory, engines=4)`` takes the records as ``(tag,
record)`` pairs in the order the port takes them, and the memory as a dict from
beat address (byte address / 16) to 128-bit word. It returns the packets
``(tag, bytes)`` in the order of the tile end records, the memory after every
save, the saves themselves, the symbol count and the number of dropped records.

A load reads the memory as it stands after every save whose tile end came
earlier in the stream, and a save changes nothing that an earlier load read.
This is the outcome that the ordering rules of the interface page give. The
model binds each tile to the lowest engine that holds no open tile. That binding
is nominal, because the block frees an engine only once its save and stream
have completed, and the bytes do not depend on the engine.

The model raises ``ValueError`` on a stream that breaks the interface rules: a
tile start while ``engines`` tiles are open or while the tag's tile is open, a
load from memory that the dict does not hold, or an illegal block record.

Decoder
-------

``hse_decode.decode_tile(data, start_rows, cfg, width_sb, shapes)`` is the
multi-symbol range decoder that inverts the coder, driven by the same syntax
walk, contexts and adaptation. Block positions, sizes, ``sb_new`` and
``part_mask`` are not coded, so the decoder takes them from the records
(``shapes``). It returns every block with its coded fields (fields that are not
coded read 0), the adapted rows and the symbol count.

Self-test
---------

``python3 model/test_model.py`` runs in about 10 seconds. It checks a few coder
outputs, adaptation steps and motion-vector splits worked by hand, and the exact
symbol sequence (row, N and value) of three small tiles worked by hand. It then
codes 600 random legal tiles and a set of steered tiles with long 0xFF runs, and
decodes each one. Every coded field and every adapted row must match, and rows
132 to 255 must come back unchanged. The random tiles cover every N, every
syntax row, every motion-vector class, every palette size, tiles 1, 2, 3 and 32
superblocks wide, and fields that a block does not code filled with random
values. The last line is ``N passed, N failed``, and the exit status is 1 on any
failure.

Conventions
-----------

The coding page leaves a few points open. The model reads them as follows, and
the case files keep to them.

- A literal bit counts as one coded symbol. The flush at the tile end is not a
  symbol.
- A block record is legal only with ``pal`` = 0 where the palette flag is not
  coded. The neighbour entry takes ``pal`` and ``seg_id`` from the record, so a
  set ``pal`` bit on such a block would change the contexts of later blocks.
- Within each row, values 0 to N-2 must not increase with their index.
  Adaptation keeps them in order. Loaded rows that break this can give a zero or
  negative range, and the model raises an error.
- A loaded adaptation count above 32 is legal. It sets the rate as the formula
  gives and is not incremented.
- The blocks of a superblock need not cover it. An above entry that no block of
  the superblock writes passes to the superblock below unchanged.
- The first block of a tile must have ``sb_new`` set. A tile without blocks gives
  the single byte 0x80.
- A motion-vector component of magnitude 16384 cannot be sent, so the class-10
  code with every integer bit, fraction and high-precision bit set is never used.

Case files
----------

``tests/gen_cases.py`` writes one folder a case under ``tests/cases/``. The
testbench reads the files with ``$readmemh``. The first line of each file is a
``//`` comment that names the generator. Hex digits are lower case.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``config.hex``
     - one word of 2 digits: bit 0 ``seg_enable``, bit 1 ``frame_intra``
   * - ``records.hex``
     - one record a line in send order, 66 digits: bits 263:256 the tag, bits 255:0 the record
   * - ``memory.hex``
     - the initial memory, 128-bit words of 32 digits at beat addresses, with ``@ADDR`` (hex beat address) before each run of consecutive addresses; every address is below 0x10000
   * - ``packets.hex``
     - one packet a line in tile-end order, 8 digits: bits 31:24 the tag, bits 23:0 the byte count
   * - ``bytes.hex``
     - the bytes of every packet in that order, one byte a line
   * - ``saves.hex``
     - the final content of every beat that a save wrote, in the format of ``memory.hex``
   * - ``counts.hex``
     - five words of 8 digits: records, packets, bytes, beats in ``saves.hex``, symbols coded

Each beat address in ``saves.hex`` appears once, with the value of the last save
to it, so the saved beat count can be below 512 times the number of packets.
