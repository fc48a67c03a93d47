#!/usr/bin/env python3
"""Inventory of the spare cells of one level, from its DEF.

Lists each cluster (cells named spare_cNN_KIND, flow/spares.tcl) with its place and cells, and for each kind the
largest distance from any point of the level's rows to the nearest spare of that kind. Points under a macro or its
halo are left out, since no cell can stand there. Fails when a cluster lacks a kind, when a spare input is off its
cluster's tie net or an output is on a net, or when a distance exceeds the reach.
"""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CheckError, describe, kit_lefs, plain, read_def, read_lefs, read_site  # noqa: E402

KINDS = ("tie", "nand2", "nor2", "inv1", "inv2", "aoi22", "oai22", "buf", "dff")
SPARE = re.compile(r"^spare_(c\d+)_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERx|DECAP)")
STEP_UM = 1.0


def centre(component, macros, dbu):
    macro = macros[component.master]
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x / dbu + width / 2, component.y / dbu + height / 2


def row_boxes(design, site_size):
    """Rows as boxes in microns."""
    dbu = design.dbu
    boxes = []
    for row in design.rows:
        count_x, count_y = row["count_x"], row["count_y"]
        step_x = row["step_x"] / dbu or site_size[0]
        step_y = row["step_y"] / dbu or site_size[1]
        x0, y0 = row["x"] / dbu, row["y"] / dbu
        width = count_x * step_x if count_x > 1 else site_size[0]
        height = count_y * step_y if count_y > 1 else site_size[1]
        boxes.append((x0, y0, x0 + width, y0 + height))
    return boxes


def macro_boxes(design, macros, halo):
    dbu = design.dbu
    boxes = []
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None or macro.kind != "BLOCK":
            continue
        width, height = macro.width, macro.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component.x / dbu, component.y / dbu
        boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
    return boxes


