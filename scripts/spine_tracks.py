#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spine_tracks.py
# Wires and tracks along and across the cluster's spine, from a routed DEF
# -----------------------------------------------------------------------------
"""Counts the routed wires of the cluster top that cross the spine, and the
tracks there, from the top's routed DEF and the kit's technology LEF.

    python3 scripts/spine_tracks.py --def build/cgt_cluster/final/cgt_cluster.def \
        --tech-lef TECH.lef --tile-lef build/cgt_tile/abstract/cgt_tile.lef

Along the spine, a cut across it at each given x counts the wires of each
horizontal layer that run through the cut within the spine's height, and
sets them against the layer's tracks in that height. Across the spine, a
cut along its middle counts the wires of each vertical layer that cross it
over the whole width. The spine is the band between the south and the north
row of tiles. Fails when the DEF holds no routed nets, no tiles, or a layer
the technology LEF does not name.
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"error: {message}")


def read_layers(path):
    """Routing layers with their direction and pitch in microns."""
    layers = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pitch = re.search(r"PITCH\s+([\d.]+)", body)
        if direction and pitch:
            layers[name] = (direction.group(1).upper(), float(pitch.group(1)))
    if not layers:
        fail(f"no routing layers read from {path}")
    return layers


def read_macro_size(path, name):
    text = Path(path).read_text()
    match = re.search(rf"MACRO\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"no size of {name} in {path}")
    return float(match.group(1)), float(match.group(2))


def read_def(path, tile_master):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"no units or die area in {path}")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    tiles = []
    for match in re.finditer(rf"^\s*-\s+\S+\s+{tile_master}\b.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             text, re.M):
        tiles.append((int(match.group(1)) / scale, int(match.group(2)) / scale))
    if not tiles:
        fail(f"no {tile_master} instances in {path}")
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {path}")
    segments = []
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for net in text[start:end].split(";"):
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", net)[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            x = y = None
            path_points = []
            for px, py in point.findall(piece):
                x = x if px == "*" else int(px) / scale
                y = y if py == "*" else int(py) / scale
                path_points.append((x, y))
            for (x1, y1), (x2, y2) in zip(path_points, path_points[1:]):
                segments.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not segments:
        fail(f"no routed wires in {path}")
    return die, tiles, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile", default="cgt_tile")
    parser.add_argument("--cuts", type=float, nargs="*",
                        help="x of the cuts across the spine, um; default every 54 um")
    args = parser.parse_args()

    layers = read_layers(args.tech_lef)
    tile_width, tile_height = read_macro_size(args.tile_lef, args.tile)
    die, tiles, segments = read_def(args.def_path, args.tile)
    rows = sorted({round(y, 3) for _, y in tiles})
    if len(rows) != 2:
        fail(f"expected two rows of tiles, found origins at y = {rows}")
    spine_low = rows[0] + tile_height
    spine_high = rows[1]
    height = spine_high - spine_low
    middle = (spine_low + spine_high) / 2
    for layer, *_ in segments:
        if layer not in layers:
            fail(f"layer {layer} of the DEF is not a routing layer of {args.tech_lef}")
    width = die[2] - die[0]
    cuts = args.cuts or [die[0] + 27.0 + 54.0 * step for step in range(int(width // 54))]

    print(f"spine {spine_low:.2f} to {spine_high:.2f} um, {height:.2f} um high; die {width:.1f} um wide")
    print()
    print("along the spine: wires through a cut across it, against the tracks in its height")
    horizontal = [name for name, (direction, _) in layers.items()
                  if direction == "HORIZONTAL" and any(s[0] == name for s in segments)]
    print(f"{'x um':>8} " + " ".join(f"{name:>14}" for name in horizontal) + f" {'all':>14}")
    worst = (0.0, None)
    for x in cuts:
        cells = []
        used_all = tracks_all = 0
        for name in horizontal:
            pitch = layers[name][1]
            tracks = int(height / pitch)
            used = sum(1 for layer, x1, y1, x2, y2 in segments
                       if layer == name and x1 < x < x2 and spine_low <= y1 <= spine_high)
            used_all += used
            tracks_all += tracks
            cells.append(f"{used:5d}/{tracks:5d} {100.0 * used / tracks:3.0f}%")
        share = used_all / tracks_all
        if share > worst[0]:
            worst = (share, x)
        print(f"{x:8.1f} " + " ".join(f"{cell:>14}" for cell in cells)
              + f" {used_all:5d}/{tracks_all:5d} {100.0 * share:3.0f}%")
    print(f"busiest cut at x = {worst[1]:.1f} um: {100.0 * worst[0]:.1f}% of the horizontal tracks")
    print()
    print("across the spine: wires of vertical layers through its middle line")
    for name, (direction, pitch) in layers.items():
        if direction != "VERTICAL" or not any(s[0] == name for s in segments):
            continue
        used = sum(1 for layer, x1, y1, x2, y2 in segments
                   if layer == name and y1 < middle < y2)
        tracks = int(width / pitch)
        print(f"{name:>4}: {used:6d} of {tracks:6d} tracks ({100.0 * used / tracks:.1f}%)")


if __name__ == "__main__":
    main()
