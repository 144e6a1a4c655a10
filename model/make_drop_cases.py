import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.beats import beat_line, pass_beats
from model.engine import (ACT_MODE, COMMAND, COMMAND_OVERRUN, DRAIN, ERROR, START, ZERO_POINT, Engine, drain_image,
                          row_input, wrap32)
from model.make_cases import CaseError, checked_pack, make_weights, random_kept, require
from model.pack import BUFFER_BLOCKS, COLUMNS, INPUT_BLOCKS, LANES, SAMPLES, TILES, dense_product

CASES = {}

# the testbench sizes its arrays by these limits
MAX_BEATS = 8192
MAX_PASSES = 16
MAX_DRAINS = 8

README = "Written by model/make_drop_cases.py from the reference model. Change the generator, not these files.\n"


def case(seed):
    def register(function):
        CASES[function.__name__] = (seed, function)
        return function
    return register


def row_inputs(activations, setting):
    return [[row_input(value, *setting) for value in line] for line in activations]


def uint8_activations(rng, rows, inputs=None, extremes=0.2):
    # a share of the bytes sits on the corners of the unsigned range
    count = 16 * rows if inputs is None else inputs
    corners = (0x00, 0x01, 0x7F, 0x80, 0xFE, 0xFF)
    lines = []
    for _ in range(SAMPLES):
        lines.append([rng.choice(corners) if rng.random() < extremes else rng.randrange(256) for _ in range(count)])
    return lines


