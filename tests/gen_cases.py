#!/usr/bin/env python3
import argparse
import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import hse_decode
import hse_model as model

CASES = os.path.join(HERE, "cases")
NOTE = "// written by tests/gen_cases.py; regenerate with: python3 tests/gen_cases.py"

INTER = 0
INTER_SEG = model.SEG_ENABLE
INTRA_SEG = model.SEG_ENABLE | model.FRAME_INTRA

SPLIT_MORE = ([1, 1, 1, 2], [1, 1, 1, 4] + [1] * 6, [1, 1, 1, 6] + [1] * 6, [1, 1, 1, 8] + [1] * 6)
DENSE = ([3, 2, 2, 3], [0, 0, 0, 1] + [0] * 6, [0, 0, 0, 1] + [0] * 6, [0, 0, 0, 1] + [0] * 6)


def set_address(index):
    return index * model.SET_BYTES


class Tile:

    def __init__(self, tag, load, save, width, blocks, cfg):
        self.tag = tag
        self.load = load
        self.save = save
        self.width = width
        self.blocks = blocks
        self.symbols = [model.block_symbols(f, cfg) for f in blocks]
        self.records = [model.pack_block(f) for f in blocks]

    def start(self):
        return (self.tag, model.pack_tile_start(self.load, self.save, self.width))

    def end(self):
        return (self.tag, model.pack_tile_end())


def tile_blocks(rng, cfg, superblocks, weights=model.PARTITION_ANY, profile=None):
    blocks = []
    for _ in range(superblocks):
        for shape in model.superblock_shapes(rng, weights):
            blocks.append(model.random_block(rng, shape, cfg, profile))
    return blocks


def proportional(tiles, stream, joined=None):
    """Interleave block records in proportion to their symbols; a tile end follows its last block.

    joined(tile) may return a tile to start right after that tile's end.
    """
    sent = {id(tile): 0 for tile in tiles}
    position = {id(tile): 0 for tile in tiles}
    pool = list(tiles)
    while pool:
        tile = min(pool, key=lambda t: (sent[id(t)], pool.index(t)))
        index = position[id(tile)]
        if index < len(tile.records):
            stream.append((tile.tag, tile.records[index]))
            sent[id(tile)] += tile.symbols[index]
            position[id(tile)] = index + 1
        if position[id(tile)] == len(tile.records):
            stream.append(tile.end())
            pool.remove(tile)
            follower = joined(tile) if joined else None
            if follower is not None:
                stream.append(follower.start())
                sent[id(follower)] = min([sent[id(t)] for t in pool] or [0])
                position[id(follower)] = 0
                pool.append(follower)


class Cases(list):
    """The cases written for one engine count, and the folder that holds them."""

    def __init__(self, engines):
        super().__init__()
        self.engines = engines
        if engines == 4:
            self.folder = CASES
            self.note = NOTE
        else:
            self.folder = os.path.join(CASES, "engines%d" % engines)
            self.note = "%s --engines %d" % (NOTE, engines)


def followers(tiles, engines):
    """joined() for proportional: a tile past the first engines starts right after the end of the
    tile that many places before it, so no more tiles are open than there are engines."""
    after = {tiles[index].tag: follower for index, follower in enumerate(tiles[engines:])}
    return lambda tile: after.get(tile.tag)


def write_hex(path, lines, note):
    with open(path, "w") as handle:
        handle.write(note + "\n")
        for line in lines:
            handle.write(line + "\n")


def memory_lines(memory, addresses):
    lines = []
    previous = None
    for address in sorted(addresses):
        if previous is None or address != previous + 1:
            lines.append("@%04x" % address)
        lines.append("%032x" % memory[address])
        previous = address
    return lines


def write_case(name, cfg, stream, memory, summary):
    run = model.run_block(stream, cfg, memory, summary.engines)

    # every tile decodes back to its rows
    for tile in run.tiles:
        shapes = [r for r in tile["records"] if r & 3 == model.KIND_BLOCK]
        blocks, rows, symbols = hse_decode.decode_tile(tile["bytes"], tile["start_rows"], cfg,
                                                       tile["width_sb"], shapes)
        if rows != tile["rows"] or symbols != tile["symbols"]:
            raise AssertionError("%s: tile %d does not decode" % (name, tile["tag"]))

    saved = set()
    for tag, address, rows in run.saves:
        base = address >> 4
        saved.update(range(base, base + model.SET_BEATS))
    if max(list(memory) + list(saved)) >= 0x10000:
        raise ValueError("%s: memory beyond 1 MB" % name)
    total_bytes = sum(len(data) for tag, data in run.packets)

    folder = os.path.join(summary.folder, name)
    os.makedirs(folder, exist_ok=True)
    note = summary.note
    write_hex(os.path.join(folder, "config.hex"), ["%02x" % cfg], note)
    write_hex(os.path.join(folder, "records.hex"), ["%02x%064x" % item for item in stream], note)
    write_hex(os.path.join(folder, "memory.hex"), memory_lines(memory, memory), note)
    write_hex(os.path.join(folder, "packets.hex"),
              ["%02x%06x" % (tag, len(data)) for tag, data in run.packets], note)
    write_hex(os.path.join(folder, "bytes.hex"),
              ["%02x" % byte for tag, data in run.packets for byte in data], note)
    write_hex(os.path.join(folder, "saves.hex"), memory_lines(run.memory, saved), note)
    counts = (len(stream), len(run.packets), total_bytes, len(saved), run.symbols)
    write_hex(os.path.join(folder, "counts.hex"), ["%08x" % value for value in counts], note)
    summary.append((name, len(stream), run.symbols, total_bytes, len(run.packets), run))
    return run


