"""Pair framing, scrambling and error marking, bit-exact with the specification.

Bits are lists of 0/1 in time order.  A pair's message is 10,280 bits; an AM pair
carries the marker group (1,920 bits) and the pad (136 bits) in place of blocks 0 to 7.
The scrambled stream is the data-block bits of consecutive pairs only.  Pair symbol
16r + c lies in row r and column c of the pair and travels on PCS lane c in even rows and
on lane c XOR 1 in odd rows, as the public reference models of IEEE 802.3 Clause 119 read
its symbol distribution.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import markers  # noqa: E402

BLOCK_BITS = 257
MESSAGE_BITS = 10280
MARKER_GROUP_BITS = 1920
PAD_BITS = 136
FIRST_AM_BLOCK = 8
HEADER_TARGET = (0, 1, 1, 1, 1)


class Scrambler:
    """Self-synchronising scrambler 1 + x^39 + x^58 over the data-block stream."""

    def __init__(self, history=None):
        self.history = list(history) if history else [0] * 58

    def scramble(self, bits):
        out = []
        for bit in bits:
            value = bit ^ self.history[-39] ^ self.history[-58]
            self.history = self.history[1:] + [value]
            out.append(value)
        return out

    def descramble(self, bits):
        out = []
        for bit in bits:
            out.append(bit ^ self.history[-39] ^ self.history[-58])
            self.history = self.history[1:] + [bit]
        return out


def data_blocks(am_pair):
    """Indices of a pair's data blocks."""
    return range(FIRST_AM_BLOCK if am_pair else 0, MESSAGE_BITS // BLOCK_BITS)


def pcs_lane(symbol):
    """PCS lane of a pair symbol."""
    row, column = divmod(symbol, 16)
    return column ^ (row % 2)


def distribute(pair_symbols, lane_of=pcs_lane):
    """The 16 lanes' symbol sequences of one pair."""
    lanes = [[] for _ in range(16)]
    for symbol, value in enumerate(pair_symbols):
        lanes[lane_of(symbol)].append(value)
    return lanes


def gather(lanes, lane_of=pcs_lane):
    """A pair's symbols from its 16 lanes' sequences."""
    taken = [0] * 16
    pair_symbols = []
    for symbol in range(sum(len(lane) for lane in lanes)):
        lane = lane_of(symbol)
        pair_symbols.append(lanes[lane][taken[lane]])
        taken[lane] += 1
    return pair_symbols


def marker_group_symbols():
    """The 192 marker-group symbols, so that every lane's first 12 symbols are its marker."""
    return gather([markers.marker_symbols(lane) for lane in range(16)])


def marker_group():
    """The 1,920 marker-group bits."""
    symbols = marker_group_symbols()
    return [(symbols[k // 10] >> (k % 10)) & 1 for k in range(MARKER_GROUP_BITS)]


def build_message(scrambled_blocks, am_pair, pad=None):
    """Message bits of a pair from its scrambled data blocks (lists of 257 bits)."""
    blocks = list(scrambled_blocks)
    assert len(blocks) == len(data_blocks(am_pair))
    head = []
    if am_pair:
        head = marker_group() + (list(pad) if pad else [0] * PAD_BITS)
    return head + [bit for block in blocks for bit in block]


def data_bits(message, am_pair):
    """The data-block bits of a message, as the scrambler sees them."""
    start = FIRST_AM_BLOCK * BLOCK_BITS if am_pair else 0
    return list(message[start:])


def mark(message, am_pair, tail):
    """Force every header of the pair so that the far end descrambles it to 0,1,1,1,1.

    tail is the last 58 data bits of the previous pair, as transmitted.
    """
    stream = list(tail) + data_bits(message, am_pair)
    offset = len(tail)
    for block in range(len(data_blocks(am_pair))):
        for index, target in enumerate(HEADER_TARGET):
            n = offset + block * BLOCK_BITS + index
            stream[n] = target ^ stream[n - 39] ^ stream[n - 58]
    marked = list(message)
    start = FIRST_AM_BLOCK * BLOCK_BITS if am_pair else 0
    marked[start:] = stream[offset:]
    return marked


def message_to_symbols(message):
    return [sum(message[10 * k + i] << i for i in range(10)) for k in range(MESSAGE_BITS // 10)]


def split_codewords(pair_symbols):
    return pair_symbols[0::2], pair_symbols[1::2]


def self_test(seed=1, pairs=6, period=3, marker=mark):
    """Marks every other pair and checks the far end's view of every block."""
    rng = random.Random(seed)
    tx = Scrambler()
    rx = Scrambler()
    tail = [0] * 58
    failures = 0
    for number in range(pairs):
        am_pair = number % period == 0
        plain = []
        for _ in data_blocks(am_pair):
            header = [1, 0, 0, 0, 0] if rng.random() < 0.5 else [0, 1, 0, 0, 0]
            plain.append(header + [rng.randint(0, 1) for _ in range(BLOCK_BITS - 5)])
        scrambled = [tx.scramble(block) for block in plain]
        message = build_message(scrambled, am_pair)
        marked_pair = number % 2 == 1
        if marked_pair:
            message = marker(message, am_pair, tail)
        received = rx.descramble(data_bits(message, am_pair))
        for index, block in enumerate(plain):
            got = received[index * BLOCK_BITS:(index + 1) * BLOCK_BITS]
            if marked_pair:
                failures += tuple(got[:5]) != (0, 1, 1, 1, 1)
            else:
                failures += got != block
        tail = data_bits(message, am_pair)[-58:]
    return failures


def _mark_without_tail(message, am_pair, tail):
    return mark(message, am_pair, [0] * len(tail))


def distribution_test(seed=2, lane_of=pcs_lane):
    """Checks an AM pair's lanes against the clause's rule, written out a second time.

    In row r, lanes 2j and 2j+1 carry symbol 8r+j of codewords A and B for even r, and
    of B and A for odd r; every lane starts with its own marker.  Returns the failures.
    """
    rng = random.Random(seed)
    pair_symbols = marker_group_symbols() + [rng.randrange(1024) for _ in range(1088 - 192)]
    codeword_a, codeword_b = split_codewords(pair_symbols)
    lanes = distribute(pair_symbols, lane_of)
    failures = int(gather(lanes, lane_of) != pair_symbols)
    for row in range(68):
        for j in range(8):
            first, second = (codeword_a, codeword_b) if row % 2 == 0 else (codeword_b, codeword_a)
            failures += lanes[2 * j][row] != first[8 * row + j]
            failures += lanes[2 * j + 1][row] != second[8 * row + j]
    for lane in range(16):
        failures += lanes[lane][:12] != markers.marker_symbols(lane)
    return failures


def _lane_by_column(symbol):
    return symbol % 16


if __name__ == "__main__":
    clean = self_test()
    broken = self_test(marker=_mark_without_tail)
    print(f"frame self-test: {clean} failing blocks; marking without the previous pair's tail: {broken}")
    spread = distribution_test()
    by_column = distribution_test(lane_of=_lane_by_column)
    print(f"distribution self-test: {spread} failures; lane by column alone: {by_column}")
    sys.exit(0 if clean == 0 and broken > 0 and spread == 0 and by_column > 0 else 1)
