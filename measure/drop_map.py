#!/usr/bin/env python3
"""Static drop map of a sign-off run, from its per-instance supply voltages, as a PNG."""

import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"drop-map: no voltage in {path}")
    return np.array(points)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Blue for no drop through green and yellow to red at the top of the scale
RAMP = np.array([[40, 40, 160], [40, 160, 200], [60, 180, 60], [230, 220, 40], [220, 40, 30]], dtype=float)


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(RAMP) - 1)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[high] * weight).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="ir/VDD.voltage.csv of a sign-off run")
    parser.add_argument("--vss", required=True, help="ir/VSS.voltage.csv of the same run")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale-pct", type=float, default=4.0, help="drop at the top of the colour scale")
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    vdd = read_voltages(args.vdd)
    vss = read_voltages(args.vss)
    width = max(vdd[:, 0].max(), vss[:, 0].max())
    height = max(vdd[:, 1].max(), vss[:, 1].max())
    columns = int(width / args.bin_um) + 1
    rows = int(height / args.bin_um) + 1

    # Worst drop of each rail in each bin, as a share of the supply
    drop = np.zeros((rows, columns))
    for points, rail in ((vdd, "VDD"), (vss, "VSS")):
        share = (args.supply - points[:, 2]) if rail == "VDD" else points[:, 2]
        share = 100.0 * share / args.supply
        xs = (points[:, 0] / args.bin_um).astype(int)
        ys = (points[:, 1] / args.bin_um).astype(int)
        np.maximum.at(drop, (ys, xs), share)
        worst = np.argmax(share)
        print(f"drop-map: {rail} worst {share[worst]:.2f}% at ({points[worst, 0]:.1f}, {points[worst, 1]:.1f}) um, "
              f"{len(points)} points")

    image = colour(drop / args.scale_pct)[::-1]
    scale = max(1, int(1200 / columns))
    image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)

    # Colour bar along the bottom: 0 at the left, the scale's top at the right
    bar = colour(np.linspace(0.0, 1.0, image.shape[1]))[None, :, :].repeat(12, axis=0)
    write_png(args.out, np.concatenate([image, np.full((4, image.shape[1], 3), 255, np.uint8), bar]))
    print(f"drop-map: {args.title}: worst of both rails {drop.max():.2f}%, colour scale 0 to {args.scale_pct:g}% "
          f"(bar at the bottom), {columns} x {rows} bins of {args.bin_um:g} um, written to {args.out}")


if __name__ == "__main__":
    main()