def fill_sets(rng, memory, indexes, shiftable=False):
    for index in indexes:
        model.store_rows(memory, set_address(index), model.random_rows(rng, shiftable=shiftable))


# cases

def dense_block(rng, shape, cfg):
    if shape["w_log2"] >= 1 and shape["h_log2"] >= 1 and rng.random() < 0.9:
        profile = {"inter": 0.0, "dc_mode": 1.0, "palette": 1.0, "pal_size": [0, 0, 0, 0, 1, 2, 8]}
    else:
        profile = {"inter": 0.92, "newmv": 0.97, "mv_zero": 0.03,
                   "mv_class": [0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2]}
    return model.random_block(rng, shape, cfg, profile)


def case_workload(summary):
    rng = random.Random(101)
    cfg = INTER_SEG
    engines = summary.engines
    memory = {}
    fill_sets(rng, memory, range(engines))
    tiles = []
    for tag in range(engines):
        blocks = []
        for _ in range(6):
            for shape in model.superblock_shapes(rng, DENSE):
                blocks.append(dense_block(rng, shape, cfg))
        tiles.append(Tile(tag, set_address(tag), set_address(engines + tag), 2, blocks, cfg))
    stream = [tile.start() for tile in tiles]
    proportional(tiles, stream)
    run = write_case("workload", cfg, stream, memory, summary)
    pixels = sum(16 << (f["w_log2"] + f["h_log2"]) for tile in tiles for f in tile.blocks)
    return run.symbols / pixels


def case_latency(summary):
    rng = random.Random(102)
    cfg = INTER
    memory = {}
    fill_sets(rng, memory, [0])
    block = model.new_block(sb_new=1, w_log2=4, h_log2=4, part_mask=8, skip=1, y_mode=0, uv_mode=3,
                            tx_depth=1)
    tile = Tile(0, set_address(0), set_address(1), 1, [block], cfg)
    stream = [tile.start(), (0, tile.records[0]), tile.end()]
    write_case("latency", cfg, stream, memory, summary)


def case_random(summary):
    rng = random.Random(103)
    cfg = INTER_SEG
    widths = [1, 2, 2, 1, 2, 1, 2, 1]
    lengths = [3, 1, 5, 2, 4, 0, 6, 2]
    tags = rng.sample(range(64), 8)
    plans = []
    for width, superblocks in zip(widths, lengths):
        weights = rng.choice((model.PARTITION_ANY, SPLIT_MORE))
        profile = {"inter": rng.choice((0.3, 0.7)), "newmv": 0.5, "palette": 0.6, "junk": 0.3,
                   "mv_class": [1] * 11}
        plans.append((width, tile_blocks(rng, cfg, superblocks, weights, profile)))

    # event order: at most one open an engine, random interleave, unequal lengths
    events = []
    open_tiles = []
    waiting = list(range(len(plans)))
    position = {}
    while waiting or open_tiles:
        if waiting and len(open_tiles) < summary.engines and (not open_tiles or rng.random() < 0.25):
            index = waiting.pop(0)
            open_tiles.append(index)
            position[index] = 0
            events.append(("start", index))
            continue
        index = rng.choice(open_tiles)
        if position[index] < len(plans[index][1]):
            events.append(("block", index, position[index]))
            position[index] += 1
        elif rng.random() < 0.5:
            events.append(("end", index))
            open_tiles.remove(index)

    # sets: load a fresh set, a set saved by a tile already ended, or one 256 bytes into it
    saved_sets = []
    fresh = iter(range(64))
    addresses = {}
    for event in events:
        if event[0] == "start":
            choice = rng.random()
            if saved_sets and choice < 0.4:
                load = rng.choice(saved_sets)
            elif saved_sets and choice < 0.55:
                load = rng.choice(saved_sets) + 0x100
            else:
                load = set_address(next(fresh))
            addresses[event[1]] = (load, set_address(next(fresh)))
        elif event[0] == "end":
            saved_sets.append(addresses[event[1]][1])

    # every set starts defined, so a load that overtakes a save reads other rows; the sets
    # stay legal at a 256-byte offset
    memory = {}
    fill_sets(rng, memory, range(next(fresh) + 1), shiftable=True)

    tiles = {}
    for index, (width, blocks) in enumerate(plans):
        load, save = addresses[index]
        tiles[index] = Tile(tags[index], load, save, width, blocks, cfg)
    closed_tag = next(tag for tag in range(64) if tag not in tags)
    stream = []
    for number, event in enumerate(events):
        tile = tiles[event[1]]
        if event[0] == "start":
            stream.append(tile.start())
        elif event[0] == "block":
            stream.append((tile.tag, tile.records[event[2]]))
        else:
            stream.append(tile.end())
        if number == 5:
            stream.append((closed_tag, tile.records[0] if tile.records else 0))
            stream.append((tile.tag, 3))
        if number == 40:
            stream.append((closed_tag, model.pack_tile_end()))
    write_case("random", cfg, stream, memory, summary)


