ROWS = 256
PROB_TOP = 32768
LITERAL_CDF = (16384,)

KIND_BLOCK = 0
KIND_TILE_START = 1
KIND_TILE_END = 2

SEG_ENABLE = 1
FRAME_INTRA = 2

SET_BYTES = 8192
SET_BEATS = 512

ROW_PARTITION = 0
ROW_SEGMENT = 16
ROW_SKIP = 19
ROW_IS_INTER = 22
ROW_KF_Y_MODE = 25
ROW_Y_MODE = 50
ROW_UV_MODE = 54
ROW_PALETTE = 67
ROW_PALETTE_SIZE = 70
ROW_REF = 77
ROW_INTER_MODE = 80
ROW_MV_JOINT = 83
ROW_MV_COMPONENT = 84
ROW_TX_DEPTH = 120
USED_ROWS = 132

MV_SIGN = 0
MV_CLASS = 1
MV_CLASS0_BIT = 2
MV_BITS = 3
MV_CLASS0_FRACTION = 13
MV_FRACTION = 15
MV_CLASS0_HP = 16
MV_HP = 17
MV_LIMIT = 16383

MODE_CONTEXT = (0, 1, 2, 3, 4, 4, 4, 4, 3, 0, 1, 2, 0)

BLOCK_FIELDS = (
    ("sb_new", 2, 1),
    ("row4", 3, 4),
    ("col4", 7, 4),
    ("w_log2", 11, 3),
    ("h_log2", 14, 3),
    ("part_mask", 17, 4),
    ("seg_id", 37, 3),
    ("skip", 40, 1),
    ("is_inter", 41, 1),
    ("y_mode", 42, 4),
    ("uv_mode", 46, 4),
    ("pal", 50, 1),
    ("pal_size", 51, 3),
    ("ref", 118, 3),
    ("inter_mode", 121, 2),
    ("tx_depth", 155, 3),
)
SHAPE_FIELDS = ("sb_new", "row4", "col4", "w_log2", "h_log2", "part_mask")
PART_LSB = 21
COLOR_LSB = 54
MV_ROW_LSB = 123
MV_COL_LSB = 139
ADDRESS_MASK = (1 << 40) - 1


def _row_symbols():
    table = [0] * ROWS
    groups = (
        (0, 4, 4), (4, 16, 10), (16, 19, 8), (19, 22, 2), (22, 25, 2),
        (25, 50, 13), (50, 54, 13), (54, 67, 14), (67, 70, 2), (70, 77, 7),
        (77, 80, 7), (80, 83, 4), (83, 84, 4), (120, 123, 2), (123, 132, 3),
    )
    for first, last, count in groups:
        for row in range(first, last):
            table[row] = count
    component = [2, 11, 2] + [2] * 10 + [4, 4, 4, 2, 2]
    for comp in range(2):
        for offset, count in enumerate(component):
            table[ROW_MV_COMPONENT + 18 * comp + offset] = count
    return tuple(table)


ROW_SYMBOLS = _row_symbols()


# records

def new_block(**values):
    fields = {name: 0 for name, _, _ in BLOCK_FIELDS}
    fields["part"] = [0, 0, 0, 0]
    fields["pal_color"] = [0] * 8
    fields["mv_row"] = 0
    fields["mv_col"] = 0
    for name, value in values.items():
        if name not in fields:
            raise KeyError(name)
        fields[name] = list(value) if isinstance(value, (list, tuple)) else value
    return fields


def pack_block(fields):
    full = new_block(**fields)
    value = KIND_BLOCK
    for name, lsb, width in BLOCK_FIELDS:
        field = full[name]
        if not 0 <= field < 1 << width:
            raise ValueError("%s out of range: %d" % (name, field))
        value |= field << lsb
    for k in range(4):
        if not 0 <= full["part"][k] < 16:
            raise ValueError("part out of range")
        value |= full["part"][k] << (PART_LSB + 4 * k)
    for i in range(8):
        if not 0 <= full["pal_color"][i] < 256:
            raise ValueError("palette color out of range")
        value |= full["pal_color"][i] << (COLOR_LSB + 8 * i)
    value |= (full["mv_row"] & 0xFFFF) << MV_ROW_LSB
    value |= (full["mv_col"] & 0xFFFF) << MV_COL_LSB
    return value


