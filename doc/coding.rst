Coding
======

Each tile engine turns the block records of one tile into symbols, codes every
symbol with the AV1 multi-symbol range coder, and adapts the symbol's CDF after
it is coded. This page defines the records, the syntax order, the contexts, the
CDF rows and the coder exactly. The reference model in ``model/`` follows it bit
for bit, and the bitstream of a tile is a function of its records, its starting
CDFs and the configuration alone.

Records
-------

A record is 256 bits, sent on ``mi_data`` with the tile's tag on ``mi_tile``.
Bits not listed are reserved, must be 0, and are ignored.

.. list-table:: Common field
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``kind``
     - 0 block, 1 tile start, 2 tile end; 3 is illegal and is dropped

.. list-table:: Tile start (``kind`` = 1)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:8
     - ``load_addr``
     - byte address of the starting CDF set, 256-byte aligned
   * - 87:48
     - ``save_addr``
     - byte address where the adapted set is saved, 256-byte aligned
   * - 93:88
     - ``width_sb``
     - tile width in 64x64 superblocks, 1 to 32

A tile end (``kind`` = 2) has no other field. It flushes the coder and saves the
adapted CDFs.

.. list-table:: Block (``kind`` = 0)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2
     - ``sb_new``
     - the block is the first of the next superblock in raster order within the tile (set on the tile's first block too)
   * - 6:3
     - ``row4``
     - block row inside the superblock, in 4-pixel units
   * - 10:7
     - ``col4``
     - block column inside the superblock, in 4-pixel units
   * - 13:11
     - ``w_log2``
     - log2 of the block width in 4-pixel units, 0 to 4
   * - 16:14
     - ``h_log2``
     - log2 of the block height in 4-pixel units, 0 to 4
   * - 20:17
     - ``part_mask``
     - bit k set: a partition symbol is coded for the node of level k (k = 0 is 8x8, 3 is 64x64)
   * - 36:21
     - ``part``
     - partition value of level k in bits 21+4k+3 to 21+4k
   * - 39:37
     - ``seg_id``
     - segment ID, 0 to 7
   * - 40
     - ``skip``
     - no residual
   * - 41
     - ``is_inter``
     - inter block; must be 0 when the frame is intra
   * - 45:42
     - ``y_mode``
     - intra luma mode, 0 (DC) to 12
   * - 49:46
     - ``uv_mode``
     - intra chroma mode, 0 to 13
   * - 50
     - ``pal``
     - a luma palette is used
   * - 53:51
     - ``pal_size``
     - palette size minus 2, 0 to 6
   * - 117:54
     - ``pal_color``
     - color i (8 bits) in bits 54+8i+7 to 54+8i
   * - 120:118
     - ``ref``
     - reference frame, 0 to 6
   * - 122:121
     - ``inter_mode``
     - 0 NEARESTMV, 1 NEARMV, 2 GLOBALMV, 3 NEWMV
   * - 138:123
     - ``mv_row``
     - motion-vector difference, rows, in 1/8 pixel, two's complement, magnitude at most 16383
   * - 154:139
     - ``mv_col``
     - the same for columns
   * - 157:155
     - ``tx_depth``
     - 0 to 2; the transform is ``max_tx`` minus this, see below

A block record must lie inside its superblock. The records of one superblock
arrive in coding order, and a block whose position or size breaks this gives a
bitstream that decodes to other records; it is not detected.

Neighbour information
---------------------

The context builder keeps a 32-bit entry for every 4x4 column above the current
block (``above[0..15]``) and every 4x4 row to its left (``left[0..15]``). A block
writes its entry into ``above[col4 .. col4 + 2^w_log2 - 1]`` and
``left[row4 .. row4 + 2^h_log2 - 1]`` once its contexts are formed, so later
blocks of the same superblock see it.

.. list-table:: Entry
   :header-rows: 1

   * - bits
     - field
   * - 31
     - ``valid``; 0 where no block is available, and then every field is 0
   * - 30:28
     - ``w_log2``
   * - 27:25
     - ``h_log2``
   * - 24
     - ``skip``
   * - 23
     - ``is_inter``
   * - 22:20
     - ``ref`` (0 for intra blocks)
   * - 19:16
     - ``y_mode`` (0 for inter blocks)
   * - 15:13
     - ``seg_id``
   * - 12
     - ``pal``
   * - 11:9
     - ``tx_log2``, the block's transform size (log2 in 4-pixel units)
   * - 8:0
     - 0

In the first superblock row of a tile the above entries are not valid, and in
the first superblock column the left entries are not valid. At the end of a
superblock its ``above`` array is the above context of the superblock below it,
and is kept in the above line buffer; its ``left`` array is the left context of
the next superblock in the row. The line buffer holds 8 words of 64 bits for
each superblock column: word ``8 * sb_col + k`` holds ``above[2k]`` in bits 31:0
and ``above[2k+1]`` in bits 63:32.

In the formulas below ``A`` is ``above[col4]`` and ``L`` is ``left[row4]``.

Syntax order
------------

A block record gives these symbols in this order. ``N`` is the symbol count, and
the row is the CDF row defined in the next section.

.. list-table::
   :header-rows: 1

   * - symbol
     - condition
     - value
     - N
     - row
   * - partition, level k = 3, 2, 1, 0
     - ``part_mask[k]``
     - ``part[k]``
     - 4 at k = 0, else 10
     - ``4k + 2 * Lbit + Abit``, with ``Abit = A.valid & (A.w_log2 < k+1)`` and ``Lbit = L.valid & (L.h_log2 < k+1)``
   * - segment ID
     - configuration ``seg_enable``
     - ``seg_id``
     - 8
     - ``16 + c``: c = 0 unless both A and L are valid; then 2 if ``A.seg_id = L.seg_id``, else 1
   * - skip
     - always
     - ``skip``
     - 2
     - ``19 + A.skip + L.skip``
   * - intra or inter
     - frame is not intra
     - ``is_inter``
     - 2
     - ``22 + A.is_inter + L.is_inter``
   * - luma mode, intra frame
     - intra frame
     - ``y_mode``
     - 13
     - ``25 + 5 * mctx(A.y_mode) + mctx(L.y_mode)``
   * - luma mode, inter frame
     - not intra frame, ``is_inter`` = 0
     - ``y_mode``
     - 13
     - ``50 + min((w_log2 + h_log2) >> 1, 3)``
   * - chroma mode
     - ``is_inter`` = 0
     - ``uv_mode``
     - 14
     - ``54 + y_mode``
   * - palette flag
     - ``is_inter`` = 0, ``y_mode`` = 0, ``w_log2`` >= 1 and ``h_log2`` >= 1
     - ``pal``
     - 2
     - ``67 + A.pal + L.pal``
   * - palette size
     - the palette flag was coded as 1
     - ``pal_size``
     - 7
     - ``70 + min(w_log2 + h_log2 - 2, 6)``
   * - palette colors
     - the palette flag was coded as 1
     - ``pal_size + 2`` colors, color 0 first, each 8 bits, most significant first
     - literal
     - none
   * - reference frame
     - ``is_inter``
     - ``ref``
     - 7
     - ``77 + c``: c = 2 if A and L are both valid inter blocks with ``A.ref = L.ref``, else ``A.is_inter | L.is_inter``
   * - inter mode
     - ``is_inter``
     - ``inter_mode``
     - 4
     - ``80 + (A.is_inter & (A.ref = ref)) + (L.is_inter & (L.ref = ref))``
   * - motion vector
     - ``is_inter`` and ``inter_mode`` = 3
     - see below
     -
     - 83 to 119
   * - transform depth
     - ``is_inter`` = 0 and ``max_tx`` >= 1
     - ``tx_depth``
     - 2 if ``max_tx`` = 1, else 3
     - ``120 + 3 * (max_tx - 1) + (A.valid & (A.tx_log2 < max_tx)) + (L.valid & (L.tx_log2 < max_tx))``

``mctx`` maps the 13 luma modes 0 to 12 to 0, 1, 2, 3, 4, 4, 4, 4, 3, 0, 1, 2, 0.
``max_tx`` is ``min(w_log2, h_log2)``. The block's entry takes ``tx_log2`` as
``max_tx - tx_depth`` for intra blocks (``max_tx`` when it is 0) and ``max_tx`` for
inter blocks. A literal bit is coded with the fixed two-symbol CDF whose first
value is 16384, and is neither read from nor written to the CDF store.

The motion vector is coded as in AV1 with high precision on. The joint is
``2 * (mv_row != 0) + (mv_col != 0)``, coded with N = 4 on row 83. Then the row
component, if it is not 0, and the column component, if it is not 0, are coded on
the 18 rows from ``84 + 18 * comp`` (comp 0 rows, 1 columns):

.. list-table::
   :header-rows: 1

   * - symbol
     - value
     - N
     - row offset
   * - sign
     - 1 when negative
     - 2
     - 0
   * - class
     - ``cls``
     - 11
     - 1
   * - class-0 integer bit
     - ``d`` (cls = 0)
     - 2
     - 2
   * - integer bits, i = 0 to cls - 1, least significant first
     - bit i of ``d`` (cls > 0)
     - 2
     - 3 + i
   * - fraction
     - ``fr``
     - 4
     - 13 + d for cls = 0, else 15
   * - high precision bit
     - ``hp``
     - 2
     - 16 for cls = 0, else 17

With ``z = |v| - 1``, ``cls`` is 10 when ``z`` is at least 8192, otherwise
``floor(log2(z >> 3))``, taken as 0 when ``z >> 3`` is 0 or 1. The offset is
``o = z - base``, with ``base`` 0 for cls 0 and ``2 << (cls + 2)`` otherwise,
``d = o >> 3``, ``fr = (o >> 1) & 3`` and ``hp = o & 1``.

CDF rows
--------

The store holds 256 rows of 256 bits. A row holds up to 15 probabilities in the
AV1 inverse form (32768 minus the cumulative frequency), value i in bits
15i+14 to 15i, and the adaptation count in bits 245:240. A symbol of N values
uses values 0 to N-2; value N-1 is 0 by definition and is not stored. Bits that a
row's symbol does not use are kept as loaded.

.. list-table:: Row map
   :header-rows: 1

   * - rows
     - element
   * - 0 to 15
     - partition, 4 levels by 4 contexts
   * - 16 to 18
     - segment ID
   * - 19 to 21
     - skip
   * - 22 to 24
     - intra or inter
   * - 25 to 49
     - luma mode in intra frames, 5 by 5 contexts
   * - 50 to 53
     - luma mode in inter frames, 4 size groups
   * - 54 to 66
     - chroma mode, by luma mode
   * - 67 to 69
     - palette flag
   * - 70 to 76
     - palette size, 7 size classes
   * - 77 to 79
     - reference frame
   * - 80 to 82
     - inter mode
   * - 83
     - motion-vector joint
   * - 84 to 119
     - motion-vector components, 18 rows each
   * - 120 to 131
     - transform depth, 4 sizes by 3 contexts
   * - 132 to 255
     - not used by the syntax; loaded and saved unchanged

Adaptation
----------

After a symbol of value ``s`` is coded with a row, the row is adapted as in AV1.
With count ``n`` and ``rate = 3 + (n > 15) + (n > 31) + speed``, where ``speed`` is 1
for N up to 3 and 2 above, each value ``c[i]`` for i = 0 to N-2 moves toward 32768
for i < s and toward 0 for i >= s:

.. code-block:: text

   t = 32768 if i < s else 0
   c[i] = c[i] - ((c[i] - t) >> rate)   if t < c[i]
   c[i] = c[i] + ((t - c[i]) >> rate)   otherwise
   n = n + 1                            if n < 32

The coder reads the row before it is adapted.

Range coder
-----------

The coder state is ``low``, ``rng`` and ``cnt``, set to 0, 32768 and -9 at the
tile start. A symbol ``s`` of N values is coded with ``fl = 32768`` for s = 0 and
``fl = c[s-1]`` otherwise, and ``fh = c[s]`` (0 for s = N-1):

.. code-block:: text

   r8 = rng >> 8
   v  = ((r8 * (fh >> 6)) >> 1) + 4 * (N - 1 - s)
   if fl < 32768:
       u   = ((r8 * (fl >> 6)) >> 1) + 4 * (N - s)
       low = low + rng - u
       rng = u - v
   else:
       rng = rng - v
   d = 16 - bitlength(rng)
   s = cnt + d
   if s >= 0:
       c = cnt + 16
       m = (1 << c) - 1
       if s >= 8:
           emit(low >> c)
           low = low & m
           c = c - 8
           m = m >> 8
       emit(low >> c)
       s = c + d - 24
       low = low & m
   low = low << d
   rng = rng << d
   cnt = s

At the tile end the coder is flushed:

.. code-block:: text

   m = 0x3FFF
   e = ((low + m) & ~m) | (m + 1)
   s = cnt + 10
   c = cnt
   if s > 0:
       n = (1 << (c + 16)) - 1
       repeat until s <= 0:
           emit(e >> (c + 16))
           e = e & n
           s = s - 8
           c = c - 8
           n = n >> 8

Each emitted value is a byte with a carry in bit 8. The tile's bytes are the
emitted values with every carry added into the bytes before it: walking from the
last value to the first, ``b = value + carry``, the byte is ``b & 0xFF`` and the
carry ``b >> 8``. A tile always gives at least one byte. The engine resolves the
carries as it goes by holding the last byte that a carry can still reach and a
count of the 0xFF bytes after it.

Bytes are packed into 64-bit words, the first byte in bits 7:0, and the tile's
last word carries 1 to 8 bytes.
