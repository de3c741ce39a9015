#!/usr/bin/env python3
import argparse
import sys

from raster import quantize, read_png


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", type=int, default=6)
    args = parser.parse_args()
    try:
        canvas = read_png(args.source)
    except (OSError, ValueError) as error:
        print(f"png palette: FAIL {error}")
        return 1
    quantize(canvas, args.levels)
    canvas.save(args.out)
    print(f"png palette: {canvas.width} x {canvas.height}, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