def steered_tile(rng, cfg, tag, load, save, width, rows, runs, last, gap=(4, 40)):
    coder = model.SteeredCoder(rows, rng, runs, gap)
    encoder = model.TileEncoder(width, rows, cfg, coder=coder)
    weights = ([1] * 4, [1] * 9 + [0], [1, 1, 1, 6] + [1] * 6, [1, 1, 1, 6] + [1] * 6)
    while coder.plan or coder.straddling():
        for shape in model.superblock_shapes(rng, weights):
            encoder.block(shape)

    # hold a last run open and end where the flush carries into it, or not
    coder.plan.append((None, True))
    pending = []
    while not (coder.run_length() >= 20 and coder.flush_carries() == (last == "carry")):
        if not pending:
            pending = model.superblock_shapes(rng, weights)
        encoder.block(pending.pop(0))
    encoder.finish()
    runs = model.carry_runs(coder.encoder.values)
    return Tile(tag, load, save, width, encoder.blocks, cfg), runs


def case_carry(summary):
    rng = random.Random(104)
    cfg = INTER_SEG
    memory = {}
    plans = [
        (2, [(16, True), (20, False), (40, True), (100, True), (300, True), (24, False)], "carry",
         (4, 40)),
        (1, [(17, True), (64, True), (130, False), (33, True)], "none", (4, 40)),
        (2, [(16, True), (16, True), (24, False), (50, True)], "carry", (0, 0)),
    ]
    tiles = []
    longest = [0, 0]
    for tag, (width, runs, last, gap) in enumerate(plans):
        rows = model.random_rows(rng)
        model.store_rows(memory, set_address(tag), rows)
        tile, found = steered_tile(rng, cfg, tag, set_address(tag), set_address(3 + tag), width,
                                   rows, runs, last, gap)
        tiles.append(tile)
        for first, length, carried in found:
            longest[carried] = max(longest[carried], length)
    engines = summary.engines
    stream = [tile.start() for tile in tiles[:engines]]
    proportional(tiles[:engines], stream, joined=followers(tiles, engines))
    write_case("carry", cfg, stream, memory, summary)
    return longest


def case_tiles5(summary):
    rng = random.Random(105)
    cfg = INTER
    memory = {}
    fill_sets(rng, memory, range(5))
    tiles = [Tile(tag, set_address(tag), set_address(5 + tag), 1 + tag % 2,
                  tile_blocks(rng, cfg, 2 + tag % 3, SPLIT_MORE), cfg) for tag in range(5)]
    engines = summary.engines
    stream = [tile.start() for tile in tiles[:engines]]
    done = len(tiles[0].records) // 3
    for index in range(done):
        for tile in tiles[:engines]:
            if index < len(tile.records):
                stream.append((tile.tag, tile.records[index]))
    stream.extend((0, record) for record in tiles[0].records[done:])
    stream.append(tiles[0].end())
    stream.append(tiles[engines].start())
    rest = []
    for tile in tiles[1:engines]:
        rest.append(Tile(tile.tag, tile.load, tile.save, tile.width, tile.blocks[done:], cfg))
    proportional(rest + [tiles[engines]], stream, joined=followers(tiles, engines))
    write_case("tiles5", cfg, stream, memory, summary)