def pack_tile_start(load_addr, save_addr, width_sb):
    for address in (load_addr, save_addr):
        if address & 0xFF or not 0 <= address <= ADDRESS_MASK:
            raise ValueError("CDF set address must be 256-byte aligned: %#x" % address)
    if not 1 <= width_sb <= 32:
        raise ValueError("width_sb must be 1 to 32")
    return KIND_TILE_START | load_addr << 8 | save_addr << 48 | width_sb << 88


def pack_tile_end():
    return KIND_TILE_END


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def unpack_record(value):
    kind = value & 3
    if kind == KIND_TILE_START:
        return {
            "kind": kind,
            "load_addr": (value >> 8) & ADDRESS_MASK,
            "save_addr": (value >> 48) & ADDRESS_MASK,
            "width_sb": (value >> 88) & 0x3F,
        }
    if kind != KIND_BLOCK:
        return {"kind": kind}
    fields = new_block()
    for name, lsb, width in BLOCK_FIELDS:
        fields[name] = (value >> lsb) & ((1 << width) - 1)
    fields["part"] = [(value >> (PART_LSB + 4 * k)) & 15 for k in range(4)]
    fields["pal_color"] = [(value >> (COLOR_LSB + 8 * i)) & 0xFF for i in range(8)]
    fields["mv_row"] = _signed16((value >> MV_ROW_LSB) & 0xFFFF)
    fields["mv_col"] = _signed16((value >> MV_COL_LSB) & 0xFFFF)
    fields["kind"] = kind
    return fields


def palette_allowed(fields):
    return (not fields["is_inter"] and fields["y_mode"] == 0
            and fields["w_log2"] >= 1 and fields["h_log2"] >= 1)


def check_block(fields, cfg):
    w = fields["w_log2"]
    h = fields["h_log2"]
    if w > 4 or h > 4:
        raise ValueError("block size out of range")
    if fields["row4"] + (1 << h) > 16 or fields["col4"] + (1 << w) > 16:
        raise ValueError("block leaves its superblock")
    for k in range(4):
        if fields["part_mask"] >> k & 1 and fields["part"][k] >= (4 if k == 0 else 10):
            raise ValueError("partition value out of range at level %d" % k)
    if fields["is_inter"] and cfg & FRAME_INTRA:
        raise ValueError("inter block in an intra frame")
    if fields["y_mode"] > 12 or fields["uv_mode"] > 13:
        raise ValueError("intra mode out of range")
    if fields["pal"] and not palette_allowed(fields):
        raise ValueError("pal set on a block that codes no palette flag")
    if fields["pal_size"] > 6 or fields["ref"] > 6 or fields["tx_depth"] > 2:
        raise ValueError("field out of range")
    if abs(fields["mv_row"]) > MV_LIMIT or abs(fields["mv_col"]) > MV_LIMIT:
        raise ValueError("motion vector magnitude above %d" % MV_LIMIT)
    max_tx = min(w, h)
    if not fields["is_inter"] and max_tx == 1 and fields["tx_depth"] > 1:
        raise ValueError("tx_depth out of range for an 8-pixel block")


def block_symbols(fields, cfg):
    count = bin(fields["part_mask"]).count("1") + 1
    if cfg & SEG_ENABLE:
        count += 1
    if not cfg & FRAME_INTRA:
        count += 1
    if fields["is_inter"]:
        count += 2
        if fields["inter_mode"] == 3:
            count += 1
            for value in (fields["mv_row"], fields["mv_col"]):
                if value:
                    cls = mv_split(value)[1]
                    count += 5 if cls == 0 else 4 + cls
        return count
    count += 2
    if palette_allowed(fields):
        count += 1
        if fields["pal"]:
            count += 1 + 8 * (fields["pal_size"] + 2)
    if min(fields["w_log2"], fields["h_log2"]) >= 1:
        count += 1
    return count


# neighbour entries

def make_entry(fields):
    inter = fields["is_inter"]
    max_tx = min(fields["w_log2"], fields["h_log2"])
    if inter or max_tx == 0:
        tx_log2 = max_tx
    else:
        tx_log2 = max_tx - fields["tx_depth"]
    return (1 << 31 | fields["w_log2"] << 28 | fields["h_log2"] << 25
            | fields["skip"] << 24 | inter << 23
            | (fields["ref"] if inter else 0) << 20
            | (0 if inter else fields["y_mode"]) << 16
            | fields["seg_id"] << 13 | fields["pal"] << 12 | tx_log2 << 9)


