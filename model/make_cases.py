import argparse
import copy
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.beats import beat_line, pass_beats
from model.engine import DRAIN, SLOT_CONFLICT, START, Engine, drain_image, wrap32
from model.pack import (BLOCK_COLUMNS, BUFFER_BLOCKS, COLUMNS, INPUT_BLOCKS, LANES, SAMPLES, SLOTS, TILES, Block,
                        Field, Pack, TilePack, check_crossing, check_pack, dense_product, input_index, make_block,
                        pack_pass)

CASES = {}
MAX_BEATS = 2048
MAX_PASSES = 4
MAX_DRAINS = 2


def case(seed):
    def register(function):
        CASES[function.__name__] = (seed, function)
        return function
    return register


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def random_weight(rng):
    while True:
        value = max(-128, min(127, round(rng.gauss(0, 40))))
        if value:
            return value


def fill_column(weights, rows, tile, input_block, column, rng, zero_share=0.3):
    values = [0 if rng.random() < zero_share else random_weight(rng) for _ in range(rows)]
    if not any(values):
        values[rng.randrange(rows)] = random_weight(rng)
    for row, value in enumerate(values):
        weights[input_index(rows, tile, input_block, row)][column] = value


def make_weights(rng, rows, kept, zero_share=0.3):
    # kept columns per tile and input block
    weights = [[0] * COLUMNS for _ in range(16 * rows)]
    for tile in range(TILES):
        for input_block in range(INPUT_BLOCKS):
            for column in kept[tile][input_block]:
                fill_column(weights, rows, tile, input_block, column, rng, zero_share)
    return weights


def random_kept(rng, sizes, lanes=range(LANES)):
    choices = [column for column in range(COLUMNS) if column % LANES in lanes]
    return [sorted(rng.sample(choices, size)) for size in sizes]


def make_activations(rng, rows):
    return [[rng.randrange(-128, 128) for _ in range(16 * rows)] for _ in range(SAMPLES)]


class Case:
    def __init__(self, rows):
        self.engine = Engine(rows)
        self.beats = []
        self.passes = []
        self.drains = []
        self.counts = []
        self.expected = [[0] * COLUMNS for _ in range(SAMPLES)]

    def add_pass(self, pack, activations, weights=None, drain=False, junk=None, first_sizes=None):
        beats = pass_beats(pack, activations, self.engine.next_buffer, junk, first_sizes)
        for tag, data in beats:
            self.engine.load(tag, data)
        counts, drained = self.engine.command(START | DRAIN if drain else START)
        require(counts == [item.count for item in pack.tiles], "engine and pack disagree on block counts")

        # dense reference
        if weights is not None:
            product = dense_product(activations, weights)
            for sample in range(SAMPLES):
                for column in range(COLUMNS):
                    self.expected[sample][column] = wrap32(self.expected[sample][column] + product[sample][column])
            if drained is None:
                require(self.engine.accumulators == self.expected, "engine differs from the matrix product")
            else:
                require(drained == drain_image(self.expected), "drain differs from the matrix product")

        if drain:
            self.drains.append(drained)
            self.expected = [[0] * COLUMNS for _ in range(SAMPLES)]
        self.beats += beats
        self.passes.append(len(beats) | int(drain) << 16 | self.engine.error << 20 | max(counts) << 24)
        self.counts.append(counts)

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.iterdir():
            stale.unlink()
        (folder / "beats.hex").write_text("".join(beat_line(beat) + "\n" for beat in self.beats))
        (folder / "passes.hex").write_text("".join(f"{line:08x}\n" for line in self.passes))
        lines = [f"{beat:032x}\n" for drain in self.drains for beat in drain]
        (folder / "drain.hex").write_text("".join(lines))


def checked_pack(weights, rows):
    pack = pack_pass(weights, rows)
    faults = check_pack(pack)
    require(not faults, "pack rules broken: " + "; ".join(faults[:3]))
    return pack


def pass_weights(weights, rows, index):
    return weights[16 * rows * index:16 * rows * (index + 1)]


def pass_activations(activations, rows, index):
    return [line[16 * rows * index:16 * rows * (index + 1)] for line in activations]


