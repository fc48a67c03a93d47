#!/usr/bin/env python3
"""Picture of a level with its spare cells marked: cells grey, macros blue, spare clusters red with a ring."""
import argparse
import math
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from layout_db import kit_lefs, plain, read_def, read_lefs  # noqa: E402

SPARE = re.compile(r"^spare_(c\d+)_\w+$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--extra-lef", nargs="*", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--microns-per-pixel", type=float, default=0.1)
parser.add_argument("--ring", type=float, default=3.0, help="radius of the ring round each cluster, um")
args = parser.parse_args()

macros = read_lefs(kit_lefs(args.platform, args.extra_lef))
design = read_def(args.def_file, want=("COMPONENTS",))
missing = sorted({c.master for c in design.components.values() if c.master not in macros})
if missing:
    raise SystemExit(f"ERROR: no LEF for {', '.join(missing[:5])}")

scale = design.dbu * args.microns_per_pixel
x0, y0, x1, y1 = design.die
width = int((x1 - x0) / scale) + 1
height = int((y1 - y0) / scale) + 1
background, cell, block, tap, spare = (24, 24, 32), (150, 150, 150), (60, 80, 140), (90, 90, 120), (240, 40, 40)
pixels = [[background] * width for _ in range(height)]


def box_of(component):
    macro = macros[component.master]
    w, h = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return component.x, component.y, component.x + w * design.dbu, component.y + h * design.dbu


def fill(box, colour):
    left, bottom, right, top = (int((v - o) / scale) for v, o in zip(box, (x0, y0, x0, y0)))
    for row in range(max(bottom, 0), min(top, height - 1) + 1):
        line = pixels[height - 1 - row]
        for column in range(max(left, 0), min(right, width - 1) + 1):
            line[column] = colour


clusters = {}
for name, component in design.components.items():
    if component.master.startswith("FILLER") or component.status == "UNPLACED":
        continue
    match = SPARE.match(plain(name))
    if match:
        clusters.setdefault(match.group(1), []).append(box_of(component))
        continue
    kind = macros[component.master].kind
    fill(box_of(component), block if kind == "BLOCK" else tap if component.master.startswith("TAPCELL") else cell)

for boxes in clusters.values():
    for box in boxes:
        fill(box, spare)
    cx = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
    cy = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
    radius = args.ring * design.dbu / scale
    for step in range(int(2 * math.pi * radius * 2) + 8):
        angle = step / (radius * 2 + 4)
        for thick in (0, 1):
            column = int((cx - x0) / scale + (radius + thick) * math.cos(angle))
            row = int((cy - y0) / scale + (radius + thick) * math.sin(angle))
            if 0 <= column < width and 0 <= row < height:
                pixels[height - 1 - row][column] = spare

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"picture: {len(clusters)} spare clusters in red of {len(design.components)} components, "
      f"{width} x {height} pixels")