class TileContext:

    def __init__(self, width_sb):
        if not 1 <= width_sb <= 32:
            raise ValueError("width_sb must be 1 to 32")
        self.width_sb = width_sb
        self.sb_index = -1
        self.above = [0] * 16
        self.left = [0] * 16
        self.line = [0] * 256

    def next_superblock(self):
        if self.sb_index >= 0:
            column = self.sb_index % self.width_sb
            for k in range(8):
                self.line[8 * column + k] = self.above[2 * k] | self.above[2 * k + 1] << 32
        self.sb_index += 1
        column = self.sb_index % self.width_sb
        if self.sb_index < self.width_sb:
            self.above = [0] * 16
        else:
            words = self.line[8 * column:8 * column + 8]
            self.above = [(words[i >> 1] >> (32 * (i & 1))) & 0xFFFFFFFF for i in range(16)]
        if column == 0:
            self.left = [0] * 16


# CDF rows

REST_MASK = ((1 << 256) - 1) ^ ((1 << 225) - 1) ^ (0x3F << 240)


def split_row(value):
    cdf = [(value >> (15 * i)) & 0x7FFF for i in range(15)]
    cdf.append((value >> 240) & 0x3F)
    cdf.append(value & REST_MASK)
    return cdf


def join_row(cdf):
    value = cdf[16] | cdf[15] << 240
    for i in range(15):
        value |= cdf[i] << (15 * i)
    return value


def make_row(values, count=0, rest=0):
    cdf = list(values) + [0] * (15 - len(values))
    return join_row(cdf + [count, rest & REST_MASK])


def adapt(cdf, s, n):
    count = cdf[15]
    rate = 3 + (count > 15) + (count > 31) + (1 if n <= 3 else 2)
    for i in range(n - 1):
        c = cdf[i]
        t = PROB_TOP if i < s else 0
        if t < c:
            cdf[i] = c - ((c - t) >> rate)
        else:
            cdf[i] = c + ((t - c) >> rate)
    if count < 32:
        cdf[15] = count + 1


# range coder

def symbol_bounds(rng, cdf, n, s):
    # returns (u, v); the symbol's interval is [low + rng - u, low + rng - v)
    r8 = rng >> 8
    fh = cdf[s] if s < n - 1 else 0
    v = ((r8 * (fh >> 6)) >> 1) + 4 * (n - 1 - s)
    if s == 0:
        return rng, v
    u = ((r8 * (cdf[s - 1] >> 6)) >> 1) + 4 * (n - s)
    return u, v


class RangeEncoder:

    def __init__(self):
        self.low = 0
        self.rng = 32768
        self.cnt = -9
        self.values = []

    def encode(self, fl, fh, s, n):
        if fh > fl:
            raise ValueError("CDF not monotonic: fl %d, fh %d" % (fl, fh))
        r8 = self.rng >> 8
        v = ((r8 * (fh >> 6)) >> 1) + 4 * (n - 1 - s)
        if fl < PROB_TOP:
            u = ((r8 * (fl >> 6)) >> 1) + 4 * (n - s)
            low = self.low + self.rng - u
            rng = u - v
        else:
            low = self.low
            rng = self.rng - v
        return self._normalize(low, rng)

    def _normalize(self, low, rng):
        d = 16 - rng.bit_length()
        c = self.cnt
        s = c + d
        if s >= 0:
            c += 16
            m = (1 << c) - 1
            if s >= 8:
                self.values.append(low >> c)
                low &= m
                c -= 8
                m >>= 8
            self.values.append(low >> c)
            s = c + d - 24
            low &= m
        self.low = low << d
        self.rng = rng << d
        self.cnt = s
        return d

    def flush_value(self):
        m = 0x3FFF
        return ((self.low + m) & ~m) | (m + 1)

    def flush(self):
        e = self.flush_value()
        s = self.cnt + 10
        c = self.cnt
        if s > 0:
            n = (1 << (c + 16)) - 1
            while s > 0:
                self.values.append(e >> (c + 16))
                e &= n
                s -= 8
                c -= 8
                n >>= 8
        return self.values


def resolve_carries(values):
    data = bytearray(len(values))
    carry = 0
    for i in range(len(values) - 1, -1, -1):
        if values[i] >> 9:
            raise ValueError("coder value wider than a byte and a carry")
        total = values[i] + carry
        data[i] = total & 0xFF
        carry = total >> 8
    if carry:
        raise ValueError("carry out of the first byte")
    return bytes(data)