def case_frames(summary):
    rng = random.Random(106)
    cfg = INTER_SEG
    engines = summary.engines
    memory = {}
    fill_sets(rng, memory, range(2 * engines))
    first = [Tile(tag, set_address(tag), set_address(engines + tag), 2 - tag % 2,
                  tile_blocks(rng, cfg, 2, SPLIT_MORE), cfg) for tag in range(engines)]
    second = [Tile(tag, set_address(engines + tag), set_address(tag), 2 - tag % 2,
                   tile_blocks(rng, cfg, 2, SPLIT_MORE), cfg) for tag in range(engines)]
    rest = [tile.start() for tile in first]
    proportional(first, rest, joined=lambda tile: second[tile.tag] if tile in first else None)

    # a tile an engine loads one set; the short tile 0 saves into it while the others still load it
    shared = set_address(2)
    short = model.new_block(sb_new=1, w_log2=4, h_log2=4, part_mask=8, skip=1, is_inter=1, ref=3)
    third = [Tile(0, shared, shared, 1, [short], cfg)]
    third += [Tile(tag, shared, set_address(7 + tag), 2, tile_blocks(rng, cfg, 1, SPLIT_MORE), cfg)
              for tag in range(1, engines)]
    rest.extend(tile.start() for tile in third)
    rest.extend((0, record) for record in third[0].records)
    rest.append(third[0].end())
    proportional(third[1:], rest)

    # Sent first, while the last engine has never been bound. Tiles of new tags start right
    # after the ends of the saving tiles, tags 4 on, and load the sets those tiles save, so
    # neither the saving tile's engine nor its tag holds them back, only the load's wait on
    # the save.
    count = engines - 1
    fill_sets(rng, memory, range(11, 11 + 2 * count))
    split_top = SPLIT_MORE[:3] + ([0, 0, 0, 1] + [0] * 6,)
    saving = [Tile(4 + i, set_address(11 + i), set_address(11 + count + i), 2 - i % 2,
                   tile_blocks(rng, cfg, 2, split_top), cfg) for i in range(count)]
    loading = [Tile(8 + i, set_address(11 + count + i), set_address(11 + 2 * count + i), 1 + i % 2,
                    tile_blocks(rng, cfg, 1, SPLIT_MORE), cfg) for i in range(count)]
    stream = [tile.start() for tile in saving]
    proportional(saving, stream, joined=lambda tile: loading[tile.tag - 4] if tile in saving else None)
    check_loads_after_saves(stream, memory, cfg, saving, loading, engines)
    stream.extend(rest)
    write_case("frames", cfg, stream, memory, summary)


def check_loads_after_saves(stream, memory, cfg, saving, loading, engines):
    """Each loading tile starts right after the end of the tile that saves its set, under
    a new tag while at most engines - 2 other tiles are open, and the old content of that
    set codes other bytes."""
    save_of = {tile.tag: tile.save for tile in saving}
    used = set()
    open_tags = set()
    for index, (tag, record) in enumerate(stream):
        kind = record & 3
        if kind == model.KIND_TILE_START:
            for tile in loading:
                if tile.tag != tag:
                    continue
                ended, previous = stream[index - 1]
                if (previous & 3 != model.KIND_TILE_END or save_of.get(ended) != tile.load
                        or tag in used or len(open_tags) > engines - 2):
                    raise AssertionError("frames: tag %d does not load a set just saved" % tag)
            used.add(tag)
            open_tags.add(tag)
        elif kind == model.KIND_TILE_END:
            open_tags.discard(tag)

    run = model.run_block(stream, cfg, memory, engines)
    for tile in loading:
        stale = model.TileEncoder(tile.width, model.load_rows(memory, tile.load), cfg)
        for record in tile.records:
            stale.block(record)
        coded = [data for tag, data in run.packets if tag == tile.tag]
        if stale.finish()[0] == coded[0]:
            raise AssertionError("frames: tag %d codes alike from the old set" % tile.tag)


def case_unequal(summary):
    rng = random.Random(107)
    cfg = INTER
    engines = summary.engines
    memory = {}
    fill_sets(rng, memory, range(engines))
    count = 100
    tiles = []
    for tag in range(engines):
        want = 20 if tag == 0 else 4
        blocks = []
        for index in range(count):
            shape = model.new_block(sb_new=int(index % 16 == 0), row4=(index % 16) // 4 * 4,
                                    col4=index % 4 * 4, w_log2=2, h_log2=2)
            while True:
                if want == 4:
                    profile = {"inter": 1.0, "newmv": 0.0}
                else:
                    shape["part_mask"] = rng.randrange(16)
                    shape["part"] = [rng.randrange(4)] + [rng.randrange(10) for _ in range(3)]
                    profile = {"inter": 1.0, "newmv": 1.0, "mv_zero": 0.2, "mv_class": [1] * 11}
                f = model.random_block(rng, shape, cfg, profile)
                if model.block_symbols(f, cfg) == want:
                    break
            blocks.append(f)
        tiles.append(Tile(tag, set_address(tag), set_address(engines + tag), 2, blocks, cfg))
    stream = [tile.start() for tile in tiles]
    for index in range(count):
        stream.extend((tile.tag, tile.records[index]) for tile in tiles)
    stream.extend(tile.end() for tile in tiles)
    write_case("unequal", cfg, stream, memory, summary)


