#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (CHANNEL_MAX_UM, TILE_UTILIZATION, TOP_UTILIZATION, UTILIZATION_TOLERANCE,  # noqa: E402
                             Report, box_area, cell_area, instance_box, overlap, row_boxes, scan_growth)
from layout_db import (PHYSICAL_MASTER, CheckError, Connectivity, add_block_directions,  # noqa: E402
                       describe, kit_lefs, plain, read_def, read_lefs, read_site, tcl_settings)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLVT_MAX = 0.25
INSERTION_MAX_PS = 595.0
SKEW_MAX_PS = 100.0
TEXTURE_STAGES = 2
TEXTURE_BUSES = (("tex_in_valid", "tex_out_valid"), ("tex_in_tag", "tex_out_tag"), ("tex_in_data", "tex_out_data"))


def threshold_counts(design, macros):
    """Standard cells by threshold flavor, without taps, fillers, decaps and macros."""
    counts = {"R": 0, "L": 0, "SL": 0}
    for component in design.components.values():
        if macros[component.master].kind == "BLOCK" or PHYSICAL_MASTER.match(component.master):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", component.master)
        if not match:
            raise CheckError(f"{plain(component.name)} ({component.master}) has no threshold flavor")
        counts[match.group(1)] += 1
    return counts


def share(counts):
    total = sum(counts.values())
    return counts["SL"] / total if total else 1.0


def spine_free_area(design, macros, site_height, sram_master, halo_um):
    rows = row_boxes(design, site_height)
    free = sum(box_area(row) for row in rows)
    halo = round(halo_um * design.dbu)
    for component in design.components.values():
        if component.master != sram_master:
            continue
        x1, y1, x2, y2 = instance_box(design, macros, component)
        keep_out = (x1 - halo, y1 - halo, x2 + halo, y2 + halo)
        for row in rows:
            width, height = overlap(row, keep_out)
            if width > 0 and height > 0:
                free -= width * height
    return free / design.dbu ** 2


def trace_texture_bit(conn, port):
    """Follows a tex_out bit back to its tex_in bit; returns the flops passed and the inversions, or a fault."""
    net = conn.port_net.get(port)
    if net is None:
        return None, f"{port} is not connected"
    flops = []
    inversions = 0
    for _ in range(TEXTURE_STAGES + 1):
        instance, pin, inverted = conn.through_buffers(net)
        inversions += inverted
        if instance == "PIN":
            return (flops, inversions, pin), None
        master = conn.master(instance)
        if not re.match(r"^(DFF|SDF)", master) or pin not in ("Q", "QN"):
            return None, f"{port} meets {plain(instance)} ({master}/{pin}), neither a flop nor a buffer"
        inversions += pin == "QN"
        flops.append(instance)
        net = conn.input_net(instance, "D")
    return None, f"{port} passes more than {TEXTURE_STAGES} flops"


def check_texture_bus(report, conn):
    faults = []
    bits = 0
    stage_flops = [set() for _ in range(TEXTURE_STAGES)]
    for source, sink in TEXTURE_BUSES:
        outputs = sorted((name for name in conn.design.pins if re.fullmatch(rf"{sink}(\[\d+\])?", name)),
                         key=lambda name: int(re.search(r"(\d+)\]$", name).group(1)) if "[" in name else 0)
        if not outputs:
            faults.append(f"no port {sink}")
        for port in outputs:
            bits += 1
            result, fault = trace_texture_bit(conn, port)
            if fault:
                faults.append(fault)
                continue
            flops, inversions, start = result
            expected = port.replace(sink, source, 1)
            if len(flops) != TEXTURE_STAGES:
                faults.append(f"{port} passes {len(flops)} flops")
            elif start != expected:
                faults.append(f"{port} comes from {start}, not {expected}")
            elif inversions % 2:
                faults.append(f"{port} is inverted")
            else:
                for stage, flop in enumerate(reversed(flops)):
                    stage_flops[stage].add(flop)
                for flop in flops:
                    source_port = conn.through_buffers(conn.input_net(flop, "CLK"))
                    if source_port[0] != "PIN" or source_port[1] != "gclk":
                        faults.append(f"{plain(flop)} is not clocked from gclk over buffers")
                        break
    shared = [stage for stage, flops in enumerate(stage_flops) if len(flops) != bits]
    if not faults and shared:
        faults.append(f"stage {shared[0] + 1} shares flops between bits")
    report.add("texture bus stages", not faults,
               f"{bits} bits, each through exactly {TEXTURE_STAGES} flops on gclk from tex_in to tex_out"
               if not faults else f"{len(faults)} of {bits} bits wrong ({faults[0]})")
    return bits