def carry_runs(values):
    # runs of 0xFF coder values: (first index, length, carried into)
    carries = [0] * (len(values) + 1)
    for i in range(len(values) - 1, -1, -1):
        carries[i] = (values[i] + carries[i + 1]) >> 8
    runs = []
    i = 0
    while i < len(values):
        if values[i] != 0xFF:
            i += 1
            continue
        first = i
        while i < len(values) and values[i] == 0xFF:
            i += 1
        runs.append((first, i - first, carries[i]))
    return runs


def pack_words(data):
    # 64-bit output words: (word, byte count), first byte in bits 7:0
    words = []
    for first in range(0, len(data), 8):
        chunk = data[first:first + 8]
        words.append((int.from_bytes(chunk, "little"), len(chunk)))
    return words


class SymbolCoder:

    def __init__(self, rows, trace=False):
        if len(rows) != ROWS:
            raise ValueError("a CDF set has %d rows" % ROWS)
        self.cdfs = [split_row(row) for row in rows]
        self.encoder = RangeEncoder()
        self.symbols = 0
        self.trace = [] if trace else None

    def choose(self, cdf, n, value, allowed):
        if not 0 <= value < n:
            raise ValueError("symbol value %d out of range for N = %d" % (value, n))
        return value

    def code(self, cdf, n, s):
        fl = PROB_TOP if s == 0 else cdf[s - 1]
        fh = 0 if s == n - 1 else cdf[s]
        self.symbols += 1
        return self.encoder.encode(fl, fh, s, n)

    def symbol(self, row, n, value, allowed=None):
        cdf = self.cdfs[row]
        value = self.choose(cdf, n, value, allowed)
        if self.trace is not None:
            self.trace.append((row, n, value, PROB_TOP if value == 0 else cdf[value - 1],
                               0 if value == n - 1 else cdf[value]))
        self.code(cdf, n, value)
        adapt(cdf, value, n)
        return value

    def literal(self, bit):
        bit = self.choose(LITERAL_CDF, 2, bit, None)
        if self.trace is not None:
            self.trace.append((None, 2, bit, PROB_TOP if bit == 0 else LITERAL_CDF[0],
                               LITERAL_CDF[0] if bit == 0 else 0))
        self.code(LITERAL_CDF, 2, bit)
        return bit

    def rows(self):
        return [join_row(cdf) for cdf in self.cdfs]

    def finish(self):
        return resolve_carries(self.encoder.flush()), self.rows()


# syntax walk

def mv_split(value):
    z = abs(value) - 1
    if z >= 8192:
        cls = 10
    else:
        cls = max((z >> 3).bit_length() - 1, 0)
    offset = z - (0 if cls == 0 else 2 << (cls + 2))
    return int(value < 0), cls, offset >> 3, (offset >> 1) & 3, offset & 1


def mv_join(sign, cls, d, fraction, hp):
    z = (0 if cls == 0 else 2 << (cls + 2)) + (d << 3 | fraction << 1 | hp)
    return -(z + 1) if sign else z + 1


def _walk_component(coder, base, value):
    sign, cls, d, fraction, hp = mv_split(value) if value else (0, 0, 0, 0, 0)
    sign = coder.symbol(base + MV_SIGN, 2, sign)
    cls = coder.symbol(base + MV_CLASS, 11, cls)
    if cls == 0:
        d = coder.symbol(base + MV_CLASS0_BIT, 2, d)
        fraction = coder.symbol(base + MV_CLASS0_FRACTION + d, 4, fraction)
        hp = coder.symbol(base + MV_CLASS0_HP, 2, hp)
    else:
        bits = 0
        for i in range(cls):
            bits |= coder.symbol(base + MV_BITS + i, 2, d >> i & 1) << i
        d = bits
        fraction = coder.symbol(base + MV_FRACTION, 4, fraction)
        # the one class-10 code whose magnitude would be 16384
        allowed = (0,) if cls == 10 and d == 1023 and fraction == 3 else None
        hp = coder.symbol(base + MV_HP, 2, hp, allowed)
    return mv_join(sign, cls, d, fraction, hp)