def case_skip(summary):
    rng = random.Random(108)
    cfg = INTER
    memory = {}
    fill_sets(rng, memory, [0])
    blocks = []
    for index in range(32 * 3):
        part_mask = 8 if rng.random() < 0.3 else 0
        blocks.append(model.new_block(sb_new=1, w_log2=4, h_log2=4, part_mask=part_mask, skip=1,
                                      is_inter=1, ref=rng.choice((0, 0, 3, 6)),
                                      inter_mode=rng.randrange(3)))
    tile = Tile(0, set_address(0), set_address(1), 32, blocks, cfg)
    stream = [tile.start()] + [(0, record) for record in tile.records] + [tile.end()]
    write_case("skip", cfg, stream, memory, summary)


def case_tagreuse(summary):
    rng = random.Random(109)
    cfg = INTER_SEG
    memory = {}
    fill_sets(rng, memory, range(9))
    sizes = {0: 2, 1: 1, 2: 4, 3: 4}
    tiles = []
    for tag in range(summary.engines):
        blocks = tile_blocks(rng, cfg, sizes[tag], SPLIT_MORE)
        if tag == 1:
            blocks = blocks[:3]
        tiles.append(Tile(tag, set_address(tag), set_address(4 + tag), 2, blocks, cfg))
    again = Tile(0, set_address(5), set_address(8), 1, tile_blocks(rng, cfg, 2, SPLIT_MORE), cfg)
    stream = [tile.start() for tile in tiles]
    proportional(tiles, stream, joined=lambda tile: again if tile is tiles[0] else None)
    write_case("tagreuse", cfg, stream, memory, summary)