@case(seed=1101)
def dense_steps(rng, rows):
    activations = make_activations(rng, rows)
    activations[0] = [-128] * 16 * rows
    activations[1] = [127] * 16 * rows

    # two slots per lane in every input block allow exactly 8 full blocks per input block; the
    # draw is repeated until the packer finds such a pack with no map entry used twice in a tile
    while True:
        kept = [[sorted(LANES * slot + lane for lane in range(LANES) for slot in rng.sample(range(4), 2))
                 for _ in range(INPUT_BLOCKS)] for _ in range(TILES)]
        weights = make_weights(rng, rows, kept, zero_share=0)

        # extreme partial sums
        for tile, input_block, value in ((0, 1, -128), (3, 2, 127)):
            column = kept[tile][input_block][0]
            for row in range(rows):
                weights[input_index(rows, tile, input_block, row)][column] = value

        pack = checked_pack(weights, rows)
        if all(dense_blocks(item) for item in pack.tiles):
            break

    result = Case(rows)
    result.add_pass(pack, activations, weights, drain=True)
    return result


def dense_blocks(item):
    if item.count != BUFFER_BLOCKS:
        return False
    if not all(entry.valid for block in item.blocks for entry in block.fields):
        return False
    if len({block.entry() for block in item.blocks}) != item.count:
        return False
    return len({str(block.weights) for block in item.blocks}) == item.count


@case(seed=2203)
def sparse_preload(rng, rows):
    sizes = [
        [[20, 16, 24, 12], [0, 0, 0, 0], [8, 0, 12, 16], [32, 28, 24, 24]],
        [[0, 24, 16, 8], [28, 28, 20, 12], [4, 4, 4, 4], [12, 0, 0, 30]],
    ]
    result = Case(rows)
    for index, table in enumerate(sizes):
        kept = [random_kept(rng, table[tile]) for tile in range(TILES)]
        weights = make_weights(rng, rows, kept)
        pack = checked_pack(weights, rows)
        require(all(item.count < BUFFER_BLOCKS for item in pack.tiles), "a tile needs its second buffer")
        require(len({item.count for item in pack.tiles}) == TILES, "equal counts")
        junk = random.Random(rng.getrandbits(32)) if index == 1 else None
        result.add_pass(pack, make_activations(rng, rows), weights, drain=True, junk=junk)
    return result


@case(seed=3307)
def stream(rng, rows):
    result = Case(rows)

    # tile 0 alone crosses
    kept = [[list(range(COLUMNS))] * INPUT_BLOCKS]
    kept += [random_kept(rng, sizes) for sizes in ([28, 24, 20, 16], [12, 20, 28, 24], [16, 8, 20, 4])]
    weights = make_weights(rng, rows, kept)
    pack = checked_pack(weights, rows)
    require(pack.tiles[0].count == 2 * BUFFER_BLOCKS, "tile 0 not at 64 blocks")
    require(all(item.count <= BUFFER_BLOCKS for item in pack.tiles[1:]), "another tile crosses")
    result.add_pass(pack, make_activations(rng, rows), weights, drain=True)

    # tiles 0 and 2 cross, on lanes 0 to 7 and 8 to 15 from input block 2 on, so their second
    # buffers agree whatever idle steps a late commit inserts
    kept = [
        random_kept(rng, [56, 56]) + random_kept(rng, [24, 24], range(8)),
        random_kept(rng, [16, 20, 12, 8]),
        random_kept(rng, [48, 56]) + random_kept(rng, [28, 20], range(8, 16)),
        random_kept(rng, [24, 8, 28, 12]),
    ]
    weights = make_weights(rng, rows, kept)
    pack = checked_pack(weights, rows)
    crossing = [tile for tile, item in enumerate(pack.tiles) if item.count > BUFFER_BLOCKS]
    require(crossing == [0, 2], f"crossing tiles {crossing}")
    faults = check_crossing(pack)
    require(not faults, "second buffers disagree: " + "; ".join(faults[:3]))
    result.add_pass(pack, make_activations(rng, rows), weights, drain=True)
    return result


