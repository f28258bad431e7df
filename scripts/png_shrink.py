#!/usr/bin/env python3
# ----------------------------------------------------------------------
# png_shrink.py  Smaller copy of a run picture
# ----------------------------------------------------------------------

import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("source", type=Path)
parser.add_argument("target", type=Path)
parser.add_argument("--factor", type=int, default=2, help="pixels averaged along each axis")
arguments = parser.parse_args()

# ======================================================================
# Read
# ======================================================================

data = arguments.source.read_bytes()
if data[:8] != b"\x89PNG\r\n\x1a\n":
    sys.exit(f"png_shrink: {arguments.source} is no PNG")
position = 8
idat = b""
while position < len(data):
    length, kind = struct.unpack(">I4s", data[position:position + 8])
    body = data[position + 8:position + 8 + length]
    if kind == b"IHDR":
        width, height, depth, colour_type, _, _, interlace = struct.unpack(">IIBBBBB", body)
    elif kind == b"IDAT":
        idat += body
    position += 12 + length
channels = {2: 3, 6: 4}.get(colour_type)
if depth != 8 or channels is None or interlace:
    sys.exit(f"png_shrink: only 8-bit RGB or RGBA without interlace, not type {colour_type} depth {depth}")

raw = zlib.decompress(idat)
stride = width * channels
pixels = numpy.zeros((height, stride), dtype=numpy.int32)
previous = numpy.zeros(stride, dtype=numpy.int32)
for row in range(height):
    start = row * (stride + 1)
    kind = raw[start]
    line = numpy.frombuffer(raw[start + 1:start + 1 + stride], dtype=numpy.uint8).astype(numpy.int32)
    if kind == 0:
        current = line
    elif kind == 2:
        current = (line + previous) & 0xFF
    else:
        # Sub, average and Paeth depend on the pixel to the left
        current = numpy.zeros(stride, dtype=numpy.int32)
        for index in range(stride):
            left = current[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                predictor = left
            elif kind == 3:
                predictor = (left + up) // 2
            else:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = (left, up, corner)[distances.index(min(distances))]
            current[index] = (line[index] + predictor) & 0xFF
    pixels[row] = current
    previous = current

# ======================================================================
# Shrink and write
# ======================================================================

image = pixels.reshape(height, width, channels)[:, :, :3]
factor = arguments.factor
height_out, width_out = height // factor, width // factor
image = image[:height_out * factor, :width_out * factor]
image = image.reshape(height_out, factor, width_out, factor, 3).mean(axis=(1, 3)).astype(numpy.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height_out))
arguments.target.write_bytes(b"\x89PNG\r\n\x1a\n"
                             + chunk(b"IHDR", struct.pack(">IIBBBBB", width_out, height_out, 8, 2, 0, 0, 0))
                             + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"png_shrink: {width} x {height} to {width_out} x {height_out}")
