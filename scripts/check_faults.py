#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (CheckError, Connectivity, add_block_directions, describe,  # noqa: E402
                       kit_lefs, plain, read_def, read_lefs, trace_scan_chains)
from netlist_sim import write_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise CheckError(f"the mutation of {where} expects one '{old.strip()[:60]}', found {text.count(old)}")
    return text.replace(old, new)


def net_statement(text, net):
    """Start and end of a net's statement in the NETS section of a DEF."""
    section = text.index("\nNETS ")
    match = re.compile(rf"^    - {re.escape(net)} ", re.M).search(text, section)
    if not match:
        raise CheckError(f"no net {net} in the DEF")
    end = text.index(";", match.start())
    return match.start(), end


def move_connection(text, instance, pin, to_net, from_net):
    """Takes ( instance pin ) off one net of a DEF and puts it on another."""
    connection = f"( {instance} {pin} ) "
    start, end = net_statement(text, from_net)
    statement = text[start:end]
    if statement.count(connection) != 1:
        raise CheckError(f"net {from_net} does not hold {connection.strip()}")
    text = text[:start] + statement.replace(connection, "", 1) + text[end:]
    start, end = net_statement(text, to_net)
    head = f"    - {to_net} "
    return text[:start] + head + connection + text[start + len(head):]


def move_pin(text, name, x=None, y=None):
    """Moves the placed location of a port in a DEF; a coordinate left out stays."""
    pattern = rf"(^    - {re.escape(name)} \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)"
    match = re.search(pattern, text, re.M)
    if not match:
        raise CheckError(f"no placed pin {name} in the DEF")
    x = match.group(2) if x is None else str(x)
    y = match.group(3) if y is None else str(y)
    return text[:match.start()] + match.group(1) + f"{x} {y}" + match.group(4) + text[match.end():]


