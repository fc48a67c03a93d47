"""Use of one horizontal layer across the spine, column by column, from the global route segments of the top.

At the centre of every 1.08 um gcell column the wires on the layer that cross it inside the spine's rows are set
against the layer's tracks there, less the tracks that the supply stripes on the layer take with their spacing.
Windows of x give the mean and the worst column inside them, and every SRAM column is listed at its centre.

Usage: column_use.py SEGMENTS DEF TECH_LEF LAYER OUT X0:X1 [X0:X1 ...]
"""

import re
import sys

import numpy as np

segments_file, def_file, tech_lef, layer, out_file = sys.argv[1:6]
windows = [tuple(float(value) for value in item.split(":")) for item in sys.argv[6:]]
if not windows:
    sys.exit("column_use.py: no window given")

# wire width and spacing of the layer, and the spacing of wide wires from its table
with open(tech_lef) as handle:
    lef = handle.read()
section = re.search(rf"\nLAYER {layer}\b(.*?)\nEND {layer}\b", lef, re.S)
if not section:
    sys.exit(f"column_use.py: no layer {layer} in {tech_lef}")
section = section.group(1)
if not re.search(r"DIRECTION HORIZONTAL", section):
    sys.exit(f"column_use.py: {layer} is not horizontal")
wire_width = float(re.search(r"\n\s*WIDTH ([\d.]+) ;", section).group(1))
spacing = float(re.search(r"\n\s*SPACING ([\d.]+) ;", section).group(1))
table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?((?:WIDTH [\d.]+ [\d.]+\s*)+);", section)
width_spacing = [(float(w), float(s)) for w, s in re.findall(r"WIDTH ([\d.]+) ([\d.]+)", table.group(1))] if table \
    else [(0.0, spacing)]

with open(def_file) as handle:
    text = handle.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+)", text)
row_ys = sorted({int(y) for x, y in rows})
spine_bottom, spine_top = row_ys[0], row_ys[-1] + int(0.27 * dbu)
track = re.search(rf"\nTRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text)
if not track:
    sys.exit(f"column_use.py: no {layer} tracks in {def_file}")
start, count, step = (int(value) for value in track.groups())
track_ys = [start + i * step for i in range(count) if spine_bottom <= start + i * step <= spine_top]
srams = [int(x) for x in re.findall(r"- \S+ fakeregfile_128x64 \+ (?:FIXED|PLACED) \( (-?\d+) -?\d+ \)", text)]
sram_centres = sorted({x + int(8.36 * dbu) // 2 for x in srams})

# supply stripes on the layer inside the spine, as (x low, x high, y low, y high) of the area they close to tracks
special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
stripes = []
for width, x1, y1, x2, y2 in re.findall(
        rf"(?:NEW|ROUTED) {layer} (\d+)[^(\n]*\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
        special.group(1) if special else ""):
    width = int(width)
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    if y1 != y2:
        continue
    gap = next((s for w, s in reversed(width_spacing) if width / dbu >= w), spacing)
    reach = width / 2 + (gap + wire_width / 2) * dbu
    stripes.append((min(x1, x2), max(x1, x2), y1 - reach, y1 + reach))

# wires on the layer along x inside the spine
spans = []
with open(segments_file) as handle:
    for line in handle:
        parts = line.split()
        if len(parts) != 6 or parts[2] != layer or parts[5] != layer:
            continue
        x1, y1, x2, y2 = int(parts[0]), int(parts[1]), int(parts[3]), int(parts[4])
        if y1 != y2 or x1 == x2 or not spine_bottom <= y1 <= spine_top:
            continue
        spans.append((min(x1, x2), max(x1, x2)))
if not spans:
    sys.exit(f"column_use.py: no {layer} wires inside the spine in {segments_file}")
lows, highs = np.array(spans).T


def column(x):
    """Wires across the spine at x, and the free tracks there."""
    wires = int(np.count_nonzero((lows < x) & (x <= highs)))
    closed = [(low, high) for x_low, x_high, low, high in stripes if x_low <= x <= x_high]
    free = sum(1 for y in track_ys if not any(low < y < high for low, high in closed))
    return wires, free


cell = int(1.08 * dbu)
centres = list(range(die[0] + cell // 2, die[2], cell))
profile = {x: column(x) for x in centres}

lines = [f"{layer} across the spine ({spine_bottom / dbu:.2f} to {spine_top / dbu:.2f} um, {len(track_ys)} tracks "
         f"before the supply stripes), at the centre of each 1.08 um column"]
lines.append(f"{'window (um)':>16} {'columns':>8} {'wires mean':>11} {'worst':>6} {'free tracks':>12} "
             f"{'use mean':>9} {'worst':>6}")
for low, high in windows:
    picked = [x for x in centres if low * dbu <= x <= high * dbu]
    if not picked:
        sys.exit(f"column_use.py: no column inside {low}:{high}")
    wires = [profile[x][0] for x in picked]
    free = [profile[x][1] for x in picked]
    shares = [w / f for w, f in zip(wires, free) if f]
    lines.append(f"{f'{low:.1f} to {high:.1f}':>16} {len(picked):8d} {sum(wires) / len(wires):11.0f} {max(wires):6d} "
                 f"{sum(free) / len(free):12.0f} {100 * sum(shares) / len(shares):8.1f}% {100 * max(shares):5.1f}%")
lines.append("each SRAM column (centre x in um: wires, free tracks, use):")
for x in sram_centres:
    wires, free = column(x)
    lines.append(f"  {x / dbu:.1f}: {wires}, {free}, {100 * wires / max(free, 1):.1f}%")
with open(out_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
