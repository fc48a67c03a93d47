"""Map of the tile's global routes: the busiest layer's share of its tracks in each gcell."""

import re
import struct
import sys
import zlib

import numpy as np

segments_file, def_file, image_file, summary_file = sys.argv[1:5]

with open(def_file) as handle:
    head = handle.read(4096)
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
x0, y0, x1, y1 = (int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups())

# crossings of gcell edges, each layer in its own direction, as the router counts its tracks
gcell = int(round(1.08 * dbu))
columns = (x1 - x0) // gcell + 1
rows = (y1 - y0) // gcell + 1
pitch = {"M2": 0.27 / 7, "M3": 0.036, "M4": 0.048, "M5": 0.048}
use = {layer: np.zeros((rows, columns)) for layer in pitch}
with open(segments_file) as handle:
    for line in handle:
        parts = line.split()
        if len(parts) != 6 or parts[2] != parts[5] or parts[2] not in use:
            continue
        ax, ay, bx, by = (int(parts[i]) for i in (0, 1, 3, 4))
        grid = use[parts[2]]
        if ay == by:
            row = (ay - y0) // gcell
            first, last = sorted(((ax - x0) // gcell, (bx - x0) // gcell))
            grid[row, first:last] += 1
        else:
            column = (ax - x0) // gcell
            first, last = sorted(((ay - y0) // gcell, (by - y0) // gcell))
            grid[first:last, column] += 1

# supply straps and rails stay in the track count, so shares read a little low where they run
share = {layer: use[layer] / (1.08 / pitch[layer]) for layer in pitch}
worst = np.maximum.reduce(list(share.values()))

# blue at no use, through green and yellow to red at full, white above
red = np.clip(2 * worst - 0.5, 0, 1)
green = np.clip(1.5 - 1.5 * abs(2 * worst - 1.5), 0, 1)
blue = 0.6 * np.clip(1 - 2 * worst, 0, 1)
colour = np.stack([red, green, blue], axis=-1)
colour[worst > 1.0] = 1.0
scale = 8
pixels = (np.flipud(colour).repeat(scale, axis=0).repeat(scale, axis=1) * 255).astype(np.uint8)
height, width = pixels.shape[:2]
scanlines = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(png_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(png_chunk(b"IDAT", zlib.compress(scanlines, 6)))
    handle.write(png_chunk(b"IEND", b""))

lines = [f"{'layer':6} {'use':>6} {'busiest gcell':>14} {'gcells over 90%':>16} {'over full':>10}"]
for layer in pitch:
    lines.append(f"{layer:6} {100 * share[layer].mean():5.1f}% {100 * share[layer].max():13.0f}% "
                 f"{int((share[layer] > 0.9).sum()):16d} {int((share[layer] > 1.0).sum()):10d}")
row, column = np.unravel_index(np.argmax(worst), worst.shape)
lines.append(f"busiest gcell at ({column * 1.08:.1f}, {row * 1.08:.1f}) um: {100 * worst[row, column]:.0f}%")
with open(summary_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
