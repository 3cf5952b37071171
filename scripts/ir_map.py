#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib
from pathlib import Path

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
BIN_UM = 2.0
SCALE = 2                       # pixels per bin
GAP = 12                        # pixels between the panels
EMPTY = (40, 40, 40)


class MapError(Exception):
    pass


# VOLTAGES
# The sign-off IR check writes the voltage at every supply pin of a cell or
# macro. Each bin keeps the worst drop of the pins inside it. A hardened
# block gets one point of its own, which is drawn large.
def read_drops(path, width, height, supply, rail, blocks):
    if not path.is_file():
        raise MapError(f"{path}: no such file")
    columns = int(width / BIN_UM) + 1
    rows = int(height / BIN_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    points = []
    count = 0
    with open(path) as lines:
        if lines.readline().strip() != HEADER:
            raise MapError(f"{path}: header is not '{HEADER}'")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise MapError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise MapError(f"{path}:{number}: cannot read '{line.strip()}'") from None
            drop = supply - volts if rail == "VDD" else volts
            if fields[0].startswith(blocks):
                points.append((x, y, drop))
            column = min(max(int(x / BIN_UM), 0), columns - 1)
            row = min(max(int(y / BIN_UM), 0), rows - 1)
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            count += 1
    if count == 0:
        raise MapError(f"{path}: no voltages")
    return worst, points, count


# Blue through green and yellow to red from no drop to the limit; white beyond.
def colour(drop, limit):
    if drop is None:
        return EMPTY
    share = drop / limit
    if share > 1.0:
        return (255, 255, 255)
    share = max(share, 0.0)
    stops = [(0.0, (30, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + part * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def bumps(width, height, pitch, pad):
    columns = int((width - pad) // pitch) + 1
    rows = int((height - pad) // pitch) + 1
    left = (width - (columns - 1) * pitch) / 2
    bottom = (height - (rows - 1) * pitch) / 2
    for row in range(rows):
        for column in range(columns):
            yield left + column * pitch, bottom + row * pitch, "VDD" if (row + column) % 2 == 0 else "VSS"


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(data)


def main():
    parser = argparse.ArgumentParser(description="map of static IR drop with the bumps, one panel a rail")
    parser.add_argument("--vdd", required=True, type=Path, help="voltage CSV of VDD")
    parser.add_argument("--vss", required=True, type=Path, help="voltage CSV of VSS")
    parser.add_argument("--width", required=True, type=float, help="die width, um")
    parser.add_argument("--height", required=True, type=float, help="die height, um")
    parser.add_argument("--supply", required=True, type=float, help="supply of the IR check, V")
    parser.add_argument("--limit-pct", required=True, type=float, help="drop at full scale, percent of the supply")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad, um")
    parser.add_argument("--blocks", default="u_slice_", help="instance prefix of hardened blocks")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    limit = args.supply * args.limit_pct / 100.0
    panels = []
    try:
        for rail, path in (("VDD", args.vdd), ("VSS", args.vss)):
            worst, points, count = read_drops(path, args.width, args.height, args.supply, rail, args.blocks)
            drops = [drop for row in worst for drop in row if drop is not None]
            print(f"IR MAP {rail}: {count} pins, worst drop {1000 * max(drops):.2f} mV "
                  f"({100 * max(drops) / args.supply:.2f}% of {args.supply} V)")
            panels.append((rail, worst, points))
    except MapError as problem:
        print(f"IR MAP FAIL: {problem}", file=sys.stderr)
        return 1

    # PANELS
    # VDD above VSS, north up, each bump of the panel's rail as a black square
    # the size of its pad, each block's point as a filled square with a white
    # border, and a colour bar under both.
    image = []
    for index, (rail, worst, points) in enumerate(panels):
        rows = len(worst)
        columns = len(worst[0])
        panel = [[colour(worst[rows - 1 - row][column], limit) for column in range(columns)
                  for _ in range(SCALE)] for row in range(rows) for _ in range(SCALE)]
        half = int(args.pad / BIN_UM * SCALE / 2)
        for x, y, net in bumps(args.width, args.height, args.pitch, args.pad):
            if net != rail:
                continue
            centre_x = int(x / BIN_UM * SCALE)
            centre_y = len(panel) - 1 - int(y / BIN_UM * SCALE)
            for row in range(centre_y - half, centre_y + half + 1):
                for column in (centre_x - half, centre_x + half):
                    if 0 <= row < len(panel) and 0 <= column < len(panel[0]):
                        panel[row][column] = (0, 0, 0)
            for column in range(centre_x - half, centre_x + half + 1):
                for row in (centre_y - half, centre_y + half):
                    if 0 <= row < len(panel) and 0 <= column < len(panel[0]):
                        panel[row][column] = (0, 0, 0)
        for x, y, drop in points:
            centre_x = int(x / BIN_UM * SCALE)
            centre_y = len(panel) - 1 - int(y / BIN_UM * SCALE)
            for row in range(centre_y - 7, centre_y + 8):
                for column in range(centre_x - 7, centre_x + 8):
                    if 0 <= row < len(panel) and 0 <= column < len(panel[0]):
                        edge = abs(row - centre_y) >= 6 or abs(column - centre_x) >= 6
                        panel[row][column] = (255, 255, 255) if edge else colour(drop, limit)
        if index:
            image.extend([[(255, 255, 255)] * len(panel[0]) for _ in range(GAP)])
        image.extend(panel)
    width = len(image[0])
    image.extend([[(255, 255, 255)] * width for _ in range(GAP)])
    bar = [colour(limit * column / (width - 1), limit) for column in range(width)]
    image.extend([list(bar) for _ in range(16)])

    write_png(args.out, image)
    print(f"IR MAP PASS: {args.out}, {width} x {len(image)} pixels, full scale {1000 * limit:.1f} mV")
    return 0


sys.exit(main())
