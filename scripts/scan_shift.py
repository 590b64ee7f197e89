#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

CHAINS = 8
MACROS = ("fakeram_256x128", "fakeram7_256x256")


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "chain":
                lengths[int(words[1])] = int(words[2])
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(lengths)} listed, 0 to {CHAINS - 1} expected")
    return [lengths[index] for index in range(CHAINS)]


# cell models from the slow corner's Liberty files, whose functions hold at every corner
def cell_models(platform, folder):
    models = os.path.join(folder, "cells.v")
    if os.path.exists(models):
        return models
    os.makedirs(folder, exist_ok=True)
    libraries = []
    for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib*"))
            if not found:
                raise FileNotFoundError(f"no {group} {flavour} library in {platform}")
            for source in found:
                target = os.path.join(folder, os.path.basename(source).removesuffix(".gz"))
                opener = gzip.open if source.endswith(".gz") else open
                with opener(source, "rb") as reader, open(target, "wb") as writer:
                    shutil.copyfileobj(reader, writer)
                libraries.append(target)
    # the clock gates have no function in the Liberty, so the testbench's own model in tb/models stands in
    commands = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    commands.append(f"write_verilog -noattr {models}.tmp")
    subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-p", "; ".join(commands)], check=True)
    os.replace(models + ".tmp", models)
    return models


# tap, fill and decap cells have no logic and no pins in the netlist, so they get empty modules
# a cell left out by mistake still fails, because its pin connections find no ports
def physical_cells(netlist, sources, path):
    defined = set()
    for source in sources:
        with open(source) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
    with open(netlist) as handle:
        used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", handle.read(), re.MULTILINE))
    with open(path, "w") as handle:
        for name in sorted(used - defined - {"module", "mce_top"}):
            if name.startswith("ICG"):
                # the stronger clock gates, such as the macros' own, share the function of the testbench's ICGx1 model
                handle.write(f"module {name} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\n"
                             "  logic enable_latch;\n"
                             "  always_latch begin\n"
                             "    if (!CLK) begin\n"
                             "      enable_latch = ENA | SE;\n"
                             "    end\n"
                             "  end\n"
                             "  assign GCLK = CLK & enable_latch;\n"
                             "endmodule\n")
            else:
                handle.write(f"module {name};\nendmodule\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("folder")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)

    lengths = read_lengths(arguments.chains)
    os.makedirs(arguments.folder, exist_ok=True)
    folder = os.path.abspath(arguments.folder)
    with open(os.path.join(folder, "chain_lengths.svh"), "w") as handle:
        values = ", ".join(str(length) for length in lengths)
        handle.write(f"localparam int CHAIN_LENGTH [8] = '{{{values}}};\n")

    # the testbench watches every macro for accesses in shift, and checks that it found them all
    with open(arguments.netlist) as handle:
        macros = len(re.findall(rf"^\s*(?:{'|'.join(MACROS)})\s+\S+\s*\(", handle.read(), re.MULTILINE))
    if macros == 0:
        raise ValueError(f"{arguments.netlist}: no macro of {', '.join(MACROS)}")
    with open(os.path.join(folder, "macro_count.svh"), "w") as handle:
        handle.write(f"localparam int MACROS = {macros};\n")

    models = cell_models(platform, os.path.join(root, "build", "scan", "models"))
    sources = [
        os.path.join(root, "tests", "unit", "scan", "scan_tb.sv"),
        os.path.join(root, "tests", "unit", "scan", "scan_macro_monitor.sv"),
        os.path.abspath(arguments.netlist),
        models,
        *sorted(glob.glob(os.path.join(root, "tb", "models", "*.sv"))),
    ]
    sources.append(physical_cells(arguments.netlist, sources[3:], os.path.join(folder, "physical_cells.v")))
    threads = str(arguments.threads)
    build = os.path.join(folder, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = [
        os.environ.get("VERILATOR", "verilator"), "--binary", "--timing", "--timescale", "1ps/1ps",
        "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
        "-Wno-MULTIDRIVEN", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
        "--x-initial", "unique", "--x-assign", "unique", "-I" + folder,
        "-j", threads, "--build-jobs", threads, "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
        "--Mdir", build, "-o", "scan_tb", *sources,
    ]
    with open(os.path.join(folder, "build.log"), "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)
    result = subprocess.run([os.path.join(build, "scan_tb"), "+verilator+rand+reset+2"],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stdout.write(result.stderr)
    if result.returncode != 0 or "scan shift passed" not in result.stdout:
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"scan shift could not run: {error}", file=sys.stderr)
        sys.exit(2)
