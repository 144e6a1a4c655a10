from .beats import ACTIVATION, BANK_WORDS, BUFFER_WORDS, MAP, WEIGHT, split_tag
from .pack import BLOCK_COLUMNS, BUFFER_BLOCKS, COLUMNS, LANES, PASS_BLOCKS, ROWS_RANGE, SAMPLES, TILES

LANE_CONFLICT = 1
SLOT_CONFLICT = 2
COMMAND_OVERRUN = 4
START = 1
DRAIN = 2
PSUM_BITS = 20
DRAIN_BEATS = SAMPLES * COLUMNS // 4

# registers
ID = 0x000
COMMAND = 0x004
STATUS = 0x008
ERROR = 0x00C
COUNT = 0x010
PASS_CYCLES = 0x014
ZERO_POINT = 0x020
ACT_MODE = 0x024
SCRATCH = 0x03C
ID_CODE = 0x5353
REVISIONS = (1, 2)


class EngineError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


def row_input(byte, mode, zero_point):
    # mode 1 is UINT8 less the zero point, 9 bits signed; mode 0 is INT8 and ignores the zero point
    if mode:
        return (byte & 0xFF) - zero_point
    return signed(byte, 8)


class Command:
    def __init__(self, kind, setting=None):
        self.kind = kind
        self.setting = setting
        self.result = None


class Engine:
    def __init__(self, rows, revision=1):
        if rows not in ROWS_RANGE:
            raise ValueError(f"ROWS {rows} outside 6 to 8")
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is neither 1 nor 2")
        self.rows = rows
        self.revision = revision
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
        self.scratch = 0

        # drop registers, and the copy that every tile holds of the running pass's setting
        self.zero_point = 0
        self.act_mode = 0
        self.tile_setting = (0, 0)

        self.pending = []
        self.ended = []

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
                self.advance()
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
            self.advance()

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
            activations.append([row_input(word >> 8 * row, *self.tile_setting) for row in range(self.rows)])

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

    def setting(self):
        return self.act_mode, self.zero_point

    def start(self, setting=None):
        for tile in range(TILES):
            if not self.bank_closed[tile]:
                raise EngineError(f"tile {tile}: activation bank not committed at the start")
        schedules = [self.schedule(tile) for tile in range(TILES)]
        self.tile_setting = self.setting() if setting is None else setting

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

    def ready(self):
        # a crossing tile's second buffer is awaited here, where the hardware would take idle steps
        if not all(self.bank_closed):
            return False
        for tile in range(TILES):
            first = self.next_buffer[tile]
            if not self.buffer_closed[tile][first] or self.segments[tile][first] is None:
                return False
            table, count = self.segments[tile][first]
            second = 1 - first
            if count > table[4] and (not self.buffer_closed[tile][second] or self.segments[tile][second] is None):
                return False
        return True

    def advance(self):
        while self.pending:
            command = self.pending[0]
            if command.kind == START:
                if not self.ready():
                    return
                command.result = self.start(command.setting)
            else:
                command.result = self.drain()
            self.pending.pop(0)
            self.ended.append(command)

    # Commands run in the order in which they are written, and a write with both bits queues the
    # start first. A start captures the drop's setting when it is queued and waits for its inputs.
    def command(self, value):
        written = {}
        for kind in (START, DRAIN):
            if not value & kind:
                continue
            if self.is_pending(kind):
                self.error |= COMMAND_OVERRUN
                continue
            written[kind] = Command(kind, self.setting() if kind == START else None)
            self.pending.append(written[kind])
        self.advance()

        counts, drained = (written[kind].result if kind in written else None for kind in (START, DRAIN))
        return counts, drained

    def is_pending(self, kind):
        return any(command.kind == kind for command in self.pending)

    def write_register(self, address, value):
        address &= 0xFFC
        if address == COMMAND:
            return self.command(value)
        if address == ERROR:
            self.error &= ~value
        elif address == SCRATCH:
            self.scratch = value & 0xFFFFFFFF
        elif address == ZERO_POINT and self.revision > 1:
            self.zero_point = value & 0xFF
        elif address == ACT_MODE and self.revision > 1:
            self.act_mode = value & 1
        return None

    def read_register(self, address):
        address &= 0xFFC
        if address == ID:
            return ID_CODE << 16 | self.revision << 8 | self.rows
        if address == ERROR:
            return self.error
        if address == SCRATCH:
            return self.scratch
        if address == ZERO_POINT:
            return self.zero_point
        if address == ACT_MODE:
            return self.act_mode
        if address in (STATUS, COUNT, PASS_CYCLES):
            raise EngineError(f"register {address:#05x} is not modelled")
        return 0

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
