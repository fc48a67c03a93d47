#!/usr/bin/env python3
import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CheckError, kit_lefs  # noqa: E402
from netlist_sim import write_cell_models, write_netlist  # noqa: E402
from scan_shift_sim import run  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join("tests", "units", "mtb_block_tb.sv")
RUNS = ("stamp_credit", "ovs_credit", "apply_reset", "scan")


def judge(log_path):
    """A run passes when it ends on BENCH PASS and never printed BENCH FAIL. The simulator's closing report, whose
    lines start with '- ', is left out."""
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip() for line in log if line.strip() and not line.startswith("- ")]
    if not lines:
        return "no output"
    failed = [line for line in lines if "BENCH FAIL" in line or "ERROR" in line or "%Error" in line]
    if failed:
        return failed[0][:200]
    if lines[-1] != "BENCH PASS":
        return f"last line is not BENCH PASS: {lines[-1][:200]}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--tile-def", required=True, help="the tile's final DEF")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--netlist", help="simulate this top netlist in place of one written from the DEF")
    parser.add_argument("--tile-netlist", help="the tile's netlist in place of one written from its DEF")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--runs", nargs="+", default=list(RUNS))
    parser.add_argument("--starts", type=int, default=2, help="random start states a run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()
    label = "block bench netlist"
    started = time.time()
    try:
        os.makedirs(args.out, exist_ok=True)
        kit = kit_lefs(args.platform)
        tech = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")

        # netlists of both levels and the cells
        tile_netlist = args.tile_netlist or os.path.join(args.out, "mtb_tile.v")
        if not args.tile_netlist:
            write_netlist(args.tile_def, tile_netlist, [tech] + kit, os.path.join(args.out, "mtb_tile_v.log"))
        top_netlist = args.netlist or os.path.join(args.out, "mtb.v")
        if not args.netlist:
            write_netlist(args.def_file, top_netlist, [tech] + kit + [args.sram_lef, args.tile_lef],
                          os.path.join(args.out, "mtb_v.log"))
        cells = os.path.join(args.out, "cells.v")
        write_cell_models(args.platform, [os.path.join(ROOT, "tb", "cells", "ICGx1_ASAP7_75t_R.sv"),
                                          os.path.join(ROOT, "scripts", "scan_shift_cells.v")], cells)

        # The tile is verilated once as a block of its own, as in the scan shift simulation.
        config = os.path.join(args.out, "hierarchy.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\nhier_block -module \"mtb_tile\"\n")
        build = os.path.join(args.out, "obj")
        command = ["verilator", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign",
                   "unique", "--top-module", "mtb_block_tb", "-Mdir", build, "-j", str(args.threads),
                   "--hierarchical", config, cells, os.path.join(ROOT, BENCH), top_netlist, tile_netlist,
                   os.path.join(ROOT, "rtl", "model", "fakeregfile_128x64.sv")]
        run(command, os.path.join(args.out, "compile.log"), timeout=args.timeout)
        run(["make", "-C", build, "-f", "Vmtb_block_tb.mk", "-j", str(args.threads), "OPT_FAST=-O1",
             "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"], os.path.join(args.out, "build.log"), timeout=args.timeout)

        # each run from random start states of every register and memory
        failures = []
        for test in args.runs:
            for start in range(1, args.starts + 1):
                log_path = os.path.join(args.out, f"{test}.{start}.log")
                try:
                    run([os.path.join(build, "Vmtb_block_tb"), f"+verilator+seed+{start}", "+verilator+rand+reset+2",
                         f"+test={test}", "+cases=tests/cases", "+period_ns=0.889"], log_path, cwd=ROOT,
                        timeout=args.timeout)
                    problem = judge(log_path)
                except CheckError as error:
                    problem = str(error)
                status = "pass" if problem is None else f"FAIL {problem}"
                print(f"  {test} start {start}: {status}")
                if problem is not None:
                    failures.append(f"{test} start {start}")
    except CheckError as error:
        print(f"FAIL {label}: {error}")
        return 1
    seconds = time.time() - started
    total = len(args.runs) * args.starts
    if failures:
        print(f"FAIL {label}: {len(failures)} of {total} runs failed ({', '.join(failures)}) in {seconds:.0f} s")
        return 1
    print(f"PASS {label}: {total} runs ({', '.join(args.runs)}, {args.starts} starts each) passed in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
