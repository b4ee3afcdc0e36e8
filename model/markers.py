"""Alignment marker values of the 16 PCS lanes, from IEEE 802.3 Table 119-2.

CM0..CM5 are common to every lane, UM3..UM5 are the complements of UM0..UM2, and UP2 is
the complement of UP1.
"""

COMMON = (0x9A, 0x4A, 0x26)

# lane: (UP0, UP1, UP2, UM0, UM1, UM2)
LANE_BYTES = {
    0: (0xB6, 0xD9, 0x26, 0x01, 0x71, 0xF3),
    1: (0x04, 0x67, 0x98, 0x5A, 0xDE, 0x7E),
    2: (0x46, 0xFE, 0x01, 0x3E, 0xF3, 0x56),
    3: (0x5A, 0x84, 0x7B, 0x86, 0x80, 0xD0),
    4: (0xE1, 0x19, 0xE6, 0x2A, 0x51, 0xF2),
    5: (0xF2, 0x4E, 0xB1, 0x12, 0x4F, 0xD1),
    6: (0x3D, 0xEE, 0x11, 0x42, 0x9C, 0xA1),
    7: (0x22, 0x32, 0xCD, 0xD6, 0x76, 0x5B),
    8: (0x60, 0x9F, 0x60, 0xE1, 0x73, 0x75),
    9: (0x6B, 0xA2, 0x5D, 0x71, 0xC4, 0x3C),
    10: (0xFA, 0x04, 0xFB, 0x95, 0xEB, 0xD8),
    11: (0x6C, 0x71, 0x8E, 0x22, 0x66, 0x38),
    12: (0x18, 0x5B, 0xA4, 0xA2, 0xF6, 0x95),
    13: (0x14, 0xCC, 0x33, 0x31, 0x97, 0xC3),
    14: (0xD0, 0xB1, 0x4E, 0xCA, 0xFB, 0xA6),
    15: (0xB4, 0x56, 0xA9, 0xA6, 0xBA, 0x79),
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


# Lane 0's whole marker as Table 119-2 prints it, to check the byte order above
LANE0_MARKER = "9A4A26B665B5D9D90171F326FE8E0C"


def self_test():
    """Returns the number of failed checks."""
    failures = 0
    um0 = [LANE_BYTES[lane][3] for lane in range(16)]
    failures += len(set(um0)) != 16
    for lane in range(16):
        _, up1, up2 = LANE_BYTES[lane][:3]
        failures += up2 != up1 ^ 0xFF
    failures += bytes(marker_bytes(0)) != bytes.fromhex(LANE0_MARKER)
    return failures


if __name__ == "__main__":
    result = self_test()
    print("marker self-test:", result, "failed checks")
    raise SystemExit(1 if result else 0)
