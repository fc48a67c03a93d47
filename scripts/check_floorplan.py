#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (FLOP_MASTER, PHYSICAL_MASTER, CheckError, Connectivity,  # noqa: E402
                       add_block_directions, check_scan_enables, describe, kit_lefs, layer_number, layer_range,
                       plain, read_def, read_lefs, read_site, tcl_settings, trace_scan_chains)

# targets of the specification that no limits file carries
TILE_ASPECT = 0.5
TILE_UTILIZATION = 0.58
TOP_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.005
CHANNEL_MAX_UM = 10.0
CHAIN_MAX = 300
CHAIN_STRAY_UM = 2.0
SCAN_TWIN = re.compile(r"^DFFHQNx\d_ASAP7_75t_(R|L|SL)$")
TILE_ROWS = 2
SRAM_ORIENTATIONS = {"N", "S", "FN", "FS"}

# pin sides of the top, first match wins
# The tiles' own chain ports are checked apart: each stands beside its tile, on the edge of its row. The top's own
# chain ports stand on the south edge.
TOP_PIN_SIDES = [
    (r"(tri[01]|ovs)_.*", "north"),
    (r"stamp\d_.*", "south"),
    (r"tex_in_.*", "west"),
    (r"tex_out_.*", "east"),
    (r"ring_.*|gclk|rclk|grst_n|rrst_n|scan_en|test_mode", "west"),
    (r"scan_in\[\d+\]|scan_out\[\d+\]", "south"),
]
SCAN_PORT = re.compile(r"scan_(in|out)\[(\d+)\]")


class Report:
    def __init__(self):
        self.items = []

    def add(self, name, passed, text):
        self.items.append((name, passed, text))
        print(f"  {'ok  ' if passed else 'FAIL'} {name}: {text}")

    def failed(self):
        return [name for name, passed, _ in self.items if not passed]


def cell_area(macros, components, skip_physical=True):
    area = 0.0
    for component in components:
        macro = macros[component.master]
        if macro.kind == "BLOCK" or (skip_physical and PHYSICAL_MASTER.match(component.master)):
            continue
        area += macro.width * macro.height
    return area


def scan_growth(macros, components):
    """Area that the swap of each plain DFFHQN flop into its SDFH twin will add."""
    growth = 0.0
    for component in components:
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)", component.master)
        if match:
            plain_flop = macros[component.master]
            twin = macros[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"]
            growth += (twin.width - plain_flop.width) * plain_flop.height
    return growth


def row_boxes(design, site_height):
    boxes = []
    for row in design.rows:
        width = row["count_x"] * row["step_x"] if row["count_x"] > 1 else row["step_x"]
        boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + round(site_height * design.dbu)))
    return boxes


def box_area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def overlap(a, b):
    return (min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1]))


def intersects(a, b):
    width, height = overlap(a, b)
    return width > 0 and height > 0


def instance_box(design, macros, component):
    macro = macros[component.master]
    width = round(macro.width * design.dbu)
    height = round(macro.height * design.dbu)
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_edge(design, pin):
    """The die edge that every shape of a pin touches, or None."""
    x1, y1, x2, y2 = design.die
    edges = set()
    for _, box in pin.shapes:
        touched = [edge for edge, hit in (("north", box[3] >= y2), ("south", box[1] <= y1),
                                           ("west", box[0] <= x1), ("east", box[2] >= x2)) if hit]
        edges.add(tuple(touched))
    if len(edges) != 1:
        return None
    touched = edges.pop()
    return touched[0] if len(touched) == 1 else None


def check_routing_layers(report, design, settings, top_layer, top_supply_layer):
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[key])
        report.add(f"settings {key}", high <= top_layer and low >= 1,
                   f"{settings[key]} against M1 to M{top_layer}")
    above = sorted(net for net, layers in design.net_layers.items()
                   if max(layer_number(layer) for layer in layers) > top_layer)
    routed = len(design.net_layers)
    report.add("routed signal layers", not above,
               f"{routed} routed nets, {len(above)} above M{top_layer}"
               + (f" ({', '.join(plain(net) for net in above[:5])})" if above else ""))
    supply_high = max((layer_number(layer) for layers in design.special_layers.values() for layer in layers),
                      default=0)
    report.add("supply layers", 0 < supply_high <= top_supply_layer,
               f"supply wiring up to M{supply_high}, limit M{top_supply_layer}")