def read_flat_timing(path):
    """gclk insertion and skew, the walker loop slack of each tile index and the verdict of one report."""
    if not os.path.isfile(path):
        raise CheckError(f"missing flat timing report {path}")
    clock = None
    walker = {}
    verdict = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"gclk at \d+ flops without OCV derates: insertion ([-\d.]+) ps, earliest [-\d.]+ ps, "
                             r"skew ([-\d.]+) ps", line)
            if match:
                clock = (float(match.group(1)), float(match.group(2)))
            match = re.match(r"walker loop tile\s+(\d+): .*slack\s+([-\d.]+) ps", line)
            if match:
                walker[int(match.group(1))] = float(match.group(2))
            if line.startswith(("PASS flat timing", "FAIL flat timing")):
                verdict = line.split(":")[0]
    if clock is None:
        raise CheckError(f"no gclk insertion and skew in {path}")
    return clock, walker, verdict


def main():
    parser = argparse.ArgumentParser(description="targets that sign-off does not measure")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-floorplan-def", help="default: 1_floorplan.def beside the tile's DEF")
    parser.add_argument("--top-floorplan-def", help="default: 1_floorplan.def beside the top's DEF")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--flat-timing", nargs="+", default=[], help="flat timing reports, one a corner")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()
    label = "targets mtb"
    print(f"{label}: {args.tile_def}, {args.top_def}")
    report = Report()
    try:
        tile_settings = tcl_settings(os.path.join(ROOT, "flow", "tile", "settings.tcl"))
        top_settings = tcl_settings(os.path.join(ROOT, "flow", "top", "settings.tcl"))
        tile_master = top_settings["tile_master"]
        sram_master = top_settings["sram_master"]
        kit = kit_lefs(args.platform)
        macros = read_lefs(kit + [args.sram_lef, args.tile_lef])
        _, site_height = read_site(kit[0], tile_settings["site"])
        tile = read_def(args.tile_def)
        top = read_def(args.top_def)
        tile_start = read_def(args.tile_floorplan_def or os.path.join(os.path.dirname(args.tile_def),
                                                                      "1_floorplan.def"), want=("COMPONENTS",))
        top_start = read_def(args.top_floorplan_def or os.path.join(os.path.dirname(args.top_def),
                                                                    "1_floorplan.def"), want=("COMPONENTS",))
        add_block_directions(macros, tile_master, tile)
        tiles = [c for c in top.components.values() if c.master == tile_master]
        tile_indices = set()
        for component in tiles:
            match = re.fullmatch(r"g_tile\[(\d+)\]\.u_tile", plain(component.name))
            if not match:
                raise CheckError(f"tile instance {plain(component.name)} has no index")
            tile_indices.add(int(match.group(1)))

        # threshold flavors
        tile_counts = threshold_counts(tile, macros)
        top_counts = threshold_counts(top, macros)
        block_counts = {vt: top_counts[vt] + len(tiles) * tile_counts[vt] for vt in top_counts}
        for name, counts in (("tile", tile_counts), ("top", top_counts), (f"block with {len(tiles)} tiles",
                                                                         block_counts)):
            report.add(f"SLVT share {name}", share(counts) <= SLVT_MAX,
                       f"{100 * share(counts):.1f}% of {sum(counts.values())} cells "
                       f"(RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}), limit {100 * SLVT_MAX:.0f}%")

        # utilization: the starting one is the target, the present one is the figure
        tile_rows = sum(box_area(row) for row in row_boxes(tile, site_height)) / tile.dbu ** 2
        tile_start_util = (cell_area(macros, tile_start.components.values())
                           + scan_growth(macros, tile_start.components.values())) / tile_rows
        tile_util = cell_area(macros, tile.components.values()) / tile_rows
        report.add("tile utilization", abs(tile_start_util - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"{100 * tile_util:.1f}% now, {100 * tile_start_util:.1f}% at the floorplan, target "
                   f"{100 * TILE_UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f} points at the start")
        halo = float(top_settings["sram_halo"])
        top_free = spine_free_area(top, macros, site_height, sram_master, halo)
        start_free = spine_free_area(top_start if top_start.rows else top, macros, site_height, sram_master, halo) \
            if top_start.rows else top_free
        top_start_util = (cell_area(macros, top_start.components.values())
                          + scan_growth(macros, top_start.components.values())) / start_free
        top_util = cell_area(macros, top.components.values()) / top_free
        report.add("top utilization over the spine",
                   abs(top_start_util - TOP_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"{100 * top_util:.1f}% now, {100 * top_start_util:.1f}% at the floorplan, target "
                   f"{100 * TOP_UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f} points at the start")

        # channels
        gaps = []
        for south in (True, False):
            row = sorted(instance_box(top, macros, c) for c in tiles
                         if (c.orient == "N") == south)
            gaps += [row[i + 1][0] - row[i][2] for i in range(len(row) - 1)]
        widest = max(gaps) / top.dbu if gaps else float("inf")
        report.add("channel widths", bool(gaps) and widest <= CHANNEL_MAX_UM and min(gaps) >= 0,
                   f"{len(gaps)} channels, {min(gaps) / top.dbu if gaps else 0:.3f} to {widest:.3f} um, "
                   f"limit {CHANNEL_MAX_UM:.0f} um")

        # texture bus
        conn = Connectivity(top, macros)
        check_texture_bus(report, conn)

        # flat timing: gclk through both levels, and the walker loop of every tile instance of the layout
        if not args.flat_timing:
            report.add("flat timing", False, "no flat timing report given")
        for path in args.flat_timing:
            name = os.path.basename(path)
            try:
                (insertion, skew), walker, verdict = read_flat_timing(path)
            except CheckError as error:
                report.add(f"gclk insertion and skew {name}", False, str(error))
                continue
            report.add(f"gclk insertion and skew {name}", insertion <= INSERTION_MAX_PS and skew <= SKEW_MAX_PS,
                       f"insertion {insertion:.1f} ps, limit {INSERTION_MAX_PS:.0f} ps, skew {skew:.1f} ps, limit "
                       f"{SKEW_MAX_PS:.0f} ps (flat timing says {verdict or 'nothing'})")
            missing = sorted(tile_indices - set(walker))
            extra = sorted(set(walker) - tile_indices)
            negative = sorted(index for index, slack in walker.items() if slack <= 0)
            report.add(f"walker loop {name}", bool(tile_indices) and not missing and not extra and not negative,
                       f"{len(walker)} tiles timed of {len(tile_indices)} in the layout, worst "
                       f"{min(walker.values(), default=float('nan')):.1f} ps"
                       + (f", none for tile {', '.join(map(str, missing))}" if missing else "")
                       + (f", tile {', '.join(map(str, extra))} not in the layout" if extra else "")
                       + (f", not positive in tile {', '.join(map(str, negative))}" if negative else ""))
        figure = (f"SLVT {100 * share(block_counts):.1f}% of the block, utilization tile {100 * tile_util:.1f}% and "
                  f"spine {100 * top_util:.1f}%, channels up to {widest:.2f} um")
    except Exception as error:
        print(f"FAIL {label}: {describe(error)}")
        return 1
    failed = report.failed()
    if failed:
        print(f"FAIL {label}: {len(failed)} of {len(report.items)} checks failed ({', '.join(failed)})")
        return 1
    print(f"PASS {label}: {len(report.items)} checks, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
