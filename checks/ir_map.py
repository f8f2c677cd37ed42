#!/usr/bin/env python3
# ============================================================================
# ir_map.py : heat map of static IR drop over the die
# ============================================================================
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BINS_X = 240
SPARSE_PINS = 100
SPARSE_RADIUS = 4
SCALE = 3
BAR_WIDTH = 24
MARGIN = 12
LABEL_WIDTH = 110
TITLE_HEIGHT = 28
NO_DATA = (60, 60, 60)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# Colour scale stops, from no drop to the worst
STOPS = np.array([
    [0.00, 20, 30, 140],
    [0.25, 30, 120, 220],
    [0.50, 40, 190, 90],
    [0.75, 240, 220, 40],
    [1.00, 210, 30, 30],
])

# Glyphs of 5 x 7 dots
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01111", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
}


class MapError(Exception):
    pass


def read_voltages(path):
    if not path.is_file():
        raise MapError("no such file")
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise MapError(f"line 1: header is not {','.join(HEADER)}")
        for row in reader:
            if len(row) != len(HEADER):
                raise MapError(f"line {reader.line_num}: {len(row)} fields instead of {len(HEADER)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise MapError(f"line {reader.line_num}: unparsed {','.join(row)}") from None
            if not all(np.isfinite([x, y, volts])):
                raise MapError(f"line {reader.line_num}: value is not finite")
            points.append((x, y, volts))
    if not points:
        raise MapError("no rows")
    return np.array(points)


def read_die(path):
    """Die outline in um from the DIEAREA line of a DEF."""
    if not path.is_file():
        raise MapError("no such file")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        raise MapError("no UNITS or DIEAREA line")
    x_low, y_low, x_high, y_high = (int(value) / float(units.group(1)) for value in area.groups())
    if x_high <= x_low or y_high <= y_low:
        raise MapError("empty DIEAREA")
    return x_low, y_low, x_high, y_high


def colour(shares):
    channels = [np.interp(shares, STOPS[:, 0], STOPS[:, index]) for index in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def draw_text(image, text, left, top, size=2):
    for glyph_index, character in enumerate(text):
        rows = GLYPHS[character]
        for row_index, row in enumerate(rows):
            for column_index, dot in enumerate(row):
                if dot == "1":
                    y = top + row_index * size
                    x = left + (glyph_index * 6 + column_index) * size
                    image[y:y + size, x:x + size] = INK


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        print("usage: ir_map.py NET.voltage.csv OUT.png SUPPLY_VOLTS [DEF]")
        return 2
    source, target, supply = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    target.unlink(missing_ok=True)
    try:
        supply = float(supply)
        points = read_voltages(source)
    except (MapError, ValueError) as error:
        print(f"FAIL {source}: {error}")
        return 1

    # Map extent: the die of the DEF, else the pins' own extent
    if len(sys.argv) == 5:
        layout = Path(sys.argv[4])
        try:
            x_low, y_low, x_high, y_high = read_die(layout)
        except MapError as error:
            print(f"FAIL {layout}: {error}")
            return 1
        outside = ((points[:, 0] < x_low) | (points[:, 0] > x_high)
                   | (points[:, 1] < y_low) | (points[:, 1] > y_high))
        if outside.any():
            print(f"FAIL {source}: {int(outside.sum())} pins outside the die of {layout}")
            return 1
    else:
        x_low, y_low = points[:, 0].min(), points[:, 1].min()
        x_high, y_high = points[:, 0].max(), points[:, 1].max()

    # Worst drop of each bin
    drops = np.abs(points[:, 2] - supply) * 1e3
    span_x = max(x_high - x_low, 1e-3)
    span_y = max(y_high - y_low, 1e-3)
    pitch = span_x / BINS_X
    bins_y = max(1, int(np.ceil(span_y / pitch)))
    columns = np.minimum((points[:, 0] - x_low) / pitch, BINS_X - 1).astype(int)
    rows = np.minimum((points[:, 1] - y_low) / pitch, bins_y - 1).astype(int)
    worst = np.full((bins_y, BINS_X), -1.0)
    np.maximum.at(worst, (rows, columns), drops)

    # A net with few pins, such as the switched supply at the top, which
    # feeds each partition at one pin, gets a square around each pin.
    if len(points) < SPARSE_PINS:
        for row, column, drop in zip(rows, columns, drops):
            square = worst[max(row - SPARSE_RADIUS, 0):row + SPARSE_RADIUS + 1,
                           max(column - SPARSE_RADIUS, 0):column + SPARSE_RADIUS + 1]
            np.maximum(square, drop, out=square)

    # Map, north up
    top_drop = max(drops.max(), 1e-6)
    tiles = colour(np.clip(worst / top_drop, 0, 1))
    tiles[worst < 0] = NO_DATA
    tiles = tiles[::-1].repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    map_height, map_width, _ = tiles.shape
    height = TITLE_HEIGHT + map_height + 2 * MARGIN
    width = map_width + BAR_WIDTH + LABEL_WIDTH + 3 * MARGIN
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)
    image[TITLE_HEIGHT + MARGIN:TITLE_HEIGHT + MARGIN + map_height, MARGIN:MARGIN + map_width] = tiles

    # Worst place, marked with a cross
    at = int(np.argmax(drops))
    mark_x = MARGIN + columns[at] * SCALE + SCALE // 2
    mark_y = TITLE_HEIGHT + MARGIN + (bins_y - 1 - rows[at]) * SCALE + SCALE // 2
    image[max(mark_y - 6, 0):mark_y + 7, mark_x] = (255, 255, 255)
    image[mark_y, max(mark_x - 6, 0):mark_x + 7] = (255, 255, 255)

    # Colour bar in mV
    bar_left = 2 * MARGIN + map_width
    bar_top = TITLE_HEIGHT + MARGIN
    shares = np.linspace(1, 0, map_height)
    image[bar_top:bar_top + map_height, bar_left:bar_left + BAR_WIDTH] = colour(shares)[:, None, :]
    for share in (0, 0.25, 0.5, 0.75, 1):
        y = bar_top + int(round((1 - share) * (map_height - 1)))
        image[y, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 4] = INK
        label_top = min(max(y - 7, 0), height - 14)
        draw_text(image, f"{share * top_drop:.2f} mV", bar_left + BAR_WIDTH + 8, label_top)
    draw_text(image, f"worst {top_drop:.2f} mV", MARGIN, 8)

    target.parent.mkdir(parents=True, exist_ok=True)
    write_png(target, image)
    print(f"{target}: worst drop {top_drop:.2f} mV at ({points[at, 0]:.2f}, {points[at, 1]:.2f}) um, "
          f"{len(points)} pins, {pitch:.2f} um bins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
