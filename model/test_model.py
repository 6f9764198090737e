#!/usr/bin/env python3
import os
import random
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hse_decode
import hse_model as model

SEED = 7001
RANDOM_TILES = 600
STEERED_TILES = 8

coverage = {
    "nsyms": set(),
    "rows": set(),
    "mv_class": set(),
    "pal_size": set(),
    "width": set(),
    "carried_run": 0,
    "plain_run": 0,
    "flush_carry": False,
}
results = {"passed": 0, "failed": 0}


def check(name, function, *args):
    try:
        function(*args)
    except Exception:
        results["failed"] += 1
        print("FAIL %s" % name)
        traceback.print_exc(limit=4)
    else:
        results["passed"] += 1


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# independent statement of which fields a block codes

def coded_fields(f, cfg):
    out = model.new_block(**{name: f[name] for name in model.SHAPE_FIELDS})
    for k in range(4):
        if f["part_mask"] >> k & 1:
            out["part"][k] = f["part"][k]
    if cfg & model.SEG_ENABLE:
        out["seg_id"] = f["seg_id"]
    out["skip"] = f["skip"]
    out["is_inter"] = f["is_inter"]
    if f["is_inter"]:
        out["ref"] = f["ref"]
        out["inter_mode"] = f["inter_mode"]
        if f["inter_mode"] == 3:
            out["mv_row"] = f["mv_row"]
            out["mv_col"] = f["mv_col"]
        return out
    out["y_mode"] = f["y_mode"]
    out["uv_mode"] = f["uv_mode"]
    if f["y_mode"] == 0 and f["w_log2"] >= 1 and f["h_log2"] >= 1 and f["pal"]:
        out["pal"] = 1
        out["pal_size"] = f["pal_size"]
        out["pal_color"][:f["pal_size"] + 2] = f["pal_color"][:f["pal_size"] + 2]
    if min(f["w_log2"], f["h_log2"]) >= 1:
        out["tx_depth"] = f["tx_depth"]
    return out


def note_coverage(trace, blocks, width):
    coverage["width"].add(width)
    for row, n, value, fl, fh in trace:
        coverage["nsyms"].add(n if row is not None else "literal")
        if row is not None:
            expect(n == model.ROW_SYMBOLS[row], "row %d coded with N = %d" % (row, n))
            coverage["rows"].add(row)
    for f in blocks:
        if f["is_inter"] and f["inter_mode"] == 3:
            for value in (f["mv_row"], f["mv_col"]):
                if value:
                    coverage["mv_class"].add(model.mv_split(value)[1])
        if f["pal"]:
            coverage["pal_size"].add(f["pal_size"])


def round_trip(width, rows, cfg, blocks, trace=False):
    encoder = model.TileEncoder(width, rows, cfg, trace=trace)
    for f in blocks:
        count = encoder.block(f)
        expect(count == model.block_symbols(f, cfg), "symbol count differs from block_symbols")
    data, final = encoder.finish()
    expect(len(data) >= 1, "a tile gives at least one byte")
    decoded, decoded_rows, symbols = hse_decode.decode_tile(data, rows, cfg, width, blocks)
    expect(symbols == encoder.symbols, "decoder symbol count differs")
    for i, (f, g) in enumerate(zip(blocks, decoded)):
        want = coded_fields(f, cfg)
        for name in want:
            expect(want[name] == g[name], "block %d field %s: coded %r, decoded %r"
                   % (i, name, want[name], g[name]))
    expect(decoded_rows == final, "decoded rows differ from the encoder's")
    for r in range(model.USED_ROWS, model.ROWS):
        expect(final[r] == rows[r], "row %d is not used by the syntax but changed" % r)
    return encoder, data, final


# directed checks

def test_coder_vectors():
    coder = model.SymbolCoder([0] * model.ROWS)
    expect(coder.finish()[0] == b"\x80", "empty tile")
    coder = model.SymbolCoder([0] * model.ROWS)
    coder.literal(0)
    expect(coder.finish()[0] == b"\x20", "literal 0")
    coder = model.SymbolCoder([0] * model.ROWS)
    coder.literal(1)
    expect(coder.finish()[0] == b"\xc0", "literal 1")
    expect(model.resolve_carries([0x12, 0xFF, 0xFF, 0x100]) == b"\x13\x00\x00\x00", "carry")
    expect(model.resolve_carries([0x12, 0xFF, 0x1FE, 0x01]) == b"\x13\x00\xfe\x01", "carry")
    expect(model.carry_runs([0x12, 0xFF, 0xFF, 0x100, 0xFF]) == [(1, 2, 1), (4, 1, 0)], "runs")