def sample_points(rows, keepouts, step):
    """Points on a grid of the given step inside the rows and outside every keep-out, with each row's corners."""
    points = []
    for x0, y0, x1, y1 in rows:
        y = (y0 + y1) / 2
        xs = [x0 + step * k for k in range(int((x1 - x0) / step) + 1)] + [x1]
        for x in xs:
            if any(a <= x <= c and b <= y <= d for a, b, c, d in keepouts):
                continue
            points.append((x, y))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest distance allowed, um")
    parser.add_argument("--halo", type=float, default=0.0, help="macro halo left out of the points, um")
    parser.add_argument("--extra-lef", nargs="*", default=[])
    parser.add_argument("--cells", type=int, help="the level's synthesized cells, for the share")
    parser.add_argument("--near", nargs="*", default=[],
                        help="LABEL=PREFIX: units whose nearest cluster is listed (plain instance-name prefix)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    lines = []
    faults = []
    try:
        design = read_def(args.def_file, want=("COMPONENTS", "NETS"))
        macros = read_lefs(kit_lefs(args.platform, args.extra_lef))
        site = read_site(kit_lefs(args.platform)[0], "asap7sc7p5t")
    except (CheckError, OSError) as error:
        print(f"FAIL spares {args.level}: {describe(error)}")
        return 1
    dbu = design.dbu
    missing = sorted({c.master for c in design.components.values() if c.master not in macros})
    if missing:
        print(f"FAIL spares {args.level}: no LEF for {', '.join(missing[:5])}")
        return 1

    clusters = {}
    for name, component in design.components.items():
        match = SPARE.match(plain(name))
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = (name, component)
    if not clusters:
        print(f"FAIL spares {args.level}: no spare cells in {args.def_file}")
        return 1

    # nets: every spare input on its cluster's tie net, every output on no net
    pins_of = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            pins_of.setdefault(instance, {})[pin] = net
    for cluster, cells in sorted(clusters.items()):
        absent = [kind for kind in KINDS if kind not in cells]
        if absent:
            faults.append(f"{cluster} lacks {', '.join(absent)}")
        if "tie" not in cells:
            continue
        tie_name, tie = cells["tie"]
        tie_nets = set(pins_of.get(tie_name, {}).values())
        if len(tie_nets) != 1:
            faults.append(f"{cluster}'s tie cell drives {len(tie_nets)} nets")
            continue
        tie_net = tie_nets.pop()
        for kind, (name, component) in cells.items():
            if kind == "tie":
                continue
            macro = macros[component.master]
            for pin, info in macro.pins.items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pins_of.get(name, {}).get(pin)
                if macro.pin_direction(pin) == "OUTPUT":
                    if net is not None:
                        faults.append(f"{plain(name)}/{pin} drives net {plain(net)}")
                elif net != tie_net:
                    faults.append(f"{plain(name)}/{pin} is on {plain(net) if net else 'no net'}, not {plain(tie_net)}")

    logic = sum(1 for c in design.components.values()
                if macros[c.master].kind == "CORE" and not PHYSICAL.match(c.master)
                and not SPARE.match(plain(c.name)))
    spare_cells = sum(len(cells) for cells in clusters.values())
    lines.append(f"spares of {args.level}, from {args.def_file}")
    share = f"{spare_cells} spare cells in {len(clusters)} clusters; {logic} other cells in the layout " \
            f"({100.0 * spare_cells / logic:.2f}%)"
    if args.cells:
        share += f", {args.cells} synthesized cells ({100.0 * spare_cells / args.cells:.2f}%)"
    lines.append(share)
    lines.append("")
    lines.append(f"{'cluster':8} {'x_um':>8} {'y_um':>8} {'w_um':>6} {'h_um':>6}  cells")
    places = {}
    for cluster, cells in sorted(clusters.items()):
        xs, ys = [], []
        for kind, (name, component) in cells.items():
            macro = macros[component.master]
            xs += [component.x / dbu, component.x / dbu + macro.width]
            ys += [component.y / dbu, component.y / dbu + macro.height]
        places[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        masters = " ".join(cells[kind][1].master.replace("_ASAP7_75t", "") for kind in KINDS if kind in cells)
        lines.append(f"{cluster:8} {min(xs):8.2f} {min(ys):8.2f} {max(xs) - min(xs):6.2f} {max(ys) - min(ys):6.2f}"
                     f"  {masters}")

    # reach of each kind
    rows = row_boxes(design, site)
    keepouts = macro_boxes(design, macros, args.halo)
    points = sample_points(rows, keepouts, STEP_UM)
    if not points:
        print(f"FAIL spares {args.level}: no row points to measure")
        return 1
    lines.append("")
    lines.append(f"largest distance from a point of the rows ({len(points)} points at {STEP_UM} um, macros and "
                 f"a {args.halo} um halo left out) to the nearest spare of each kind, reach {args.reach} um")
    for kind in KINDS:
        spots = [centre(cells[kind][1], macros, dbu) for cells in clusters.values() if kind in cells]
        if not spots:
            faults.append(f"no spare {kind}")
            continue
        worst, where = 0.0, None
        for x, y in points:
            distance = min(math.hypot(x - a, y - b) for a, b in spots)
            if distance > worst:
                worst, where = distance, (x, y)
        lines.append(f"  {kind:6} {len(spots):3} cells, {worst:6.1f} um at ({where[0]:.1f}, {where[1]:.1f})")
        if worst > args.reach:
            faults.append(f"a point {worst:.1f} um from the nearest spare {kind}, over {args.reach} um")

    # units of the design and their nearest clusters
    if args.near:
        lines.append("")
        lines.append("units and their nearest clusters (distance from the unit's mean cell place)")
    for item in args.near:
        label, _, prefix = item.partition("=")
        cells = [centre(c, macros, dbu) for c in design.components.values()
                 if plain(c.name).startswith(prefix) and macros[c.master].kind == "CORE"]
        if not cells:
            faults.append(f"no cells of {label} ({prefix})")
            continue
        x = sum(p[0] for p in cells) / len(cells)
        y = sum(p[1] for p in cells) / len(cells)
        nearest = sorted((math.hypot(x - a, y - b), cluster) for cluster, (a, b) in places.items())[:2]
        lines.append(f"  {label:22} {len(cells):6} cells about ({x:.1f}, {y:.1f}): "
                     + ", ".join(f"{cluster} at {distance:.1f} um" for distance, cluster in nearest))

    lines.append("")
    for fault in faults:
        lines.append(f"fault: {fault}")
    verdict = (f"FAIL spares {args.level}: {len(faults)} faults ({faults[0]})" if faults else
               f"PASS spares {args.level}: {len(clusters)} clusters, {spare_cells} cells, every kind within "
               f"{args.reach} um of every point of the rows")
    lines.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
