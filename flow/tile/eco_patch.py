"""Patch of a functional ECO on the routed tile.

Compares the patched tile's synthesized netlist with the routed tile's netlist register by register, and writes the
edits that give the routed tile the new registers and the new fan-in cones of new and changed registers, as Tcl
lists for flow/tile/eco.tcl.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from layout_db import kit_lefs, read_lefs  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        with open(path) as handle:
            text = handle.read()
        for direction, _, high, low, names in PORT.findall(text):
            for name in names.split(","):
                name = name.strip()
                if high:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            words = statement.split(None, 2)
            if len(words) < 3 or words[0] in ("input", "output", "inout", "wire", "endmodule", "assign"):
                if words and words[0] == "assign":
                    raise SystemExit(f"ERROR: {path} has an assign statement, which this patch does not read")
                continue
            master, name, rest = words
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(rest) if net}
            self.cells[plain(name)] = (master, pins)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """A register's name as the layout database keeps the synthesized registers' names."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="the patched tile's synthesized netlist")
    parser.add_argument("--old", required=True, help="the routed tile's netlist")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    macros = read_lefs(kit_lefs(args.platform))
    new = Netlist(args.new)
    old = Netlist(args.old)

    def outputs(master):
        return [pin for pin in macros[master].pins if macros[master].pin_direction(pin) == "OUTPUT"]

    driver = {}
    for name, (master, pins) in new.cells.items():
        for pin in outputs(master):
            if pin in pins:
                driver[pins[pin]] = (name, pin)

    sequential = {name for name, (master, _) in new.cells.items() if SEQUENTIAL.match(master)}
    added = sorted(name for name in sequential if name not in old.cells)
    missing = sorted(name for name, (master, _) in old.cells.items()
                     if SEQUENTIAL.match(master) and name not in new.cells)
    if missing:
        raise SystemExit(f"ERROR: {len(missing)} registers of the routed tile are not in the patched netlist, "
                         f"such as {missing[:5]}")

    # fan-in cones, from each data pin back to registers, ports and ties
    cones = {}

    def cone(net):
        if net in cones:
            return cones[net]
        cells = set()
        sources = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in driver:
                if new.ports.get(current) == "input":
                    sources.add(("port", current))
                    continue
                raise SystemExit(f"ERROR: net {current} of the patched netlist has no driver")
            cell, pin = driver[current]
            master, pins = new.cells[cell]
            if cell in sequential:
                sources.add(("register", cell, pin))
                continue
            cells.add(cell)
            for input_pin, input_net in pins.items():
                if input_pin not in outputs(master):
                    stack.append(input_net)
        cones[net] = (cells, sources)
        return cones[net]

    data_pin = "D"
    changed = []
    for name in sorted(sequential):
        if name in added or not new.cells[name][0].startswith("DFF"):
            continue
        net = new.cells[name][1].get(data_pin)
        if net is None:
            continue
        _, sources = cone(net)
        if any(source[0] == "register" and source[1] in added for source in sources):
            changed.append(name)

    targets = added + changed
    copied = set()
    for name in targets:
        master, pins = new.cells[name]
        if data_pin in pins:
            copied |= cone(pins[data_pin])[0]

    # nets driven inside the patch are new; the others are registers and ports of the routed tile
    def new_net(net):
        return "eco_" + net.strip("_").replace("$", "_")

    def old_source(net):
        cell, pin = driver.get(net, (None, None))
        if cell is None:
            return ("port", net)
        return ("register", cell, pin)

    port_nets = {}

    def buffered_port_net(port):
        if port in port_nets:
            return port_nets[port]
        loads = [(name, pin) for name, (master, pins) in old.cells.items()
                 for pin, net in pins.items() if net == port and pin not in outputs(master)]
        net = port
        if len(loads) == 1 and old.cells[loads[0][0]][0].startswith("BUF"):
            net = old.cells[loads[0][0]][1]["Y"]
        port_nets[port] = net
        return net

    def mapped(net):
        cell, _ = driver.get(net, (None, None))
        if cell is not None and (cell in copied or cell in added):
            return new_net(net), None
        source = old_source(net)
        if source[0] == "port":
            return buffered_port_net(source[1]), None
        _, register, pin = source
        old_net = old.cells[register][1].get(pin)
        if old_net is None:
            return f"eco_{register}_{pin}".replace("$", "_"), (register, pin)
        return old_net, None

    nets = set()
    connections = []
    pin_nets = set()
    cells = []
    for name in sorted(copied):
        master, pins = new.cells[name]
        cells.append((f"eco_{name.strip('_')}", master))
        for pin, net in sorted(pins.items()):
            if pin in outputs(master):
                target = new_net(net)
                nets.add(target)
            else:
                target, unconnected = mapped(net)
                if unconnected:
                    pin_nets.add(unconnected + (target,))
                    nets.add(target)
                elif target.startswith("eco_"):
                    nets.add(target)
            connections.append((f"eco_{name.strip('_')}", pin, target))

    flops = []
    for name in added:
        master, pins = new.cells[name]
        match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            raise SystemExit(f"ERROR: new register {name} is a {master}, which has no scan twin")
        clock = pins["CLK"]
        if clock not in ("gclk", "rclk"):
            raise SystemExit(f"ERROR: new register {name} is clocked by {clock}, not by a clock port")
        flops.append((escaped(name), f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", clock))
        target, unconnected = mapped(pins[data_pin])
        if unconnected:
            pin_nets.add(unconnected + (target,))
        if target.startswith("eco_"):
            nets.add(target)
        connections.append((escaped(name), data_pin, target))
        output = new_net(pins["QN"])
        nets.add(output)
        connections.append((escaped(name), "QN", output))

    retargeted = []
    for name in changed:
        target, unconnected = mapped(new.cells[name][1][data_pin])
        if unconnected:
            pin_nets.add(unconnected + (target,))
        if target.startswith("eco_"):
            nets.add(target)
        retargeted.append((name, data_pin, target))

    # nets that nothing reads are left out, with their pins
    loads = {}
    for cell, pin, net in connections + retargeted:
        master = dict(cells).get(cell) or next((f[1] for f in flops if f[0] == cell), None)
        if master is None or pin not in outputs(master):
            loads[net] = loads.get(net, 0) + 1
    connections = [(cell, pin, net) for cell, pin, net in connections
                   if net in loads or not net.startswith("eco_") or pin not in outputs(
                       dict(cells).get(cell) or next(f[1] for f in flops if f[0] == cell))]
    nets = {net for net in nets if net in loads}

    with open(args.out, "w") as handle:
        handle.write("set eco_nets {\n" + "".join(f"    {tcl_word(n)}\n" for n in sorted(nets)) + "}\n")
        handle.write("set eco_cells {\n" + "".join(f"    {{{tcl_word(c)} {m}}}\n" for c, m in cells) + "}\n")
        handle.write("set eco_flops {\n" + "".join(f"    {{{tcl_word(c)} {m} {k}}}\n" for c, m, k in flops)
                     + "}\n")
        handle.write("set eco_pin_nets {\n" + "".join(
            f"    {{{tcl_word(c)} {p} {tcl_word(n)}}}\n" for c, p, n in sorted(pin_nets)) + "}\n")
        handle.write("set eco_connections {\n" + "".join(
            f"    {{{tcl_word(c)} {p} {tcl_word(n)}}}\n" for c, p, n in connections) + "}\n")
        handle.write("set eco_retargeted {\n" + "".join(
            f"    {{{tcl_word(c)} {p} {tcl_word(n)}}}\n" for c, p, n in retargeted) + "}\n")

    with open(args.summary, "w") as handle:
        handle.write(f"new registers      {len(added)}\n")
        handle.write(f"changed registers  {len(changed)}\n")
        handle.write(f"cone cells         {len(cells)}\n")
        handle.write(f"new nets           {len(nets)}\n")
        handle.write(f"port nets          {' '.join(sorted(set(port_nets.values())))}\n")
        for name in changed:
            handle.write(f"changed {name}\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