def test_adaptation():
    cdf = model.split_row(model.make_row([16384]))
    model.adapt(cdf, 0, 2)
    expect(cdf[0] == 15360 and cdf[15] == 1, "skip row adapted to 0 gives 0x3C00")
    cdf = model.split_row(model.make_row([16384]))
    model.adapt(cdf, 1, 2)
    expect(cdf[0] == 17408, "adapted to 1")
    cdf = model.split_row(model.make_row([30000, 20000, 10000], count=20))
    model.adapt(cdf, 2, 4)
    # rate 3 + 1 + 0 + 2 = 6
    expect(cdf[:3] == [30000 + (2768 >> 6), 20000 + (12768 >> 6), 10000 - (10000 >> 6)], "rate 6")
    expect(cdf[15] == 21, "count")
    cdf = model.split_row(model.make_row([20000, 8000]))
    model.adapt(cdf, 1, 3)
    expect(cdf[:3] == [20798, 7500, 0], "rate 4 at N = 3")
    cdf = model.split_row(model.make_row([100] * 13, count=40, rest=(1 << 255) | (1 << 230)))
    model.adapt(cdf, 13, 14)
    expect(cdf[15] == 40, "count above 32 holds")
    expect(cdf[:13] == [100 + ((32768 - 100) >> 7)] * 13, "rate 7 at count 40")
    expect(cdf[16] == (1 << 255) | (1 << 230), "unused bits kept")


def test_mv_split():
    cases = {1: (0, 0, 0, 0, 0), -9: (1, 0, 1, 0, 0), 17: (0, 1, 0, 0, 0), 16: (0, 0, 1, 3, 1),
             16383: (0, 10, 1023, 3, 0), -8192: (1, 9, 511, 3, 1), 8193: (0, 10, 0, 0, 0)}
    for value, parts in cases.items():
        expect(model.mv_split(value) == parts, "mv_split(%d)" % value)
        expect(model.mv_join(*parts) == value, "mv_join(%d)" % value)


def test_records():
    rng = random.Random(SEED + 1)
    for _ in range(200):
        shape = rng.choice(model.superblock_shapes(rng))
        f = model.random_block(rng, shape, rng.randrange(4), {"junk": 0.5})
        value = model.pack_block(f)
        expect(value >> 158 == 0 and value & 3 == 0, "reserved bits")
        g = model.unpack_record(value)
        del g["kind"]
        expect(g == f, "block record round trip")
    start = model.unpack_record(model.pack_tile_start(0xAB_CDEF_0100, 0x12_3456_7800, 32))
    expect(start == {"kind": 1, "load_addr": 0xABCDEF0100, "save_addr": 0x1234567800,
                     "width_sb": 32}, "tile start fields")


def hand_tile(cfg, width, blocks, expected):
    rows = model.random_rows(random.Random(SEED + 2))
    encoder = model.TileEncoder(width, rows, cfg, trace=True)
    for f in blocks:
        encoder.block(f)
    got = [(row, n, value) for row, n, value, fl, fh in encoder.coder.trace]
    expect(got == expected, "trace differs:\n  got  %s\n  want %s" % (got, expected))
    round_trip(width, rows, cfg, blocks)