def check_scan(report, conn, chain_max, chain_report=None, block_chains=None, label="scan"):
    design = conn.design
    chains, faults = trace_scan_chains(conn, block_chains)
    count = len(chains) + len(faults)
    report.add(f"{label} chains traced", not faults,
               f"{len(chains)} of {count} from scan_in[k] to scan_out[k]"
               + (f" ({faults[0]}{' and more' if len(faults) > 1 else ''})" if faults else ""))
    lengths = [chain.length for chain in chains] or [0]
    longest = max(lengths)
    report.add(f"{label} chain length", longest <= chain_max and chains,
               f"{len(chains)} chains of {min(lengths)} to {longest} flops, limit {chain_max}")
    on_chains = {flop for chain in chains for flop in chain.flops}
    # Spare flops (names starting with spare_) are left out: their clock, data, scan input and scan enable are tied
    # by design, so that a later fix in metal can take them, and they stand on no chain (flow/spares.tcl).
    flops = [name for name, component in design.components.items()
             if FLOP_MASTER.match(component.master) and not plain(name).startswith("spare_")]
    spares = sum(1 for name, component in design.components.items()
                 if FLOP_MASTER.match(component.master) and plain(name).startswith("spare_"))
    scan_flops = [name for name in flops if design.components[name].master.startswith("SDF")]
    # A flop with a scan twin must have been swapped. The asynchronous set and reset flops of the reset
    # synchronizers have none and stay off the chains.
    unswapped = [name for name in flops if SCAN_TWIN.match(design.components[name].master)]
    without_twin = [name for name in flops if name not in scan_flops and name not in unswapped]
    left_out = [name for name in scan_flops if name not in on_chains]
    report.add(f"{label} coverage", not unswapped and not left_out,
               f"{len(scan_flops)} scan flops, {len(left_out)} off every chain, {len(unswapped)} not swapped, "
               f"{len(without_twin)} without a scan twin, {spares} spare flops left out"
               + (f" ({plain((left_out + unswapped)[0])})" if left_out or unswapped else ""))
    wrong_enable = check_scan_enables(conn, scan_flops)
    report.add(f"{label} enable", not wrong_enable,
               f"{len(scan_flops) - len(wrong_enable)} of {len(scan_flops)} SE pins on scan_en")
    if chain_report:
        listed = read_chain_report(chain_report)
        own = {chain.index: [plain(f) for f in chain.flops] for chain in chains if chain.flops}
        differ = sorted(k for k in set(own) | set(listed) if own.get(k) != listed.get(k))
        report.add(f"{label} report", not differ,
                   f"{len(listed)} chains in {os.path.basename(chain_report)}, {len(differ)} differ from the trace"
                   + (f" (chain {differ[0]})" if differ else ""))
    return chains


def read_chain_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 4:
                current = chains.setdefault(int(words[1]), [])
            elif current is not None:
                current.append(plain(words[0]))
    return chains


