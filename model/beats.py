from .pack import INPUT_BLOCKS, SAMPLES, TILES, input_index, segment_table

ACTIVATION = 0
WEIGHT = 1
MAP = 2
SEGMENT = 3

BANK_WORDS = 128
BUFFER_WORDS = 256


def make_tag(kind, tile, address, commit=False):
    return kind << 10 | tile << 8 | address << 1 | int(commit)


def split_tag(tag):
    return tag >> 10 & 3, tag >> 8 & 3, tag >> 1 & 0x7F, tag & 1


def spare(junk, bits):
    return junk.getrandbits(bits) if junk else 0


def pack_bytes(values, width, junk=None):
    word = 0
    for position in range(width):
        value = values[position] if position < len(values) else spare(junk, 8)
        word |= (value & 0xFF) << 8 * position
    return word


def bank_words(activations, rows, tile, junk=None):
    words = []
    for input_block in range(INPUT_BLOCKS):
        for sample in range(SAMPLES):
            line = [activations[sample][input_index(rows, tile, input_block, row)] for row in range(rows)]
            words.append(pack_bytes(line, 8, junk))
    return words


def activation_beats(tile, words, junk=None):
    beats = []
    for pair in range(BANK_WORDS // 2):
        data = words[2 * pair] | words[2 * pair + 1] << 64
        address = spare(junk, 1) << 6 | pair
        beats.append((make_tag(ACTIVATION, tile, address, pair == BANK_WORDS // 2 - 1), data))
    return beats


# junk fills every unused or ignored bit, which the engine must not see
def buffer_beats(tile, buffer, blocks, rows, count, junk=None):
    beats = []

    for index, block in enumerate(blocks):
        for half in range(2):
            data = 0
            for row in range(4 * half, 4 * half + 4):
                word = pack_bytes(block.weights[row], 4) if row < rows else spare(junk, 32)
                data |= word << 32 * (row % 4)
            beats.append((make_tag(WEIGHT, tile, buffer << 6 | 2 * index + half), data))

    entries = []
    for block in blocks:
        value = block.entry() | spare(junk, 4) << 28
        for position, item in enumerate(block.fields):
            if not item.valid:
                value |= spare(junk, 6) << 7 * position
        entries.append(value)
    for beat in range((len(entries) + 3) // 4):
        data = 0
        for index, value in enumerate(entries[4 * beat:4 * beat + 4]):
            data |= value << 32 * index
        beats.append((make_tag(MAP, tile, spare(junk, 3) << 4 | buffer << 3 | beat), data))

    data = pack_bytes(segment_table(blocks), 5) | count << 40 | spare(junk, 81) << 47
    beats.append((make_tag(SEGMENT, tile, spare(junk, 6) << 1 | buffer, True), data))
    return beats


def interleave(queues):
    order = []
    position = [0] * len(queues)
    while any(position[index] < len(queue) for index, queue in enumerate(queues)):
        for index, queue in enumerate(queues):
            if position[index] < len(queue):
                order.append(queue[position[index]])
                position[index] += 1
    return order


def pass_beats(pack, activations, first_buffers, junk=None, first_sizes=None):
    # phases in this order so that preloaded weights never queue behind activations,
    # which wait for the running pass to end
    first = []
    banks = []
    second = []
    for tile in range(TILES):
        item = pack.tiles[tile]
        if first_sizes is None:
            head, tail = item.buffer_parts()
        else:
            head, tail = item.buffer_parts(first_sizes[tile])
        buffer = first_buffers[tile]
        first.append(buffer_beats(tile, buffer, head, pack.rows, item.count, junk))
        banks.append(activation_beats(tile, bank_words(activations, pack.rows, tile, junk), junk))
        second.append(buffer_beats(tile, 1 - buffer, tail, pack.rows, 0, junk) if tail else [])
    return interleave(first) + interleave(banks) + interleave(second)


def beat_line(beat):
    tag, data = beat
    return f"{tag:03x}{data:032x}"

