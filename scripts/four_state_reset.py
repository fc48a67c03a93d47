#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# control outputs by clock; data buses are left out
CONTROLS = {
    "mtb": {
        "gclk": ["tri0_ready", "tri1_ready", "ovs_valid", "stamp0_valid", "stamp1_valid", "stamp2_valid",
                 "stamp3_valid", "tex_out_valid"],
        "rclk": ["ring_ready", "ring_out_valid"],
    },
    "mtb_tile": {
        "gclk": ["tin_credit", "tout_valid", "cfg_idle"],
        "rclk": ["ring_out_valid"],
    },
}

# outputs that must be high again at the end of every phase, when the block is idle and ready
READY = {"mtb": ["tri0_ready", "tri1_ready", "ring_ready"], "mtb_tile": ["cfg_idle"]}

# The phases, in ns: both resets together as at power-on, then each reset alone, each long enough for the
# power-on commit and apply to finish. Every control output is sampled on every falling edge of its clock from
# the first release to the end.
GCLK_HALF_NS = 0.4445
RCLK_HALF_NS = 5.0
PHASES = [
    ("both resets", "grst_n = 1'b0; rrst_n = 1'b0;", 200.3, "grst_n = 1'b1; rrst_n = 1'b1;", 5000.0),
    ("grst_n alone", "grst_n = 1'b0;", 60.1, "grst_n = 1'b1;", 3000.0),
    ("rrst_n alone", "rrst_n = 1'b0;", 100.7, "rrst_n = 1'b1;", 3000.0),
]


