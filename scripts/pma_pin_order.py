#!/usr/bin/env python3
"""Writes the PMA pin order of the routed block as CSV, from its DEF.

Usage: pma_pin_order.py DEF CSV
"""
import hashlib
import re
import sys

PORTS = {"pma_rx_data": "west", "pma_tx_data": "east"}
LANES = 4
LANE_BITS = 280


def fail(text):
    sys.exit(f"pma_pin_order: {text}")


def read_def(path):
    """Returns the DEF units, the die outline's vertices and the pins as
    {name: (layer, (x0, y0, x1, y1))} in DEF units, placed."""
    units = None
    outline = None
    pins = {}
    section = False
    entry = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    outline = [(int(x), int(y)) for x, y in points]
                elif words[0] == "PINS":
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            entry.extend(words)
            if words[-1] == ";":
                name, pin = pin_shape(entry)
                pins[name] = pin
                entry = []
    if units is None or outline is None or not section:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, outline, pins


def pin_shape(words):
    text = " ".join(words)
    name = words[1]
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not layer or not place:
        return name, None
    if place.group(3) != "N" or text.count("+ LAYER") != 1:
        fail(f"pin {name}: only one shape in orientation N is read: {text}")
    x, y = int(place.group(1)), int(place.group(2))
    box = [int(value) for value in layer.groups()[1:]]
    return name, (layer.group(1), (x + box[0], y + box[1], x + box[2], y + box[3]))


def edge_name(box, outline):
    """The die edge that the pin's shape touches, by the side the edge faces."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    x0, y0, x1, y1 = box
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and x0 <= ax <= x1 and max(y0, min(ay, by)) < min(y1, max(ay, by)):
            return {min(xs): "west", max(xs): "east"}.get(ax, "notch")
        if ay == by and y0 <= ay <= y1 and max(x0, min(ax, bx)) < min(x1, max(ax, bx)):
            return {min(ys): "south", max(ys): "north"}.get(ay, "notch")
    return None


def main():
    if len(sys.argv) != 3:
        fail("usage: pma_pin_order.py DEF CSV")
    def_path, csv_path = sys.argv[1:]
    units, outline, pins = read_def(def_path)
    digest = hashlib.sha256()
    with open(def_path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)

    rows = []
    problems = []
    for port, side in PORTS.items():
        bits = {}
        for name, pin in pins.items():
            match = re.fullmatch(rf"{port}\[(\d+)\]", name)
            if match:
                bits[int(match.group(1))] = (name, pin)
        if sorted(bits) != list(range(LANES * LANE_BITS)):
            problems.append(f"{port} has {len(bits)} bits, not 0 to {LANES * LANE_BITS - 1}")
            continue
        lane_top = None
        for bit in range(LANES * LANE_BITS):
            name, pin = bits[bit]
            if pin is None:
                problems.append(f"{name} is not placed")
                continue
            layer, box = pin
            edge = edge_name(box, outline)
            if edge != side:
                problems.append(f"{name} lies on the {edge or 'inside of the'} edge, not the {side} one")
            x = (box[0] + box[2]) / 2 / units
            y = (box[1] + box[3]) / 2 / units
            lane, lane_bit = divmod(bit, LANE_BITS)

            # order rule: bit order from the south within a lane, lanes from the south
            if lane_bit == 0:
                if lane_top is not None and y <= lane_top:
                    problems.append(f"{name} starts lane {lane} below the end of lane {lane - 1}")
            elif y <= rows[-1][-1]:
                problems.append(f"{name} is not north of bit {bit - 1}")
            lane_top = y
            rows.append([port, bit, lane, lane_bit, edge, layer, x, y])
    if problems:
        faults = f"{len(problems)} fault" + ("s" if len(problems) > 1 else "")
        fail(f"{faults} in the pin order of {def_path}, such as: " + "; ".join(problems[:5]))

    width = (max(x for x, _ in outline) - min(x for x, _ in outline)) / units
    height = (max(y for _, y in outline) - min(y for _, y in outline)) / units
    with open(csv_path, "w") as target:
        target.write("# PMA pin order of rsfec, generated by scripts/pma_pin_order.py (make pin-order); do not edit\n")
        target.write(f"# from {def_path}, sha256 {digest.hexdigest()}, die {width:.3f} x {height:.3f} um\n")
        target.write("port,bit,pma_lane,lane_bit,edge,layer,x_um,y_um\n")
        for port, bit, lane, lane_bit, edge, layer, x, y in rows:
            target.write(f"{port},{bit},{lane},{lane_bit},{edge},{layer},{x:.3f},{y:.3f}\n")
    print(f"pma_pin_order: {len(rows)} pins written to {csv_path}")


if __name__ == "__main__":
    main()
