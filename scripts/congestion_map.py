#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

import layout

SCALE = 4  # pixels per um
FULL = 12  # tracks of overflow on one gcell edge drawn in full red


def read_overflow(path):
    """Each overflowing gcell edge of a congestion report: box in um and tracks over capacity."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise layout.CheckError(f"cannot read {path}: {error}")
    pattern = re.compile(r"violation type: \w+ congestion\n\s*srcs:.*\n\s*comment: capacity:(\d+) usage:(\d+) "
                         r"congestion:(\d+)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    edges = [(tuple(float(value) for value in match.groups()[3:]), int(match.group(3)))
             for match in pattern.finditer(text)]
    if text.count("violation type:") != len(edges):
        raise layout.CheckError(f"{path}: {text.count('violation type:') - len(edges)} entries not read")
    return edges


def main():
    parser = argparse.ArgumentParser(
        description="Draw the global route's overflow over the macros of a placed layout, and sum it by region: "
                    "the channels between facing macros, the strip below the band, over the macros and the rest.")
    parser.add_argument("def_file", help="the placed layout")
    parser.add_argument("report", help="the global route's congestion report")
    parser.add_argument("picture", help="the PNG to write")
    args = parser.parse_args()
    try:
        masters = layout.read_masters()
        design = layout.read_def(args.def_file)
        edges = read_overflow(args.report)
    except layout.CheckError as error:
        sys.exit(f"congestion_map: {error}")

    macros = sorted(layout.box_of(c, masters[c.master]) for c in design.components.values()
                    if masters[c.master].block)
    channels = [(macros[i][2], macros[i + 1][0]) for i in range(0, len(macros) - 1, 2)]
    band_bottom = min(box[1] for box in macros)
    regions = {"channels": 0, "below the band (10 um)": 0, "over the macros": 0, "elsewhere": 0}
    width, height = int(design.die[2] * SCALE) + 1, int(design.die[3] * SCALE) + 1
    overflow = [[0] * width for _ in range(height)]
    for (x0, y0, x1, y1), tracks in edges:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if y >= band_bottom and any(west <= x <= east for west, east in channels):
            regions["channels"] += tracks
        elif any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
            regions["over the macros"] += tracks
        elif band_bottom - 10 <= y < band_bottom:
            regions["below the band (10 um)"] += tracks
        else:
            regions["elsewhere"] += tracks
        for row in range(int(y0 * SCALE), int(y1 * SCALE)):
            for column in range(int(x0 * SCALE), int(x1 * SCALE)):
                if 0 <= row < height and 0 <= column < width:
                    overflow[height - 1 - row][column] += tracks

    pixels = bytearray()
    for row in range(height):
        y = (height - 1 - row) / SCALE
        for column in range(width):
            x = column / SCALE
            if overflow[row][column]:
                share = min(1.0, overflow[row][column] / FULL)
                pixels += bytes((255, int(255 * (1 - share)), 0))
            elif any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
                pixels += bytes((40, 90, 40))
            else:
                pixels += bytes((30, 30, 30))
    raw = args.picture + ".ppm"
    with open(raw, "wb") as target:
        target.write(b"P6 %d %d 255\n" % (width, height))
        target.write(bytes(pixels))
    subprocess.run(["convert", raw, args.picture], check=True)

    total = sum(tracks for _, tracks in edges)
    print(f"overflow: {total} tracks on {len(edges)} gcell edges; "
          + ", ".join(f"{name} {tracks}" for name, tracks in regions.items()))


if __name__ == "__main__":
    main()
