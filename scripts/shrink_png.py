#!/usr/bin/env python3
"""Shrink a PNG by a whole factor, averaging each block of pixels."""

import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path} is not a PNG")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace")
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(numpy.int32)
        if kind == 1:
            line = numpy.cumsum(line.reshape(width, channels), axis=0).reshape(stride) & 255
        elif kind == 2:
            line = (line + previous) & 255
        elif kind == 3:
            for x in range(stride):
                left = line[x - channels] if x >= channels else 0
                line[x] = (line[x] + (left + previous[x]) // 2) & 255
        elif kind == 4:
            for x in range(stride):
                a = line[x - channels] if x >= channels else 0
                b = previous[x]
                c = previous[x - channels] if x >= channels else 0
                p = a + b - c
                pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
                guess = a if pa <= pb and pa <= pc else (b if pb <= pc else c)
                line[x] = (line[x] + guess) & 255
        image[y] = line
        previous = line
    return image.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) != 4:
        raise SystemExit("usage: shrink_png.py IN.png OUT.png FACTOR")
    factor = int(argv[3])
    image = read_png(argv[1])
    height, width = (image.shape[0] // factor) * factor, (image.shape[1] // factor) * factor
    blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    write_png(argv[2], blocks.mean(axis=(1, 3)).round().astype(numpy.uint8))


if __name__ == "__main__":
    main(sys.argv)