def case_tagrelease(summary):
    """Tag 5 codes one superblock on engine 0 and is started again with the next sets.

    The sets lie near the top of the memory model's 1 MB, and no set overlaps another, so only the
    tag's ownership can hold back the second tile's load.
    """
    rng = random.Random(116)
    cfg = INTER_SEG
    memory = {}
    loads = (set_address(0x70), set_address(0x71))
    saves = (set_address(0x78), set_address(0x79))
    fill_sets(rng, memory, [address // model.SET_BYTES for address in loads])
    tiles = []
    for load, save in zip(loads, saves):
        # five blocks or more, so that the engine's queue fills behind the tile start
        blocks = []
        while len(blocks) < 5:
            blocks = tile_blocks(rng, cfg, 1, SPLIT_MORE)
        tiles.append(Tile(5, load, save, 1, blocks, cfg))
    stream = []
    for tile in tiles:
        stream += [tile.start()] + [(tile.tag, record) for record in tile.records] + [tile.end()]
    write_case("tagrelease", cfg, stream, memory, summary)


def case_segintra(summary):
    rng = random.Random(110)
    cfg = INTRA_SEG
    memory = {}
    fill_sets(rng, memory, range(2))
    profile = {"dc_mode": 0.25, "palette": 0.5}
    palette = {"dc_mode": 1.0, "palette": 1.0}
    whole = ([1] * 4, [1] * 10, [1] * 10, [1] + [0] * 9)
    quarters = ([1] * 4, [1] * 10, [1] + [0] * 9, [0, 0, 0, 1] + [0] * 6)

    # 64x64 and 32x32 palette superblocks between random ones, for the palette and
    # largest transform contexts
    plans = [
        (1, [(whole, palette)] + [(SPLIT_MORE, profile)] * 7),
        (2, [(quarters, palette), (SPLIT_MORE, profile), (SPLIT_MORE, profile), (whole, palette)]
         + [(SPLIT_MORE, profile)] * 6),
    ]
    tiles = []
    for tag, (width, superblocks) in enumerate(plans):
        blocks = []
        for weights, choice in superblocks:
            blocks += tile_blocks(rng, cfg, 1, weights, choice)
        tiles.append(Tile(tag, set_address(tag), set_address(2 + tag), width, blocks, cfg))
    stream = [tile.start() for tile in tiles]
    proportional(tiles, stream)
    write_case("segintra", cfg, stream, memory, summary)


def case_intra(summary):
    rng = random.Random(111)
    cfg = INTRA_SEG
    memory = {}
    fill_sets(rng, memory, range(4))

    # one tile an engine, each wider than one superblock and more than one row high, so every
    # engine reads its above context back from the line buffer, and each saves over its own set
    sizes = [(3, 2), (2, 3), (4, 2), (5, 2)][:summary.engines]
    tiles = []
    for tag, (width, height) in zip((9, 22, 40, 63), sizes):
        blocks = []
        for _ in range(width * height):
            blocks += tile_blocks(rng, cfg, 1, rng.choice((SPLIT_MORE, model.PARTITION_ANY)))
        index = len(tiles)
        tiles.append(Tile(tag, set_address(index), set_address(index), width, blocks, cfg))

    # four block records of each tile follow the tile starts in turn, so each engine has them
    # all before its load is done
    stream = [tile.start() for tile in tiles]
    for index in range(4):
        stream.extend((tile.tag, tile.records[index]) for tile in tiles)
    rest = [Tile(tile.tag, tile.load, tile.save, tile.width, tile.blocks[4:], cfg) for tile in tiles]
    proportional(rest, stream)
    write_case("intra", cfg, stream, memory, summary)


class CostlyCoder(model.SymbolCoder):
    """Symbol coder that picks the least likely value it may, for the most bytes a symbol."""

    def choose(self, cdf, n, value, allowed):
        choices = list(allowed if allowed is not None else range(n))
        return min(choices, key=lambda s: ((model.PROB_TOP if s == 0 else cdf[s - 1])
                                           - (0 if s == n - 1 else cdf[s]), s))


def case_burst(summary):
    rng = random.Random(112)
    cfg = INTRA_SEG
    memory = {}

    # slowly adapting rows and the costliest values, so that each tile codes more bytes than
    # its engine's output buffer holds
    tiles = []
    for index, width in enumerate((2, 3, 1, 4)[:summary.engines]):
        rows = model.random_rows(rng, extremes=0.5, high_counts=1.0)
        model.store_rows(memory, set_address(index), rows)
        coder = CostlyCoder(rows)
        encoder = model.TileEncoder(width, rows, cfg, coder=coder)
        while len(coder.encoder.values) < 2600:
            for shape in model.superblock_shapes(rng, SPLIT_MORE):
                encoder.block(model.random_block(rng, shape, cfg, {"palette": 0.0}))
        tiles.append(Tile(12 + index, set_address(index), set_address(4 + index), width,
                          encoder.blocks, cfg))

    # a tile an engine opens at once, then each takes its turn, so that one engine at a time
    # fills its buffer while the stream is held
    stream = [tile.start() for tile in tiles]
    for tile in tiles:
        stream.extend((tile.tag, record) for record in tile.records)
        stream.append(tile.end())
    write_case("burst", cfg, stream, memory, summary)


# With the stream stopped, an engine's coded words fill its 256-word output buffer and the
# merger's two slots and output and skid registers, four words each.
HELD_WORDS = 264
# bytes that the packing window and the held byte take once every word is out
WINDOW_BYTES = 17
# The coder drains a 0xFF run into the window only once a word has left it, so the last values
# of such a tile hold no 0xFF.
CLEAN_VALUES = 24


class EndingCoder(CostlyCoder):
    """Costly values while costly is set; then each symbol takes the costly value at the
    rate costly_share and the most likely value otherwise, for small steps in the length."""

    def __init__(self, rows, rng):
        super().__init__(rows)
        self.random = rng
        self.costly = True
        self.costly_share = 0.0

    def choose(self, cdf, n, value, allowed):
        if self.costly or self.random.random() < self.costly_share:
            return super().choose(cdf, n, value, allowed)
        choices = list(allowed if allowed is not None else range(n))
        return max(choices, key=lambda s: ((model.PROB_TOP if s == 0 else cdf[s - 1])
                                           - (0 if s == n - 1 else cdf[s]), -s))


def ending_length(encoder, earlier=0):
    """Bytes of the tile if it ended now, and whether its last values hold no 0xFF. earlier
    counts the values taken off the encoder to speed up its copies."""
    coded = encoder.coder.encoder
    trial = model.RangeEncoder()
    trial.low, trial.rng, trial.cnt = coded.low, coded.rng, coded.cnt
    trial.values = coded.values[-CLEAN_VALUES:]
    earlier += len(coded.values) - len(trial.values)
    values = trial.flush()
    return earlier + len(values), 0xFF not in values[-CLEAN_VALUES:]


def copy_encoder(encoder):
    """A copy that codes on independently; the blocks coded so far are shared."""
    trial = copy.copy(encoder)
    trial.blocks = list(encoder.blocks)
    trial.context = copy.deepcopy(encoder.context)
    trial.coder = copy.copy(encoder.coder)
    trial.coder.cdfs = [list(cdf) for cdf in encoder.coder.cdfs]
    trial.coder.encoder = copy.copy(encoder.coder.encoder)
    trial.coder.encoder.values = list(encoder.coder.encoder.values)
    return trial


def tile_of_length(rng, cfg, width, rows, length):
    """Blocks of costly values, then superblocks of mostly likely values until the tile codes
    exactly length bytes, with no 0xFF among its last values."""
    coder = EndingCoder(rows, rng)
    encoder = model.TileEncoder(width, rows, cfg, coder=coder)
    while ending_length(encoder)[0] < length - 80:
        for shape in model.superblock_shapes(rng, SPLIT_MORE):
            encoder.block(model.random_block(rng, shape, cfg, {"palette": 0.0}))
            if ending_length(encoder)[0] >= length - 80:
                break
    coder.costly = False
    earlier = len(coder.encoder.values) - CLEAN_VALUES
    del coder.encoder.values[:earlier]
    costly_part = encoder
    for _ in range(100):
        encoder = copy_encoder(costly_part)
        for _ in range(400):
            count, clean = ending_length(encoder, earlier)
            if count == length and clean:
                return encoder.blocks
            if count >= length:
                break
            trial = copy_encoder(encoder)
            trial.coder.costly_share = rng.choice((0.0, 0.0, 0.05, 0.2))
            for shape in model.superblock_shapes(rng, SPLIT_MORE):
                trial.block(model.random_block(rng, shape, cfg, {"palette": 0.0}))
            if ending_length(trial, earlier)[0] <= length:
                encoder = trial
    raise AssertionError("no tile of %d bytes found, last %d" % (length, count))


def case_stallend(summary):
    rng = random.Random(114)
    cfg = INTRA_SEG

    # Each tile codes the bytes that the stopped output path holds, a few beats more that the
    # testbench lets through, and the bytes that then fill the packing window, so that its tile
    # end meets a full window. Rows with all but one or two values near zero and the costliest
    # values keep the symbols per byte low.
    memory = {}
    tiles = []
    for index, (width, beats) in enumerate(((2, 2), (1, 3), (3, 4), (4, 5))[:summary.engines]):
        rows = model.random_rows(rng, extremes=1.0, high_counts=1.0)
        model.store_rows(memory, set_address(index), rows)
        length = 8 * (HELD_WORDS + 2 * beats) + WINDOW_BYTES
        blocks = tile_of_length(rng, cfg, width, rows, length)
        tiles.append(Tile(48 + index, set_address(index), set_address(4 + index), width, blocks, cfg))

    # the tiles open at once and then take turns at the port, as in burst
    stream = [tile.start() for tile in tiles]
    for tile in tiles:
        stream.extend((tile.tag, record) for record in tile.records)
        stream.append(tile.end())
    write_case("stallend", cfg, stream, memory, summary)


# The coder's queue holds eight values, and a symbol is taken only while there is room for two
# values from every symbol in flight and two from the one after it. Five waiting values with no
# symbol in flight therefore stop the coder, since two more symbols of two values each would
# make nine.
WAITING_VALUES = 5


class QueueCoder(EndingCoder):
    """EndingCoder that codes every segment ID and skip flag as 0, so the flat segment rows keep
    values 1 to 6 at zero probability and the skip rows keep a set skip flag at zero probability.
    It notes the values of the last symbol, and with given set it codes the record's own values
    and notes each symbol's depth and values."""

    def __init__(self, rows, rng):
        super().__init__(rows, rng)
        self.given = False
        self.emitted = []
        self.last_values = 0

    def symbol(self, row, n, value, allowed=None):
        if not self.given and model.ROW_SEGMENT <= row < model.ROW_IS_INTER:
            allowed = (0,)
        return super().symbol(row, n, value, allowed)

    def choose(self, cdf, n, value, allowed):
        if self.given:
            return value
        return super().choose(cdf, n, value, allowed)

    def code(self, cdf, n, s):
        before = len(self.encoder.values)
        depth = super().code(cdf, n, s)
        self.last_values = len(self.encoder.values) - before
        if self.given:
            self.emitted.append((depth, self.last_values))
        return depth


def queue_rows(rng):
    """Flat rows, with the segment rows flat at one half and the skip rows at skip 0 for certain."""
    rows = model.random_rows(rng, extremes=1.0, high_counts=1.0)
    for row in range(model.ROW_SEGMENT, model.ROW_IS_INTER):
        cdf = model.split_row(rows[row])
        if row < model.ROW_SKIP:
            cdf[:7] = [16384] * 7
        else:
            cdf[0] = 0
        rows[row] = model.join_row(cdf)
    return rows


def queue_limit_block(rng, encoder, target):
    """A 4x4 block that opens a superblock, with a segment ID and a skip flag of zero
    probability, if each of the two then codes 13 bits as two values; otherwise None.

    The last symbol before it must emit the last waiting value. The coder takes no symbol once
    five values wait, so a symbol after that one would stay in the engine until the stream moves."""
    values = encoder.coder.encoder.values
    if (len(values) != target or encoder.coder.encoder.cnt not in (-2, -1) or encoder.coder.last_values == 0
            or 0xFF in values[-CLEAN_VALUES - WAITING_VALUES:]):
        return None
    block = model.new_block(sb_new=1, seg_id=rng.randrange(1, 7), skip=1, y_mode=rng.randrange(13),
                            uv_mode=rng.randrange(14))
    trial = copy_encoder(encoder)
    trial.coder.given = True
    trial.coder.emitted = []
    trial.block(block)
    # the first waiting value and the ninth differ, so a ninth value taken over the queue's head
    # would change the bytes
    coded = trial.coder.encoder.values
    if trial.coder.emitted[:2] != [(13, 2), (13, 2)] or coded[target - WAITING_VALUES] == coded[target + 3]:
        return None
    return block


def tile_at_queue_limit(rng, cfg, width, rows):
    """Blocks whose values fill the stopped output path, the packing window and the held byte,
    and leave WAITING_VALUES values in the queue with the coder at position 14 or 15, then the
    block of queue_limit_block."""
    target = 8 * HELD_WORDS + WINDOW_BYTES + WAITING_VALUES
    coder = QueueCoder(rows, rng)
    encoder = model.TileEncoder(width, rows, cfg, coder=coder)
    while len(coder.encoder.values) < target - 80:
        for shape in model.superblock_shapes(rng, SPLIT_MORE):
            encoder.block(model.random_block(rng, shape, cfg, {"palette": 0.0}))
            if len(coder.encoder.values) >= target - 80:
                break
    coder.costly = False
    costly_part = encoder
    for _ in range(100):
        encoder = copy_encoder(costly_part)
        for _ in range(400):
            trial = copy_encoder(encoder)
            trial.coder.costly_share = rng.choice((0.0, 0.05, 0.2, 0.5))
            for shape in model.superblock_shapes(rng, SPLIT_MORE):
                trial.block(model.random_block(rng, shape, cfg, {"palette": 0.0}))
                last = queue_limit_block(rng, trial, target)
                if last is not None:
                    return trial.blocks + [last]
                if len(trial.coder.encoder.values) > target:
                    break
            if len(trial.coder.encoder.values) <= target:
                encoder = trial
    raise AssertionError("no tile found that stops at the queue limit")


def case_queuelimit(summary):
    rng = random.Random(115)
    cfg = INTRA_SEG

    # Each tile stops at the queue limit before its last block, whose first two symbols emit two
    # values each. The tiles open at once and take turns at the port, as in stallend.
    memory = {}
    tiles = []
    for index, width in enumerate((2, 1, 3, 4)[:summary.engines]):
        rows = queue_rows(rng)
        model.store_rows(memory, set_address(index), rows)
        blocks = tile_at_queue_limit(rng, cfg, width, rows)
        tiles.append(Tile(56 + index, set_address(index), set_address(4 + index), width, blocks, cfg))
    stream = [tile.start() for tile in tiles]
    for tile in tiles:
        stream.extend((tile.tag, record) for record in tile.records)
        stream.append(tile.end())
    write_case("queuelimit", cfg, stream, memory, summary)


def case_handover(summary):
    rng = random.Random(113)
    cfg = INTER_SEG
    memory = {}
    sets = iter(range(64))
    tags = iter(range(20, 64))

    def new_tile(load=None):
        if load is None:
            load = set_address(next(sets))
            fill_sets(rng, memory, [load // model.SET_BYTES])
        return Tile(next(tags), load, set_address(next(sets)), 1,
                    tile_blocks(rng, cfg, 1, SPLIT_MORE), cfg)

    def opened(tile):
        return [tile.start()] + [(tile.tag, record) for record in tile.records]

    # a tile on engine e ends, then one on engine s, and a new tile loads the set that s is
    # saving. Engine e is freed first, since its save went first, so the new tile's load on e
    # waits for the save of s. A second new tile then takes engine s. Every ordered pair of
    # engines takes its turn.
    engines = summary.engines
    held = [new_tile() for _ in range(engines)]
    stream = [record for tile in held for record in opened(tile)]
    for e in range(engines):
        for s in range(engines):
            if s == e:
                continue
            stream += [held[e].end(), held[s].end()]
            loading = new_tile(held[s].save)
            fresh = new_tile()
            stream += opened(loading) + opened(fresh)
            held[e], held[s] = loading, fresh
    stream += [tile.end() for tile in held]
    write_case("handover", cfg, stream, memory, summary)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's cases from the reference model.")
    parser.add_argument("--engines", type=int, default=4,
                        help="engine count of the design; cases for other than 4 go to cases/enginesN")
    args = parser.parse_args()
    summary = Cases(args.engines)
    density = case_workload(summary)
    case_latency(summary)
    case_random(summary)
    longest = case_carry(summary)
    case_tiles5(summary)
    case_frames(summary)
    case_unequal(summary)
    case_skip(summary)
    case_tagreuse(summary)
    case_segintra(summary)
    case_intra(summary)
    case_burst(summary)
    case_handover(summary)
    case_stallend(summary)
    case_queuelimit(summary)
    case_tagrelease(summary)
    print("%-10s %8s %8s %8s %8s" % ("case", "records", "symbols", "bytes", "tiles"))
    for name, records, symbols, count, packets, run in summary:
        print("%-10s %8d %8d %8d %8d" % (name, records, symbols, count, packets))
    print("workload density: %.3f symbols per pixel" % density)
    print("carry: longest 0xFF run %d with a carry into it, %d without" % (longest[1], longest[0]))


if __name__ == "__main__":
    main()
