#!/usr/bin/env python3

import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        (length,) = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    stride = width * channels
    raw = raw.reshape(height, stride + 1)
    pixels = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        kind = raw[row, 0]
        line = raw[row, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 1:
            current = line.copy()
            for column in range(channels, stride):
                current[column] = (current[column] + current[column - channels]) & 255
        elif kind == 2:
            current = (line + previous) & 255
        elif kind == 3:
            current = line.copy()
            for column in range(stride):
                left = current[column - channels] if column >= channels else 0
                current[column] = (current[column] + ((left + previous[column]) >> 1)) & 255
        elif kind == 4:
            current = line.copy()
            for column in range(stride):
                left = current[column - channels] if column >= channels else 0
                up = previous[column]
                upper_left = previous[column - channels] if column >= channels else 0
                estimate = left + up - upper_left
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - upper_left))
                choice = (left, up, upper_left)[distances.index(min(distances))]
                current[column] = (current[column] + choice) & 255
        else:
            raise SystemExit(f"{path}: unknown filter {kind}")
        pixels[row] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def chunk(kind, body):
    return (struct.pack(">I", len(body)) + kind + body
            + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))


def write_indexed(path, pixels):
    height, width, _ = pixels.shape
    # Each channel keeps its top three or two bits, 3-3-2, so any picture fits 256 colours.
    keys = ((pixels[:, :, 0] >> 5).astype(numpy.int32) << 5
            | (pixels[:, :, 1] >> 5).astype(numpy.int32) << 2
            | (pixels[:, :, 2] >> 6).astype(numpy.int32))
    used, indices = numpy.unique(keys, return_inverse=True)
    palette = bytearray()
    for key in used:
        palette += bytes(((key >> 5) * 36 + 2, ((key >> 2) & 7) * 36 + 2, (key & 3) * 85))
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = indices.reshape(height, width)
    body = zlib.compress(rows.tobytes(), 9)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", bytes(palette)))
        stream.write(chunk(b"IDAT", body))
        stream.write(chunk(b"IEND", b""))


def reduce(pixels, factor):
    height, width, _ = pixels.shape
    height -= height % factor
    width -= width % factor
    blocks = pixels[:height, :width].astype(numpy.float64).reshape(
        height // factor, factor, width // factor, factor, 3)
    return blocks.mean(axis=(1, 3)).round().astype(numpy.uint8)


# The viewer leaves out cells drawn smaller than a few pixels, so a level is drawn large,
# averaged over blocks of FACTOR x FACTOR pixels and written with a palette.
def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: shrink_png.py INPUT.png OUTPUT.png [FACTOR]")
    pixels = read_png(sys.argv[1])
    if len(sys.argv) == 4:
        pixels = reduce(pixels, int(sys.argv[3]))
    write_indexed(sys.argv[2], pixels)


if __name__ == "__main__":
    main()
