from dataclasses import dataclass, field
from itertools import permutations

TILES = 4
INPUT_BLOCKS = 4
BLOCK_COLUMNS = 4
LANES = 16
SLOTS = 4
COLUMNS = LANES * SLOTS
SAMPLES = 32
BUFFER_BLOCKS = 32
PASS_BLOCKS = 2 * BUFFER_BLOCKS
ROWS_RANGE = range(6, 9)


@dataclass
class Field:
    valid: bool = False
    slot: int = 0
    lane: int = 0

    def encode(self):
        return int(self.valid) << 6 | self.slot << 4 | self.lane


@dataclass
class Block:
    input_block: int
    weights: list
    fields: list

    def entry(self):
        value = 0
        for position, item in enumerate(self.fields):
            value |= item.encode() << 7 * position
        return value


@dataclass
class TilePack:
    blocks: list = field(default_factory=list)

    @property
    def count(self):
        return len(self.blocks)

    def buffer_parts(self, size=BUFFER_BLOCKS):
        return self.blocks[:size], self.blocks[size:]


@dataclass
class Pack:
    rows: int
    tiles: list


def input_index(rows, tile, input_block, row):
    return 4 * rows * tile + rows * input_block + row


def segment_table(blocks):
    table = [0]
    for input_block in range(INPUT_BLOCKS):
        size = sum(1 for block in blocks if block.input_block == input_block)
        table.append(table[-1] + size)
    return table


def kept_columns(weights, rows, tile, input_block):
    kept = []
    for column in range(COLUMNS):
        for row in range(rows):
            if weights[input_index(rows, tile, input_block, row)][column] != 0:
                kept.append(column)
                break
    return kept


def choose_columns(pool, claims, share):
    # lanes with the most columns left go first, so the tile ends with few short blocks
    load = [0] * LANES
    for column in pool:
        load[column % LANES] += 1

    def priority(column):
        lane = column % LANES
        return (-load[lane], (lane in claims) != share, column)

    chosen = []
    lanes = set()
    for column in sorted(pool, key=priority):
        lane = column % LANES
        slot = column // LANES
        if lane in lanes:
            continue
        if claims.get(lane, slot) != slot:
            continue
        chosen.append(column)
        lanes.add(lane)
        if len(chosen) == BLOCK_COLUMNS:
            break
    return chosen


def steps_needed(pools):
    total = 0
    for pool in pools:
        load = [0] * LANES
        for column in pool:
            load[column % LANES] += 1
        total += max((len(pool) + BLOCK_COLUMNS - 1) // BLOCK_COLUMNS, max(load))
    return total


def make_block(weights, rows, tile, input_block, columns):
    matrix = []
    for row in range(rows):
        source = weights[input_index(rows, tile, input_block, row)]
        line = [source[column] for column in columns]
        line += [0] * (BLOCK_COLUMNS - len(columns))
        matrix.append(line)
    fields = [Field(True, column // LANES, column % LANES) for column in columns]
    fields += [Field() for _ in range(BLOCK_COLUMNS - len(columns))]
    return Block(input_block, matrix, fields)


def pack_pass(weights, rows):
    if rows not in ROWS_RANGE:
        raise ValueError(f"ROWS {rows} outside 6 to 8")
    if len(weights) != 16 * rows:
        raise ValueError(f"a pass takes {16 * rows} input rows, got {len(weights)}")

    pools = []
    for tile in range(TILES):
        pools.append([kept_columns(weights, rows, tile, index) for index in range(INPUT_BLOCKS)])
    current = [0] * TILES
    tiles = [TilePack() for _ in range(TILES)]

    def advance(tile):
        while current[tile] < INPUT_BLOCKS and not pools[tile][current[tile]]:
            current[tile] += 1

    for tile in range(TILES):
        advance(tile)

    def plan(share, order):
        claims = {}
        choice = {}
        for tile in order:
            columns = choose_columns(pools[tile][current[tile]], claims, share)
            for column in columns:
                claims[column % LANES] = column // LANES
            choice[tile] = columns
        after = []
        for tile in order:
            left = [column for column in pools[tile][current[tile]] if column not in choice[tile]]
            after.append(steps_needed([left] + pools[tile][current[tile] + 1:]))
        return (max(after), sum(after)), choice

    # a claimed lane binds the slot for the tiles that choose later, so each step tries every tile
    # order, sharing or avoiding claimed lanes, and keeps the plan that leaves the shortest pass
    while any(index < INPUT_BLOCKS for index in current):
        active = [tile for tile in range(TILES) if current[tile] < INPUT_BLOCKS]
        plans = [plan(share, order) for share in (False, True) for order in permutations(active)]
        _, choice = min(plans, key=lambda item: item[0])
        for tile in active:
            input_block = current[tile]
            for column in choice[tile]:
                pools[tile][input_block].remove(column)
            tiles[tile].blocks.append(make_block(weights, rows, tile, input_block, choice[tile]))
            advance(tile)

    for tile, item in enumerate(tiles):
        if item.count > PASS_BLOCKS:
            raise ValueError(f"tile {tile} needs {item.count} blocks, a pass holds {PASS_BLOCKS}")
    return Pack(rows, tiles)


def check_pack(pack):
    faults = []

    for tile, item in enumerate(pack.tiles):
        if item.count > PASS_BLOCKS:
            faults.append(f"tile {tile}: {item.count} blocks")
        previous = 0
        for index, block in enumerate(item.blocks):
            if block.input_block < previous:
                faults.append(f"tile {tile} block {index}: input blocks out of order")
            previous = block.input_block
            lanes = [entry.lane for entry in block.fields if entry.valid]
            if len(lanes) != len(set(lanes)):
                faults.append(f"tile {tile} block {index}: lane named twice")

    steps = max(item.count for item in pack.tiles)
    for step in range(steps):
        slots = {}
        for tile, item in enumerate(pack.tiles):
            if step >= item.count:
                continue
            for entry in item.blocks[step].fields:
                if not entry.valid:
                    continue
                if slots.setdefault(entry.lane, entry.slot) != entry.slot:
                    faults.append(f"step {step} lane {entry.lane}: slots differ between tiles")
    return faults


def check_crossing(pack):
    # a late second buffer delays a tile's blocks from 32 on by whole steps, so on every lane
    # those blocks must name the same slot as the other crossing tiles' at any offset
    used = {}
    for tile, item in enumerate(pack.tiles):
        for block in item.blocks[BUFFER_BLOCKS:]:
            for entry in block.fields:
                if entry.valid:
                    used.setdefault(entry.lane, set()).add((tile, entry.slot))

    faults = []
    for lane, pairs in sorted(used.items()):
        tiles = {tile for tile, _ in pairs}
        slots = {slot for _, slot in pairs}
        if len(tiles) > 1 and len(slots) > 1:
            faults.append(f"lane {lane}: crossing tiles {sorted(tiles)} name slots {sorted(slots)}")
    return faults


def dense_product(activations, weights):
    inputs = len(weights)
    result = []
    for sample in range(SAMPLES):
        line = []
        for column in range(COLUMNS):
            line.append(sum(activations[sample][k] * weights[k][column] for k in range(inputs)))
        result.append(line)
    return result