def test_inter_frame_contexts():
    b = model.new_block
    blocks = [
        b(sb_new=1, w_log2=3, h_log2=3, part_mask=12, part=[0, 0, 0, 3], y_mode=1),
        b(col4=8, w_log2=3, h_log2=3, part_mask=4, part=[0, 0, 1, 0], skip=1, is_inter=1, ref=2),
        b(row4=8, w_log2=3, h_log2=3, part_mask=4, skip=1, pal=1, pal_color=[0xA5, 0x3C] + [0] * 6,
          tx_depth=1),
        b(row4=8, col4=8, w_log2=2, h_log2=2, part_mask=6, part=[0, 0, 3, 0]),
        b(sb_new=1, w_log2=4, h_log2=4, part_mask=8, is_inter=1, ref=2, inter_mode=3,
          mv_row=-9, mv_col=17),
        b(sb_new=1, w_log2=4, h_log2=4, part_mask=8, part=[0, 0, 0, 1], uv_mode=5, tx_depth=2),
        b(sb_new=1, col4=12, w_log2=1, h_log2=1, y_mode=3, uv_mode=2),
    ]
    literal = [(None, 2, int(bit)) for bit in "1010010100111100"]
    expected = (
        [(12, 10, 3), (8, 10, 0), (19, 2, 0), (22, 2, 0), (53, 13, 1), (55, 14, 0), (126, 3, 0)]
        + [(8, 10, 1), (19, 2, 1), (22, 2, 1), (77, 7, 2), (80, 4, 0)]
        + [(8, 10, 0), (19, 2, 1), (22, 2, 0), (53, 13, 0), (54, 14, 0), (67, 2, 1), (74, 7, 0)]
        + literal + [(126, 3, 1)]
        + [(8, 10, 3), (4, 10, 0), (21, 2, 0), (23, 2, 0), (52, 13, 0), (54, 14, 0), (68, 2, 0),
           (123, 3, 0)]
        + [(14, 10, 0), (20, 2, 0), (23, 2, 1), (78, 7, 2), (81, 4, 3), (83, 4, 3),
           (84, 2, 1), (85, 11, 0), (86, 2, 1), (98, 4, 0), (100, 2, 0),
           (102, 2, 0), (103, 11, 1), (105, 2, 0), (117, 4, 0), (119, 2, 0)]
        + [(13, 10, 1), (20, 2, 0), (22, 2, 0), (53, 13, 0), (54, 14, 5), (68, 2, 0), (130, 3, 2)]
        + [(19, 2, 0), (23, 2, 0), (51, 13, 3), (57, 14, 2), (120, 2, 0)]
    )
    hand_tile(0, 2, blocks, expected)


def test_partition_contexts():
    b = model.new_block
    blocks = [
        b(sb_new=1, w_log2=3, h_log2=1, is_inter=1),
        b(row4=2, w_log2=1, h_log2=1, part_mask=3, part=[0, 3, 0, 0], is_inter=1),
        b(row4=2, col4=2, w_log2=1, h_log2=2, part_mask=2, part=[0, 2, 0, 0]),
        b(row4=2, col4=4, w_log2=2, h_log2=2, part_mask=2, is_inter=1, ref=1, inter_mode=1),
    ]
    expected = [
        (19, 2, 0), (22, 2, 1), (77, 7, 0), (80, 4, 0),
        (4, 10, 3), (0, 4, 0), (19, 2, 0), (23, 2, 1), (78, 7, 0), (81, 4, 0),
        (6, 10, 2), (19, 2, 0), (24, 2, 0), (51, 13, 0), (54, 14, 0), (67, 2, 0), (120, 2, 0),
        (4, 10, 0), (19, 2, 0), (23, 2, 1), (78, 7, 1), (80, 4, 1),
    ]
    hand_tile(0, 1, blocks, expected)


def test_intra_frame_contexts():
    b = model.new_block
    blocks = [
        b(sb_new=1, w_log2=3, h_log2=3, seg_id=5, y_mode=8),
        b(col4=8, w_log2=3, h_log2=3, seg_id=5, y_mode=4, skip=1),
        b(row4=8, w_log2=3, h_log2=3, seg_id=5, y_mode=12),
        b(row4=8, col4=8, w_log2=3, h_log2=3, seg_id=3, y_mode=2),
        b(sb_new=1, w_log2=2, h_log2=2, seg_id=1, y_mode=0, uv_mode=13),
    ]
    expected = [
        (16, 8, 5), (19, 2, 0), (25, 13, 8), (62, 14, 0), (126, 3, 0),
        (16, 8, 5), (19, 2, 1), (28, 13, 4), (58, 14, 0), (126, 3, 0),
        (16, 8, 5), (19, 2, 0), (40, 13, 12), (66, 14, 0), (126, 3, 0),
        (18, 8, 3), (20, 2, 0), (45, 13, 2), (56, 14, 0), (126, 3, 0),
        (16, 8, 1), (19, 2, 0), (25, 13, 0), (54, 14, 13), (67, 2, 0), (123, 3, 0),
    ]
    hand_tile(model.SEG_ENABLE | model.FRAME_INTRA, 1, blocks, expected)


# random tiles

