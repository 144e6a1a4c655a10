import random
import sys
from pathlib import Path

from .beats import WEIGHT, beat_line, buffer_beats, make_tag, pass_beats, split_tag
from .engine import (ACT_MODE, COMMAND_OVERRUN, DRAIN, ERROR, ID, START, ZERO_POINT, Engine, EngineError, drain_image,
                     row_input, signed)
from .pack import (BUFFER_BLOCKS, COLUMNS, INPUT_BLOCKS, SAMPLES, TILES, Block, Field, Pack, TilePack, check_pack,
                   dense_product, input_index, pack_pass)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
DENSITIES = (0.0, 0.1, 0.3, 0.5, 0.8, 1.0)

failures = []


def report(name, passed, detail=""):
    print(f"{'ok  ' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


def random_layer(rng, rows, passes, densities=DENSITIES, unsigned=False):
    # per input block a column density from empty to dense, and scattered zero weights
    weights = [[0] * COLUMNS for _ in range(16 * rows * passes)]
    for index in range(passes):
        for tile in range(TILES):
            for input_block in range(INPUT_BLOCKS):
                density = rng.choice(densities)
                for column in range(COLUMNS):
                    if rng.random() >= density:
                        continue
                    for row in range(rows):
                        if rng.random() < 0.7:
                            k = 16 * rows * index + input_index(rows, tile, input_block, row)
                            weights[k][column] = rng.randrange(-128, 128)
    low = 0 if unsigned else -128
    activations = [[rng.randrange(low, low + 256) for _ in range(16 * rows * passes)] for _ in range(SAMPLES)]
    return weights, activations


def row_inputs(activations, mode, zero_point):
    return [[row_input(value, mode, zero_point) for value in line] for line in activations]


def pass_part(weights, activations, rows, index):
    size = 16 * rows
    return weights[size * index:size * (index + 1)], [line[size * index:size * (index + 1)] for line in activations]


def load_pass(engine, weights, activations, rows):
    for tag, data in pass_beats(pack_pass(weights, rows), activations, engine.next_buffer):
        engine.load(tag, data)


def result(drained, sample, column):
    return signed(drained[16 * sample + column // 4] >> 32 * (column % 4), 32)


def run_layer(engine, weights, activations, rows, passes, corrupt=None, junk=None):
    counts = []
    for index in range(passes):
        part = weights[16 * rows * index:16 * rows * (index + 1)]
        inputs = [line[16 * rows * index:16 * rows * (index + 1)] for line in activations]
        pack = pack_pass(part, rows)
        faults = check_pack(pack)
        if faults:
            return None, faults
        beats = pass_beats(pack, inputs, engine.next_buffer, junk)
        if corrupt:
            beats = corrupt(beats)
        for tag, data in beats:
            engine.load(tag, data)
        counts.append(engine.start())
    return engine.drain(), counts


def layer_check(rows, seed, passes, junk=False):
    rng = random.Random(seed)
    weights, activations = random_layer(rng, rows, passes)
    engine = Engine(rows)
    filler = random.Random(seed + 1) if junk else None
    drained, counts = run_layer(engine, weights, activations, rows, passes, junk=filler)
    if drained is None:
        report(f"rows {rows} seed {seed}", False, "; ".join(counts[:3]))
        return
    expected = drain_image(dense_product(activations, weights))
    largest = max(max(line) for line in counts)
    name = f"rows {rows} seed {seed}, {passes} passes, largest count {largest}"
    report(name + (", unused bits filled" if junk else ""), drained == expected)


def flip_weight(beats):
    # a weight byte of a block that the pass uses, in the first weight beat with a nonzero byte
    changed = list(beats)
    for index, (tag, data) in enumerate(changed):
        if split_tag(tag)[0] == WEIGHT and data:
            position = next(bit for bit in range(0, 128, 8) if data >> bit & 0xFF)
            changed[index] = (tag, data ^ 0x01 << position)
            return changed
    raise AssertionError("no weight beat")


def split_check():
    # a first buffer that holds fewer blocks than 32, down to none, as the interface allows
    rows = 8
    rng = random.Random(64)
    weights, activations = random_layer(rng, rows, 1)
    pack = pack_pass(weights, rows)
    sizes = [max(size, item.count - BUFFER_BLOCKS) for size, item in zip((5, 0, 32, 12), pack.tiles)]
    engine = Engine(rows)
    for tag, data in pass_beats(pack, activations, [0] * TILES, first_sizes=sizes):
        engine.load(tag, data)
    counts = engine.start()
    passed = engine.drain() == drain_image(dense_product(activations, weights))
    passed &= engine.next_buffer == [int(size >= count) for size, count in zip(sizes, counts)]
    report(f"first buffers of {sizes} blocks, counts {counts}", passed)


def order_check():
    # a START written before the DRAIN of the pass before adds onto it, a DRAIN in between clears
    rows = 8
    rng = random.Random(57)
    weights, activations = random_layer(rng, rows, 2)
    parts = []
    for index in range(2):
        part = weights[16 * rows * index:16 * rows * (index + 1)]
        inputs = [line[16 * rows * index:16 * rows * (index + 1)] for line in activations]
        parts.append((pack_pass(part, rows), inputs, drain_image(dense_product(inputs, part))))
    total = drain_image(dense_product(activations, weights))

    orders = (
        ("DRAIN between the passes", (START | DRAIN, START | DRAIN), [parts[0][2], parts[1][2]]),
        ("START before the DRAIN", (START, START | DRAIN), [total]),
    )
    for name, values, expected in orders:
        engine = Engine(rows)
        drains = []
        for (pack, inputs, _), value in zip(parts, values):
            for tag, data in pass_beats(pack, inputs, engine.next_buffer):
                engine.load(tag, data)
            _, drained = engine.command(value)
            if drained is not None:
                drains.append(drained)
        report(f"command order, {name}", drains == expected)


def negative_check():
    rows = 8
    rng = random.Random(91)
    weights, activations = random_layer(rng, rows, 1)
    expected = drain_image(dense_product(activations, weights))
    drained, _ = run_layer(Engine(rows), weights, activations, rows, 1, corrupt=flip_weight)
    differ = sum(1 for left, right in zip(drained, expected) if left != right)
    report("a flipped weight bit is seen as a mismatch", differ > 0, f"{differ} drain beats differ")

    pack = pack_pass(weights[:16 * rows], rows)
    block = next(block for block in pack.tiles[0].blocks if sum(entry.valid for entry in block.fields) >= 2)
    valid = [entry for entry in block.fields if entry.valid]
    valid[1].lane = valid[0].lane
    report("a lane named twice breaks the pack rules", bool(check_pack(pack)))

    engine = Engine(rows)
    engine.load(make_tag(WEIGHT, 0, 0, True), 0)
    try:
        engine.load(make_tag(WEIGHT, 0, 1), 0)
        report("a beat after its buffer's commit is refused", False)
    except EngineError:
        report("a beat after its buffer's commit is refused", True)


def block(rows, weight, fields):
    return Block(0, [[weight] * 4 for _ in range(rows)], [Field(True, slot, lane) for slot, lane in fields])


def breach_check():
    # every activation 1, so a column's partial sum is ROWS times its weight
    rows = 8
    tiles = [
        TilePack([block(rows, 1, [(1, 5), (0, 9)])]),
        TilePack([block(rows, 2, [(2, 5), (0, 7), (3, 7)])]),
        TilePack([block(rows, 4, [(1, 5)])]),
        TilePack([block(rows, 8, [(3, 12), (0, 12), (0, 9)])]),
    ]
    for item in tiles:
        item.blocks[0].fields += [Field() for _ in range(4 - len(item.blocks[0].fields))]
    pack = Pack(rows, tiles)
    activations = [[1] * 16 * rows for _ in range(SAMPLES)]

    engine = Engine(rows)
    for tag, data in pass_beats(pack, activations, [0] * TILES):
        engine.load(tag, data)
    engine.start()

    # lane 5: tiles 0 and 2 in slot 1, tile 1 dropped. lane 7: tile 1's second column dropped.
    # lane 12: tile 3's second column dropped. lane 9: tiles 0 and 3 in slot 0.
    expected = [0] * COLUMNS
    expected[16 + 5] = 8 * (1 + 4)
    expected[7] = 8 * 2
    expected[48 + 12] = 8 * 8
    expected[9] = 8 * (1 + 8)
    result = engine.accumulators
    passed = all(line == expected for line in result) and engine.error == 3
    report("breach outcome on a hand-made pack", passed, f"ERROR {engine.error}")


def format_check():
    # literal values worked out by hand from the load and drain formats
    blocks = [Block(input_block, [[0] * 4] * 8, [Field(), Field(True, 2, 11), Field(), Field()])
              for input_block in (0, 0, 0, 1, 1, 1, 1, 3, 3)]
    beats = buffer_beats(2, 1, blocks, 8, 9)
    report("segment beat", beat_line(beats[-1]) == "e03" + f"{0x090907070300:032x}")
    report("map beat", beats[-3] == (0xA12, 0x3580 << 96 | 0x3580 << 64 | 0x3580 << 32 | 0x3580))

    results = [[(sample * COLUMNS + column) * (-1) ** column for column in range(COLUMNS)] for sample in range(SAMPLES)]
    image = drain_image(results)
    passed = image[17] >> 32 & 0xFFFFFFFF == (-69) & 0xFFFFFFFF and image[511] >> 96 == (-2047) & 0xFFFFFFFF
    report("drain order", passed)


def read_case(name):
    folder = CASES / name
    beats = []
    for line in (folder / "beats.hex").read_text().split():
        beats.append((int(line[:3], 16), int(line[3:], 16)))
    passes = [int(line, 16) for line in (folder / "passes.hex").read_text().split()]
    drains = [int(line, 16) for line in (folder / "drain.hex").read_text().split()]
    return beats, passes, drains


def base_mode_check():
    # every committed case in mode 0 on the drop, right after a UINT8 layer with zero point 255
    rows = 8
    rng = random.Random(255)
    weights, activations = random_layer(rng, rows, 2, densities=(0.1, 0.3), unsigned=True)
    expected = drain_image(dense_product(row_inputs(activations, 1, 255), weights))
    names = sorted(folder.name for folder in CASES.iterdir() if folder.is_dir())
    equal = []
    for name in names:
        engine = Engine(rows, revision=2)
        engine.write_register(ZERO_POINT, 255)
        engine.write_register(ACT_MODE, 1)
        for index in range(2):
            load_pass(engine, *pass_part(weights, activations, rows, index), rows)
            _, drained = engine.command(START | DRAIN * index)
        passed = drained == expected and engine.next_buffer == [0] * TILES

        engine.write_register(ACT_MODE, 0)
        beats, passes, drains = read_case(name)
        position = 0
        output = []
        for line in passes:
            for tag, data in beats[position:position + (line & 0xFFFF)]:
                engine.load(tag, data)
            position += line & 0xFFFF
            _, drained = engine.command(START | DRAIN if line >> 16 & 1 else START)
            output += drained or []
            passed &= engine.error == line >> 20 & 0xF
        passed &= output == drains and engine.read_register(ZERO_POINT) == 255
        if passed:
            equal.append(name)
    detail = f"{len(equal)} of {len(names)} cases equal"
    report("base cases in mode 0 after a UINT8 layer with zero point 255", len(equal) == len(names) > 0, detail)


def corner_check():
    rows = 8

    # a single weight of 1 passes each activation through: 0x80 and 0xC8 in turn
    weights = [[0] * COLUMNS for _ in range(16 * rows)]
    weights[0][0] = 1
    activations = [[0x80 if sample % 2 == 0 else 0xC8] * 16 * rows for sample in range(SAMPLES)]
    for mode, values in ((1, (128, 200)), (0, (-128, -56))):
        engine = Engine(rows, revision=2)
        engine.write_register(ACT_MODE, mode)
        load_pass(engine, weights, activations, rows)
        _, drained = engine.command(START | DRAIN)
        passed = [result(drained, sample, 0) for sample in range(2)] == list(values)
        report(f"mode {mode}, zero point 0: 0x80 and 0xC8 give {values[0]} and {values[1]}", passed)

    # weight -128 on every row of all four tiles into lane 5 of slot 2
    column = 16 * 2 + 5
    weights = [[0] * COLUMNS for _ in range(16 * rows)]
    for tile in range(TILES):
        for row in range(rows):
            weights[input_index(rows, tile, 0, row)][column] = -128
    for byte, zero_point, total in ((0, 255, 1044480), (255, 0, -1044480)):
        engine = Engine(rows, revision=2)
        engine.write_register(ZERO_POINT, zero_point)
        engine.write_register(ACT_MODE, 1)
        load_pass(engine, weights, [[byte] * 16 * rows for _ in range(SAMPLES)], rows)
        _, drained = engine.command(START | DRAIN)
        image = [[result(drained, sample, index) for index in range(COLUMNS)] for sample in range(SAMPLES)]
        passed = all(line == [total if index == column else 0 for index in range(COLUMNS)] for line in image)
        report(f"activation {byte}, zero point {zero_point}, weight -128 into one lane: {total:,}", passed)


def capture_check():
    # layer A with zero point 10 as passes P1 and P2, P2's START queued ahead of its loads; the
    # zero point of layer B (200) is written while P2 waits, and a second START is dropped
    rows = 8
    rng = random.Random(110)
    weights, activations = random_layer(rng, rows, 3, unsigned=True)
    layer = [pass_part(weights, activations, rows, index) for index in range(3)]
    first = [line[:32 * rows] for line in activations]
    expected_a = drain_image(dense_product(row_inputs(first, 1, 10), weights[:32 * rows]))
    expected_b = drain_image(dense_product(row_inputs(layer[2][1], 1, 200), layer[2][0]))

    engine = Engine(rows, revision=2)
    engine.write_register(ZERO_POINT, 10)
    engine.write_register(ACT_MODE, 1)
    load_pass(engine, *layer[0], rows)
    engine.command(START)
    counts, _ = engine.command(START)
    queued = counts is None and engine.is_pending(START)
    engine.write_register(ZERO_POINT, 200)
    engine.command(START)
    overrun = engine.read_register(ERROR) == COMMAND_OVERRUN
    engine.write_register(ERROR, COMMAND_OVERRUN)
    load_pass(engine, *layer[1], rows)
    _, drained_a = engine.command(DRAIN)
    passes = [command.setting for command in engine.ended if command.kind == START]
    load_pass(engine, *layer[2], rows)
    _, drained_b = engine.command(START | DRAIN)

    passed = queued and drained_a == expected_a and drained_b == expected_b
    report("zero point written while the queued P2 waits does not change P2", passed)
    report("a START dropped as command overrun captures nothing", overrun and passes == [(1, 10), (1, 10)])


def register_check():
    rows = 8
    for revision, identity in ((1, 0x53530108), (2, 0x53530208)):
        engine = Engine(rows, revision)
        engine.write_register(ZERO_POINT, 0x1C8)
        engine.write_register(ACT_MODE, 3)
        values = [engine.read_register(address) for address in (ID, ZERO_POINT, ACT_MODE)]
        expected = [identity, 0, 0] if revision == 1 else [identity, 0xC8, 1]
        engine.reset()
        cleared = [engine.read_register(address) for address in (ZERO_POINT, ACT_MODE)] == [0, 0]
        cleared &= engine.tile_setting == (0, 0)
        name = f"revision {revision}: ID, ZERO_POINT and ACT_MODE read back, core reset clears"
        report(name, values == expected and cleared, " ".join(f"{value:#x}" for value in values))


def main():
    for rows in (6, 7, 8):
        layer_check(rows, 100 + rows, 2)
    layer_check(6, 206, 1, junk=True)
    layer_check(8, 7, 1)
    format_check()
    split_check()
    breach_check()
    order_check()
    negative_check()
    register_check()
    corner_check()
    capture_check()
    base_mode_check()
    if failures:
        print(f"selftest FAILED: {len(failures)} checks")
        sys.exit(1)
    print("selftest passed")


if __name__ == "__main__":
    main()