def walk_block(context, fields, coder, cfg):
    if fields["sb_new"]:
        context.next_superblock()
    elif context.sb_index < 0:
        raise ValueError("the first block of a tile must have sb_new set")
    w = fields["w_log2"]
    h = fields["h_log2"]
    above = context.above[fields["col4"]]
    left = context.left[fields["row4"]]
    above_valid = above >> 31
    left_valid = left >> 31

    # partition
    part = fields["part"]
    for k in (3, 2, 1, 0):
        if fields["part_mask"] >> k & 1:
            a = above_valid & (((above >> 28) & 7) < k + 1)
            l = left_valid & (((left >> 25) & 7) < k + 1)
            part[k] = coder.symbol(ROW_PARTITION + 4 * k + 2 * l + a, 4 if k == 0 else 10, part[k])

    # segment, skip, intra or inter
    if cfg & SEG_ENABLE:
        c = 0
        if above_valid and left_valid:
            c = 2 if (above >> 13) & 7 == (left >> 13) & 7 else 1
        fields["seg_id"] = coder.symbol(ROW_SEGMENT + c, 8, fields["seg_id"])
    fields["skip"] = coder.symbol(ROW_SKIP + (above >> 24 & 1) + (left >> 24 & 1), 2, fields["skip"])
    if not cfg & FRAME_INTRA:
        row = ROW_IS_INTER + (above >> 23 & 1) + (left >> 23 & 1)
        fields["is_inter"] = coder.symbol(row, 2, fields["is_inter"])
    inter = fields["is_inter"]

    # intra modes and palette
    if cfg & FRAME_INTRA:
        row = ROW_KF_Y_MODE + 5 * MODE_CONTEXT[above >> 16 & 15] + MODE_CONTEXT[left >> 16 & 15]
        fields["y_mode"] = coder.symbol(row, 13, fields["y_mode"])
    elif not inter:
        fields["y_mode"] = coder.symbol(ROW_Y_MODE + min((w + h) >> 1, 3), 13, fields["y_mode"])
    if not inter:
        fields["uv_mode"] = coder.symbol(ROW_UV_MODE + fields["y_mode"], 14, fields["uv_mode"])
        if fields["y_mode"] == 0 and w >= 1 and h >= 1:
            row = ROW_PALETTE + (above >> 12 & 1) + (left >> 12 & 1)
            fields["pal"] = coder.symbol(row, 2, fields["pal"])
            if fields["pal"]:
                size = coder.symbol(ROW_PALETTE_SIZE + min(w + h - 2, 6), 7, fields["pal_size"])
                fields["pal_size"] = size
                colors = fields["pal_color"]
                for i in range(size + 2):
                    color = 0
                    for bit in range(7, -1, -1):
                        color |= coder.literal(colors[i] >> bit & 1) << bit
                    colors[i] = color

    # inter modes and motion vector
    if inter:
        above_inter = above >> 23 & 1
        left_inter = left >> 23 & 1
        above_ref = above >> 20 & 7
        left_ref = left >> 20 & 7
        if above_inter and left_inter and above_ref == left_ref:
            c = 2
        else:
            c = above_inter | left_inter
        ref = coder.symbol(ROW_REF + c, 7, fields["ref"])
        fields["ref"] = ref
        row = ROW_INTER_MODE + (above_inter & (above_ref == ref)) + (left_inter & (left_ref == ref))
        fields["inter_mode"] = coder.symbol(row, 4, fields["inter_mode"])
        if fields["inter_mode"] == 3:
            mv_row = fields["mv_row"]
            mv_col = fields["mv_col"]
            joint = coder.symbol(ROW_MV_JOINT, 4, 2 * (mv_row != 0) + (mv_col != 0))
            fields["mv_row"] = _walk_component(coder, ROW_MV_COMPONENT, mv_row) if joint >> 1 else 0
            fields["mv_col"] = _walk_component(coder, ROW_MV_COMPONENT + 18, mv_col) if joint & 1 else 0

    # transform depth
    max_tx = min(w, h)
    if not inter and max_tx >= 1:
        a = above_valid & ((above >> 9 & 7) < max_tx)
        l = left_valid & ((left >> 9 & 7) < max_tx)
        row = ROW_TX_DEPTH + 3 * (max_tx - 1) + a + l
        fields["tx_depth"] = coder.symbol(row, 2 if max_tx == 1 else 3, fields["tx_depth"])

    # neighbour update
    entry = make_entry(fields)
    for i in range(fields["col4"], fields["col4"] + (1 << w)):
        context.above[i] = entry
    for i in range(fields["row4"], fields["row4"] + (1 << h)):
        context.left[i] = entry


# tile level