def random_tile(rng, index):
    cfg = index % 4
    width = (1, 2, 1, 2, 3, 32)[index % 6]
    superblocks = rng.randint(1, 5) if width < 32 else rng.randint(32, 40)
    split = rng.choice((0.1, 0.3, 0.6, 0.85))
    weights = (
        [1, 1, 1, 1],
        [1, 1, 1, 1 + 9 * split] + [1] * 6,
        [1, 1, 1, 1 + 12 * split] + [1] * 6,
        [1, 1, 1, 1 + 12 * split] + [1] * 6,
    )
    if width == 32:
        weights = ([1] * 4, [1] * 10, [1] * 10, [30] + [1] * 9)
    profile = {
        "inter": rng.random(),
        "newmv": rng.random(),
        "dc_mode": rng.random(),
        "palette": rng.random(),
        "skip": rng.random(),
        "junk": rng.choice((0.0, 0.5)),
        "ref": rng.choice(([1] * 7, [8, 1, 1, 1, 1, 1, 8])),
        "mv_class": rng.choice(([6, 4, 3, 3, 2, 2, 1, 1, 1, 1, 1], [1] * 11, [0] * 8 + [1, 1, 2])),
    }
    rows = model.random_rows(rng)
    blocks = []
    for _ in range(superblocks):
        for shape in model.superblock_shapes(rng, weights):
            blocks.append(model.random_block(rng, shape, cfg, profile))
    return width, rows, cfg, blocks


def test_random_tile(rng, index):
    width, rows, cfg, blocks = random_tile(rng, index)
    encoder, data, final = round_trip(width, rows, cfg, blocks, trace=True)
    note_coverage(encoder.coder.trace, blocks, width)
    for run in model.carry_runs(encoder.coder.encoder.values):
        key = "carried_run" if run[2] else "plain_run"
        coverage[key] = max(coverage[key], run[1])


def test_steered_tile(rng, index):
    cfg = index % 4
    width = 1 + index % 2
    rows = model.random_rows(rng)
    runs = [(16, True), (24, False), (40, True), (rng.randint(60, 200), True), (18, True)]
    coder = model.SteeredCoder(rows, rng, runs)
    encoder = model.TileEncoder(width, rows, cfg, coder=coder)
    weights = ([1] * 4, [1] * 9 + [0], [1] * 3 + [6] + [1] * 6, [1] * 3 + [6] + [1] * 6)
    while coder.plan or coder.straddling():
        for shape in model.superblock_shapes(rng, weights):
            encoder.block(shape)
        if encoder.symbols > 40000:
            raise AssertionError("steering did not finish its runs")
    flush_carry = False
    if index % 2 == 0:
        # hold a last run open and end the tile where the flush carries into it
        coder.plan.append((None, True))
        pending = []
        while not (coder.run_length() >= 18 and coder.flush_carries()):
            if not pending:
                pending = model.superblock_shapes(rng, weights)
            encoder.block(pending.pop(0))
            if encoder.symbols > 60000:
                raise AssertionError("no flush carry found")
        flush_carry = True
    data, final = encoder.finish()
    values = coder.encoder.values
    for f in encoder.blocks:
        model.check_block(f, cfg)
    plain = model.TileEncoder(width, rows, cfg)
    for f in encoder.blocks:
        plain.block(f)
    expect(plain.finish() == (data, final), "steered and plain coding differ")
    round_trip(width, rows, cfg, encoder.blocks)
    runs = model.carry_runs(values)
    carried = [length for first, length, into in runs if into]
    expect(carried and max(carried) >= 16, "no carried run of 16 values")
    coverage["carried_run"] = max(coverage["carried_run"], max(carried))
    coverage["plain_run"] = max([coverage["plain_run"]] + [r[1] for r in runs if not r[2]])
    if flush_carry:
        first, length, into = runs[-1]
        expect(into and first + length >= len(values) - 2, "the flush did not carry into the last run")
        coverage["flush_carry"] = True


# block level