@case(seed=4409)
def accumulate(rng, rows):
    kept = [random_kept(rng, [rng.randrange(12, 31) for _ in range(4 * INPUT_BLOCKS)]) for _ in range(TILES)]
    weights = [[0] * COLUMNS for _ in range(64 * rows)]
    for index in range(4):
        part = make_weights(rng, rows, [kept[tile][4 * index:4 * index + 4] for tile in range(TILES)])
        weights[16 * rows * index:16 * rows * (index + 1)] = part
    activations = [[rng.randrange(-128, 128) for _ in range(64 * rows)] for _ in range(SAMPLES)]

    result = Case(rows)
    for index in range(4):
        part = pass_weights(weights, rows, index)
        pack = checked_pack(part, rows)
        require(all(item.count <= BUFFER_BLOCKS for item in pack.tiles), "a tile needs its second buffer")
        result.add_pass(pack, pass_activations(activations, rows, index), part, drain=index == 3)

    total = dense_product(activations, weights)
    require(result.drains[0] == drain_image(total), "layer result differs from the matrix product")
    return result


@case(seed=5501)
def workload(rng, rows):
    # two layers, the second sparser
    result = Case(rows)
    for low, high in ((24, 31), (14, 27)):
        for index in range(2):
            sizes = [[rng.randrange(low, high) for _ in range(INPUT_BLOCKS)] for _ in range(TILES)]
            weights = make_weights(rng, rows, [random_kept(rng, line) for line in sizes])
            pack = checked_pack(weights, rows)
            require(all(item.count <= BUFFER_BLOCKS for item in pack.tiles), "a tile needs its second buffer")
            result.add_pass(pack, make_activations(rng, rows), weights, drain=index == 1)
    return result


def free_lane(pack, step):
    used = {entry.lane for item in pack.tiles for entry in item.blocks[step].fields if entry.valid}
    free = [lane for lane in range(LANES) if lane not in used]
    require(free, f"no free lane at step {step}")
    return free[0]


def valid_fields(pack, tile, step):
    fields = [entry for entry in pack.tiles[tile].blocks[step].fields if entry.valid]
    require(fields, f"tile {tile} step {step} has no valid column")
    return fields


