"""Picture of the tile after its ECO: start cells grey, added cells red, fillers left out."""
import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from layout_db import kit_lefs, read_def, read_lefs  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--added", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--microns-per-pixel", type=float, default=0.1)
args = parser.parse_args()

macros = read_lefs(kit_lefs(args.platform))
design = read_def(args.def_file, want=("COMPONENTS",))
with open(args.added) as handle:
    added = {line.strip().replace("\\", "") for line in handle if line.strip()}
unknown = added - {name.replace("\\", "") for name in design.components}
if unknown:
    raise SystemExit(f"ERROR: {len(unknown)} added cells are not in the DEF, such as {sorted(unknown)[:3]}")

scale = design.dbu * args.microns_per_pixel
x0, y0, x1, y1 = design.die
width = int((x1 - x0) / scale) + 1
height = int((y1 - y0) / scale) + 1
background, start, new, tap = (24, 24, 32), (150, 150, 150), (230, 40, 40), (90, 90, 120)
pixels = [[background] * width for _ in range(height)]


def fill(component, colour):
    macro = macros[component.master]
    left = int((component.x - x0) / scale)
    bottom = int((component.y - y0) / scale)
    right = int((component.x + macro.width * design.dbu - x0) / scale)
    top = int((component.y + macro.height * design.dbu - y0) / scale)
    for row in range(max(bottom, 0), min(top, height - 1) + 1):
        line = pixels[height - 1 - row]
        for column in range(max(left, 0), min(right, width - 1) + 1):
            line[column] = colour


count = 0
for name, component in design.components.items():
    if component.master.startswith("FILLER") or component.status == "UNPLACED":
        continue
    if name.replace("\\", "") in added:
        continue
    fill(component, tap if component.master.startswith("TAPCELL") else start)
for name, component in design.components.items():
    if name.replace("\\", "") in added:
        fill(component, new)
        count += 1

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"picture: {count} added cells in red of {len(design.components)} components, {width} x {height} pixels")