class TileEncoder:

    def __init__(self, width_sb, rows, cfg, trace=False, coder=None):
        self.cfg = cfg
        self.context = TileContext(width_sb)
        self.coder = coder if coder is not None else SymbolCoder(rows, trace)
        self.blocks = []

    def block(self, fields):
        if isinstance(fields, int):
            fields = unpack_record(fields)
            if fields.pop("kind") != KIND_BLOCK:
                raise ValueError("not a block record")
        fields = new_block(**fields)
        check_block(fields, self.cfg)
        before = self.coder.symbols
        walk_block(self.context, fields, self.coder, self.cfg)
        self.blocks.append(fields)
        return self.coder.symbols - before

    @property
    def symbols(self):
        return self.coder.symbols

    def finish(self):
        return self.coder.finish()


def encode_tile(records, start_rows, cfg):
    """Code one tile; records run from its tile start to its tile end (optional)."""
    start = unpack_record(records[0])
    if start["kind"] != KIND_TILE_START:
        raise ValueError("a tile begins with its tile start record")
    encoder = TileEncoder(start["width_sb"], start_rows, cfg)
    for record in records[1:]:
        kind = record & 3
        if kind == KIND_TILE_END:
            break
        if kind == KIND_BLOCK:
            encoder.block(record)
    return encoder.finish()


# block level

def load_rows(memory, address):
    if address & 0xFF:
        raise ValueError("CDF set address must be 256-byte aligned")
    base = address >> 4
    rows = []
    for r in range(ROWS):
        try:
            rows.append(memory[base + 2 * r] | memory[base + 2 * r + 1] << 128)
        except KeyError:
            raise ValueError("load of undefined memory at beat %#x" % (base + 2 * r))
    return rows


def store_rows(memory, address, rows):
    if address & 0xFF:
        raise ValueError("CDF set address must be 256-byte aligned")
    base = address >> 4
    mask = (1 << 128) - 1
    for r, row in enumerate(rows):
        memory[base + 2 * r] = row & mask
        memory[base + 2 * r + 1] = row >> 128


class BlockRun:

    def __init__(self):
        self.packets = []
        self.saves = []
        self.tiles = []
        self.memory = {}
        self.symbols = 0
        self.dropped = 0


def run_block(stream, cfg, memory, engines=4):
    """Code a record stream [(tag, record)] as the block does.

    Loads and saves take effect in the order of their tile start and tile end
    records, as the ordering rules of the interface give.  Engines are bound
    lowest first; the binding is nominal, since the bytes do not depend on it.
    """
    result = BlockRun()
    result.memory = dict(memory)
    open_tiles = {}
    for tag, record in stream:
        if not 0 <= tag < 64:
            raise ValueError("tag out of range")
        kind = record & 3
        if kind == KIND_TILE_START:
            if tag in open_tiles:
                raise ValueError("tile start for tag %d while its tile is open: the port stalls" % tag)
            if len(open_tiles) >= engines:
                raise ValueError("more than %d open tiles: the port stalls" % engines)
            start = unpack_record(record)
            rows = load_rows(result.memory, start["load_addr"])
            taken = {tile["engine"] for tile in open_tiles.values()}
            engine = min(set(range(engines)) - taken)
            tile = dict(start, tag=tag, engine=engine, records=[record],
                        encoder=TileEncoder(start["width_sb"], rows, cfg), start_rows=rows)
            open_tiles[tag] = tile
        elif kind == KIND_BLOCK and tag in open_tiles:
            open_tiles[tag]["encoder"].block(record)
            open_tiles[tag]["records"].append(record)
        elif kind == KIND_TILE_END and tag in open_tiles:
            tile = open_tiles.pop(tag)
            tile["records"].append(record)
            data, rows = tile["encoder"].finish()
            store_rows(result.memory, tile["save_addr"], rows)
            tile["bytes"] = data
            tile["rows"] = rows
            tile["symbols"] = tile["encoder"].symbols
            del tile["encoder"]
            result.packets.append((tag, data))
            result.saves.append((tag, tile["save_addr"], rows))
            result.tiles.append(tile)
            result.symbols += tile["symbols"]
        else:
            result.dropped += 1
    if open_tiles:
        raise ValueError("tiles left open: %s" % sorted(open_tiles))
    return result


# stimulus

