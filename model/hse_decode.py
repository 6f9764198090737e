import hse_model as model


class RangeDecoder:
    """Multi-symbol range decoder for the tile engines' coder.

    dif holds top - 1 - X at the coder's current scale, where top is the upper
    end of the coding interval and X the code value read so far.  Bytes past
    the end of the tile read as 0.
    """

    def __init__(self, data):
        self.data = data
        self.index = 0
        self.buffer = 0
        self.available = 0
        self.rng = 32768
        self.dif = 32767 - self._bits(15)

    def _bits(self, count):
        while self.available < count:
            byte = self.data[self.index] if self.index < len(self.data) else 0
            self.index += 1
            self.buffer = self.buffer << 8 | byte
            self.available += 8
        self.available -= count
        value = self.buffer >> self.available
        self.buffer &= (1 << self.available) - 1
        return value

    def decode(self, cdf, n):
        r8 = self.rng >> 8
        u = self.rng
        s = 0
        while True:
            fh = cdf[s] if s < n - 1 else 0
            v = ((r8 * (fh >> 6)) >> 1) + 4 * (n - 1 - s)
            if self.dif >= v:
                break
            u = v
            s += 1
        rng = u - v
        dif = self.dif - v
        d = 16 - rng.bit_length()
        self.rng = rng << d
        self.dif = ((dif + 1) << d) - 1 - self._bits(d)
        return s


class SymbolDecoder:

    def __init__(self, data, rows):
        self.cdfs = [model.split_row(row) for row in rows]
        self.decoder = RangeDecoder(data)
        self.symbols = 0

    def symbol(self, row, n, value=None, allowed=None):
        cdf = self.cdfs[row]
        s = self.decoder.decode(cdf, n)
        model.adapt(cdf, s, n)
        self.symbols += 1
        return s

    def literal(self, bit=None):
        self.symbols += 1
        return self.decoder.decode(model.LITERAL_CDF, 2)

    def rows(self):
        return [model.join_row(cdf) for cdf in self.cdfs]


def decode_tile(data, start_rows, cfg, width_sb, shapes):
    """Decode a tile's bytes back into its block records and adapted rows.

    The block positions and sizes, sb_new and part_mask are not coded, so they
    come in as shapes (dicts or block records); every coded field is decoded.
    Fields that the block does not code come back as 0.
    """
    context = model.TileContext(width_sb)
    coder = SymbolDecoder(data, start_rows)
    blocks = []
    for shape in shapes:
        if isinstance(shape, int):
            shape = model.unpack_record(shape)
        fields = model.new_block(**{name: shape[name] for name in model.SHAPE_FIELDS})
        model.walk_block(context, fields, coder, cfg)
        blocks.append(fields)
    return blocks, coder.rows(), coder.symbols