def module_ports(path, module):
    """Port names and directions of a module in an ANSI header."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"no module {module} in {path}")
    ports = {}
    for direction, name in re.findall(r"\b(input|output)\s+logic\b[^,;)]*?(\w+)\s*(?:,|$)", match.group(1), re.M):
        ports[name] = direction
    if not ports:
        raise ValueError(f"no ports read from {module}")
    return ports


def write_testbench(path, top, ports):
    controls = CONTROLS[top]
    names = [name for clock in ("gclk", "rclk") for name in controls[clock]]
    missing = [name for name in names if ports.get(name) != "output"]
    if missing:
        raise ValueError(f"{top} has no output {', '.join(missing)}")
    connections = []
    for name, direction in ports.items():
        if name in ("gclk", "rclk", "grst_n", "rrst_n"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        elif name in names:
            connections.append(f".{name}({name})")
        else:
            connections.append(f".{name}()")
    lines = [
        "`timescale 1ns/1ps",
        "module four_state_tb;",
        "  logic gclk = 1'b0;",
        "  logic rclk = 1'b0;",
        "  logic grst_n = 1'b1;",
        "  logic rrst_n = 1'b1;",
        "  logic checking = 1'b0;",
        "  int phase = 0;",
    ]
    for name in names:
        lines.append(f"  wire {name};")
        lines.append(f"  int unknown_{name} = 0;")
        lines.append(f"  int samples_{name} = 0;")
        lines.append(f"  real first_{name} = -1.0;")
        lines.append(f"  real high_{name} = -1.0;")
    lines += [
        "",
        f"  always #{GCLK_HALF_NS} gclk = ~gclk;",
        f"  always #{RCLK_HALF_NS} rclk = ~rclk;",
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
    ]
    for clock in ("gclk", "rclk"):
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append("    if (checking) begin")
        for name in controls[clock]:
            lines += [
                f"      samples_{name}++;",
                f"      if ($isunknown({name})) begin",
                f"        unknown_{name}++;",
                f"        if (first_{name} < 0) first_{name} = $realtime;",
                f"      end else if ({name} === 1'b1 && high_{name} < 0) begin",
                f"        high_{name} = $realtime;",
                "      end",
            ]
        lines += ["    end", "  end", ""]
    # a four-state simulator starts every register unknown, so some outputs must be unknown before the first edge
    lines += ["  initial begin", f"    #{GCLK_HALF_NS / 2};"]
    for name in names:
        lines.append(f"    $display(\"START {name} %0d\", $isunknown({name}));")
    for index, (label, assert_code, hold, release_code, run) in enumerate(PHASES):
        lines += [
            f"    phase = {index};",
            f"    {assert_code}",
            f"    #{hold};",
            f"    {release_code}",
            "    checking = 1'b1;",
            f"    $display(\"RELEASE {index} at %0.1f ns\", $realtime);",
            f"    #{run};",
        ]
        for name in READY[top]:
            lines.append(f"    $display(\"END {index} {name} %b\", {name});")
    for name in names:
        lines.append(f"    $display(\"OUTPUT {name} samples %0d unknown %0d first %0.1f high %0.1f\", "
                     f"samples_{name}, unknown_{name}, first_{name}, high_{name});")
    lines += ["    $display(\"FOUR STATE DONE\");", "    $finish;", "  end", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return names


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL")
    parser.add_argument("--top", choices=sorted(CONTROLS), required=True)
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl"), help="RTL folder (a mutated copy for a fault)")
    parser.add_argument("--extra-rtl", nargs="*", default=[], help="files of the RTL folder that design.json lacks")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", default=os.environ.get("FOUR_STATE_SIM", ""),
                        help="four-state simulator command, with {files} (an option file) and {top}")
    args = parser.parse_args()
    label = f"four-state reset {args.top}"
    print(f"{label}: {args.rtl_dir}")
    try:
        if "{files}" not in args.simulator or "{top}" not in args.simulator:
            raise ValueError("no simulator command with {files} and {top} (FOUR_STATE_SIM)")
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = json.load(handle)
        sources = [os.path.join(args.rtl_dir, name) for name in args.extra_rtl]
        sources += [os.path.join(args.rtl_dir, os.path.relpath(path, "rtl")) for path in design["files"]]
        sources += [os.path.join(args.rtl_dir, "model", "fakeregfile_128x64.sv"),
                    os.path.join(ROOT, "tb", "cells", "ICGx1_ASAP7_75t_R.sv")]
        missing = [path for path in sources if not os.path.isfile(path)]
        if missing:
            raise ValueError(f"missing source {missing[0]}")
        ports = module_ports(os.path.join(args.rtl_dir, f"{args.top}.sv"), args.top)
        bench = os.path.join(args.out, "four_state_tb.sv")
        names = write_testbench(bench, args.top, ports)
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in sources + [bench]) + "\n")
        command = shlex.split(args.simulator.format(files=file_list, top="four_state_tb"))
        log_path = os.path.join(args.out, "sim.log")
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        outputs = {}
        releases = 0
        unknown_at_start = 0
        not_ready = []
        done = False
        with open(log_path) as log:
            for line in log:
                match = re.match(r"OUTPUT (\w+) samples (\d+) unknown (\d+) first (\S+) high (\S+)", line)
                if match:
                    outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)),
                                               float(match.group(5)))
                elif line.startswith("END "):
                    words = line.split()
                    if words[3] != "1":
                        not_ready.append(f"{words[2]} is {words[3]} at the end of '{PHASES[int(words[1])][0]}'")
                elif line.startswith("START "):
                    unknown_at_start += line.split()[2] == "1"
                elif line.startswith("RELEASE "):
                    releases += 1
                elif line.startswith("FOUR STATE DONE"):
                    done = True
        if not done or releases != len(PHASES) or set(outputs) != set(names):
            raise ValueError(f"the simulation did not finish (exit {result.returncode}, {releases} releases, "
                             f"{len(outputs)} of {len(names)} outputs reported; see {log_path})")
        if unknown_at_start == 0:
            raise ValueError("no control output is unknown before the first clock edge, so the simulation did "
                             "not start from unknown registers")
    except Exception as error:
        text = str(error) if isinstance(error, ValueError) else f"{type(error).__name__}: {error}"
        print(f"FAIL {label}: {text}")
        return 1

    failed = []
    samples = 0
    for text in not_ready:
        print(f"  FAIL {text}")
    if result.returncode != 0:
        with open(log_path) as log:
            errors = [line.strip() for line in log if re.search(r"error|assert", line, re.I)]
        print(f"  FAIL the simulator exited with {result.returncode}: {len(errors)} error lines"
              + (f", the first: {errors[0][:160]}" if errors else ""))
    for name in names:
        count, unknown, first, high = outputs[name]
        samples += count
        rose = f", first high at {high:.1f} ns" if high >= 0 else ", never high"
        if unknown or count == 0:
            failed.append(name)
            print(f"  FAIL {name}: {unknown} of {count} samples unknown, the first at {first:.1f} ns")
        else:
            print(f"  ok   {name}: {count} samples known{rose}")
    if failed or not_ready or result.returncode != 0:
        print(f"FAIL {label}: {len(failed)} of {len(names)} control outputs unknown after reset"
              + (f" ({', '.join(failed)})" if failed else "")
              + f", {len(not_ready)} ready outputs not high at the end of a phase"
              + (f", simulator exit {result.returncode}" if result.returncode else ""))
        return 1
    print(f"PASS {label}: {len(names)} control outputs known in all {samples} samples after the resets "
          f"({unknown_at_start} unknown before them), {', '.join(READY[args.top])} high after each of "
          f"{len(PHASES)} resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