def random_rows(rng, extremes=0.05, high_counts=0.05, shiftable=False):
    """A random legal CDF set.

    Values that a row does not use are random, except with shiftable, where
    they are 0 and rows 132 to 255 hold nonincreasing values too, so the set
    stays legal when read at any 256-byte offset.
    """
    rows = []
    for r in range(ROWS):
        junk = rng.getrandbits(256)
        n = ROW_SYMBOLS[r] or (rng.randrange(2, 17) if shiftable else 0)
        if not n:
            rows.append(junk)
            continue
        pick = rng.random()
        if pick < extremes:
            level = rng.choice((0, 32767, rng.randrange(32768)))
            values = [level] * (n - 1)
        elif pick < 0.3:
            # one value takes most of the probability
            top = rng.randrange(n)
            values = sorted((32767 - rng.randrange(1024) if i < top else rng.randrange(1024)
                             for i in range(n - 1)), reverse=True)
        else:
            values = sorted((rng.randrange(32768) for _ in range(n - 1)), reverse=True)
        count = rng.randrange(33, 64) if rng.random() < high_counts else rng.randrange(33)
        cdf = split_row(junk)
        if shiftable:
            cdf[:15] = [0] * 15
        cdf[:n - 1] = values
        cdf[15] = count
        rows.append(join_row(cdf))
    return rows


def _partition_node(rng, weights, k, row4, col4, out):
    p = rng.choices(range(len(weights[k])), weights[k])[0]
    first = len(out)
    size = 2 << k
    half = size >> 1
    quarter = size >> 2
    big = k + 1
    if p == 3 and k > 0:
        for r, c in ((0, 0), (0, half), (half, 0), (half, half)):
            _partition_node(rng, weights, k - 1, row4 + r, col4 + c, out)
    else:
        small = big - 1
        layouts = {
            0: [(0, 0, big, big)],
            1: [(0, 0, big, small), (half, 0, big, small)],
            2: [(0, 0, small, big), (0, half, small, big)],
            3: [(0, 0, 0, 0), (0, 1, 0, 0), (1, 0, 0, 0), (1, 1, 0, 0)],
            4: [(0, 0, small, small), (0, half, small, small), (half, 0, big, small)],
            5: [(0, 0, big, small), (half, 0, small, small), (half, half, small, small)],
            6: [(0, 0, small, small), (half, 0, small, small), (0, half, small, big)],
            7: [(0, 0, small, big), (0, half, small, small), (half, half, small, small)],
            8: [(i * quarter, 0, big, big - 2) for i in range(4)],
            9: [(0, i * quarter, big - 2, big) for i in range(4)],
        }
        for r, c, w, h in layouts[p]:
            out.append(new_block(row4=row4 + r, col4=col4 + c, w_log2=w, h_log2=h))
    out[first]["part_mask"] |= 1 << k
    out[first]["part"][k] = p


PARTITION_ANY = ([1, 1, 1, 1], [1] * 10, [1] * 10, [1] * 10)


def superblock_shapes(rng, weights=PARTITION_ANY):
    """Blocks of one superblock from a random partition tree, in coding order.

    weights[k] weighs the partition values of the level-k node (4 values at
    k = 0, 10 above).  Each node's partition is coded by its first block.
    """
    out = []
    _partition_node(rng, weights, 3, 0, 0, out)
    out[0]["sb_new"] = 1
    return out


DEFAULT_PROFILE = {
    "inter": 0.5,
    "newmv": 0.4,
    "mv_zero": 0.2,
    "mv_class": [6, 4, 3, 3, 2, 2, 1, 1, 1, 1, 1],
    "dc_mode": 0.3,
    "palette": 0.5,
    "pal_size": [1] * 7,
    "skip": 0.4,
    "ref": [1] * 7,
    "junk": 0.0,
}


def random_mv(rng, cls):
    limit = 16 if cls == 0 else 8 << cls
    while True:
        z = (0 if cls == 0 else 2 << (cls + 2)) + rng.randrange(limit)
        if z + 1 <= MV_LIMIT:
            return -(z + 1) if rng.random() < 0.5 else z + 1