def check_tile(report, args, settings, limits, platform_dir):
    macros = read_lefs(kit_lefs(platform_dir))
    _, site_height = read_site(kit_lefs(platform_dir)[0], settings["site"])
    design = read_def(args.def_file)
    start = read_def(args.floorplan_def, want=("COMPONENTS",))
    top_layer = layer_number(limits["routing"]["top_layer"])
    supply_layer = layer_number(limits["routing"]["top_supply_layer"])

    # die
    x1, y1, x2, y2 = design.die
    aspect = (x2 - x1) / (y2 - y1)
    report.add("tile aspect", abs(aspect / TILE_ASPECT - 1) <= ASPECT_TOLERANCE,
               f"die {design.microns(x2 - x1):.3f} x {design.microns(y2 - y1):.3f} um, width/height {aspect:.4f}, "
               f"target {TILE_ASPECT}")

    # utilization
    target = float(settings["utilization"])
    report.add("settings utilization", abs(target - TILE_UTILIZATION) < 1e-9,
               f"{target:.2f}, target {TILE_UTILIZATION:.2f}")
    rows = sum(box_area(box) for box in row_boxes(design, site_height)) / design.dbu ** 2
    starting = (cell_area(macros, start.components.values()) + scan_growth(macros, start.components.values())) / rows
    placed = cell_area(macros, design.components.values()) / rows
    report.add("starting utilization", abs(starting - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"{100 * starting:.1f}% of {rows:.0f} um2 of rows, target {100 * TILE_UTILIZATION:.0f}% "
               f"+- {100 * UTILIZATION_TOLERANCE:.0f} points (placed {100 * placed:.1f}%)")

    # pins
    signals = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    off_edge = [pin.name for pin in signals if not pin.shapes or pin_edge(design, pin) != "north"]
    bad_layer = [pin.name for pin in signals
                 if any(not 1 <= layer_number(layer) <= top_layer for layer, _ in pin.shapes)]
    report.add("signal pins north", not off_edge,
               f"{len(signals) - len(off_edge)} of {len(signals)} on the north edge"
               + (f" ({', '.join(off_edge[:5])})" if off_edge else ""))
    report.add("signal pin layers", not bad_layer,
               f"{len(signals) - len(bad_layer)} of {len(signals)} on M1 to M{top_layer}"
               + (f" ({', '.join(bad_layer[:5])})" if bad_layer else ""))
    supplies = [pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")]
    supply_layers = {layer for pin in supplies for layer, _ in pin.shapes}
    report.add("supply pins", {pin.use for pin in supplies} == {"POWER", "GROUND"}
               and supply_layers == {f"M{supply_layer}"},
               f"{', '.join(sorted(pin.name for pin in supplies))} on {', '.join(sorted(supply_layers)) or 'nothing'}")

    check_routing_layers(report, design, settings, top_layer, supply_layer)

    # scan
    chain_max = int(settings["chain_max"])
    report.add("settings chain_max", chain_max <= CHAIN_MAX, f"{chain_max}, limit {CHAIN_MAX}")
    conn = Connectivity(design, macros)
    chain_report = args.scan_report if args.scan_report and os.path.isfile(args.scan_report) else None
    if args.scan_report and not chain_report:
        report.add("scan report", False, f"missing {args.scan_report}")
    chains = check_scan(report, conn, min(chain_max, CHAIN_MAX), chain_report)
    return f"utilization {100 * starting:.1f}%, longest chain {max((c.length for c in chains), default=0)}"


def check_top(report, args, settings, limits, platform_dir):
    tile_master = settings["tile_master"]
    sram_master = settings["sram_master"]
    macros = read_lefs(kit_lefs(platform_dir, [args.sram_lef, args.tile_lef]))
    _, site_height = read_site(kit_lefs(platform_dir)[0], settings["site"])
    design = read_def(args.def_file)
    start = read_def(args.floorplan_def, want=("COMPONENTS",))
    tile_design = read_def(args.tile_def)
    add_block_directions(macros, tile_master, tile_design)
    top_layer = layer_number(limits["routing"]["top_layer"])
    supply_layer = layer_number(limits["routing"]["top_supply_layer"])
    dbu = design.dbu
    die = design.die

    # tiles
    tiles = {}
    for name, component in design.components.items():
        if component.master == tile_master:
            match = re.fullmatch(r"g_tile\[(\d+)\]\.u_tile", plain(name))
            if not match:
                raise CheckError(f"tile instance {plain(name)} has no index")
            tiles[int(match.group(1))] = component
    count = len(tiles)
    per_row = count // TILE_ROWS
    south = [tiles[i] for i in range(per_row) if i in tiles]
    north = [tiles[i] for i in range(per_row, count) if i in tiles]
    rows_ok = (count > 0 and count % TILE_ROWS == 0 and sorted(tiles) == list(range(count))
               and len({t.y for t in south}) == 1 and len({t.y for t in north}) == 1
               and north[0].y > south[0].y
               and all(t.status in ("FIXED", "COVER") for t in south + north))
    order_ok = rows_ok and all(south[i].x < south[i + 1].x for i in range(per_row - 1)) \
        and all(north[i].x > north[i + 1].x for i in range(per_row - 1))
    die_width = design.microns(die[2] - die[0])
    die_height = design.microns(die[3] - die[1])
    if rows_ok and order_ok:
        text = (f"{count} tiles, {per_row} south at y {design.microns(south[0].y):.2f} um west to east, "
                f"{per_row} north at y {design.microns(north[0].y):.2f} um east to west, all fixed; die "
                f"{die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.2f}:1)")
    else:
        text = (f"{count} tiles (g_tile[{', '.join(str(i) for i in sorted(tiles))}]), not two ordered rows "
                f"of {per_row} numbered from 0")
    report.add("tile rows", rows_ok and order_ok, text)
    wrong = [f"{plain(c.name)} {c.orient}" for index, c in sorted(tiles.items())
             if c.orient != ("N" if index < per_row else "FS")]
    report.add("tile orientation", not wrong,
               "south row R0, north row MX" if not wrong else f"{len(wrong)} wrong: {', '.join(wrong[:4])}")

    # channels
    tile_boxes = [instance_box(design, macros, t) for t in tiles.values()]
    gaps = []
    beside = {}
    for side, indices in (("south", range(per_row)), ("north", range(per_row, count))):
        row = {index: instance_box(design, macros, tiles[index]) for index in indices if index in tiles}
        boxes = sorted(row.values())
        gaps += [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
        for index, box in row.items():
            following = [other[0] for other in boxes if other[0] > box[0]]
            beside[index] = (side, box[0], min(following) if following else die[2])
    widest = design.microns(max(gaps)) if gaps else float("inf")
    narrowest = design.microns(min(gaps)) if gaps else 0
    report.add("channels", bool(gaps) and widest <= CHANNEL_MAX_UM and narrowest >= 0,
               f"{len(gaps)} channels of {narrowest:.3f} to {widest:.3f} um, limit {CHANNEL_MAX_UM:.0f} um")

    # spine band between the tile rows
    spine_low = max(box[3] for box in tile_boxes if box[1] == south[0].y) if south else 0
    spine_high = min(box[1] for box in tile_boxes if box[1] == north[0].y) if north else 0
    cells = [c for c in design.components.values() if macros[c.master].kind != "BLOCK"]
    outside = [plain(c.name) for c in cells
               if not (spine_low <= c.y and instance_box(design, macros, c)[3] <= spine_high)]
    stray_rows = [row for row in row_boxes(design, site_height) if row[1] < spine_low or row[3] > spine_high]
    report.add("plain channels", not outside and not stray_rows,
               f"{len(cells)} cells and {len(design.rows)} rows in the spine, {len(outside)} cells and "
               f"{len(stray_rows)} rows outside" + (f" ({outside[0]})" if outside else ""))

    # SRAMs
    srams = [c for c in design.components.values() if c.master == sram_master]
    bad = [f"{plain(c.name)} {c.orient}" for c in srams
           if c.orient not in SRAM_ORIENTATIONS or c.status not in ("FIXED", "COVER")]
    report.add("SRAM orientation", bool(srams) and not bad,
               f"{len(srams)} SRAMs fixed in {', '.join(sorted({c.orient for c in srams}))} (DEF names)"
               + (f", wrong: {', '.join(bad[:4])}" if bad else ""))
    halo = round(float(settings["sram_halo"]) * dbu)
    halo_boxes = []
    for c in srams:
        x1, y1, x2, y2 = instance_box(design, macros, c)
        halo_boxes.append((plain(c.name), (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))
    intruders = []
    for c in cells:
        box = instance_box(design, macros, c)
        for name, keep_out in halo_boxes:
            if intersects(box, keep_out):
                intruders.append(f"{plain(c.name)} in {name}")
    rows_in_halo = [row for row in row_boxes(design, site_height) for _, keep_out in halo_boxes
                    if intersects(row, keep_out)]
    report.add("SRAM halos", not intruders and not rows_in_halo,
               f"{len(intruders)} cells and {len(rows_in_halo)} rows within {design.microns(halo):.2f} um of an "
               "SRAM" + (f" ({intruders[0]})" if intruders else ""))

    # texture bus stages
    width = die[2] - die[0]
    region_width = round(float(settings["bus_region_width"]) * dbu)
    for stage in (1, 2):
        name = f"tex_stage{stage}"
        boxes = design.regions.get(name, [])
        members, region = design.groups.get(name, ([], None))
        if len(boxes) != 1 or region != name:
            report.add(f"bus stage {stage} region", False, "no region with its group")
            continue
        box = boxes[0]
        centre = (box[0] + box[2]) / 2
        member_names = {plain(m) for m in members}
        stage_cells = [plain(c.name) for c in cells if plain(c.name).startswith(f"u_tex_stage{stage}.")]
        ungrouped = [name for name in stage_cells if name not in member_names]
        escaped = []
        for member in members:
            component = design.components.get(member)
            if component is None:
                escaped.append(plain(member))
                continue
            cell = instance_box(design, macros, component)
            if not (box[0] <= cell[0] and cell[2] <= box[2] and box[1] <= cell[1] and cell[3] <= box[3]):
                escaped.append(plain(member))
        report.add(f"bus stage {stage} region",
                   abs(centre - width * stage / 3) <= dbu and box[2] - box[0] == region_width and stage_cells
                   and not ungrouped and not escaped,
                   f"{design.microns(box[0]):.1f} to {design.microns(box[2]):.1f} um, centre at "
                   f"{centre / width:.3f} of the width, {len(stage_cells)} stage cells of {len(members)} in the "
                   f"group, {len(ungrouped)} outside the group, {len(escaped)} outside the region")

    # pins
    # Tile t's chains are the scan bits from t x C on, C being the tile's own chain count. Their ports stand on
    # the edge of the tile's row, between its west edge and the west edge of the next tile east (or the die's
    # east edge), so that their wires reach the tile over it or down the channel beside it.
    tile_chain_count = len([name for name in tile_design.pins if SCAN_PORT.fullmatch(name)]) // 2
    if tile_chain_count == 0:
        raise CheckError(f"the tile's DEF {args.tile_def} has no scan ports")
    tile_bits = count * tile_chain_count
    wrong_side = []
    wrong_layer = []
    tile_ports = []
    astray = []
    wrong_names = set()
    astray_names = set()
    signals = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    for pin in signals:
        scan = SCAN_PORT.fullmatch(pin.name)
        place = None
        if scan and int(scan.group(2)) < tile_bits:
            tile_ports.append(pin.name)
            place = beside.get(int(scan.group(2)) // tile_chain_count)
            side = place[0] if place else None
        else:
            side = next((side for pattern, side in TOP_PIN_SIDES if re.fullmatch(pattern, pin.name)), None)
        if side is None or not pin.shapes or pin_edge(design, pin) != side:
            wrong_side.append(f"{pin.name} {pin_edge(design, pin) if pin.shapes else 'unplaced'}")
            wrong_names.add(pin.name)
        elif place and not all(place[1] <= box[0] and box[2] <= place[2] for _, box in pin.shapes):
            astray_names.add(pin.name)
            astray.append(f"{pin.name} at x {design.microns(pin.x):.2f} um, tile "
                          f"{int(scan.group(2)) // tile_chain_count} spans {design.microns(place[1]):.2f} to "
                          f"{design.microns(place[2]):.2f} um")
        if any(not 1 <= layer_number(layer) <= top_layer for layer, _ in pin.shapes):
            wrong_layer.append(pin.name)
    report.add("pin sides", not wrong_side,
               f"{len(signals) - len(wrong_side)} of {len(signals)} on their side"
               + (f" ({', '.join(wrong_side[:5])})" if wrong_side else ""))
    beside_count = len([name for name in tile_ports if name not in wrong_names and name not in astray_names])
    report.add("tile scan pins", beside_count == 2 * tile_bits,
               f"{beside_count} of {2 * tile_bits} ports of {count} x {tile_chain_count} tile chains beside their "
               "own tile" + (f" ({'; '.join(astray[:3])})" if astray else ""))
    report.add("pin layers", not wrong_layer,
               f"{len(signals) - len(wrong_layer)} of {len(signals)} on M1 to M{top_layer}"
               + (f" ({', '.join(wrong_layer[:5])})" if wrong_layer else ""))

    check_routing_layers(report, design, settings, top_layer, supply_layer)

    # utilization over the spine: rows less the SRAMs with their halos
    target = float(settings["utilization"])
    report.add("settings utilization", abs(target - TOP_UTILIZATION) < 1e-9,
               f"{target:.2f}, target {TOP_UTILIZATION:.2f}")
    start_rows = row_boxes(start, site_height) if start.rows else row_boxes(design, site_height)
    free = sum(box_area(row) for row in start_rows)
    for _, keep_out in halo_boxes:
        for row in start_rows:
            w, h = overlap(row, keep_out)
            if w > 0 and h > 0:
                free -= w * h
    free /= dbu ** 2
    start_cells = cell_area(macros, start.components.values()) + scan_growth(macros, start.components.values())
    starting = start_cells / free
    placed = cell_area(macros, design.components.values()) / free
    # The spine is the taller of its area and its track budget, so the utilization may fall short of the target
    # when the budget decides. It must never exceed it.
    spine_rows = start_rows or row_boxes(design, site_height)
    spine = (max(row[3] for row in spine_rows) - min(row[1] for row in spine_rows)) / dbu
    spine_width = (die[2] - die[0]) / dbu - 2 * float(settings["die_margin"])
    sram_area = sum(box_area(keep_out) for _, keep_out in halo_boxes) / dbu ** 2
    by_area = (start_cells / TOP_UTILIZATION + sram_area) / spine_width
    report.add("starting utilization", abs(starting - TOP_UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"{100 * starting:.1f}% of {free:.0f} um2 of spine rows beside the SRAMs, target "
               f"{100 * TOP_UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f} points (placed {100 * placed:.1f}%); "
               f"spine {spine:.2f} um high, {by_area:.2f} um by area at the target")

    # scan, through the tile chains
    tile_conn = Connectivity(tile_design, read_lefs(kit_lefs(platform_dir)))
    traced, faults = trace_scan_chains(tile_conn)
    if faults:
        report.add("tile chains", False, f"{len(faults)} tile chains cannot be traced ({faults[0]})")
    tile_chains = {chain.index: chain for chain in traced}
    conn = Connectivity(design, macros)
    chain_report = args.scan_report if args.scan_report and os.path.isfile(args.scan_report) else None
    if args.scan_report and not chain_report:
        report.add("scan report", False, f"missing {args.scan_report}")
    chains = check_scan(report, conn, CHAIN_MAX, chain_report, block_chains={tile_master: tile_chains}, label="scan")

    # scan port order
    misplaced = []
    for chain in chains:
        expected = []
        if chain.index < tile_bits:
            expected = [(f"g_tile[{chain.index // tile_chain_count}].u_tile", chain.index % tile_chain_count)]
        found = [(plain(instance), inner) for instance, inner in chain.blocks]
        if found != expected:
            through = ", ".join(f"{name} chain {inner}" for name, inner in found) or "no tile"
            misplaced.append(f"bit {chain.index} through {through}")
    scan_bits = len([name for name in design.pins if name.startswith("scan_out[")])
    top_chains = scan_bits - tile_bits
    report.add("scan port order", bool(chains) and top_chains > 0 and not misplaced,
               f"{scan_bits} bits, 0 to {tile_bits - 1} through chain k mod {tile_chain_count} of tile k div "
               f"{tile_chain_count}, {tile_bits} to {scan_bits - 1} the top's own; {len(misplaced)} of "
               f"{len(chains)} traced differ" + (f" ({misplaced[0]})" if misplaced else ""))
    # top chains in columns
    # Each of the top's chains lies inside one tile column, whose bounds are the middles of the channels, and both
    # its ports stand on the south edge within that column. The chains are stitched after global placement, so a
    # flop that legalization moved over a bound by up to CHAIN_STRAY_UM still counts as inside.
    south = sorted(instance_box(design, macros, tiles[index]) for index in range(per_row) if index in tiles)
    bounds = [die[0]] + [(south[i][2] + south[i + 1][0]) / 2 for i in range(len(south) - 1)] + [die[2]]

    def column_of(x):
        return next((k for k in range(len(bounds) - 1) if bounds[k] <= x < bounds[k + 1]), None)

    astray_chains = []
    worst_stray = 0.0
    top_traced = [chain for chain in chains if chain.index >= tile_bits]
    for chain in top_traced:
        xs = [design.components[flop].x for flop in chain.flops if flop in design.components]
        ports = [design.pins.get(f"scan_{kind}[{chain.index}]") for kind in ("in", "out")]
        port_columns = {column_of(pin.x) if pin else None for pin in ports}
        column = port_columns.pop() if len(port_columns) == 1 else None
        if column is None or len(xs) != len(chain.flops) or not xs:
            astray_chains.append(f"chain {chain.index} with ports in two columns or flops not found")
            continue
        stray = max(max(bounds[column] - x, x - bounds[column + 1], 0) for x in xs) / dbu
        worst_stray = max(worst_stray, stray)
        if stray > CHAIN_STRAY_UM:
            astray_chains.append(f"chain {chain.index} reaches {stray:.1f} um past column {column}")
    report.add("top chains in columns", len(top_traced) == top_chains and not astray_chains,
               f"{len(top_traced) - len(astray_chains)} of {top_chains} top chains inside the tile column of their "
               f"ports, farthest flop {worst_stray:.2f} um past a bound, limit {CHAIN_STRAY_UM} um"
               + (f" ({astray_chains[0]})" if astray_chains else ""))
    return (f"{count} tiles, channels up to {widest:.2f} um, longest chain "
            f"{max((c.length for c in chains), default=0)}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage (default: 1_floorplan.def beside)")
    parser.add_argument("--settings", help="flow settings (default: flow/LEVEL/settings.tcl)")
    parser.add_argument("--limits", help="limits file (default: signoff/DESIGN.limits.toml)")
    parser.add_argument("--scan-report", help="the flow's chain listing, compared with the trace")
    parser.add_argument("--tile-lef", help="top: the tile's abstract")
    parser.add_argument("--tile-def", help="top: the tile's DEF, for its chains and pin directions")
    parser.add_argument("--sram-lef", help="top: the SRAM's LEF")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    args.settings = args.settings or os.path.join(root, "flow", args.level, "settings.tcl")
    if not args.floorplan_def:
        args.floorplan_def = os.path.join(os.path.dirname(args.def_file), "1_floorplan.def")
    label = "floorplan " + ("mtb_tile" if args.level == "tile" else "mtb")
    print(f"{label}: {args.def_file}")
    report = Report()
    try:
        settings = tcl_settings(args.settings)
        design_name = settings["design"]
        label = f"floorplan {design_name}"
        args.limits = args.limits or os.path.join(root, "signoff", f"{design_name}.limits.toml")
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        if args.level == "top":
            for option in ("tile_lef", "tile_def", "sram_lef"):
                if not getattr(args, option):
                    raise CheckError(f"--{option.replace('_', '-')} is needed for the top")
        figure = (check_tile if args.level == "tile" else check_top)(report, args, settings, limits, args.platform)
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
