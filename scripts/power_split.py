import argparse
import json
import math
import os
import re
import sys

from layout_db import (BUFFER_MASTER, FLOP_MASTER, PHYSICAL_MASTER, CheckError, Connectivity, describe,
                       kit_lefs, plain, read_def, read_lefs)

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GATE_MASTER = re.compile(r"^ICG")
LATCH_MASTER = re.compile(r"^(DHL|DLL)")
TIE_MASTER = re.compile(r"^TIE")

COUNT_REGISTERS = [
    ("drop_count", r"u_ring_node\.drop_count\[\d+\]", r"u_ring_node\.drop_gray\[\d+\]"),
    ("cull_count", r"u_ring_node\.u_cull_count\.count\[\d+\]", r"u_ring_node\.u_cull_count\.gray\[\d+\]"),
    ("oversize_count", r"u_ring_node\.u_oversize_count\.count\[\d+\]",
     r"u_ring_node\.u_oversize_count\.gray\[\d+\]"),
]
SYNCHRONIZERS = [
    ("drop_count", r"u_ring_node\.u_drop_sync\.stage[12]\[\d+\]"),
    ("cull_count", r"u_ring_node\.u_cull_count\.u_sync\.stage[12]\[\d+\]"),
    ("oversize_count", r"u_ring_node\.u_oversize_count\.u_sync\.stage[12]\[\d+\]"),
]

CLASSES = [
    (1, "count registers"),
    (2, "count gate and leaf buffers"),
    (3, "counts' logic"),
    (4, "rclk synchronizers and decode"),
    (5, "rest of the clock network"),
    (6, "rest of the tile"),
]


def is_register(master):
    return bool(FLOP_MASTER.match(master) or LATCH_MASTER.match(master))