def random_block(rng, shape, cfg, profile=None):
    """Fill a block shape with random legal values.

    With profile["junk"] > 0, fields that the block does not code are filled
    with random in-range values at that rate; they must not change the bytes.
    """
    p = dict(DEFAULT_PROFILE, **(profile or {}))
    f = new_block(**shape)
    if p["junk"] and rng.random() < p["junk"]:
        f.update(seg_id=rng.randrange(8), y_mode=rng.randrange(13), uv_mode=rng.randrange(14),
                 pal_size=rng.randrange(7), ref=rng.randrange(7), inter_mode=rng.randrange(4),
                 tx_depth=rng.randrange(3), pal_color=[rng.randrange(256) for _ in range(8)],
                 mv_row=random_mv(rng, rng.randrange(11)), mv_col=random_mv(rng, rng.randrange(11)))
        for k in range(4):
            if not f["part_mask"] >> k & 1:
                f["part"][k] = rng.randrange(16)
    f["seg_id"] = rng.randrange(8)
    f["skip"] = int(rng.random() < p["skip"])
    f["is_inter"] = int(not cfg & FRAME_INTRA and rng.random() < p["inter"])
    if f["is_inter"]:
        f["ref"] = rng.choices(range(7), p["ref"])[0]
        f["inter_mode"] = 3 if rng.random() < p["newmv"] else rng.randrange(3)
        if f["inter_mode"] == 3:
            while True:
                classes = rng.choices(range(11), p["mv_class"], k=2)
                f["mv_row"] = 0 if rng.random() < p["mv_zero"] else random_mv(rng, classes[0])
                f["mv_col"] = 0 if rng.random() < p["mv_zero"] else random_mv(rng, classes[1])
                if f["mv_row"] or f["mv_col"]:
                    break
        return f
    f["y_mode"] = 0 if rng.random() < p["dc_mode"] else rng.randrange(13)
    f["uv_mode"] = rng.randrange(14)
    f["pal"] = 0
    if palette_allowed(f) and rng.random() < p["palette"]:
        f["pal"] = 1
        f["pal_size"] = rng.choices(range(7), p["pal_size"])[0]
        f["pal_color"] = [rng.randrange(256) for _ in range(8)]
    max_tx = min(f["w_log2"], f["h_log2"])
    if max_tx >= 1:
        f["tx_depth"] = rng.randrange(2 if max_tx == 1 else 3)
    return f


class SteeredCoder(SymbolCoder):
    """Symbol coder that picks the values itself to shape the coder's output.

    In a run it keeps the coding interval straddling a fixed point B, so the
    coder emits 0xFF values until the run is ended, either above B (a carry
    into the whole run) or below it.  Outside runs it draws values from the
    CDFs.  runs is a list of (length in values, carried) to produce in turn;
    a length of None holds the last run open until the tile ends.
    """

    def __init__(self, rows, rng, runs, gap=(4, 40)):
        super().__init__(rows)
        self.random = rng
        self.plan = list(runs)
        self.gap_range = gap
        self.free = rng.randint(*gap)
        self.target = None
        self.point = None
        self.start = 0
        self.pending = 0

    def _start(self):
        rng = self.encoder.rng
        self.point = self.random.randrange(rng // 4, 3 * rng // 4)
        self.start = len(self.encoder.values)
        self.target = self.plan.pop(0)

    def choose(self, cdf, n, value, allowed):
        choices = list(allowed if allowed is not None else range(n))
        if self.point is None and self.free <= 0 and self.plan:
            self._start()
        rng = self.encoder.rng
        bounds = {s: symbol_bounds(rng, cdf, n, s) for s in choices}
        if self.point is None:
            self.free -= 1
            x = self.random.randrange(PROB_TOP)
            s = next((s for s in choices if s == n - 1 or cdf[s] <= x), choices[-1])
        else:
            straddle = [s for s in choices if rng - bounds[s][0] < self.point < rng - bounds[s][1]]
            length, carried = self.target
            done = length is not None and len(self.encoder.values) - self.start >= length + 3
            above = [s for s in choices if rng - bounds[s][0] >= self.point]
            below = [s for s in choices if rng - bounds[s][1] <= self.point]
            if done and carried and above:
                s = above[0]
                self.point = None
            elif done and not carried and below:
                s = below[-1]
                self.point = None
            elif straddle:
                s = straddle[0]
            else:
                s = (above or below)[0]
                self.point = None
            if self.point is None:
                self.free = self.random.randint(*self.gap_range)
        self.pending = rng - bounds[s][0]
        return s

    def code(self, cdf, n, s):
        d = super().code(cdf, n, s)
        if self.point is not None:
            self.point = (self.point - self.pending) << d
        return d

    def straddling(self):
        return self.point is not None

    def run_length(self):
        return len(self.encoder.values) - self.start if self.point is not None else 0

    def flush_carries(self):
        e = self.encoder.flush_value()
        return self.point is not None and e >= self.encoder.low + self.point
