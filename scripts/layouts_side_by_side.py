"""Scale layout pictures to one height and set them side by side in one PNG.

Usage: layouts_side_by_side.py --height 700 --out OUT.png LEFT.png RIGHT.png [...]
Box-filter scaling (each output pixel the mean of the source pixels it
covers) on the klayout module's pixel buffers; a white gap
of 20 pixels stands between pictures. Fails on a missing or unreadable input.
"""
import argparse
import sys

import klayout.lay as lay


def scaled(src, height):
    if src.height() == height:
        return src
    width = round(src.width() * height / src.height())
    out = lay.PixelBuffer(width, height)
    for y in range(height):
        y0 = y * src.height() // height
        y1 = max(y0 + 1, (y + 1) * src.height() // height)
        for x in range(width):
            x0 = x * src.width() // width
            x1 = max(x0 + 1, (x + 1) * src.width() // width)
            sums = [0, 0, 0, 0]
            for sy in range(y0, y1):
                for sx in range(x0, x1):
                    value = src.pixel(sx, sy)
                    for channel in range(4):
                        sums[channel] += (value >> (8 * channel)) & 0xff
            count = (y1 - y0) * (x1 - x0)
            out.set_pixel(x, y, sum((sums[c] // count) << (8 * c) for c in range(4)))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--height", type=int, default=700)
    parser.add_argument("--out", required=True)
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()
    pictures = []
    for path in args.inputs:
        try:
            pictures.append(scaled(lay.PixelBuffer.read_png(path), args.height))
        except Exception as error:  # a missing or broken picture stops the script
            sys.exit(f"FAIL layouts_side_by_side: {path}: {error}")
    gap = 20
    width = sum(p.width() for p in pictures) + gap * (len(pictures) - 1)
    out = lay.PixelBuffer(width, args.height)
    out.fill(0xffffffff)
    left = 0
    for picture in pictures:
        for y in range(args.height):
            for x in range(picture.width()):
                out.set_pixel(left + x, y, picture.pixel(x, y))
        left += picture.width() + gap
    out.write_png(args.out)
    print(f"layouts_side_by_side: {len(pictures)} pictures, {width} x {args.height} pixels, {args.out}")


if __name__ == "__main__":
    main()