def read_power(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing instance power {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CheckError(f"{path}:1: header {header} is not {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}: {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}:{number}: a power is not a number: {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path}:{number}: a power is not finite: {line.strip()!r}")
            # Internal power can be slightly negative where a cell's tables say so.
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * sum(map(abs, values)):
                raise CheckError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise CheckError(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise CheckError(f"{path} lists no instance")
    return rows


def trace_clocks(conn, clocks):
    """Follows each clock port over buffers, inverters and clock gates to the register clock pins."""
    children = {}
    sinks = {}
    root_of = {}
    stray = []
    for clock in clocks:
        net = conn.port_net.get(clock)
        if net is None:
            raise CheckError(f"no clock port {clock}")
        pending = [(net, "PIN:" + clock)]
        while pending:
            net, parent = pending.pop()
            for instance, pin in conn.loads.get(net, []):
                if instance == "PIN":
                    stray.append((parent, "PIN:" + pin))
                    continue
                master = conn.master(instance)
                through = None
                if BUFFER_MASTER.match(master) and pin == "A":
                    through = "Y"
                elif GATE_MASTER.match(master) and pin == "CLK":
                    through = "GCLK"
                if through:
                    if instance in root_of:
                        raise CheckError(f"clock cell {plain(instance)} is reached twice")
                    root_of[instance] = clock
                    children.setdefault(parent, []).append(instance)
                    output = conn.net_of.get((instance, through))
                    if output is not None:
                        pending.append((output, instance))
                elif is_register(master) and pin == "CLK":
                    sinks.setdefault(parent, []).append(instance)
                    if instance in root_of:
                        raise CheckError(f"register {plain(instance)} has two clocks")
                    root_of[instance] = clock
                else:
                    stray.append((parent, instance))
    return children, sinks, root_of, stray


def subtree_sinks(cell, children, sinks, memo):
    if cell not in memo:
        found = list(sinks.get(cell, []))
        for child in children.get(cell, []):
            found.extend(subtree_sinks(child, children, sinks, memo))
        memo[cell] = found
    return memo[cell]


def find_registers(conn, patterns, clock, root_of, what):
    found = {}
    for name, component in conn.design.components.items():
        for label, *expressions in patterns:
            if any(re.match(expression + r"(\$|$)", plain(name)) for expression in expressions):
                if not is_register(component.master):
                    raise CheckError(f"{what} {plain(name)} is a {component.master}, not a register")
                if root_of.get(name) != clock:
                    raise CheckError(f"{what} {plain(name)} is not clocked from {clock}")
                found[name] = label
    if not found:
        raise CheckError(f"no {what} found by name")
    return found


def output_nets(conn, instance):
    macro = conn.macros[conn.master(instance)]
    return [conn.net_of[(instance, pin)] for pin in macro.pins
            if macro.pin_direction(pin) == "OUTPUT" and (instance, pin) in conn.net_of]


def input_nets(conn, instance):
    macro = conn.macros[conn.master(instance)]
    return [conn.net_of[(instance, pin)] for pin in macro.pins
            if macro.pin_direction(pin) == "INPUT" and (instance, pin) in conn.net_of]


def fan_in_cone(conn, candidates, ends):
    """Cells of candidates whose every load, through other such cells, is an input pin of ends."""
    pending = {}
    for cell in candidates:
        loads = [load for net in output_nets(conn, cell) for load in conn.loads.get(net, [])]
        pending[cell] = len(loads) - sum(1 for instance, _ in loads if instance in ends)
    ready = [cell for cell, count in pending.items()
             if count == 0 and any(conn.loads.get(net) for net in output_nets(conn, cell))]
    cone = set()
    while ready:
        cell = ready.pop()
        cone.add(cell)
        for net in input_nets(conn, cell):
            for driver, _ in conn.driver.get(net, []):
                if driver in pending and driver not in cone:
                    pending[driver] -= 1
                    if pending[driver] == 0:
                        ready.append(driver)
    return cone


def fan_out_cone(conn, candidates, starts):
    """Cells of candidates whose every input, through other such cells, comes from starts (tie cells aside)."""
    pending = {}
    for cell in candidates:
        count = 0
        for net in input_nets(conn, cell):
            drivers = conn.driver.get(net, [])
            if not all(driver != "PIN" and TIE_MASTER.match(conn.master(driver)) for driver, _ in drivers) \
                    or not drivers:
                count += 1
        pending[cell] = count
    ready = []
    for start in starts:
        for net in output_nets(conn, start):
            for load, _ in conn.loads.get(net, []):
                if load in pending:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    cone = set()
    while ready:
        cell = ready.pop()
        cone.add(cell)
        for net in output_nets(conn, cell):
            for load, _ in conn.loads.get(net, []):
                if load in pending and load not in cone:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    return cone


def split(power_path, def_path, platform, count_clock, sync_clock, report_path):
    rows = read_power(power_path)
    design = read_def(def_path, want=("COMPONENTS", "PINS", "NETS"))
    conn = Connectivity(design, read_lefs(kit_lefs(platform)))

    # match power rows to layout instances
    by_plain = {}
    for name in design.components:
        if plain(name) in by_plain:
            raise CheckError(f"two DEF instances read as {plain(name)}")
        by_plain[plain(name)] = name
    missing = [name for name in rows if name not in by_plain]
    if missing:
        raise CheckError(f"{len(missing)} instances of the power file are missing from the DEF, "
                         f"first {missing[0]}")
    unpowered = [plain(name) for name in design.components if plain(name) not in rows]
    if unpowered:
        raise CheckError(f"{len(unpowered)} DEF instances have no power row, first {unpowered[0]}")
    for name, (cell, _) in rows.items():
        if design.components[by_plain[name]].master != cell:
            raise CheckError(f"{name} is a {cell} in the power file and a "
                             f"{design.components[by_plain[name]].master} in the DEF")

    # clock network
    children, sinks, root_of, stray = trace_clocks(conn, sorted({count_clock, sync_clock}))
    clock_cells = {cell for cell in root_of if not is_register(conn.master(cell))}
    memo = {}
    for cell in clock_cells:
        subtree_sinks(cell, children, sinks, memo)

    # registers by name
    counts = find_registers(conn, COUNT_REGISTERS, count_clock, root_of, "count register")
    synchronizers = find_registers(conn, SYNCHRONIZERS, sync_clock, root_of, "synchronizer flop")
    stray_counts = [plain(cell) for parent, cell in stray if parent in clock_cells and cell in counts]
    if stray_counts:
        raise CheckError(f"count register {stray_counts[0]} takes a clock on a pin other than CLK")

    # classes
    klass = {}
    for cell in counts:
        klass[cell] = 1
    stray_parents = {parent for parent, _ in stray}
    for cell in clock_cells:
        found = memo[cell]
        exclusive = found and all(sink in counts for sink in found) and not any(
            parent in stray_parents for parent in [cell] + subtree_cells(cell, children))
        klass[cell] = 2 if exclusive else 5
    for cell in synchronizers:
        klass[cell] = 4
    candidates = [name for name, component in design.components.items()
                  if name not in klass and not is_register(component.master)
                  and not GATE_MASTER.match(component.master) and not PHYSICAL_MASTER.match(component.master)]
    decode = fan_out_cone(conn, candidates, set(synchronizers))
    for cell in decode:
        klass[cell] = 4
    # The cells between a Gray register and the first synchronizer stage end at the counts' own flops too,
    # and the gate's enable logic ends at the count gate.
    gates = {cell for cell in clock_cells if klass[cell] == 2 and GATE_MASTER.match(conn.master(cell))}
    ends = set(counts) | set(synchronizers) | gates
    logic = fan_in_cone(conn, [cell for cell in candidates if cell not in decode], ends)
    for cell in logic:
        klass[cell] = 3
    for name, component in design.components.items():
        if name not in klass:
            klass[name] = 5 if GATE_MASTER.match(component.master) else 6

    # sums
    sums = {number: [[], [], [], [], 0] for number, _ in CLASSES}
    for name, (_, values) in rows.items():
        entry = sums[klass[by_plain[name]]]
        for column in range(4):
            entry[column].append(values[column])
        entry[4] += 1
    table = {number: [math.fsum(entry[column]) * 1e3 for column in range(4)] + [entry[4]]
             for number, entry in sums.items()}
    file_total = math.fsum(values[3] for _, values in rows.values()) * 1e3
    class_total = math.fsum(table[number][3] for number in table)
    if abs(class_total - file_total) > 1e-9 * max(file_total, 1e-9):
        raise CheckError(f"the classes add up to {class_total:.9f} mW, the file to {file_total:.9f} mW")
    if sum(table[number][4] for number in table) != len(rows):
        raise CheckError("the classes do not hold every instance once")
    reported = None
    if report_path:
        with open(report_path) as handle:
            reported = json.load(handle)["figures"]["power_mw"]
        if abs(reported - file_total) > 1e-6 * reported:
            raise CheckError(f"the file's total {file_total:.6f} mW differs from the report's {reported:.6f} mW")

    # notes
    def power_of(cells):
        return math.fsum(rows[plain(cell)][1][3] for cell in cells) * 1e3

    mixed = [cell for cell in clock_cells if klass[cell] == 5
             and any(sink in counts for sink in sinks.get(cell, []))]
    mixed_share = math.fsum(rows[plain(cell)][1][3] * 1e3 * sum(1 for sink in sinks[cell] if sink in counts)
                            / len(sinks[cell]) for cell in mixed)
    sync_leaves = [cell for cell in clock_cells if klass[cell] == 5 and memo[cell]
                   and all(sink in synchronizers for sink in memo[cell])]
    decode_loads = {load for cell in set(decode) | set(synchronizers) for net in output_nets(conn, cell)
                    for load, _ in conn.loads.get(net, []) if load != "PIN" and klass.get(load) == 6}
    found = {}
    for cell, label in counts.items():
        kind = "Gray" if re.search(r"\.(drop_)?gray\[", plain(cell)) else "binary"
        found[(label, kind)] = found.get((label, kind), 0) + 1
    for cell, label in synchronizers.items():
        found[(label, "synchronizer")] = found.get((label, "synchronizer"), 0) + 1
    crossing = [cell for cell in logic if all(load in synchronizers for net in output_nets(conn, cell)
                                              for load, _ in conn.loads.get(net, []))]
    notes = {
        "found": found,
        "gates": sorted(plain(cell) for cell in gates),
        "crossing": (len(crossing), power_of(crossing)),
        "mixed": (len(mixed), power_of(mixed), mixed_share),
        "sync_leaves": (len(sync_leaves), power_of(sync_leaves)),
        "read_mux": (len(decode_loads), power_of(decode_loads)),
        "zero": sum(1 for _, values in rows.values() if values[3] == 0.0),
    }
    return table, file_total, reported, notes, rows


def subtree_cells(cell, children):
    found = []
    pending = list(children.get(cell, []))
    while pending:
        child = pending.pop()
        found.append(child)
        pending.extend(children.get(child, []))
    return found


def format_run(name, power_path, def_path, table, file_total, reported, notes):
    lines = [f"power split of {name}",
             f"instance power  {power_path}",
             f"layout          {def_path}",
             "",
             f"{'class':<36}{'internal_mw':>12}{'switching_mw':>13}{'leakage_mw':>12}{'total_mw':>10}"
             f"{'instances':>11}"]
    for number, label in CLASSES:
        internal, switching, leakage, total, count = table[number]
        lines.append(f"{number} {label:<34}{internal:>12.4f}{switching:>13.4f}{leakage:>12.4f}{total:>10.4f}"
                     f"{count:>11}")
    columns = [math.fsum(table[number][column] for number in table) for column in range(4)]
    count = sum(table[number][4] for number in table)
    lines.append(f"{'total':<36}{columns[0]:>12.4f}{columns[1]:>13.4f}{columns[2]:>12.4f}{columns[3]:>10.4f}"
                 f"{count:>11}")
    counts_total = math.fsum(table[number][3] for number in (1, 2, 3, 4))
    lines.append(f"{'counts, classes 1 to 4':<36}{'':>12}{'':>13}{'':>12}{counts_total:>10.4f}"
                 f"{sum(table[number][4] for number in (1, 2, 3, 4)):>11}")
    lines.append("")
    check = f"the classes add up to the file's total of {file_total:.4f} mW"
    if reported is not None:
        check += f", which equals the report's power_mw of {reported:.4f} mW"
    lines.append(check)
    found = notes["found"]
    for label, *_ in COUNT_REGISTERS:
        lines.append(f"{label}: {found.get((label, 'binary'), 0)} binary and {found.get((label, 'Gray'), 0)} "
                     f"Gray registers, {found.get((label, 'synchronizer'), 0)} synchronizer flops")
    lines.append("count gate: " + (", ".join(notes["gates"]) if notes["gates"] else "none"))
    lines.append(f"{notes['zero']} instances have zero power (fill and tap cells among them) and stay in class 6")
    count, power = notes["crossing"]
    lines.append(f"class 3 ends at count registers, synchronizer flops or the count gate: {count} of its cells drive synchronizer "
                 f"flops only (the gclk side of the crossing), {power:.4f} mW")
    count, power, share = notes["mixed"]
    lines.append(f"mixed leaves: {count} clock buffers drive count registers beside other registers; they stay in "
                 f"class 5 with {power:.4f} mW, of which {share:.4f} mW is the count registers' share by sinks")
    count, power = notes["sync_leaves"]
    lines.append(f"rclk buffers whose sinks are synchronizer flops only stay in class 5: {count} cells, "
                 f"{power:.4f} mW")
    count, power = notes["read_mux"]
    lines.append(f"read-data mux: the {count} cells that take the decode or a synchronizer flop beside other "
                 f"registers stay in class 6, {power:.4f} mW")
    return "\n".join(lines)


def format_comparison(names, tables, powers):
    first, second = tables[0], tables[-1]
    header = (f"{'class':<36}" + "".join(f"{name + ' mW':>12}{name + ' cells':>12}" for name in names)
              + f"{'difference mW':>15}{'internal':>10}{'switching':>11}{'leakage':>10}")
    lines = [f"{names[-1]} - {names[0]} by class", "", header]
    rows = [(f"{number} {label}", [number]) for number, label in CLASSES]
    rows += [("counts, classes 1 to 4", [1, 2, 3, 4]), ("total", [number for number, _ in CLASSES])]
    for label, numbers in rows:
        line = f"{label:<36}"
        for table in tables:
            line += (f"{math.fsum(table[number][3] for number in numbers):>12.4f}"
                     f"{sum(table[number][4] for number in numbers):>12}")
        differences = [math.fsum(second[number][column] - first[number][column] for number in numbers)
                       for column in (3, 0, 1, 2)]
        line += f"{differences[0]:>+15.4f}{differences[1]:>+10.4f}{differences[2]:>+11.4f}{differences[3]:>+10.4f}"
        lines.append(line)

    # instances that both layouts hold unchanged show what the stimulus and the wiring changed alone
    before, after = powers[0], powers[-1]
    same = [name for name in before if name in after and before[name][0] == after[name][0]]
    kept = [math.fsum(rows[name][1][3] for name in same) * 1e3 for rows in (before, after)]
    totals = [math.fsum(values[3] for _, values in rows.values()) * 1e3 for rows in (before, after)]
    lines.append("")
    lines.append(f"{len(same)} instances have the same name and cell in both runs: {kept[0]:.4f} mW in "
                 f"{names[0]}, {kept[1]:.4f} mW in {names[-1]}, {kept[1] - kept[0]:+.4f} mW")
    lines.append(f"the other instances: {totals[0] - kept[0]:.4f} mW in {names[0]} "
                 f"({len(before) - len(same)}), {totals[1] - kept[1]:.4f} mW in {names[-1]} "
                 f"({len(after) - len(same)}), {totals[1] - kept[1] - totals[0] + kept[0]:+.4f} mW")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="a tile's sign-off instance power split by cause, in mW")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "INSTANCES", "DEF"),
                        help="a run's name, its instances.tsv and the DEF it judged; two runs add the difference "
                             "of the second minus the first")
    parser.add_argument("--report", action="append", default=[],
                        help="the run's sign-off report.json, whose power_mw the file's total must equal; "
                             "give one for each run or none")
    parser.add_argument("--count-clock", default="gclk")
    parser.add_argument("--sync-clock", default="rclk")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--out", help="also write the tables here")
    args = parser.parse_args()
    if args.report and len(args.report) != len(args.run):
        parser.error("give --report once for each --run or not at all")
    if len(args.run) > 2:
        parser.error("at most two runs")
    parts = []
    tables = []
    powers = []
    try:
        for index, (name, power_path, def_path) in enumerate(args.run):
            report_path = args.report[index] if args.report else None
            table, file_total, reported, notes, rows = split(power_path, def_path, args.platform, args.count_clock,
                                                       args.sync_clock, report_path)
            tables.append(table)
            powers.append(rows)
            parts.append(format_run(name, power_path, def_path, table, file_total, reported, notes))
    except Exception as error:
        print(f"FAIL power split: {describe(error)}")
        return 1
    if len(tables) == 2:
        parts.append(format_comparison([run[0] for run in args.run], tables, powers))
    text = "\n\n\n".join(parts) + "\n"
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
