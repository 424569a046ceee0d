#!/usr/bin/env python3
# Gate-level scan shift of every chain against the hand-off chain file.
# Run as: tests/scan/run_shift.py --level LEVEL --chains JSON --tile-netlist TILE.v [--top-netlist TOP.v]
# Exit status 0 is a pass, 1 a failed check and 2 a run that could not be judged.
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from scan_chains import TILE_CHAINS, TILES, TOP_CHAINS

CHAINS = {"erft_tile": TILE_CHAINS, "erft_dfe": TOP_CHAINS + TILES * TILE_CHAINS}
VTS = ("R", "L", "SL")
LIBRARY_FILES = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020")
SEQUENTIAL_FILE = "SEQ_RVT_TT_220101"


def stop(text, status=2):
    print(f"scan shift: FAIL ({text})")
    sys.exit(status)


def cell_models(path, flop_models):
    """ASAP7 Verilog models for every Vt; the library ships RVT names only."""
    source = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    modules = []
    primitives = {}
    names = [f"asap7sc7p5t_{name}.v" for name in LIBRARY_FILES] + ["empty.v"]
    if flop_models == "library":
        names.append(f"asap7sc7p5t_{SEQUENTIAL_FILE}.v")
    for name in names:
        file_path = os.path.join(source, name)
        if not os.path.isfile(file_path):
            stop(f"no cell models at {file_path}")
        with open(file_path) as handle:
            text = handle.read()
        modules += re.findall(r"^module\s.*?^endmodule", text, re.S | re.M)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    if flop_models == "testbench":
        with open(os.path.join(HERE, "asap7_sequential.v")) as handle:
            modules += re.findall(r"^module\s.*?^endmodule", handle.read(), re.S | re.M)
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    for vt in VTS:
        lines += [module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") for module in modules]
    lines.append("`endcelldefine")
    lines += primitives.values()
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def chain_table(chains_path, level, table_path):
    with open(chains_path) as handle:
        data = json.load(handle)
    chains = sorted(data.get("chains", []), key=lambda record: record["chain"])
    if [record["chain"] for record in chains] != list(range(CHAINS[level])):
        stop(f"{chains_path} holds chains {[record['chain'] for record in chains][:5]}..., "
             f"expected 0 to {CHAINS[level] - 1}")
    rows = []
    for record in chains:
        length = record["length"]
        if length < 1:
            stop(f"chain {record['chain']}: length {length}")
        group = record["group"] if level == "erft_dfe" else 0
        if group is None or not 0 <= group < 4:
            stop(f"chain {record['chain']}: no stagger group")
        rows += [f"{length:x}", f"{record['out_parity']:x}", f"{group:x}"]
    with open(table_path, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    return chains


def flop_outputs(netlist_path):
    """QN nets of the scan flops of a netlist, without the Verilog escape."""
    with open(netlist_path) as handle:
        text = handle.read()
    nets = set()
    for match in re.finditer(r"^\s*SDFH\w+\s+\S+\s*\((.*?)\);", text, re.S | re.M):
        output = re.search(r"\.QN\(\s*(\S+?)\s*\)", match.group(1))
        if output:
            nets.add(output.group(1).lstrip("\\"))
    return nets


def cut_window(vcd_path, end):
    """Drops what the dump wrote after the window's end (VCD time in 10 ps)."""
    kept = vcd_path + ".part"
    with open(vcd_path) as source, open(kept, "w") as target:
        for line in source:
            if line.startswith("#") and int(line[1:]) > end:
                break
            target.write(line)
    os.replace(kept, vcd_path)


def flop_activity(vcd_path, scopes, cycles):
    """Toggles per scan flop output and cycle over the dumped window."""
    identifiers = {}
    stack = []
    changes = {}
    start = None
    with open(vcd_path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                stack.append(line.split()[2].lstrip("\\"))
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                words = line.split()
                scope = ".".join(stack)
                if words[2] == "1" and words[4].lstrip("\\") in scopes.get(scope, ()):
                    identifiers[words[3]] = 0
            elif line.startswith("#"):
                if start is None:
                    start = int(line[1:])
            elif start is not None and line[:1] in "01xz" and len(line) > 1:
                identifier = line[1:].strip()
                if identifier in identifiers:
                    changes[identifier] = changes.get(identifier, 0) + 1
    # The first value of each signal is the dump's starting state, not a toggle
    toggles = sum(max(count - 1, 0) for count in changes.values())
    return len(identifiers), (toggles / (len(identifiers) * cycles) if identifiers else 0.0)


def annotation(work, vcd_path, netlists, level, limit):
    """Pins of the netlists that OpenSTA's read_vcd finds no activity for."""
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    script = os.path.join(work, "annotation.tcl")
    with open(script, "w") as handle:
        handle.write(f"foreach lib [glob {platform}/asap7sc7p5t_*_TT_*.lib* {platform}/fakeram_256x*.lib] {{\n"
                     "  if {![string match *_SRAM_* $lib]} { read_liberty $lib }\n}\n")
        for netlist in netlists:
            handle.write(f"read_verilog {os.path.abspath(netlist)}\n")
        clock = "clk" if level == "erft_tile" else "test_clk[0]"
        handle.write(f"link_design {level}\n"
                     f"create_clock -name shift -period 5 [get_ports {{{clock}}}]\n"
                     f"read_vcd -scope scan_shift_tb/dut {os.path.abspath(vcd_path)}\n"
                     "report_activity_annotation\n")
    log_path = os.path.join(work, "annotation.log")
    status, _ = run(["sta", "-no_init", "-exit", script], log_path, limit)
    with open(log_path) as handle:
        text = handle.read()
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if status != 0 or annotated is None or missing is None:
        stop(f"no annotation report from OpenSTA, see {log_path}")
    return int(annotated.group(1)), int(missing.group(1))


def check_activity(vcd_path, netlists, level, cycles, work, limit):
    """Flop toggling over the window, and whether OpenSTA finds every pin in the file."""
    if os.path.getsize(vcd_path) == 0:
        stop(f"empty activity file {vcd_path}")
    scopes = {"scan_shift_tb.dut": flop_outputs(netlists[-1])}
    if level == "erft_dfe":
        tile_nets = flop_outputs(netlists[0])
        for tile in range(TILES):
            scopes[f"scan_shift_tb.dut.g_tile[{tile}].u_tile"] = tile_nets
    count, rate = flop_activity(vcd_path, scopes, cycles)
    print(f"activity: {vcd_path}, {os.path.getsize(vcd_path) / 1e6:.1f} MB, "
          f"{count} scan flop outputs toggling {100 * rate:.1f}% of cycles")
    if count == 0:
        stop("no scan flop outputs in the activity file")
    annotated, missing = annotation(work, vcd_path, netlists, level, limit)
    print(f"OpenSTA read_vcd: {annotated} pins annotated, {missing} without activity")
    return [f"{missing} pins without activity"] if missing else []


def run(command, log_path, limit):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} ran past {limit} s, see {log_path}")
    return result.returncode, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Scan shift of every chain on the gate-level netlists")
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--chains", help="hand-off chain file (the macro file for erft_dfe)")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--flop-models", choices=["testbench", "library"], default="testbench",
                        help="sequential cells from tests/scan (default) or the ASAP7 library (Icarus only)")
    parser.add_argument("--random", action="store_true", help="random data, 50%% toggling on the chains")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vcd", help="activity file over the window")
    parser.add_argument("--window-from", type=int, help="cycle after which the window starts (default: the last cycles)")
    parser.add_argument("--window-cycles", type=int, default=20)
    parser.add_argument("--check-vcd", metavar="VCD", help="only check an activity file against the netlists")
    parser.add_argument("--work", help="work folder (default build/scan/shift_LEVEL)")
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    os.chdir(ROOT)
    level = arguments.level
    work = arguments.work or f"build/scan/shift_{level}"
    if level == "erft_dfe" and not arguments.top_netlist:
        stop("erft_dfe needs --top-netlist")
    if arguments.flop_models == "library" and arguments.simulator == "verilator":
        stop("Verilator can't read the library's UDP flops")
    if arguments.vcd and arguments.simulator == "verilator":
        stop("activity files come from Icarus only, Verilator ignores the scope given to $dumpvars")
    if not arguments.chains and not arguments.check_vcd:
        stop("--chains is needed to simulate")
    netlists = [arguments.tile_netlist] + ([arguments.top_netlist] if level == "erft_dfe" else [])
    for path in netlists + ([arguments.chains] if arguments.chains else []):
        if not os.path.isfile(path):
            stop(f"no file {path}")
    tools = [{"icarus": "iverilog", "verilator": "verilator"}[arguments.simulator]]
    tools += ["sta"] if arguments.vcd or arguments.check_vcd else []
    for tool in tools:
        if shutil.which(tool) is None:
            stop(f"{tool} not found")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    if arguments.check_vcd:
        if not os.path.isfile(arguments.check_vcd):
            stop(f"no file {arguments.check_vcd}")
        problems = check_activity(arguments.check_vcd, netlists, level, arguments.window_cycles, work, arguments.timeout)
        print(f"activity {level}: {'FAIL, ' + problems[0] if problems else 'PASS'}")
        return 1 if problems else 0

    table = os.path.join(work, "chains.mem")
    chains = chain_table(arguments.chains, level, table)
    cells = os.path.join(work, "asap7_cells.v")
    cell_models(cells, arguments.flop_models)
    sources = ["tests/scan/scan_shift_tb.sv", cells] + netlists
    if level == "erft_dfe":
        sources += ["tb/erft_model_counters_pkg.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv"]
    defines = [f'-DCHAIN_TABLE="{os.path.abspath(table)}"', f"-DSCAN_CHAINS={CHAINS[level]}"]
    defines += ["-DTOP_LEVEL"] if level == "erft_dfe" else []
    plusargs = [f"+seed={arguments.seed}", f"+random={1 if arguments.random else 0}",
                f"+window_cycles={arguments.window_cycles}"]
    if arguments.window_from is not None:
        plusargs.append(f"+window_from={arguments.window_from}")
    if arguments.vcd:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.vcd)), exist_ok=True)
        if os.path.exists(arguments.vcd):
            os.remove(arguments.vcd)
        plusargs.append(f"+vcd={os.path.abspath(arguments.vcd)}")

    # Compile
    compile_log = os.path.join(work, "compile.log")
    if arguments.simulator == "icarus":
        binary = os.path.join(work, "shift.vvp")
        command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + defines + sources
        status, compile_time = run(command, compile_log, arguments.timeout)
        run_command = ["vvp", "-n", binary] + plusargs
    else:
        binary_dir = os.path.join(work, "obj_dir")
        command = ["verilator", "--binary", "--timing", "-O2", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
                   "-Mdir", binary_dir, "-o", "shift"] + defines + sources
        status, compile_time = run(command, compile_log, arguments.timeout)
        run_command = [os.path.join(binary_dir, "shift")] + plusargs
    print(f"compile ({arguments.simulator}): {compile_time:.1f} s, status {status}")
    if status != 0:
        stop(f"compile failed, see {compile_log}")

    # Shift
    run_log = os.path.join(work, "shift.log")
    status, run_time = run(run_command, run_log, arguments.timeout)
    print(f"shift: {run_time:.1f} s, status {status}")
    with open(run_log) as handle:
        output = handle.read()

    results = {}
    for match in re.finditer(r"^chain (\d+) group \d+ length \d+: (pass|FAIL)(.*)$", output, re.M):
        results[int(match.group(1))] = (match.group(2), match.group(0))
    summary = re.search(r"^SCAN (PASS|FAIL): .*$", output, re.M)
    for line in sorted(results.items()):
        print(line[1][1])
    if summary is None or len(results) != len(chains):
        stop(f"{len(results)} chain results for {len(chains)} chains, see {run_log}")
    print(summary.group(0))
    failed = [chain for chain, (verdict, _) in results.items() if verdict != "pass"]
    problems = [f"failed: {' '.join(map(str, failed))}"] if failed else []
    if status != 0:
        problems.append(f"simulator status {status}")
    elif summary.group(1) != "PASS" and not failed:
        problems.append("the testbench failed the run")

    # Toggling on the chains over the window, from scan_out
    toggles = [int(m.group(1)) for m in re.finditer(r"scan_out toggled in (\d+) of", output)]
    if toggles and arguments.window_cycles:
        rate = 100.0 * sum(toggles) / (len(toggles) * arguments.window_cycles)
        print(f"scan_out toggle rate over the {arguments.window_cycles}-cycle window: {rate:.1f}% of cycles")
    if arguments.vcd:
        window = re.search(r"^activity window: cycles (\d+) to (\d+), (\d+) to (\d+) ps$", output, re.M)
        if window is None or not os.path.isfile(arguments.vcd):
            stop(f"no activity window or file, see {run_log}")
        cut_window(arguments.vcd, int(window.group(4)) // 10)
        print(window.group(0))
        problems += check_activity(arguments.vcd, netlists, level, arguments.window_cycles, work, arguments.timeout)

    verdict = "FAIL" if problems else "PASS"
    print(f"scan shift {level}: {verdict}, {len(chains) - len(failed)} of {len(chains)} chains passed"
          + "".join(f", {problem}" for problem in problems))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
