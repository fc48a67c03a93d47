#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (CheckError, Connectivity, add_block_directions, describe, kit_lefs,  # noqa: E402
                       read_def, read_lefs, trace_scan_chains)
from netlist_sim import write_cell_models, write_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKED_BITS_MIN = 64
HOLD_HIGH = {"scan_en", "test_mode", "grst_n", "rrst_n"}
CLOCKS = {"gclk", "rclk"}


def port_widths(design):
    widths = {}
    directions = {}
    for name, pin in design.pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, -1)
        widths[base] = max(widths.get(base, -1), index)
        directions[base] = pin.direction
    return widths, directions


def write_testbench(path, top, design, chains, cycles, seed, checked_min=CHECKED_BITS_MIN):
    widths, directions = port_widths(design)
    count = len(chains)
    lengths = ", ".join(str(chain.length) for chain in chains)
    parities = ", ".join(str(chain.inversions % 2) for chain in chains)
    connections = []
    for name in sorted(widths):
        if name in ("scan_in", "scan_out") or name in CLOCKS:
            connections.append(f".{name}({name})")
        elif directions[name] == "INPUT":
            value = "1'b1" if name in HOLD_HIGH else "'0"
            connections.append(f".{name}({value})")
        else:
            connections.append(f".{name}()")
    with open(path, "w") as out:
        out.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit PARITY [CHAINS] = '{{{parities}}};

  logic gclk = 1'b0;
  logic rclk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES+2];
  logic [CHAINS-1:0] observed [CYCLES+2];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int seed = {seed};

  // For a failing chain, the shift by which its output does follow the pattern, if any.
  task automatic find_length(int k);
    for (int d = 1; d <= CYCLES - {checked_min}; d++) begin
      for (int p = 0; p < 2; p++) begin
        bit same = 1'b1;
        for (int n = d; n <= CYCLES; n++) begin
          if (observed[n][k] !== (pattern[n - d + 1][k] ^ 1'(p))) begin
            same = 1'b0;
            break;
          end
        end
        if (same) begin
          $display("SEEN %0d length %0d parity %0d", k, d, p);
          return;
        end
      end
    end
    $display("SEEN %0d none", k);
  endtask

  {top} dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  // Both clocks shift together. The pattern bit for each chain changes on the falling edge, and the chain's
  // output is compared on the next falling edge with the bit shifted in LENGTH rising edges earlier.
  initial begin
    for (int n = 0; n < CYCLES + 2; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        pattern[n][k] = 1'($urandom(seed));
        seed = seed + 1;
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      checked[k] = 0;
      wrong[k] = 0;
      first_wrong[k] = -1;
    end
    scan_in = pattern[1];
    for (int n = 1; n <= CYCLES; n++) begin
      #5;
      gclk = 1'b1;
      rclk = 1'b1;
      #5;
      gclk = 1'b0;
      rclk = 1'b0;
      observed[n] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        if (n - LENGTH[k] + 1 >= 1) begin
          checked[k]++;
          if (scan_out[k] !== (pattern[n - LENGTH[k] + 1][k] ^ PARITY[k])) begin
            wrong[k]++;
            if (first_wrong[k] < 0) first_wrong[k] = n;
          end
        end
      end
      scan_in = pattern[n + 1];
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("CHAIN %0d length %0d parity %0d checked %0d wrong %0d first %0d", k, LENGTH[k], PARITY[k],
               checked[k], wrong[k], first_wrong[k]);
      if (wrong[k] > 0) find_length(k);
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
""")


def run(command, log_path, cwd=None, timeout=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (see {log_path})")
        except OSError as error:
            raise CheckError(f"{command[0]} could not start: {error}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = [line.rstrip() for line in log if "%Error" in line][:3]
        raise CheckError(f"{command[0]} exited with {result.returncode} (see {log_path}) {' '.join(tail)}")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a level")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="stitched DEF of the level")
    parser.add_argument("--tile-def", help="top: the tile's stitched DEF")
    parser.add_argument("--tile-lef", help="top: the tile's abstract")
    parser.add_argument("--sram-lef", help="top: the SRAM's LEF")
    parser.add_argument("--netlist", help="simulate this netlist in place of one written from the DEF")
    parser.add_argument("--tile-netlist", help="top: the tile's netlist in place of one written from its DEF")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--extra-cycles", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()
    design_name = "mtb_tile" if args.level == "tile" else "mtb"
    label = f"scan shift {design_name}"
    started = time.time()
    print(f"{label}: {args.def_file}")
    try:
        os.makedirs(args.out, exist_ok=True)
        kit = kit_lefs(args.platform)
        tech = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")

        # expected chains, traced in the DEF
        macros = read_lefs(kit)
        netlists = []
        if args.level == "tile":
            design = read_def(args.def_file, want=("COMPONENTS", "PINS", "NETS"))
            chains, faults = trace_scan_chains(Connectivity(design, macros))
        else:
            for option in ("tile_def", "tile_lef", "sram_lef"):
                if not getattr(args, option):
                    raise CheckError(f"--{option.replace('_', '-')} is needed for the top")
            tile_design = read_def(args.tile_def, want=("COMPONENTS", "PINS", "NETS"))
            tile_chains, tile_faults = trace_scan_chains(Connectivity(tile_design, macros))
            if tile_faults:
                raise CheckError(f"the tile's chains cannot be traced: {tile_faults[0]}")
            top_macros = read_lefs(kit + [args.sram_lef, args.tile_lef])
            add_block_directions(top_macros, "mtb_tile", tile_design)
            design = read_def(args.def_file, want=("COMPONENTS", "PINS", "NETS"))
            chains, faults = trace_scan_chains(Connectivity(design, top_macros),
                                               {"mtb_tile": {chain.index: chain for chain in tile_chains}})
            tile_netlist = args.tile_netlist or os.path.join(args.out, "mtb_tile.v")
            if not args.tile_netlist:
                write_netlist(args.tile_def, tile_netlist, [tech] + kit, os.path.join(args.out, "mtb_tile_v.log"))
            netlists += [tile_netlist, os.path.join(ROOT, "rtl", "model", "fakeregfile_128x64.sv")]
        if faults:
            for fault in faults:
                print(f"  untraced: {fault}")
        if not chains:
            raise CheckError("no chain could be traced")
        netlist = args.netlist or os.path.join(args.out, f"{design_name}.v")
        if not args.netlist:
            lefs = [tech] + kit + ([args.sram_lef, args.tile_lef] if args.level == "top" else [])
            write_netlist(args.def_file, netlist, lefs, os.path.join(args.out, f"{design_name}_v.log"))
        netlists.insert(0, netlist)

        # A chain that cannot be traced has no expected length. It gets one past the end of the run, so that it
        # compares nothing and fails, while the others are shifted.
        traced = {chain.index: chain for chain in chains}
        count = len([name for name in design.pins if name.startswith("scan_out[")])
        all_chains = [traced.get(k) for k in range(count)]
        cycles = max(chain.length for chain in chains) + args.extra_cycles
        for k, chain in enumerate(all_chains):
            if chain is None:
                all_chains[k] = type(chains[0])(k, [], cycles + 1, 0)

        cells = os.path.join(args.out, "cells.v")
        write_cell_models(args.platform, [os.path.join(ROOT, "tb", "cells", "ICGx1_ASAP7_75t_R.sv"),
                                          os.path.join(ROOT, "scripts", "scan_shift_cells.v")], cells)
        bench = os.path.join(args.out, "scan_shift_tb.sv")
        write_testbench(bench, design_name, design, all_chains, cycles, args.seed)

        # At the top the tile is verilated once as a block of its own, which takes a third of the time of the
        # flat model.
        hierarchy = []
        if args.level == "top":
            config = os.path.join(args.out, "hierarchy.vlt")
            with open(config, "w") as handle:
                handle.write("`verilator_config\nhier_block -module \"mtb_tile\"\n")
            hierarchy = ["--hierarchical", config]
        build = os.path.join(args.out, "obj")
        command = ["verilator", "--main", "--exe", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-Mdir", build,
                   "-j", str(args.threads)] + hierarchy + [cells, bench] + netlists
        run(command, os.path.join(args.out, "compile.log"), timeout=args.timeout)

        # Compile in a make of its own once the verilation has ended. The simulator's own parallel build of the
        # hierarchical makefile verilates the tile twice into one folder while its library compiles, which once
        # left a truncated tile header.
        run(["make", "-C", build, "-f", "Vscan_shift_tb.mk", "-j", str(args.threads),
             "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"], os.path.join(args.out, "build.log"),
            timeout=args.timeout)

        log_path = os.path.join(args.out, "run.log")
        run([os.path.join(build, "Vscan_shift_tb")], log_path, timeout=args.timeout)

        results = {}
        seen = {}
        done = False
        with open(log_path) as log:
            for line in log:
                match = re.match(r"CHAIN (\d+) length (\d+) parity (\d) checked (\d+) wrong (\d+) first (-?\d+)", line)
                if match:
                    results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
                elif line.startswith("SEEN "):
                    words = line.split()
                    seen[int(words[1])] = "no shift of the pattern" if words[2] == "none" else \
                        f"seen as {words[3]} flops, {'inverting' if words[5] == '1' else 'not inverting'}"
                elif line.startswith("SCAN DONE"):
                    done = True
        if not done or len(results) != count:
            raise CheckError(f"the simulation reported {len(results)} of {count} chains (see {log_path})")
    except Exception as error:
        print(f"FAIL {label}: {describe(error)}")
        return 1

    failed = []
    for k in range(count):
        length, parity, checked, wrong, first = results[k]
        if k not in traced:
            failed.append(f"chain {k} untraced")
        elif wrong or checked < CHECKED_BITS_MIN:
            failed.append(f"chain {k} ({length} flops, {'inverting' if parity else 'not inverting'}): "
                          f"{wrong} of {checked} bits wrong from cycle {first}, {seen.get(k, 'not searched')}")
    lengths = [chain.length for chain in chains]
    bits = sum(results[k][2] for k in traced)
    seconds = time.time() - started
    for line in failed[:10]:
        print(f"  {line}")
    if failed:
        print(f"FAIL {label}: {len(failed)} of {count} chains failed, {bits} bits checked in {seconds:.0f} s")
        return 1
    inverting = sum(1 for chain in chains if chain.inversions % 2)
    print(f"PASS {label}: {count} chains of {min(lengths)} to {max(lengths)} flops ({inverting} inverting) "
          f"shifted through, {bits} bits checked in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
