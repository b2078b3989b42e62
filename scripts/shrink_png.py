#!/usr/bin/env python3

import argparse
import struct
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


def ring(pixels, x, y, radius, width, colour):
    height, columns, _ = pixels.shape
    rows, cols = numpy.ogrid[:height, :columns]
    distance = numpy.hypot(cols - x, rows - y)
    pixels[(distance >= radius - width) & (distance <= radius)] = colour


def read_marks(path, factor):
    marks = []
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            raise SystemExit(f"{path}: unread line: {line.rstrip()}")
        marks.append((float(words[1]) / factor, float(words[2]) / factor))
    return marks


# The viewer leaves out cells drawn smaller than a few pixels, so a level is drawn large,
# averaged over blocks of FACTOR x FACTOR pixels and written with a palette.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("factor", nargs="?", type=int, default=1)
    parser.add_argument("--marks", help="cells to ring, a line NAME X Y each in pixels of INPUT")
    parser.add_argument("--limit-kb", type=float, help="fail if OUTPUT is larger")
    args = parser.parse_args()

    pixels = read_png(args.input)
    if args.factor > 1:
        pixels = reduce(pixels, args.factor)
    if args.marks:
        for x, y in read_marks(args.marks, args.factor):
            ring(pixels, x, y, 9, 2, (255, 255, 0))
    write_indexed(args.output, pixels)

    size = len(open(args.output, "rb").read()) / 1000.0
    print(f"{args.output}: {pixels.shape[1]} x {pixels.shape[0]} pixels, {size:.1f} kB")
    if args.limit_kb is not None and size > args.limit_kb:
        raise SystemExit(f"{args.output}: {size:.1f} kB, over the limit of {args.limit_kb:.0f} kB")


if __name__ == "__main__":
    main()