@case(seed=6607)
def breach(rng, rows):
    kept = [random_kept(rng, [12, 12, 12, 12]) for _ in range(TILES)]
    weights = make_weights(rng, rows, kept)
    pack = checked_pack(weights, rows)
    require(all(item.count > 6 for item in pack.tiles), "too few blocks")

    # lane conflicts go on a lane that no other tile names in the step, to keep them apart from slot conflicts
    lane = free_lane(pack, 2)
    fields = valid_fields(pack, 1, 2)
    require(len(fields) >= 2, "tile 1 step 2 needs two columns")
    fields[0].lane = lane
    fields[-1].lane = lane
    fields[-1].slot = (fields[0].slot + 1) % 4

    lane = free_lane(pack, 4)
    fields = valid_fields(pack, 3, 4)
    require(len(fields) >= 3, "tile 3 step 4 needs three columns")
    base = fields[0].slot
    for offset, entry in enumerate(fields[:3]):
        entry.lane = lane
        entry.slot = (base + offset) % 4

    # slot conflicts
    for step, slots in ((5, [1, 3, 1, 0]), (6, [None, 2, 0, 2])):
        lane = free_lane(pack, step)
        for tile, slot in enumerate(slots):
            if slot is not None:
                entry = valid_fields(pack, tile, step)[0]
                entry.lane = lane
                entry.slot = slot

    require(check_pack(pack), "breach pack keeps the rules")
    result = Case(rows)
    result.add_pass(pack, make_activations(rng, rows), drain=True)
    require(result.engine.error == 3, "breach does not set both error bits")

    # all four columns of every block name one lane, a different one for each tile in a step,
    # so that over 16 steps every tile has a lane conflict on every lane
    tiles = []
    for tile in range(TILES):
        item = TilePack()
        for step in range(LANES):
            weights = [[random_weight(rng) for _ in range(BLOCK_COLUMNS)] for _ in range(rows)]
            lane = (step + 4 * tile) % LANES
            fields = [Field(True, (position + step) % SLOTS, lane) for position in range(BLOCK_COLUMNS)]
            item.blocks.append(Block(step * INPUT_BLOCKS // LANES, weights, fields))
        tiles.append(item)
    activations = make_activations(rng, rows)
    alone = Case(rows)
    alone.add_pass(Pack(rows, tiles), activations)
    require(alone.engine.error == 1, "the second breach pass alone does not set the lane bit alone")
    result.add_pass(Pack(rows, tiles), activations, drain=True)
    return result


@case(seed=8807)
def sparse_fields(rng, rows):
    # tile t keeps every column on lanes 4t to 4t+3, packed two to a block
    weights = [[0] * COLUMNS for _ in range(16 * rows)]
    tiles = []
    for tile in range(TILES):
        lanes = [4 * tile + offset for offset in range(4)]
        item = TilePack()
        for input_block in range(INPUT_BLOCKS):
            for slot in range(SLOTS):
                for lane in lanes:
                    fill_column(weights, rows, tile, input_block, LANES * slot + lane, rng)
            for slot in range(SLOTS):
                for pair in (lanes[:2], lanes[2:]):
                    columns = [LANES * slot + lane for lane in pair]
                    item.blocks.append(make_block(weights, rows, tile, input_block, columns))
        scatter_fields(item, rng, rng.randrange(LANES))
        tiles.append(item)
    pack = Pack(rows, tiles)
    require(not check_pack(pack), "sparse_fields pack breaks the rules")

    # tile 3 takes every block from its second buffer
    result = Case(rows)
    result.add_pass(pack, make_activations(rng, rows), weights, drain=True, first_sizes=[BUFFER_BLOCKS] * 3 + [0])
    return result


def scatter_fields(item, rng, first_lane):
    # Block j keeps its valid columns in fields j and j+1 (mod 4). Each invalid field names the
    # next lane in turn for its position, with a random slot and nonzero weights, so that over
    # 32 blocks every field position of the tile carries every lane once while invalid.
    turn = [first_lane] * BLOCK_COLUMNS
    for index, block in enumerate(item.blocks):
        valid = [position for position, entry in enumerate(block.fields) if entry.valid]
        order = [(index + offset) % BLOCK_COLUMNS for offset in range(BLOCK_COLUMNS)]
        fields = [None] * BLOCK_COLUMNS
        weights = [[0] * BLOCK_COLUMNS for _ in block.weights]
        for source, target in zip(valid, order):
            fields[target] = block.fields[source]
            for row, line in enumerate(block.weights):
                weights[row][target] = line[source]
        for target in order[len(valid):]:
            fields[target] = Field(False, rng.randrange(SLOTS), turn[target] % LANES)
            turn[target] += 1
            for line in weights:
                line[target] = random_weight(rng)
        block.fields = fields
        block.weights = weights


def move_field(weights, rows, tile, block, position, slot, lane):
    # gives a kept column another output column, in the block and in the dense matrix alike
    entry = block.fields[position]
    require(entry.valid, f"tile {tile}: field {position} is not valid")
    source = LANES * entry.slot + entry.lane
    target = LANES * slot + lane
    for row in range(rows):
        k = input_index(rows, tile, block.input_block, row)
        require(weights[k][target] == 0, f"tile {tile}: column {target} is already kept")
        weights[k][target] = weights[k][source]
        weights[k][source] = 0
    entry.slot = slot
    entry.lane = lane


def lagged_drain(engine, tile, block, steps):
    # the results of an engine that idles one tile alone for some steps before one of its blocks
    schedules = [engine.schedule(index) for index in range(TILES)]
    schedules[tile] = schedules[tile][:block] + [None] * steps + schedules[tile][block:]
    for step in range(max(len(blocks) for blocks in schedules)):
        columns = []
        for index, blocks in enumerate(schedules):
            if step < len(blocks) and blocks[step] is not None:
                columns.append(engine.block_columns(index, *blocks[step]))
            else:
                columns.append([])
        engine.merge(columns)
    return engine.drain(), engine.error


CLASH_LANES = range(5, 9)


@case(seed=9901)
def late_crossing(rng, rows):
    # tiles 0 and 1 cross at 40 blocks, and their blocks from 32 on leave lanes 5 to 8 free
    others = [lane for lane in range(LANES) if lane not in CLASH_LANES]
    kept = [random_kept(rng, [44, 44, 40]) + random_kept(rng, [32], others) for _ in range(2)]
    kept += [random_kept(rng, [24, 20, 28, 16]), random_kept(rng, [12, 8, 16, 20])]
    weights = make_weights(rng, rows, kept)
    pack = checked_pack(weights, rows)
    require([item.count for item in pack.tiles[:2]] == [40, 40], "tiles 0 and 1 not at 40 blocks")
    require(all(item.count <= BUFFER_BLOCKS for item in pack.tiles[2:]), "tile 2 or 3 crosses")
    second = [block for item in pack.tiles[:2] for block in item.blocks[BUFFER_BLOCKS:]]
    require(all(block.input_block == INPUT_BLOCKS - 1 for block in second), "blocks from 32 on span input blocks")

    # Tile 1's block 32 names lanes 5 to 8 in slot 2. Tile 0's block 32 + d names one of them in
    # slot 0 or 1 for d = 1 to 7, lane 5 in slot 0 for d = 1, so a tile 1 that alone falls d
    # steps behind meets a slot conflict in the step of tile 0's block 32 + d.
    block = pack.tiles[1].blocks[BUFFER_BLOCKS]
    require(all(entry.valid for entry in block.fields), "tile 1 block 32 is not full")
    for position, lane in enumerate(CLASH_LANES):
        move_field(weights, rows, 1, block, position, 2, lane)
    for offset in range(1, 8):
        lane = CLASH_LANES[(offset - 1) % 4]
        move_field(weights, rows, 0, pack.tiles[0].blocks[BUFFER_BLOCKS + offset], 0, (offset - 1) // 4, lane)
    require(not check_pack(pack), "the pack breaks the rules in step")
    require(check_crossing(pack), "the results do not depend on the alignment")

    activations = make_activations(rng, rows)
    engine = Engine(rows)
    for tag, data in pass_beats(pack, activations, engine.next_buffer):
        engine.load(tag, data)
    aligned = copy.deepcopy(engine)
    aligned.start()
    expected = aligned.drain()
    for steps in range(1, 8):
        drained, error = lagged_drain(copy.deepcopy(engine), 1, BUFFER_BLOCKS, steps)
        require(drained != expected and error & SLOT_CONFLICT, f"a lag of {steps} steps gives the same results")

    result = Case(rows)
    result.add_pass(pack, activations, weights, drain=True)
    return result


@case(seed=9902)
def command_order(rng, rows):
    # a pass drained alone, then two passes that add up before one drain
    result = Case(rows)
    for drain in (True, False, True):
        sizes = [[rng.randrange(8, 20) for _ in range(INPUT_BLOCKS)] for _ in range(TILES)]
        weights = make_weights(rng, rows, [random_kept(rng, line) for line in sizes])
        pack = checked_pack(weights, rows)
        require(all(item.count <= BUFFER_BLOCKS for item in pack.tiles), "a tile needs its second buffer")
        activations = make_activations(rng, rows)

        # the last two drain beats hold products, so a pass that began before they were cleared shows
        product = dense_product(activations, weights)
        last = product[SAMPLES - 1][COLUMNS - 8:]
        require(any(last), "no products in the last beats")
        result.add_pass(pack, activations, weights, drain=drain)
    return result


@case(seed=7703)
def small(rng, rows):
    kept = [random_kept(rng, sizes) for sizes in ([4, 0, 3, 2], [0, 0, 2, 0], [4, 4, 4, 4], [0, 3, 0, 4])]
    weights = make_weights(rng, rows, kept)
    pack = checked_pack(weights, rows)
    result = Case(rows)
    result.add_pass(pack, make_activations(rng, rows), weights, drain=True)
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("--rows", type=int, default=8, help="PE rows per tile (6 to 8)")
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")

    for name in names:
        seed, function = CASES[name]
        result = function(random.Random(seed), arguments.rows)

        # the testbench sizes its arrays by these limits
        require(len(result.beats) <= MAX_BEATS, f"{name}: {len(result.beats)} beats")
        require(len(result.passes) <= MAX_PASSES, f"{name}: {len(result.passes)} passes")
        require(len(result.drains) <= MAX_DRAINS, f"{name}: {len(result.drains)} drains")

        result.write(arguments.output / name)
        counts = " ".join("/".join(str(count) for count in line) for line in result.counts)
        print(f"{name:15} beats {len(result.beats):5}  drains {len(result.drains)}  "
              f"error {result.engine.error}  blocks {counts}")


if __name__ == "__main__":
    main()
