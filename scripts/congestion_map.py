#!/usr/bin/env python3
"""Draws the global route's gcell usage as a PNG, north up."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

PIXELS_PER_GCELL = 4
LEGEND_HEIGHT = 40

# Colour stops of the usage ratio: quiet blue below half, green to yellow up
# to 90%, red at 100% and magenta beyond
STOPS = [
    (0.0, (20, 24, 48)),
    (0.5, (40, 70, 140)),
    (0.7, (40, 160, 80)),
    (0.9, (230, 220, 40)),
    (1.0, (230, 40, 30)),
    (1.2, (240, 40, 240)),
]

# Digits and the percent sign, 3 x 5 pixels each
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "5": ["111", "100", "111", "001", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "9": ["111", "101", "111", "001", "111"],
    "%": ["101", "001", "010", "100", "101"],
}


def read_grid(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"{path}: no gcells")
    columns = rows[0].keys()
    layers = {}
    for column in columns:
        parts = column.split("_")
        if len(parts) == 3 and parts[2] == "capacity":
            layers[parts[0]] = parts[1]
    if not layers or not any(d == "horizontal" for d in layers.values()) \
            or not any(d == "vertical" for d in layers.values()):
        sys.exit(f"{path}: no horizontal and vertical layer columns")
    width = max(int(row["x_index"]) for row in rows) + 1
    height = max(int(row["y_index"]) for row in rows) + 1
    if width * height != len(rows):
        sys.exit(f"{path}: {len(rows)} rows for a grid of {width} x {height}")
    capacity = {d: np.zeros((height, width)) for d in ("horizontal", "vertical")}
    usage = {d: np.zeros((height, width)) for d in ("horizontal", "vertical")}
    x_edges = np.zeros(width + 1)
    y_edges = np.zeros(height + 1)
    for row in rows:
        try:
            x, y = int(row["x_index"]), int(row["y_index"])
            x_edges[x], y_edges[y] = float(row["x_min"]), float(row["y_min"])
            x_edges[x + 1], y_edges[y + 1] = float(row["x_max"]), float(row["y_max"])
            for layer, direction in layers.items():
                capacity[direction][y, x] += float(row[f"{layer}_{direction}_capacity"])
                usage[direction][y, x] += float(row[f"{layer}_usage"])
        except (KeyError, ValueError) as error:
            sys.exit(f"{path}: unreadable row {row}: {error}")
    return capacity, usage, x_edges, y_edges, sorted(layers)


def read_outlines(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    try:
        return [(row["kind"], row["name"], float(row["x_min"]), float(row["y_min"]),
                 float(row["x_max"]), float(row["y_max"])) for row in rows]
    except (KeyError, ValueError) as error:
        sys.exit(f"{path}: unreadable outline: {error}")


def colour(ratio):
    ratio = np.clip(ratio, STOPS[0][0], STOPS[-1][0])
    image = np.zeros(ratio.shape + (3,))
    levels = [stop[0] for stop in STOPS]
    for channel in range(3):
        image[..., channel] = np.interp(ratio, levels, [stop[1][channel] for stop in STOPS])
    return image.astype(np.uint8)


def draw_box(image, box, to_pixel, rgb):
    x0, y0 = to_pixel(box[0], box[1])
    x1, y1 = to_pixel(box[2], box[3])
    top, bottom = sorted((y0, y1))
    left, right = sorted((x0, x1))
    image[top:bottom + 1, [left, right]] = rgb
    image[[top, bottom], left:right + 1] = rgb


def draw_text(image, text, x, y, rgb, scale=3):
    for glyph in text:
        for row, bits in enumerate(GLYPHS[glyph]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale,
                          x + column * scale:x + (column + 1) * scale] = rgb
        x += 4 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid", required=True, help="gcell CSV of the global route")
    parser.add_argument("--outlines", help="die, macro and blockage CSV (default: beside the grid)")
    parser.add_argument("--output", required=True, help="PNG to write")
    args = parser.parse_args()

    outlines_path = args.outlines or str(Path(args.grid).with_name(Path(args.grid).stem + "_outlines.csv"))
    for path in (args.grid, outlines_path):
        if not Path(path).is_file():
            sys.exit(f"missing input {path}")
    capacity, usage, x_edges, y_edges, layers = read_grid(args.grid)
    outlines = read_outlines(outlines_path)

    # Each direction's usage over its capacity; a gcell shows the fuller one.
    # A gcell without tracks in a direction (under a blockage) counts as full.
    ratios = []
    for direction in ("horizontal", "vertical"):
        ratio = np.divide(usage[direction], capacity[direction],
                          out=np.ones_like(usage[direction]), where=capacity[direction] > 0)
        ratios.append(ratio)
    ratio = np.maximum(*ratios)

    # The router counts macros and blockages as used tracks. Their gcells are
    # drawn grey and left out of the figures, so that only routing shows.
    height, width = ratio.shape
    centre_x = (x_edges[:-1] + x_edges[1:]) / 2
    centre_y = (y_edges[:-1] + y_edges[1:]) / 2
    covered = np.zeros(ratio.shape, dtype=bool)
    for kind, _name, x_min, y_min, x_max, y_max in outlines:
        if kind in ("macro", "blockage"):
            covered |= np.outer((centre_y > y_min) & (centre_y < y_max), (centre_x > x_min) & (centre_x < x_max))
    rgb = colour(ratio)
    rgb[covered] = (90, 90, 90)
    pixels = np.kron(rgb[::-1], np.ones((PIXELS_PER_GCELL, PIXELS_PER_GCELL, 1), dtype=np.uint8))
    scale_x = width * PIXELS_PER_GCELL / (x_edges[-1] - x_edges[0])
    scale_y = height * PIXELS_PER_GCELL / (y_edges[-1] - y_edges[0])

    def to_pixel(x, y):
        column = int(round((x - x_edges[0]) * scale_x))
        row = int(round((y_edges[-1] - y) * scale_y))
        return min(max(column, 0), pixels.shape[1] - 1), min(max(row, 0), pixels.shape[0] - 1)

    for kind, _name, *box in outlines:
        rgb = {"die": (255, 255, 255), "macro": (255, 255, 255), "blockage": (160, 160, 160)}.get(kind)
        if rgb is None:
            sys.exit(f"{outlines_path}: unknown outline kind {kind}")
        draw_box(pixels, box, to_pixel, rgb)

    # Scale from 0 to 120% under the map, marked at 50, 90 and 100%
    legend = np.zeros((LEGEND_HEIGHT, pixels.shape[1], 3), dtype=np.uint8)
    bar = np.linspace(0.0, STOPS[-1][0], pixels.shape[1] // 2)
    legend[4:16, 10:10 + bar.size] = colour(bar)[np.newaxis, :, :]
    for mark in (0.5, 0.9, 1.0):
        column = 10 + int(mark / STOPS[-1][0] * (bar.size - 1))
        legend[16:21, column] = (255, 255, 255)
        draw_text(legend, f"{round(mark * 100)}%", column - 6, 23, (255, 255, 255))
    image = np.concatenate([pixels, legend])
    write_png(args.output, image)

    open_ratio = np.where(covered, 0.0, ratio)
    worst = np.unravel_index(np.argmax(open_ratio), ratio.shape)
    print(f"{args.output}: {width} x {height} gcells on {', '.join(layers)}, {int(covered.sum())} under macros "
          f"or blockages; of the others, over 90%: {int((open_ratio > 0.9).sum())}, "
          f"over 100%: {int((open_ratio > 1.0).sum())}; fullest {open_ratio[worst]:.0%} "
          f"at ({x_edges[worst[1]]:.1f}, {y_edges[worst[0]]:.1f}) um")


if __name__ == "__main__":
    main()
