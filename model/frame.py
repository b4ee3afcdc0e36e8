"""Pair framing, scrambling and error marking, bit-exact with the specification.

Bits are lists of 0/1 in time order.  A pair's message is 10,280 bits; an AM pair
carries the marker group (1,920 bits) and the pad (136 bits) in place of blocks 0 to 7.
The scrambled stream is the data-block bits of consecutive pairs only.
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


def marker_group():
    """The 1,920 marker-group bits: lane i's marker symbol t is pair symbol i + 16t."""
    symbols = [0] * 192
    for lane in range(16):
        for index, value in enumerate(markers.marker_symbols(lane)):
            symbols[lane + 16 * index] = value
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


if __name__ == "__main__":
    clean = self_test()
    broken = self_test(marker=_mark_without_tail)
    print(f"frame self-test: {clean} failing blocks; marking without the previous pair's tail: {broken}")
    sys.exit(0 if clean == 0 and broken > 0 else 1)