def pin_location(text, name):
    match = re.search(rf"^    - {re.escape(name)} \+ NET [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise CheckError(f"no placed pin {name} in the DEF")
    return int(match.group(1)), int(match.group(2))


def tile_scan_bits(args):
    """Tile count of the top's DEF and chain count of the tile's DEF."""
    top = read_def(args.top_placed_def, want=("COMPONENTS",))
    tile = read_def(args.tile_def, want=("PINS",))
    tiles = len([c for c in top.components.values() if c.master == "mtb_tile"])
    chains = len([name for name in tile.pins if name.startswith("scan_in[")])
    if not tiles or not chains:
        raise CheckError(f"{tiles} tiles in the top's DEF, {chains} chains in the tile's")
    return top, tiles, chains


def top_floorplan_check(args, path):
    return [sys.executable, os.path.join(SCRIPTS, "check_floorplan.py"), "--level", "top", "--def", path,
            "--floorplan-def", floorplan_beside(args.top_placed_def), "--tile-def", args.tile_def,
            "--tile-lef", args.tile_lef, "--sram-lef", args.sram_lef]


# mutations
# Each writes one bad input from a good one and names the message with which the check must stop.

def pin_off_edge(args, out):
    """A tile signal pin moved from the north edge into the west half of the die."""
    with open(args.tile_placed_def) as handle:
        text = handle.read()
    pattern = r"(    - tin_valid \+ NET tin_valid .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \w+ ;)"
    match = re.search(pattern, text, re.S)
    if not match:
        raise CheckError("no placed pin tin_valid in the tile's DEF")
    moved = match.group(1) + match.group(2) + " " + str(int(match.group(3)) // 2) + match.group(4)
    path = os.path.join(out, "tile.def")
    with open(path, "w") as handle:
        handle.write(text[:match.start()] + moved + text[match.end():])
    return [sys.executable, os.path.join(SCRIPTS, "check_floorplan.py"), "--level", "tile", "--def", path,
            "--floorplan-def", floorplan_beside(args.tile_placed_def)], r"FAIL floorplan mtb_tile: .*signal pins north"


def broken_chain(args, out):
    """The SI of a flop in the middle of tile chain 0 taken to the net of scan_in[1]."""
    design = read_def(args.tile_placed_def, want=("COMPONENTS", "PINS", "NETS"))
    conn = Connectivity(design, read_lefs(kit_lefs(args.platform)))
    chains, _ = trace_scan_chains(conn)
    flop = chains[0].flops[len(chains[0].flops) // 2]
    with open(args.tile_placed_def) as handle:
        text = handle.read()
    text = move_connection(text, flop, "SI", conn.port_net["scan_in[1]"], conn.input_net(flop, "SI"))
    path = os.path.join(out, "tile.def")
    with open(path, "w") as handle:
        handle.write(text)
    return [sys.executable, os.path.join(SCRIPTS, "check_floorplan.py"), "--level", "tile", "--def", path,
            "--floorplan-def", floorplan_beside(args.tile_placed_def)], r"FAIL floorplan mtb_tile: .*scan chains traced"


def unnamed_spare(args, out):
    """A spare flop of the tile renamed so that its name no longer starts with spare_; the scan check must then
    count it as a scan flop off every chain, which shows that only the spare_ names are left out."""
    design = read_def(args.tile_placed_def, want=("COMPONENTS",))
    names = sorted(name for name, component in design.components.items()
                   if plain(name).startswith("spare_") and component.master.startswith("SDF"))
    if not names:
        raise CheckError("no spare flop in the tile's DEF")
    with open(args.tile_placed_def) as handle:
        text = handle.read()
    old = names[0]
    new = "extra_" + old[len("spare_"):]
    count = len(re.findall(rf"(?<=[ (]){re.escape(old)}(?= )", text))
    if count < 2:
        raise CheckError(f"{old} appears {count} times in the tile's DEF, expected its component and nets")
    text = re.sub(rf"(?<=[ (]){re.escape(old)}(?= )", new, text)
    path = os.path.join(out, "tile.def")
    with open(path, "w") as handle:
        handle.write(text)
    return [sys.executable, os.path.join(SCRIPTS, "check_floorplan.py"), "--level", "tile", "--def", path,
            "--floorplan-def", floorplan_beside(args.tile_placed_def)], r"FAIL floorplan mtb_tile: .*scan coverage"


def spare_report_command(args, path):
    return [sys.executable, os.path.join(SCRIPTS, "spare_report.py"), "--level", "mtb_tile", "--def", path,
            "--reach", "20", "--output", os.path.join(os.path.dirname(path), "spares.txt")]


def spare_rows_gone(args, out):
    """The tile's spare clusters of two middle grid rows renamed out of the spares, which leaves a band of the core
    farther than the reach from any spare."""
    with open(args.tile_def) as handle:
        text = handle.read()
    clusters = sorted(set(re.findall(r"\bspare_(c\d+)_tie\b", text)))
    if len(clusters) < 16:
        raise CheckError(f"{len(clusters)} spare clusters in the tile's DEF, expected a grid of at least 16")
    middle = len(clusters) // 2
    gone = clusters[middle - 4:middle + 4]
    text = re.sub(rf"\bspare_({'|'.join(gone)})_", r"gone_\1_", text)
    path = os.path.join(out, "tile.def")
    with open(path, "w") as handle:
        handle.write(text)
    return spare_report_command(args, path), r"FAIL spares mtb_tile: .*over 20"


def spare_input_loose(args, out):
    """An input of a spare NAND2 of the tile taken off its cluster's tie net onto scan_en's net."""
    design = read_def(args.tile_def, want=("COMPONENTS", "PINS", "NETS"))
    conn = Connectivity(design, read_lefs(kit_lefs(args.platform)))
    names = sorted(name for name in design.components if plain(name).startswith("spare_") and name.endswith("_nand2"))
    if not names:
        raise CheckError("no spare NAND2 in the tile's DEF")
    with open(args.tile_def) as handle:
        text = handle.read()
    text = move_connection(text, names[0], "A", conn.port_net["scan_en"], conn.input_net(names[0], "A"))
    path = os.path.join(out, "tile.def")
    with open(path, "w") as handle:
        handle.write(text)
    return spare_report_command(args, path), r"FAIL spares mtb_tile: .*not spare_c\d+_lo"


def turned_sram(args, out):
    """One SRAM of the top turned by 90 degrees."""
    with open(args.top_placed_def) as handle:
        text = handle.read()
    match = re.search(r"(    - \S+ fakeregfile_128x64 \+ (?:FIXED|PLACED) \( \d+ \d+ \) )(\w+)( ;)", text)
    if not match:
        raise CheckError("no placed SRAM in the top's DEF")
    path = os.path.join(out, "top.def")
    with open(path, "w") as handle:
        handle.write(text[:match.start()] + match.group(1) + "W" + match.group(3) + text[match.end():])
    return top_floorplan_check(args, path), r"FAIL floorplan mtb: .*SRAM orientation"


def scan_pin_west(args, out):
    """The first chain input of the last tile, which stands at the west end of the north row, moved to the
    middle of the west edge."""
    top, tiles, chains = tile_scan_bits(args)
    with open(args.top_placed_def) as handle:
        text = handle.read()
    x1, y1, _, y2 = top.die
    text = move_pin(text, f"scan_in[{(tiles - 1) * chains}]", x1, (y1 + y2) // 2)
    path = os.path.join(out, "top.def")
    with open(path, "w") as handle:
        handle.write(text)
    return top_floorplan_check(args, path), r"FAIL floorplan mtb: .*pin sides"


def scan_pin_astray(args, out):
    """The first chain input of tile 0 moved along the south edge to the place of tile 2's."""
    _, _, chains = tile_scan_bits(args)
    with open(args.top_placed_def) as handle:
        text = handle.read()
    x, _ = pin_location(text, f"scan_in[{2 * chains}]")
    text = move_pin(text, "scan_in[0]", x)
    path = os.path.join(out, "top.def")
    with open(path, "w") as handle:
        handle.write(text)
    return top_floorplan_check(args, path), r"FAIL floorplan mtb: .*tile scan pins"


def top_chain_astray(args, out):
    """The first chain input of the top's own chains moved along the south edge to the top's chain port farthest
    from it, in another tile column."""
    _, tiles, chains = tile_scan_bits(args)
    bits = tiles * chains
    with open(args.top_placed_def) as handle:
        text = handle.read()
    first, _ = pin_location(text, f"scan_in[{bits}]")
    ports = [int(index) for index in re.findall(r"- scan_in\[(\d+)\] ", text) if int(index) >= bits]
    x = max((pin_location(text, f"scan_in[{port}]")[0] for port in ports), key=lambda spot: abs(spot - first))
    text = move_pin(text, f"scan_in[{bits}]", x)
    path = os.path.join(out, "top.def")
    with open(path, "w") as handle:
        handle.write(text)
    return top_floorplan_check(args, path), r"FAIL floorplan mtb: .*top chains in columns"


def scan_port_swap(args, out):
    """The nets of scan_in[0] and scan_out[0] exchanged with those of tile 1's first chain, so that every chain
    still runs from its own ports and bit 0 passes the wrong tile."""
    _, _, chains = tile_scan_bits(args)
    with open(args.top_placed_def) as handle:
        text = handle.read()
    section = text.index("\nNETS ")
    nets = text[section:]
    for port in ("scan_in", "scan_out"):
        first = f"( PIN {port}[0] )"
        other = f"( PIN {port}[{chains}] )"
        if nets.count(first) != 1 or nets.count(other) != 1:
            raise CheckError(f"the top's nets do not hold {first} and {other} once each")
        nets = nets.replace(first, "@swap@").replace(other, first).replace("@swap@", other)
    path = os.path.join(out, "top.def")
    with open(path, "w") as handle:
        handle.write(text[:section] + nets)
    return top_floorplan_check(args, path), r"FAIL floorplan mtb: .*scan port order"


def short_chain(args, out):
    """A copy of the tile's netlist in which one flop of chain 5 takes its SI from the flop before its
    predecessor, so that the chain is one flop shorter than the DEF says."""
    design = read_def(args.tile_def, want=("COMPONENTS", "PINS", "NETS"))
    conn = Connectivity(design, read_lefs(kit_lefs(args.platform)))
    chains, _ = trace_scan_chains(conn)
    flops = chains[5].flops
    middle = len(flops) // 2
    netlist = os.path.join(out, "mtb_tile_good.v")
    tech = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
    write_netlist(args.tile_def, netlist, [tech] + kit_lefs(args.platform), os.path.join(out, "netlist.log"))
    with open(netlist) as handle:
        text = handle.read()

    def si_of(instance):
        start = text.index(f"\\{plain(instance)} ")
        end = text.index(");", start)
        match = re.search(r"\.SI\(([^()]*(?:\([^()]*\))?[^()]*)\)", text[start:end])
        if not match:
            raise CheckError(f"no SI on {plain(instance)} in the netlist")
        return start + match.start(1), start + match.end(1), match.group(1)

    _, _, skipped_source = si_of(flops[middle - 1])
    start, end, _ = si_of(flops[middle])
    path = os.path.join(out, "mtb_tile.v")
    with open(path, "w") as handle:
        handle.write(text[:start] + skipped_source + text[end:])
    return [sys.executable, os.path.join(SCRIPTS, "scan_shift_sim.py"), "--level", "tile", "--def", args.tile_def,
            "--netlist", path, "--out", os.path.join(out, "sim"), "--threads", str(args.threads)], \
        r"FAIL scan shift mtb_tile: 1 of \d+ chains failed"


def rtl_copy(out):
    copy = os.path.join(out, "rtl")
    if os.path.isdir(copy):
        shutil.rmtree(copy)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    return copy


def tile_reset(args, out):
    """An RTL copy whose tile input buffer leaves its entry valid flags out of reset."""
    copy = rtl_copy(out)
    path = os.path.join(copy, "mtb_input_buffer.sv")
    with open(path) as handle:
        text = handle.read()
    text = replace_once(text, "    if (!rst_n) begin\n      valid <= '0;\n", "    if (!rst_n) begin\n", path)
    with open(path, "w") as handle:
        handle.write(text)
    return [sys.executable, os.path.join(SCRIPTS, "four_state_reset.py"), "--top", "mtb_tile", "--rtl-dir", copy,
            "--out", os.path.join(out, "sim"), "--simulator", args.four_state_sim], \
        r"FAIL four-state reset mtb_tile: 1 of \d+ control outputs unknown after reset \(cfg_idle\)"


def top_reset(args, out):
    """An RTL copy whose queue core leaves its word count out of reset."""
    copy = rtl_copy(out)
    path = os.path.join(copy, "mtb_queue_core.sv")
    with open(path) as handle:
        text = handle.read()
    text = replace_once(text, "      stored <= 8'd0;\n", "", path)
    with open(path, "w") as handle:
        handle.write(text)
    return [sys.executable, os.path.join(SCRIPTS, "four_state_reset.py"), "--top", "mtb", "--rtl-dir", copy,
            "--out", os.path.join(out, "sim"), "--simulator", args.four_state_sim], \
        r"FAIL four-state reset mtb: [1-9]\d* of \d+ control outputs unknown after reset"


def fast_clock(args, out):
    """A copy of the top's constraints with gclk at 400 ps, which the walker loop cannot meet."""
    with open(args.top_sdc) as handle:
        text = handle.read()
    text = replace_once(text, "set gclk_period [expr {$mode eq \"shift\" ? 10000 : 889}]",
                        "set gclk_period [expr {$mode eq \"shift\" ? 10000 : 400}]", args.top_sdc)
    path = os.path.join(out, "mtb.sdc")
    with open(path, "w") as handle:
        handle.write(text)
    os.environ.update({"SDC": path, "CORNER": "ss", "REPORT": os.path.join(out, "flat_timing_ss.txt")})
    return shlex.split(args.timing_tool) + [os.path.join(SCRIPTS, "flat_timing.tcl")], \
        r"FAIL flat timing ss: .*walker loop of tile"


def bypassed_stage(args, out):
    """A copy of the top's DEF whose second bus stage of tex_out_data[7] takes its D straight from
    tex_in_data[7]."""
    macros = read_lefs(kit_lefs(args.platform, [args.sram_lef, args.tile_lef]))
    add_block_directions(macros, "mtb_tile", read_def(args.tile_def, want=("PINS",)))
    design = read_def(args.top_def, want=("COMPONENTS", "PINS", "NETS"))
    conn = Connectivity(design, macros)
    flop, pin, _ = conn.through_buffers(conn.port_net["tex_out_data[7]"])
    if flop == "PIN" or pin not in ("Q", "QN"):
        raise CheckError("tex_out_data[7] is not driven by a flop")
    with open(args.top_def) as handle:
        text = handle.read()
    text = move_connection(text, flop, "D", conn.port_net["tex_in_data[7]"], conn.input_net(flop, "D"))
    path = os.path.join(out, "top.def")
    with open(path, "w") as handle:
        handle.write(text)
    return [sys.executable, os.path.join(SCRIPTS, "check_targets.py"), "--tile-def", args.tile_def,
            "--top-def", path, "--top-floorplan-def", floorplan_beside(args.top_def),
            "--tile-lef", args.tile_lef, "--sram-lef", args.sram_lef, "--flat-timing"] + args.flat_timing, \
        r"FAIL targets mtb: .*texture bus stages"


def slvt_tile(args, out):
    """A copy of the tile's DEF with every other RVT cell swapped to its SLVT flavor."""
    with open(args.tile_def) as handle:
        text = handle.read()
    count = [0]

    def swap(match):
        count[0] += 1
        return match.group(1) + ("_ASAP7_75t_SL " if count[0] % 2 else "_ASAP7_75t_R ")

    section = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", section)
    body = re.sub(r"(    - \S+ (?!TAPCELL|FILLER|DECAP)\w+?)_ASAP7_75t_R ", swap, text[section:end])
    path = os.path.join(out, "tile.def")
    with open(path, "w") as handle:
        handle.write(text[:section] + body + text[end:])
    return [sys.executable, os.path.join(SCRIPTS, "check_targets.py"), "--tile-def", path,
            "--tile-floorplan-def", floorplan_beside(args.tile_def), "--top-def", args.top_def,
            "--tile-lef", args.tile_lef, "--sram-lef", args.sram_lef, "--flat-timing"] + args.flat_timing, \
        r"FAIL targets mtb: .*SLVT share tile"


def missing_walker(args, out):
    """A copy of the first flat timing report without the walker loop line of its last tile."""
    if not args.flat_timing:
        raise CheckError("no flat timing report given")
    with open(args.flat_timing[0]) as handle:
        lines = handle.read().splitlines()
    walker = [i for i, line in enumerate(lines) if re.match(r"walker loop tile\s+\d+:", line)]
    if not walker:
        raise CheckError(f"no walker loop line in {args.flat_timing[0]}")
    last = max(walker, key=lambda i: int(re.match(r"walker loop tile\s+(\d+)", lines[i]).group(1)))
    del lines[last]
    path = os.path.join(out, os.path.basename(args.flat_timing[0]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [sys.executable, os.path.join(SCRIPTS, "check_targets.py"), "--tile-def", args.tile_def,
            "--top-def", args.top_def, "--tile-lef", args.tile_lef, "--sram-lef", args.sram_lef,
            "--flat-timing", path], r"FAIL targets mtb: .*walker loop"


def floorplan_beside(def_file):
    return os.path.join(os.path.dirname(def_file), "1_floorplan.def")


CASES = {
    "floorplan-pin": pin_off_edge,
    "floorplan-chain": broken_chain,
    "floorplan-spare-name": unnamed_spare,
    "floorplan-sram": turned_sram,
    "floorplan-scan-west": scan_pin_west,
    "floorplan-scan-astray": scan_pin_astray,
    "floorplan-scan-order": scan_port_swap,
    "floorplan-top-chain": top_chain_astray,
    "scan-sim-chain": short_chain,
    "spares-reach": spare_rows_gone,
    "spares-tie": spare_input_loose,
    "four-state-tile": tile_reset,
    "four-state-top": top_reset,
    "flat-timing-clock": fast_clock,
    "targets-bus": bypassed_stage,
    "targets-slvt": slvt_tile,
    "targets-walker": missing_walker,
}


def main():
    parser = argparse.ArgumentParser(description="runs each check on a bad input and expects it to fail")
    parser.add_argument("cases", nargs="*", default=list(CASES), help=f"cases ({', '.join(CASES)})")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile-def")
    parser.add_argument("--top-def")
    parser.add_argument("--tile-placed-def", help="the floorplan check's DEF of the tile (default: --tile-def)")
    parser.add_argument("--top-placed-def", help="the floorplan check's DEF of the top (default: --top-def)")
    parser.add_argument("--tile-lef")
    parser.add_argument("--sram-lef")
    parser.add_argument("--top-sdc", default=os.path.join(ROOT, "constraints", "mtb.sdc"))
    parser.add_argument("--flat-timing", nargs="*", default=[])
    parser.add_argument("--four-state-sim", default=os.environ.get("FOUR_STATE_SIM", ""))
    parser.add_argument("--timing-tool", default=os.environ.get("TIMING_TOOL", "sta -no_init -exit"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()
    args.tile_placed_def = args.tile_placed_def or args.tile_def
    args.top_placed_def = args.top_placed_def or args.top_def
    missed = []
    for name in args.cases:
        if name not in CASES:
            print(f"FAIL fault {name}: no such case")
            missed.append(name)
            continue
        out = os.path.join(args.out, name)
        os.makedirs(out, exist_ok=True)
        try:
            command, expected = CASES[name](args, out)
        except Exception as error:
            print(f"FAIL fault {name}: the bad input could not be made: {describe(error)}")
            missed.append(name)
            continue
        log = os.path.join(out, "check.log")
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            lines = handle.read().splitlines()
        verdicts = [line for line in lines if re.match(r"(PASS|FAIL) ", line)]
        verdict = verdicts[-1] if verdicts else "no verdict"
        if result.returncode != 0 and re.search(expected, verdict):
            print(f"PASS fault {name}: the check failed as it must: {verdict[:200]}")
        else:
            print(f"FAIL fault {name}: exit {result.returncode}, expected /{expected}/, got: {verdict[:200]} "
                  f"(see {log})")
            missed.append(name)
    if missed:
        print(f"FAIL checks-faults: {len(missed)} of {len(args.cases)} bad inputs were not caught "
              f"({', '.join(missed)})")
        return 1
    print(f"PASS checks-faults: all {len(args.cases)} bad inputs were caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
