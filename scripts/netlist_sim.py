import os
import re
import subprocess

from layout_db import CheckError

KIT_MODEL_FILES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                   "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                   "asap7sc7p5t_SEQ_RVT_TT_220101.v")
THRESHOLDS = ("R", "L", "SL")


def write_cell_models(platform_dir, project_cells, path):
    """Writes the kit's cell models for every threshold flavor into one file. The kit ships the RVT models only,
    and the flavors differ in timing alone, so each module is repeated under the L and SL names. Each primitive
    is written once, and a module that the project models itself (the clock gate) is taken from the project."""
    model_dir = os.path.join(platform_dir, "verilog", "stdcell")
    own = {}
    for cell_file in project_cells:
        with open(cell_file) as handle:
            text = handle.read()
        for name in re.findall(r"^module\s+(\w+)", text, re.M):
            own[name] = text
    primitives = {}
    modules = {}
    for file_name in KIT_MODEL_FILES:
        with open(os.path.join(model_dir, file_name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for name, text in sorted(modules.items()):
            if name in own:
                continue
            for flavor in THRESHOLDS:
                out.write(rename_flavor(text, name, flavor) + "\n\n")
        for name, text in own.items():
            body = re.search(rf"^module\s+{name}\b.*?^endmodule", text, re.M | re.S).group(0)
            for flavor in THRESHOLDS:
                out.write(rename_flavor(body, name, flavor) + "\n\n")


def rename_flavor(text, name, flavor):
    if not name.endswith("_ASAP7_75t_R"):
        return text
    new_name = name[:-1] + flavor
    return re.sub(rf"\b{name}\b", new_name, text, count=1)


def write_netlist(def_file, out_path, lefs, log_path, tool="openroad"):
    """Writes the Verilog netlist of the last DEF; the DEFs before it are blocks whose LEF comes from lefs."""
    script = out_path + ".tcl"
    with open(script, "w") as handle:
        for lef in lefs:
            handle.write(f"read_lef {{{lef}}}\n")
        handle.write(f"read_def {{{def_file}}}\n")
        handle.write(f"write_verilog -remove_cells {{FILLER* TAPCELL* DECAP*}} {{{out_path}}}\n")
    with open(log_path, "w") as log:
        result = subprocess.run([tool, "-no_init", "-exit", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(out_path):
        raise CheckError(f"{tool} could not write {out_path} (see {log_path})")