def drain_column(drained, sample, column):
    value = drained[16 * sample + column // 4] >> 32 * (column % 4) & 0xFFFFFFFF
    return wrap32(value)


class DropCase:
    def __init__(self, rows):
        self.engine = Engine(rows, revision=2)
        self.beats = []
        self.passes = []
        self.drains = []
        self.ran = 0
        self.product = None

    def write(self, address, value):
        self.engine.write_register(address, value)
        self.collect()

    def setting(self, mode, zero_point):
        self.write(ZERO_POINT, zero_point)
        self.write(ACT_MODE, mode)

    def command(self, value):
        self.write(COMMAND, value)

    # The beats of one pass, loaded into the model in sending order. When the pass runs, the
    # setting that it captured must be the one that the case means.
    def load(self, pack, activations, weights, setting):
        beats = pass_beats(pack, activations, self.engine.next_buffer)
        self.passes.append({"beats": len(beats), "pack": pack, "activations": activations, "weights": weights,
                            "intended": setting, "drain": False})
        self.beats += beats
        for tag, data in beats:
            self.engine.load(tag, data)
            self.collect()

    def collect(self):
        while self.ran < len(self.engine.ended):
            command = self.engine.ended[self.ran]
            self.ran += 1
            if command.kind == START:
                self.pass_ended(command)
            else:
                self.drain_ended(command)

    def pass_ended(self, command):
        index = sum(1 for item in self.passes if "setting" in item)
        require(index < len(self.passes), "a pass ran before its beats were given")
        item = self.passes[index]
        item["setting"] = command.setting
        item["counts"] = command.result
        item["error"] = self.engine.error
        counts = [tile.count for tile in item["pack"].tiles]
        require(command.result == counts, "engine and pack disagree on block counts")
        require(command.setting == item["intended"],
                f"pass {index} runs with {command.setting}, the case means {item['intended']}")

        # dense reference with the row inputs of the captured setting
        product = dense_product(row_inputs(item["activations"], command.setting), item["weights"])
        if self.product is None:
            self.product = [[0] * COLUMNS for _ in range(SAMPLES)]
        for sample in range(SAMPLES):
            for column in range(COLUMNS):
                self.product[sample][column] = wrap32(self.product[sample][column] + product[sample][column])

    def drain_ended(self, command):
        ended = [item for item in self.passes if "setting" in item]
        require(ended and not ended[-1]["drain"], "a drain with no pass before it")
        ended[-1]["drain"] = True
        require(self.product is not None, "a drain with no pass since the last one")
        require(command.result == drain_image(self.product), "drain differs from the matrix product")
        self.drains.append(command.result)
        self.product = None

    def lines(self):
        require(all("setting" in item for item in self.passes), "a pass never ran")
        require(not self.engine.pending, "a command still waits at the end of the case")
        passes = []
        modes = []
        for item in self.passes:
            passes.append(item["beats"] | int(item["drain"]) << 16 | item["error"] << 20 | max(item["counts"]) << 24)
            mode, zero_point = item["setting"]
            modes.append(mode << 8 | zero_point)
        return passes, modes

    def write_files(self, folder):
        passes, modes = self.lines()
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.iterdir():
            stale.unlink()
        (folder / "beats.hex").write_text("".join(beat_line(beat) + "\n" for beat in self.beats))
        (folder / "passes.hex").write_text("".join(f"{line:08x}\n" for line in passes))
        (folder / "modes.hex").write_text("".join(f"{line:03x}\n" for line in modes))
        (folder / "drain.hex").write_text("".join(f"{beat:032x}\n" for drain in self.drains for beat in drain))
        (folder / "README").write_text(README)


def sparse_pass(rng, rows, low, high, signed=False):
    sizes = [[rng.randrange(low, high) for _ in range(INPUT_BLOCKS)] for _ in range(TILES)]
    weights = make_weights(rng, rows, [random_kept(rng, line) for line in sizes])
    pack = checked_pack(weights, rows)
    require(all(item.count <= BUFFER_BLOCKS for item in pack.tiles), "a tile needs its second buffer")
    if signed:
        activations = [[rng.randrange(-128, 128) for _ in range(16 * rows)] for _ in range(SAMPLES)]
    else:
        activations = uint8_activations(rng, rows)
    return pack, activations, weights


def layer(rng, rows, passes, low, high):
    kept = [random_kept(rng, [rng.randrange(low, high) for _ in range(passes * INPUT_BLOCKS)]) for _ in range(TILES)]
    weights = []
    for index in range(passes):
        window = slice(INPUT_BLOCKS * index, INPUT_BLOCKS * (index + 1))
        weights += make_weights(rng, rows, [kept[tile][window] for tile in range(TILES)])
    activations = uint8_activations(rng, rows, passes * 16 * rows)
    parts = []
    for index in range(passes):
        part = weights[16 * rows * index:16 * rows * (index + 1)]
        inputs = [line[16 * rows * index:16 * rows * (index + 1)] for line in activations]
        pack = checked_pack(part, rows)
        require(all(item.count <= BUFFER_BLOCKS for item in pack.tiles), "a tile needs its second buffer")
        parts.append((pack, inputs, part))
    return parts, weights, activations


def layer_result(weights, activations, setting):
    return drain_image(dense_product(row_inputs(activations, setting), weights))


@case(seed=1211)
def zero_point_layers(rng, rows):
    # layer A at zero point 10 as passes P1 and P2, P2's START queued while P1 runs; layer B's
    # setting written while P2 runs, and a stray setting while layer B's first START waits
    first = (1, 10)
    second = (1, 200)
    layer_a, weights_a, activations_a = layer(rng, rows, 2, 24, 31)
    layer_b, weights_b, activations_b = layer(rng, rows, 2, 20, 29)
    require(max(item.count for item in layer_a[1][0].tiles) >= 24, "P2 is too short for writes in its step 10")

    result = DropCase(rows)
    result.setting(*first)
    result.load(*layer_a[0], first)
    result.command(START)
    result.command(START)
    result.load(*layer_a[1], first)
    result.setting(*second)
    result.command(DRAIN)
    result.command(START)
    result.setting(0, second[1] ^ 0x33)
    result.load(*layer_b[0], second)
    result.setting(*second)
    result.load(*layer_b[1], second)
    result.command(START)
    result.command(DRAIN)

    require(result.drains[0] == layer_result(weights_a, activations_a, first), "layer A differs from the product")
    require(result.drains[1] == layer_result(weights_b, activations_b, second), "layer B differs from the product")

    # P2 at layer B's zero point would change layer A's result
    mixed = dense_product(row_inputs([line[:16 * rows] for line in activations_a], first), weights_a[:16 * rows])
    late = dense_product(row_inputs([line[16 * rows:] for line in activations_a], second), weights_a[16 * rows:])
    total = [[wrap32(mixed[s][n] + late[s][n]) for n in range(COLUMNS)] for s in range(SAMPLES)]
    require(drain_image(total) != result.drains[0], "layer A does not depend on P2's zero point")
    return result


@case(seed=2213)
def uint8_layer(rng, rows):
    # one UINT8 pass at zero point 255, which the stale-setting test runs ahead of each base case
    pack, activations, weights = sparse_pass(rng, rows, 10, 18)
    result = DropCase(rows)
    result.setting(1, 255)
    result.load(pack, activations, weights, (1, 255))
    result.command(START | DRAIN)
    return result


@case(seed=3217)
def uint8_corners(rng, rows):
    result = DropCase(rows)

    # 0x80 is +128 and 0xC8 is +200 as UINT8 with zero point 0, and -128 and -56 as INT8
    pack, _, weights = sparse_pass(rng, rows, 4, 9)
    corners = (0x80, 0xC8, 0x00, 0xFF, 0x7F, 0x81)
    activations = [[0x80] * 16 * rows, [0xC8] * 16 * rows]
    activations += [[rng.choice(corners) for _ in range(16 * rows)] for _ in range(SAMPLES - 2)]
    result.setting(1, 0)
    result.load(pack, activations, weights, (1, 0))
    result.command(START | DRAIN)
    result.setting(0, 0x80)
    result.load(pack, activations, weights, (0, 0x80))
    result.command(START | DRAIN)
    require(result.drains[0] != result.drains[1], "UINT8 and INT8 give the same results")

    # weight -128 on every row of input block 0 of all four tiles into lane 5, and 127 into lane 12
    low_column = 16 * 2 + 5
    high_column = 16 * 1 + 12
    pair = (low_column, high_column)
    kept = [[list(pair)] + [[c for c in group if c not in pair] for group in random_kept(rng, [6, 10, 8])]
            for _ in range(TILES)]
    weights = make_weights(rng, rows, kept)
    for tile in range(TILES):
        for row in range(rows):
            k = 4 * rows * tile + row
            weights[k][low_column] = -128
            weights[k][high_column] = 127
    pack = checked_pack(weights, rows)
    for byte, zero_point, totals in ((0, 255, (1044480, -1036320)), (255, 0, (-1044480, 1036320))):
        activations = uint8_activations(rng, rows)
        for line in activations:
            for tile in range(TILES):
                for row in range(rows):
                    line[4 * rows * tile + row] = byte
        result.setting(1, zero_point)
        result.load(pack, activations, weights, (1, zero_point))
        result.command(START | DRAIN)
        drained = result.drains[-1]
        for sample in range(SAMPLES):
            values = tuple(drain_column(drained, sample, column) for column in pair)
            require(values == totals, f"lane sums {values} at sample {sample}, expected {totals}")
    return result


def dense_uint8_pass(rng, rows):
    # two slots per lane in every input block give exactly 8 full blocks per input block
    while True:
        kept = [[sorted(LANES * slot + lane for lane in range(LANES) for slot in rng.sample(range(4), 2))
                 for _ in range(INPUT_BLOCKS)] for _ in range(TILES)]
        weights = [[0] * COLUMNS for _ in range(16 * rows)]
        for tile in range(TILES):
            for input_block in range(INPUT_BLOCKS):
                for index, column in enumerate(kept[tile][input_block]):
                    for row in range(rows):
                        if index == 0:
                            value = -128
                        elif index == 1:
                            value = 127
                        else:
                            value = rng.choice((-128, 127))
                        weights[4 * rows * tile + rows * input_block + row][column] = value
        pack = checked_pack(weights, rows)
        dense = all(item.count == BUFFER_BLOCKS for item in pack.tiles)
        dense &= all(entry.valid for item in pack.tiles for block in item.blocks for entry in block.fields)
        if dense:
            break
    activations = [[0] * 16 * rows, [255] * 16 * rows]
    activations += [[rng.choice((0, 255)) for _ in range(16 * rows)] for _ in range(SAMPLES - 2)]
    return pack, activations, weights


@case(seed=4219)
def zero_point_sweep(rng, rows):
    # one dense pass at each zero point, activations at 0 and 255, weights at -128 and 127
    pack, activations, weights = dense_uint8_pass(rng, rows)
    result = DropCase(rows)
    for zero_point in (0, 1, 128, 255):
        result.setting(1, zero_point)
        result.load(pack, activations, weights, (1, zero_point))
        result.command(START | DRAIN)
    return result


@case(seed=5227)
def uint8_accumulate(rng, rows):
    setting = (1, 37)
    parts, weights, activations = layer(rng, rows, 4, 12, 31)
    result = DropCase(rows)
    result.setting(*setting)
    for index, part in enumerate(parts):
        result.load(*part, setting)
        result.command(START | DRAIN if index == 3 else START)
    require(result.drains[0] == layer_result(weights, activations, setting), "layer differs from the product")
    return result


@case(seed=6229)
def layer_modes(rng, rows):
    # four layers, each with its own setting, the second of two passes
    result = DropCase(rows)
    for setting, passes in (((0, 200), 1), ((1, 1), 2), ((1, 128), 1), ((0, 1), 1)):
        result.setting(*setting)
        if setting[0] == 0:
            parts = [sparse_pass(rng, rows, 16, 24, signed=True)]
        else:
            parts, _, _ = layer(rng, rows, passes, 16, 24)
        for index, part in enumerate(parts):
            result.load(*part, setting)
            result.command(START | DRAIN if index == len(parts) - 1 else START)
    return result


@case(seed=7231)
def setting_writes(rng, rows):
    settings = [(1, 0x3C), (0, 0xA5), (1, 0xE1), (1, 0x0F)]
    parts = [sparse_pass(rng, rows, 16, 22) for _ in settings]
    result = DropCase(rows)

    # pass 0 runs while pass 1's setting is written
    result.setting(*settings[0])
    result.load(*parts[0], settings[0])
    result.command(START | DRAIN)
    result.setting(*settings[1])

    # pass 2's setting is written while pass 1 drains
    result.load(*parts[1], settings[1])
    result.command(START | DRAIN)
    result.setting(*settings[2])

    # pass 2 waits for its beats while the zero point changes and a second START is dropped
    result.command(START)
    result.write(ZERO_POINT, settings[3][1])
    result.command(START)
    require(result.engine.error == COMMAND_OVERRUN, "the second START is not an overrun")
    result.write(ERROR, COMMAND_OVERRUN)
    result.load(*parts[2], settings[2])
    result.command(DRAIN)

    result.load(*parts[3], settings[3])
    result.command(START | DRAIN)
    return result


@case(seed=8233)
def setting_resets(rng, rows):
    settings = [(1, 0x5A), (1, 0xC3), (1, 0xC3), (1, 0xC3), (0, 0)]
    parts = [sparse_pass(rng, rows, 16, 22) for _ in settings]
    result = DropCase(rows)

    # a write raised during a core reset, then one in the first cycle after a second core reset
    result.setting(1, 0x11)
    result.engine.reset()
    result.write(ZERO_POINT, 0x77)
    result.engine.reset()
    result.write(ZERO_POINT, settings[0][1])
    result.write(ACT_MODE, settings[0][0])
    result.load(*parts[0], settings[0])
    result.command(START | DRAIN)

    # a cfg reset alone leaves ACT_MODE as it is, and the zero point is written after it
    result.write(ZERO_POINT, settings[1][1])
    for index in (1, 2, 3):
        result.load(*parts[index], settings[index])
        result.command(START | DRAIN)

    # The core reset in the middle of a replay of pass 3 returns ACT_MODE and ZERO_POINT to 0. It
    # is written here as that return, since the beats keep the buffer order of a run without a
    # reset, and the testbench moves them to the buffers that the reset leaves.
    result.write(ZERO_POINT, 0)
    result.write(ACT_MODE, 0)
    result.load(*parts[4], settings[4])
    result.command(START | DRAIN)
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the final RTL drop.")
    parser.add_argument("folder", type=Path, help="folder that receives one subfolder per case")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    parser.add_argument("--rows", type=int, default=8, help="PE rows per tile (6 to 8)")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")

    for name in names:
        seed, function = CASES[name]
        try:
            result = function(random.Random(seed), arguments.rows)
            require(len(result.beats) <= MAX_BEATS, f"{len(result.beats)} beats")
            require(len(result.passes) <= MAX_PASSES, f"{len(result.passes)} passes")
            require(len(result.drains) <= MAX_DRAINS, f"{len(result.drains)} drains")
            result.write_files(arguments.folder / name)
        except CaseError as error:
            sys.exit(f"{name}: {error}")
        settings = " ".join(f"{item['setting'][0]}/{item['setting'][1]}" for item in result.passes)
        counts = " ".join("/".join(str(count) for count in item["counts"]) for item in result.passes)
        print(f"{name:18} beats {len(result.beats):5}  drains {len(result.drains)}  "
              f"settings {settings}  blocks {counts}")


if __name__ == "__main__":
    main()
