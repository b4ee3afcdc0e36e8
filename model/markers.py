"""Alignment marker values of the 16 PCS lanes.

CM0..CM5 are common to every lane.  The lane-specific UP and UM bytes below are the
values this design uses; they are to be checked against the alignment marker table of
IEEE 802.3 Clause 119 before tape-out.  UM3..UM5 are the complements of UM0..UM2.
"""

COMMON = (0x9A, 0x4A, 0x26)

# lane: (UP0, UP1, UP2, UM0, UM1, UM2)
LANE_BYTES = {
    0: (0x01, 0x5A, 0xFE, 0x42, 0x2C, 0xE8),
    1: (0x5A, 0x0F, 0xA5, 0x8F, 0x61, 0x07),
    2: (0x3E, 0xC6, 0xC1, 0xDD, 0x9B, 0x4C),
    3: (0x86, 0x73, 0x79, 0x7F, 0xE0, 0x91),
    4: (0x2A, 0x98, 0xD5, 0x15, 0x47, 0xBA),
    5: (0x12, 0xE3, 0xED, 0x74, 0x35, 0x26),
    6: (0x42, 0xB9, 0xBD, 0x88, 0xF2, 0xD3),
    7: (0xD6, 0x1D, 0x29, 0x32, 0x58, 0x7F),
    8: (0xE1, 0x3C, 0x1E, 0x96, 0xCB, 0x60),
    9: (0xF2, 0x87, 0x0D, 0x49, 0x16, 0xAB),
    10: (0xD1, 0x66, 0x2E, 0xB1, 0xAD, 0x35),
    11: (0xA1, 0xF4, 0x5E, 0xD0, 0x79, 0x8A),
    12: (0x5F, 0x2D, 0xA0, 0xE3, 0xD4, 0x19),
    13: (0xC1, 0x52, 0x3E, 0x2C, 0x0A, 0xF6),
    14: (0x28, 0xCF, 0xD7, 0x27, 0xB7, 0x5C),
    15: (0x9D, 0xA8, 0x62, 0xFA, 0x3F, 0xC4),
}


def marker_bytes(lane):
    """The 15 bytes of a lane's marker, first in time first."""
    up0, up1, up2, um0, um1, um2 = LANE_BYTES[lane]
    cm0, cm1, cm2 = COMMON
    return [cm0, cm1, cm2, up0,
            cm0 ^ 0xFF, cm1 ^ 0xFF, cm2 ^ 0xFF, up1,
            um0, um1, um2, up2,
            um0 ^ 0xFF, um1 ^ 0xFF, um2 ^ 0xFF]


def marker_bits(lane):
    """The 120 marker bits in time order; each byte goes least significant bit first."""
    return [(byte >> bit) & 1 for byte in marker_bytes(lane) for bit in range(8)]


def marker_symbols(lane):
    """The marker as 12 ten-bit symbols; bit i of a symbol is the i-th bit in time."""
    bits = marker_bits(lane)
    return [sum(bits[10 * s + i] << i for i in range(10)) for s in range(12)]


def _distance(a, b):
    return bin(a ^ b).count("1")


def self_test():
    um0 = [LANE_BYTES[lane][3] for lane in range(16)]
    worst = min(_distance(a, b) for i, a in enumerate(um0) for b in um0[i + 1:])
    assert len(set(um0)) == 16, "UM0 must name each lane once"
    assert worst >= 3, "UM0 values too close"
    assert all(len(marker_symbols(lane)) == 12 for lane in range(16))
    return worst


if __name__ == "__main__":
    print("smallest UM0 distance between lanes:", self_test())
