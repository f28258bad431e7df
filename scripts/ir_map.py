#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_map.py  Static drop map of one rail as PNG
# ----------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Blue through green and yellow to red
RAMP = [(0.0, (40, 60, 160)), (0.35, (40, 170, 90)), (0.7, (240, 210, 40)), (1.0, (210, 40, 30))]


def fail(message):
    print(f"ir_map FAIL {message}")
    sys.exit(1)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("csv_file", type=Path, help="NET.voltage.csv of the drop analysis")
parser.add_argument("png", type=Path)
parser.add_argument("--supply", type=float, default=0.7, help="rail voltage in V")
parser.add_argument("--ground", action="store_true", help="the rail is a ground net")
parser.add_argument("--scale-mv", type=float, default=0.0,
                    help="drop at the top of the colour scale (default: the worst drop)")
parser.add_argument("--sources", type=Path, help="feed points file: net layer x y per line")
parser.add_argument("--net", default="VDD")
parser.add_argument("--pixel-um", type=float, default=1.0)
arguments = parser.parse_args()

# ======================================================================
# Voltages
# ======================================================================

if not arguments.csv_file.is_file():
    fail(f"{arguments.csv_file} is missing")
points = []
with arguments.csv_file.open(newline="", errors="replace") as stream:
    reader = csv.reader(stream)
    header = next(reader, None)
    if header != COLUMNS:
        fail(f"{arguments.csv_file}: unexpected header {header}")
    for number, row in enumerate(reader, 2):
        if len(row) != len(COLUMNS):
            fail(f"{arguments.csv_file}:{number}: {len(row)} fields")
        try:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except ValueError:
            fail(f"{arguments.csv_file}:{number}: unreadable number in {row[3:]}")
        points.append((x, y, volts))
if not points:
    fail(f"{arguments.csv_file} holds no voltage")

data = numpy.array(points)
if arguments.ground:
    drop_mv = data[:, 2] * 1000.0
else:
    drop_mv = (arguments.supply - data[:, 2]) * 1000.0
worst = float(drop_mv.max())
scale = arguments.scale_mv if arguments.scale_mv > 0 else max(worst, 1e-6)

# ======================================================================
# Picture
# ======================================================================

# Each pixel shows the worst drop of the pins inside it, and pixels with
# no pin take the nearest filled pixel of their row, or of the nearest
# row with pins
x_low, y_low = data[:, 0].min(), data[:, 1].min()
columns = int((data[:, 0].max() - x_low) / arguments.pixel_um) + 1
rows = int((data[:, 1].max() - y_low) / arguments.pixel_um) + 1
grid = numpy.full((rows, columns), numpy.nan)
column_index = ((data[:, 0] - x_low) / arguments.pixel_um).astype(int)
row_index = rows - 1 - ((data[:, 1] - y_low) / arguments.pixel_um).astype(int)
for row, column, value in zip(row_index, column_index, drop_mv):
    if numpy.isnan(grid[row, column]) or value > grid[row, column]:
        grid[row, column] = value
for row in range(rows):
    filled = numpy.flatnonzero(~numpy.isnan(grid[row]))
    if filled.size:
        nearest = filled[numpy.abs(numpy.arange(columns)[:, None] - filled[None, :]).argmin(axis=1)]
        grid[row] = grid[row, nearest]
filled_rows = numpy.flatnonzero(~numpy.isnan(grid[:, 0]))
if filled_rows.size:
    nearest_rows = filled_rows[numpy.abs(numpy.arange(rows)[:, None] - filled_rows[None, :]).argmin(axis=1)]
    grid = grid[nearest_rows]

legend_rows = 12
pixels = numpy.full((rows + legend_rows, columns, 3), 255, dtype=numpy.int32)
for row in range(rows):
    for column in range(columns):
        value = grid[row, column]
        if not numpy.isnan(value):
            pixels[row, column] = colour(value / scale)
for column in range(columns):
    pixels[rows + 3:rows + legend_rows - 2, column] = colour(column / max(columns - 1, 1))

# Feed points as black crosses
if arguments.sources:
    if not arguments.sources.is_file():
        fail(f"{arguments.sources} is missing")
    for line in arguments.sources.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] != arguments.net:
            continue
        column = int((float(fields[2]) - x_low) / arguments.pixel_um)
        row = rows - 1 - int((float(fields[3]) - y_low) / arguments.pixel_um)
        for offset in range(-2, 3):
            if 0 <= row + offset < rows and 0 <= column < columns:
                pixels[row + offset, column] = (0, 0, 0)
            if 0 <= row < rows and 0 <= column + offset < columns:
                pixels[row, column + offset] = (0, 0, 0)

write_png(arguments.png, pixels)
print(f"ir_map {arguments.net}: worst {worst:.2f} mV ({worst / (10.0 * arguments.supply):.2f}% of "
      f"{arguments.supply} V), scale 0 to {scale:.2f} mV left to right, {len(points)} pins, "
      f"{columns} x {rows} pixels of {arguments.pixel_um} um")
