Memory map
==========

Each tile engine holds six ``fakeram_256x64`` memories of 256 words of 64 bits:
four CDF banks, the above line buffer and the output buffer. Each memory is
reached only through the wrapper ``hse_sram_256x64``, whose macro instance is
``u_macro``.

.. list-table::
   :header-rows: 1

   * - memory
     - instance in ``hse_engine``
     - contents
   * - CDF bank j (j = 0 to 3)
     - ``u_cdf.g_bank[j].u_bank.u_macro``
     - bits 64j to 64j+63 of every CDF row, at the row's number
   * - above line buffer
     - ``u_ctx.u_line.u_macro``
     - above entries, 8 words for each superblock column
   * - output buffer
     - ``u_obuf.u_memory.u_macro``
     - coded words, a circular FIFO

In ``kimberley_hse`` engine e is ``engine_slot[e].u_engine``, so the CDF bank 2
of engine 1, for example, is
``engine_slot[1].u_engine.u_cdf.g_bank[2].u_bank.u_macro``. The block holds 24
memories at four engines.

CDF store
---------

A CDF row is 256 bits, gathered across the four banks at one address, which is
the row's number. Bank j holds row bits 64j to 64j+63 in its bits 63:0, so one
access reads or writes a whole row. The row is defined on the Coding page under
CDF rows, and its fields lie in the banks as follows.

.. list-table::
   :header-rows: 1

   * - field
     - row bits
     - bank
     - bank bits
   * - value 0
     - 14:0
     - 0
     - 14:0
   * - value 1
     - 29:15
     - 0
     - 29:15
   * - value 2
     - 44:30
     - 0
     - 44:30
   * - value 3
     - 59:45
     - 0
     - 59:45
   * - value 4
     - 74:60
     - 0 and 1
     - 63:60 of bank 0, 10:0 of bank 1
   * - value 5
     - 89:75
     - 1
     - 25:11
   * - value 6
     - 104:90
     - 1
     - 40:26
   * - value 7
     - 119:105
     - 1
     - 55:41
   * - value 8
     - 134:120
     - 1 and 2
     - 63:56 of bank 1, 6:0 of bank 2
   * - value 9
     - 149:135
     - 2
     - 21:7
   * - value 10
     - 164:150
     - 2
     - 36:22
   * - value 11
     - 179:165
     - 2
     - 51:37
   * - value 12
     - 194:180
     - 2 and 3
     - 63:52 of bank 2, 2:0 of bank 3
   * - value 13
     - 209:195
     - 3
     - 17:3
   * - value 14
     - 224:210
     - 3
     - 32:18
   * - not used
     - 239:225
     - 3
     - 47:33
   * - adaptation count
     - 245:240
     - 3
     - 53:48
   * - not used
     - 255:246
     - 3
     - 63:54

A symbol of N values keeps values 0 to N-2. Every adaptation changes the count
in bank 3, and bits that the symbol does not use are written back as loaded.
The rows by syntax element, with the banks that hold their values:

.. list-table::
   :header-rows: 1

   * - rows
     - element
     - N
     - value banks
   * - 0 to 3
     - partition, 8x8 level
     - 4
     - 0
   * - 4 to 15
     - partition, 16x16 to 64x64 levels
     - 10
     - 0, 1, 2
   * - 16 to 18
     - segment ID
     - 8
     - 0, 1
   * - 19 to 21
     - skip
     - 2
     - 0
   * - 22 to 24
     - intra or inter
     - 2
     - 0
   * - 25 to 49
     - luma mode, intra frames
     - 13
     - 0, 1, 2
   * - 50 to 53
     - luma mode, inter frames
     - 13
     - 0, 1, 2
   * - 54 to 66
     - chroma mode
     - 14
     - 0, 1, 2, 3
   * - 67 to 69
     - palette flag
     - 2
     - 0
   * - 70 to 76
     - palette size
     - 7
     - 0, 1
   * - 77 to 79
     - reference frame
     - 7
     - 0, 1
   * - 80 to 82
     - inter mode
     - 4
     - 0
   * - 83
     - motion-vector joint
     - 4
     - 0
   * - 85 and 103
     - motion-vector class (rows, columns)
     - 11
     - 0, 1, 2
   * - 84 to 119, other rows
     - motion-vector sign, integer, fraction and high-precision bits
     - 2 or 4
     - 0
   * - 120 to 122
     - transform depth, largest transform 8x8
     - 2
     - 0
   * - 123 to 131
     - transform depth, larger transforms
     - 3
     - 0
   * - 132 to 255
     - not used by the syntax, loaded and saved unchanged
     -
     -

CDF sets in system memory
-------------------------

A CDF set is the 256 rows of one tile, 8 KB starting at the tile's
``load_addr`` or ``save_addr``, which is 256-byte aligned. Row r lies at
``base + 32r`` and takes two beats of the 128-bit CDF port. Bytes follow the
AXI4 little-endian order, so row bit b is bit b mod 8 of the byte at
``base + 32r + b / 8``.

.. list-table::
   :header-rows: 1

   * - address
     - beat
     - row bits
     - banks
   * - ``base + 32r``
     - 2r
     - 127:0
     - 0 and 1
   * - ``base + 32r + 16``
     - 2r+1
     - 255:128
     - 2 and 3

A load or a save moves the set in 32 bursts of 16 beats, in row order. Burst n
covers rows 8n to 8n+7 at ``base + 256n``. The adaptation count of row r is in
bits 5:0 of the byte at ``base + 32r + 30``.

Above line buffer
-----------------

The line buffer holds the above context of the next superblock row, as
32-bit entries whose fields the Coding page gives under Neighbour information.
Word ``8c + k`` (c the superblock column, k = 0 to 7) holds two entries of
the bottom 4x4 row of the last superblock coded in column c.

.. list-table::
   :header-rows: 1

   * - word bits
     - contents
   * - 63:32
     - ``above[2k+1]``
   * - 31:0
     - ``above[2k]``

Bits 8:0 of an entry are always 0. A tile of 32 superblock columns (2,048
pixels) fills all 256 words, and a narrower tile leaves the upper words unused.
The buffer is not cleared at a tile start, because every word is written before
it is read.

When the engine moves to the next superblock it writes the 8 words of the
superblock that has just ended and then reads the 8 words of the superblock
after the new one, always in that order. A tile two superblocks wide thus reads
the words that have just been written. In the first superblock row nothing is
read, because the above entries are not valid there. A tile one superblock wide
takes each above array from the superblock before it and does not use the line
buffer.

Output buffer
-------------

The output buffer is a circular FIFO of 256 coded words. A word holds 8 bytes,
the first in bits 7:0, as the coder packs them, and only the last word of a
tile may hold fewer.

.. list-table::
   :header-rows: 1

   * - item
     - place
   * - word data
     - one memory word, at the write pointer
   * - last word of a tile
     - a register beside the memory with the word's address and byte count
   * - write and read pointers
     - 8-bit counters that wrap from 255 to 0

The register holds one tile end at a time. The last word of the next tile
waits until the previous tile's last word has been read, and the buffer also
takes no word while it holds 256. In both cases the coder stalls, and the
stall is counted in status word 3. A write and a read in the same cycle follow
Interface, Ordering.
