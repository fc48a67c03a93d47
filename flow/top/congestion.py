"""Map of global routing use for the top: each layer's wire per gcell, and where the router ran short."""

import re
import struct
import sys
import zlib

import numpy as np

segments_file, def_file, tile_lef, image_file, summary_file = sys.argv[1:6]
with open(tile_lef) as handle:
    tile_size = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", handle.read()).groups()]

# die, blocks and SRAMs from the DEF
with open(def_file) as handle:
    text = handle.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
blocks = []
for name, master, x, y, orient in re.findall(
        r"- (\S+) (mtb_tile|fakeregfile_128x64) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
    blocks.append((master, int(x), int(y), orient))

# Wires are counted on a grid of 1.08 um, the gcell of the router, by layer and direction.
cell = int(1.08 * dbu)
columns = (die[2] - die[0]) // cell + 1
rows = (die[3] - die[1]) // cell + 1
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
use = {layer: np.zeros((rows, columns)) for layer in layers}
with open(segments_file) as handle:
    for line in handle:
        parts = line.split()
        if len(parts) != 6 or parts[2] != parts[5] or parts[2] not in use:
            continue
        x1, y1, x2, y2 = int(parts[0]), int(parts[1]), int(parts[3]), int(parts[4])
        grid = use[parts[2]]
        if y1 == y2:
            row = (y1 - die[1]) // cell
            first, last = sorted(((x1 - die[0]) // cell, (x2 - die[0]) // cell))
            grid[row, first:last + 1] += 1
        else:
            column = (x1 - die[0]) // cell
            first, last = sorted(((y1 - die[1]) // cell, (y2 - die[1]) // cell))
            grid[first:last + 1, column] += 1

# Tracks in a gcell: pitch of each layer, less the blocks that close it (the tile closes M1 to M5, the SRAM M1 to
# M4). Supply straps are left in, so the share is a little low where they run.
pitch = {"M2": 0.27 / 7, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
closed = {"mtb_tile": {"M2", "M3", "M4", "M5"}, "fakeregfile_128x64": {"M2", "M3", "M4"}}
macro_size = {"mtb_tile": tuple(tile_size), "fakeregfile_128x64": (8.36, 33.6)}
capacity = {layer: np.full((rows, columns), 1.08 / pitch[layer]) for layer in layers}
mask = np.zeros((rows, columns), dtype=int)
for master, x, y, orient in blocks:
    width, height = macro_size[master]
    c0, r0 = (x - die[0]) // cell, (y - die[1]) // cell
    c1, r1 = c0 + int(width * dbu) // cell, r0 + int(height * dbu) // cell
    mask[r0:r1, c0:c1] = 1 if master == "mtb_tile" else 2
    for layer in closed[master]:
        capacity[layer][r0:r1, c0:c1] = 0

share = {layer: np.where(capacity[layer] > 0, use[layer] / np.maximum(capacity[layer], 1e-9), 0.0) for layer in layers}
worst = np.maximum.reduce([share[layer] for layer in layers])

# picture: blue for little use, through green and yellow to red at full, white above; blocks in grey outline
red = np.clip(worst * 2 - 0.5, 0, 1)
green = np.clip(1.5 - abs(worst * 2 - 1.5) * 1.5, 0, 1)
blue = np.clip(1 - worst * 2, 0, 1) * 0.6
over = worst > 1.0
picture = np.stack([red, green, blue], axis=-1)
picture[over] = 1.0
edge = np.zeros_like(mask, dtype=bool)
edge[1:, :] |= mask[1:, :] != mask[:-1, :]
edge[:, 1:] |= mask[:, 1:] != mask[:, :-1]
picture[edge] = 0.5
scale = 3
pixels = (np.flipud(picture).repeat(scale, axis=0).repeat(scale, axis=1) * 255).astype(np.uint8)
height, width = pixels.shape[:2]
raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    handle.write(chunk(b"IEND", b""))

# summary: each layer's use, and the share over full in the spine beside the SRAMs and over the tile rows
spine = mask == 0
spine_rows = np.where(spine.sum(axis=1) > columns * 0.5)[0]
lines = [f"{'layer':6} {'use':>8} {'gcells over full':>17}"]
for layer in layers:
    open_cells = capacity[layer] > 0
    total = use[layer][open_cells].sum() / capacity[layer][open_cells].sum()
    lines.append(f"{layer:6} {100 * total:7.1f}% {int((share[layer] > 1.0).sum()):17d}")
# the spine is the longest run of rows that the tiles leave open
runs = np.split(spine_rows, np.where(np.diff(spine_rows) != 1)[0] + 1)
spine_rows = max(runs, key=len)
if len(spine_rows):
    bottom, top = spine_rows.min(), spine_rows.max() + 1
    sram_columns = np.where((mask[bottom:top] == 2).any(axis=0))[0]
    other = np.setdiff1d(np.arange(columns), sram_columns)
    for name, picked in (("spine over SRAM columns", sram_columns), ("spine elsewhere", other)):
        for layer in ("M2", "M4", "M6"):
            cut = use[layer][bottom:top][:, picked].sum(axis=0)
            room = capacity[layer][bottom:top][:, picked].sum(axis=0)
            lines.append(f"{name}, {layer}: mean {100 * (cut / np.maximum(room, 1)).mean():.0f}% of "
                         f"{room.mean():.0f} tracks across, worst {100 * (cut / np.maximum(room, 1)).max():.0f}%")
    for name, band in (("lanes over the south tiles", slice(max(bottom - 26, 0), bottom)),
                       ("lanes over the north tiles", slice(top, top + 26))):
        cut = use["M6"][band].sum(axis=0)
        room = capacity["M6"][band].sum(axis=0)
        lines.append(f"{name}, M6 within 28 um of the spine: mean {100 * (cut / room).mean():.0f}%, "
                     f"worst {100 * (cut / room).max():.0f}%")
with open(summary_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
