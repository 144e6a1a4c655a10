from .beats import ACTIVATION, BANK_WORDS, BUFFER_WORDS, MAP, WEIGHT, split_tag
from .pack import BLOCK_COLUMNS, BUFFER_BLOCKS, COLUMNS, LANES, PASS_BLOCKS, ROWS_RANGE, SAMPLES, TILES

LANE_CONFLICT = 1
SLOT_CONFLICT = 2
START = 1
DRAIN = 2
PSUM_BITS = 20
DRAIN_BEATS = SAMPLES * COLUMNS // 4


class EngineError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


class Engine:
    def __init__(self, rows):
        if rows not in ROWS_RANGE:
            raise ValueError(f"ROWS {rows} outside 6 to 8")
        self.rows = rows
        self.reset()

    def reset(self):
        self.banks = [[None] * BANK_WORDS for _ in range(TILES)]
        self.buffers = [[[None] * BUFFER_WORDS for _ in range(2)] for _ in range(TILES)]
        self.maps = [[None] * 2 * BUFFER_BLOCKS for _ in range(TILES)]
        self.segments = [[None, None] for _ in range(TILES)]
        self.bank_closed = [False] * TILES
        self.buffer_closed = [[False, False] for _ in range(TILES)]
        self.next_buffer = [0] * TILES
        self.accumulators = [[0] * COLUMNS for _ in range(SAMPLES)]
        self.error = 0

    def load(self, tag, data):
        kind, tile, address, commit = split_tag(tag)

        if kind == ACTIVATION:
            if self.bank_closed[tile]:
                raise EngineError(f"tile {tile}: activation beat for a committed bank")
            pair = address & 0x3F
            self.banks[tile][2 * pair] = data & (1 << 64) - 1
            self.banks[tile][2 * pair + 1] = data >> 64 & (1 << 64) - 1
            if commit:
                self.bank_closed[tile] = True
            return

        if kind == WEIGHT:
            buffer = address >> 6 & 1
        elif kind == MAP:
            buffer = address >> 3 & 1
        else:
            buffer = address & 1
        if self.buffer_closed[tile][buffer]:
            raise EngineError(f"tile {tile}: beat for committed buffer {buffer}")

        if kind == WEIGHT:
            beat = address & 0x3F
            for index in range(4):
                self.buffers[tile][buffer][4 * beat + index] = data >> 32 * index & 0xFFFFFFFF
        elif kind == MAP:
            beat = address & 7
            for index in range(4):
                self.maps[tile][BUFFER_BLOCKS * buffer + 4 * beat + index] = data >> 32 * index & 0xFFFFFFF
        else:
            table = [0] + [data >> 8 * index & 0xFF for index in range(1, 5)]
            self.segments[tile][buffer] = (table, data >> 40 & 0x7F)

        if commit:
            self.buffer_closed[tile][buffer] = True

    def schedule(self, tile):
        first = self.next_buffer[tile]
        if not self.buffer_closed[tile][first] or self.segments[tile][first] is None:
            raise EngineError(f"tile {tile}: buffer {first} not committed at the start")
        table, count = self.segments[tile][first]
        if count > PASS_BLOCKS:
            raise EngineError(f"tile {tile}: pass block count {count}")

        blocks = [(first, index) for index in range(min(count, table[4]))]
        if count > table[4]:
            other = 1 - first
            if not self.buffer_closed[tile][other] or self.segments[tile][other] is None:
                raise EngineError(f"tile {tile}: second buffer {other} not committed")
            blocks += [(other, index) for index in range(count - table[4])]
        return blocks

    def block_columns(self, tile, buffer, index):
        table = self.segments[tile][buffer][0]
        input_block = sum(1 for value in table[1:4] if value <= index)

        activations = []
        for sample in range(SAMPLES):
            word = self.banks[tile][32 * input_block + sample]
            if word is None:
                raise EngineError(f"tile {tile}: activation word {32 * input_block + sample} never written")
            activations.append([signed(word >> 8 * row, 8) for row in range(self.rows)])

        weights = []
        for row in range(self.rows):
            word = self.buffers[tile][buffer][8 * index + row]
            if word is None:
                raise EngineError(f"tile {tile}: buffer {buffer} word {8 * index + row} never written")
            weights.append([signed(word >> 8 * position, 8) for position in range(BLOCK_COLUMNS)])

        entry = self.maps[tile][BUFFER_BLOCKS * buffer + index]
        if entry is None:
            raise EngineError(f"tile {tile}: map entry {BUFFER_BLOCKS * buffer + index} never written")

        columns = []
        for position in range(BLOCK_COLUMNS):
            value = entry >> 7 * position & 0x7F
            if not value >> 6:
                continue
            psums = []
            for sample in range(SAMPLES):
                total = sum(activations[sample][row] * weights[row][position] for row in range(self.rows))
                if signed(total, PSUM_BITS) != total:
                    raise EngineError(f"partial sum {total} outside {PSUM_BITS} bits")
                psums.append(total)
            columns.append((value >> 4 & 3, value & 0xF, psums))
        return columns

    def merge(self, step_columns):
        # lane conflict within a tile
        kept = []
        for columns in step_columns:
            lanes = set()
            for slot, lane, psums in columns:
                if lane in lanes:
                    self.error |= LANE_CONFLICT
                    continue
                lanes.add(lane)
                kept.append((slot, lane, psums))

        # slot conflict between tiles
        owners = {}
        added = []
        for slot, lane, psums in kept:
            if owners.setdefault(lane, slot) != slot:
                self.error |= SLOT_CONFLICT
                continue
            added.append((slot, lane, psums))

        for slot, lane, psums in added:
            column = LANES * slot + lane
            for sample in range(SAMPLES):
                self.accumulators[sample][column] = wrap32(self.accumulators[sample][column] + psums[sample])

    def start(self):
        for tile in range(TILES):
            if not self.bank_closed[tile]:
                raise EngineError(f"tile {tile}: activation bank not committed at the start")
        schedules = [self.schedule(tile) for tile in range(TILES)]

        # block k of every tile runs in step k
        steps = max(len(blocks) for blocks in schedules)
        for step in range(steps):
            step_columns = []
            for tile in range(TILES):
                if step < len(schedules[tile]):
                    step_columns.append(self.block_columns(tile, *schedules[tile][step]))
                else:
                    step_columns.append([])
            self.merge(step_columns)

        for tile, blocks in enumerate(schedules):
            first = self.next_buffer[tile]
            used = {first} | {buffer for buffer, _ in blocks}
            for buffer in used:
                self.buffer_closed[tile][buffer] = False
            self.bank_closed[tile] = False
            self.next_buffer[tile] = blocks[-1][0] ^ 1 if blocks else first ^ 1
        return [len(blocks) for blocks in schedules]

    # Commands take effect in the order in which they are written, and a write with both bits
    # starts the pass before it drains. A drain thus holds every pass started since the last one.
    def command(self, value):
        counts = self.start() if value & START else None
        drained = self.drain() if value & DRAIN else None
        return counts, drained

    def drain(self):
        beats = drain_image(self.accumulators)
        self.accumulators = [[0] * COLUMNS for _ in range(SAMPLES)]
        return beats


def drain_image(results):
    beats = []
    for beat in range(DRAIN_BEATS):
        sample = beat // 16
        base = 4 * (beat % 16)
        data = 0
        for index in range(4):
            data |= (results[sample][base + index] & 0xFFFFFFFF) << 32 * index
        beats.append(data)
    return beats