def test_block_level():
    rng = random.Random(SEED + 4)
    cfg = 1
    memory = {}
    sets = {}
    for i in range(4):
        rows = model.random_rows(rng)
        sets[i] = rows
        model.store_rows(memory, i * model.SET_BYTES, rows)
    model.store_rows(memory, 5 * model.SET_BYTES, model.random_rows(rng))

    # tiles 0..3 open; tile 4 loads set 5 after tile 0 saved there; tile 5 loads set 0
    plan = {
        0: (0, 5, 1), 1: (1, 6, 2), 2: (2, 7, 1), 3: (3, 0, 2), 4: (5, 8, 2), 5: (0, 9, 1),
    }
    blocks = {}
    for tile in plan:
        blocks[tile] = []
        superblocks = rng.randint(1, 3)
        for _ in range(superblocks):
            for shape in model.superblock_shapes(rng):
                blocks[tile].append(model.pack_block(model.random_block(rng, shape, cfg)))
    tags = {0: 7, 1: 0, 2: 63, 3: 12, 4: 7, 5: 5}
    stream = []

    def start(tile):
        load, save, width = plan[tile]
        stream.append((tags[tile], model.pack_tile_start(load * model.SET_BYTES,
                                                         save * model.SET_BYTES, width)))

    for tile in range(4):
        start(tile)
    stream.append((40, model.pack_block(model.new_block(sb_new=1))))
    stream.append((tags[1], 3))
    for tile in range(4):
        stream.extend((tags[tile], record) for record in blocks[tile][:2])
    stream.extend((tags[0], record) for record in blocks[0][2:])
    stream.append((tags[0], model.pack_tile_end()))
    start(4)
    for tile in (1, 2, 3):
        stream.extend((tags[tile], record) for record in blocks[tile][2:])
        stream.append((tags[tile], model.pack_tile_end()))
    start(5)
    for tile in (4, 5):
        stream.extend((tags[tile], record) for record in blocks[tile])
        stream.append((tags[tile], model.pack_tile_end()))
    stream.append((tags[5], model.pack_tile_end()))

    run = model.run_block(stream, cfg, memory)
    expect([tag for tag, data in run.packets] == [7, 0, 63, 12, 7, 5], "packet order")
    expect(run.dropped == 3, "dropped records: %d" % run.dropped)
    expect([tile["engine"] for tile in run.tiles] == [0, 1, 2, 3, 0, 1], "engine binding")

    # expected from tile-level coding in record order
    saved = {}
    for i, tile in enumerate((0, 1, 2, 3, 4, 5)):
        load, save, width = plan[tile]
        if load in saved:
            rows = saved[load]
        elif load in sets:
            rows = sets[load]
        else:
            rows = model.load_rows(memory, load * model.SET_BYTES)
        records = ([model.pack_tile_start(load * model.SET_BYTES, save * model.SET_BYTES, width)]
                   + blocks[tile] + [model.pack_tile_end()])
        data, final = model.encode_tile(records, rows, cfg)
        expect(run.packets[i][1] == data, "tile %d bytes" % tile)
        if tile == 4:
            expect(rows == saved[5], "tile 4 loads what tile 0 saved")
        saved[save] = final
    for index, rows in saved.items():
        expect(model.load_rows(run.memory, index * model.SET_BYTES) == rows, "saved set %d" % index)

    for bad in ([(1, model.pack_tile_start(0, 0, 1))] * 2,
                [(tag, model.pack_tile_start(0, 0, 1)) for tag in range(5)],
                [(1, model.pack_tile_start(0x100000, 0, 1))]):
        try:
            model.run_block(bad + [(1, model.pack_tile_end())], cfg, memory)
        except ValueError:
            continue
        raise AssertionError("illegal stream accepted")


def test_coverage():
    want_n = {2, 3, 4, 7, 8, 10, 11, 13, 14, "literal"}
    expect(coverage["nsyms"] == want_n, "symbol counts seen: %s" % sorted(map(str, coverage["nsyms"])))
    missing = set(range(model.USED_ROWS)) - coverage["rows"]
    expect(not missing, "rows never used: %s" % sorted(missing))
    expect(coverage["mv_class"] == set(range(11)), "mv classes: %s" % sorted(coverage["mv_class"]))
    expect(coverage["pal_size"] == set(range(7)), "palette sizes: %s" % sorted(coverage["pal_size"]))
    expect({1, 2, 32} <= coverage["width"], "tile widths: %s" % sorted(coverage["width"]))
    expect(coverage["carried_run"] >= 16, "longest carried run %d" % coverage["carried_run"])
    expect(coverage["plain_run"] >= 16, "longest run without carry %d" % coverage["plain_run"])
    expect(coverage["flush_carry"], "no flush carried into a run")


def main():
    began = time.time()
    check("coder vectors", test_coder_vectors)
    check("adaptation", test_adaptation)
    check("mv split", test_mv_split)
    check("records", test_records)
    check("inter frame contexts", test_inter_frame_contexts)
    check("intra frame contexts", test_intra_frame_contexts)
    check("partition contexts", test_partition_contexts)
    rng = random.Random(SEED)
    for index in range(RANDOM_TILES):
        check("random tile %d" % index, test_random_tile, rng, index)
    for index in range(STEERED_TILES):
        check("steered tile %d" % index, test_steered_tile, rng, index)
    check("block level", test_block_level)
    check("coverage", test_coverage)
    print("longest 0xFF run: %d carried, %d not carried; %.1f s"
          % (coverage["carried_run"], coverage["plain_run"], time.time() - began))
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
