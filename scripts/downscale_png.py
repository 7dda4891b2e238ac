#!/usr/bin/env python3
"""Downscale a PNG picture

Averages each square of FACTOR by FACTOR pixels into one, with KLayout's
pixel buffer, so that a layout picture fits a document.
Usage: downscale_png.py SOURCE TARGET FACTOR
"""

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 4:
        print("downscale: FAIL, usage: downscale_png.py SOURCE TARGET FACTOR")
        sys.exit(1)
    source = lay.PixelBuffer.read_png(sys.argv[1])
    factor = int(sys.argv[3])
    width, height = source.width() // factor, source.height() // factor
    target = lay.PixelBuffer(width, height)
    count = factor * factor
    for y in range(height):
        for x in range(width):
            red = green = blue = 0
            for dy in range(factor):
                for dx in range(factor):
                    value = source.pixel(x * factor + dx, y * factor + dy)
                    red += (value >> 16) & 255
                    green += (value >> 8) & 255
                    blue += value & 255
            target.set_pixel(x, y, 0xff000000 | (red // count) << 16 | (green // count) << 8 | blue // count)
    target.write_png(sys.argv[2])
    print("downscale: %s, %d x %d from %d x %d" % (sys.argv[2], width, height, source.width(), source.height()))


if __name__ == "__main__":
    main()
