#!/usr/bin/env python3
import struct
import sys

import klayout.lay
import numpy

USAGE = "usage: halve_picture.py PICTURE.png OUTPUT.png"
LEVELS = 16       # per colour channel, which keeps the file small


# The viewer leaves out cells under about one pixel high, so the layout is drawn at twice
# the wanted scale and each 2 x 2 block of pixels is averaged into one.
def main():
    if len(sys.argv) != 3:
        print(USAGE)
        return 2
    picture = klayout.lay.PixelBuffer.read_png(sys.argv[1])
    data = picture.to_bytes()
    width, height = struct.unpack("<II", data[:8])
    pixels = numpy.frombuffer(data[8:], dtype=numpy.uint8).reshape(height, width, 4).astype(float)
    width, height = width // 2, height // 2
    pixels = pixels[:2 * height, :2 * width].reshape(height, 2, width, 2, 4).mean(axis=(1, 3))
    pixels = numpy.round(pixels * (LEVELS - 1) / 255) * 255 / (LEVELS - 1)
    pixels = pixels.astype(numpy.uint8)
    pixels[..., 3] = 255
    half = klayout.lay.PixelBuffer.from_bytes(struct.pack("<II", width, height) + pixels.tobytes())
    half.transparent = False
    half.write_png(sys.argv[2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
