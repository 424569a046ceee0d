#!/usr/bin/env python3
# Gate-level load, capture and unload of every chain, with scan_en switched at given times.
# Run as: tests/scan/run_capture.py --level LEVEL --chains JSON --tile-netlist TILE.v [--top-netlist TOP.v]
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
sys.path.insert(0, HERE)
from run_shift import CHAINS, cell_models
from scan_enable_timing import AFTER_EDGE_PS, BEFORE_EDGE_PS

PERIOD = 5.0
STAGGER = 1.25
GROUPS = 4


def stop(text):
    print(f"scan capture: FAIL ({text})")
    sys.exit(2)


def run(command, log_path, limit):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} ran past {limit} s, see {log_path}")
    return result.returncode, time.time() - start


def escaped(name):
    return "\\" + name + " "


def tables(chains_path, level, tile_group, work):
    """Chain and probe tables, and the probe assigns with each flop's hierarchical path."""
    with open(chains_path) as handle:
        chains = sorted(json.load(handle).get("chains", []), key=lambda record: record["chain"])
    if [record["chain"] for record in chains] != list(range(CHAINS[level])):
        stop(f"{chains_path} holds chains {[record['chain'] for record in chains][:5]}..., "
             f"expected 0 to {CHAINS[level] - 1}")
    chain_rows = []
    probe_rows = []
    assigns = []
    for record in chains:
        group = record["group"] if level == "erft_dfe" else tile_group
        if group is None or not 0 <= group < GROUPS:
            stop(f"chain {record['chain']}: no stagger group")
        if record["length"] != len(record["flops"]) or len(record["si_parity"]) != len(record["flops"]):
            stop(f"chain {record['chain']}: length, flops and parities disagree")
        chain_rows += [f"{record['length']:x}", f"{record['out_parity']:x}", f"{group:x}"]
        prefix = record.get("instance")
        for position, (flop, parity) in enumerate(zip(record["flops"], record["si_parity"])):
            if prefix:
                if not flop.startswith(prefix + "/"):
                    stop(f"chain {record['chain']}: {flop} is not in {prefix}")
                path = f"dut.{escaped(prefix)}.{escaped(flop[len(prefix) + 1:])}"
            else:
                path = f"dut.{escaped(flop)}"
            index = len(probe_rows) // 3
            probe_rows += [f"{record['chain']:x}", f"{position:x}", f"{parity:x}"]
            assigns += [f"assign probe_d[{index}] = {path}.D;",
                        f"assign probe_si[{index}] = {path}.SI;",
                        f"assign probe_qn[{index}] = {path}.QN;"]
    paths = {name: os.path.join(work, name) for name in ("chains.mem", "probes.mem", "probes.vh")}
    with open(paths["chains.mem"], "w") as handle:
        handle.write("\n".join(chain_rows) + "\n")
    with open(paths["probes.mem"], "w") as handle:
        handle.write("\n".join(probe_rows) + "\n")
    with open(paths["probes.vh"], "w") as handle:
        handle.write("\n".join(assigns) + "\n")
    return chains, len(probe_rows) // 3, paths


def quiet_interval(fall, rise, capture_gap, unload_gap, before, after):
    """Where each scan_en change lies against the quiet interval, in ns from group 0's edge."""
    notes = []
    last_group3 = (GROUPS - 1) * STAGGER
    opens = last_group3 + max(after, PERIOD / 2)
    closes = capture_gap - before
    inside = opens <= fall <= closes
    notes.append(f"fall at {fall:.2f} ns after group 0's last load edge, quiet interval {opens:.2f} to "
                 f"{closes:.2f} ns: {'inside' if inside else 'OUTSIDE'}")
    opens = max(after, PERIOD / 2)
    closes = unload_gap - before
    inside_rise = opens <= rise <= closes
    notes.append(f"rise at {rise:.2f} ns after the capture edge, quiet interval {opens:.2f} to "
                 f"{closes:.2f} ns: {'inside' if inside_rise else 'OUTSIDE'}")
    return notes, inside and inside_rise


def main():
    parser = argparse.ArgumentParser(description="Load, capture and unload of every chain on the gate-level netlists")
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--chains", required=True, help="hand-off chain file (the macro file for erft_dfe)")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-group", type=int, default=3, help="stagger group of the tile alone")
    parser.add_argument("--capture-gap", type=float, default=3 * PERIOD,
                        help="ns from group 0's last load edge to the capture edge")
    parser.add_argument("--unload-gap", type=float, default=2 * PERIOD,
                        help="ns from the capture edge to group 0's first unload edge")
    parser.add_argument("--fall", type=float, help="ns from group 0's last load edge to the scan_en fall "
                        "(default: the latest time the quiet interval allows)")
    parser.add_argument("--rise", type=float, help="ns from the capture edge to the scan_en rise "
                        "(default: the earliest time the quiet interval allows)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", help="work folder (default build/scan_enable/capture_LEVEL)")
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    os.chdir(ROOT)
    level = arguments.level
    work = arguments.work or f"build/scan_enable/capture_{level}"
    if level == "erft_dfe" and not arguments.top_netlist:
        stop("erft_dfe needs --top-netlist")
    if not 0 <= arguments.tile_group < GROUPS:
        stop(f"no stagger group {arguments.tile_group}")
    netlists = [arguments.tile_netlist] + ([arguments.top_netlist] if level == "erft_dfe" else [])
    for path in netlists + [arguments.chains]:
        if not os.path.isfile(path):
            stop(f"no file {path}")
    if shutil.which("iverilog") is None:
        stop("iverilog not found")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    before, after = BEFORE_EDGE_PS / 1000, AFTER_EDGE_PS / 1000
    fall = arguments.fall if arguments.fall is not None else arguments.capture_gap - before
    rise = arguments.rise if arguments.rise is not None else max(after, PERIOD / 2)
    notes, inside = quiet_interval(fall, rise, arguments.capture_gap, arguments.unload_gap, before, after)
    for line in notes:
        print(line)

    chains, probes, paths = tables(arguments.chains, level, arguments.tile_group, work)
    cells = os.path.join(work, "asap7_cells.v")
    cell_models(cells, "testbench")
    sources = [os.path.join(HERE, "scan_capture_tb.sv"), cells] + netlists
    if level == "erft_dfe":
        sources += ["tb/erft_model_counters_pkg.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv"]
    defines = [f'-DCHAIN_TABLE="{os.path.abspath(paths["chains.mem"])}"',
               f'-DPROBE_TABLE="{os.path.abspath(paths["probes.mem"])}"',
               f'-DPROBE_ASSIGNS="{os.path.abspath(paths["probes.vh"])}"',
               f"-DSCAN_CHAINS={CHAINS[level]}", f"-DSCAN_PROBES={probes}", f"-DTILE_GROUP={arguments.tile_group}"]
    defines += ["-DTOP_LEVEL"] if level == "erft_dfe" else []
    plusargs = [f"+seed={arguments.seed}", f"+fall={fall}", f"+rise={rise}",
                f"+capture_gap={arguments.capture_gap}", f"+unload_gap={arguments.unload_gap}"]

    # Compile
    compile_log = os.path.join(work, "compile.log")
    binary = os.path.join(work, "capture.vvp")
    status, compile_time = run(["iverilog", "-g2012", "-o", binary, "-s", "scan_capture_tb"] + defines + sources,
                               compile_log, arguments.timeout)
    print(f"compile (icarus): {compile_time:.1f} s, status {status}, {probes} scan flops probed")
    if status != 0:
        stop(f"compile failed, see {compile_log}")

    # Load, capture, unload
    run_log = os.path.join(work, "capture.log")
    status, run_time = run(["vvp", "-n", binary] + plusargs, run_log, arguments.timeout)
    print(f"simulation: {run_time:.1f} s, status {status}")
    with open(run_log) as handle:
        output = handle.read()
    sequence = re.search(r"^sequence: .*$", output, re.M)
    if sequence:
        print(sequence.group(0))

    results = {}
    for match in re.finditer(r"^chain (\d+) group (\d+) length \d+: (pass|FAIL).*$", output, re.M):
        results[int(match.group(1))] = (match.group(3), match.group(0))
    groups = {}
    for match in re.finditer(r"^group (\d+): (\d+) flops, (\d+) with D != SI at the capture edge, (\d+) mismatches$",
                             output, re.M):
        groups[int(match.group(1))] = (int(match.group(3)), int(match.group(4)), match.group(0))
    summary = re.search(r"^CAPTURE (PASS|FAIL): .*$", output, re.M)
    for _, (_, line) in sorted(results.items()):
        print(line)
    if summary is None or len(results) != len(chains):
        stop(f"{len(results)} chain results for {len(chains)} chains, see {run_log}")
    for _, (_, _, line) in sorted(groups.items()):
        print(line)
    print(summary.group(0))

    failed = [chain for chain, (verdict, _) in results.items() if verdict != "pass"]
    problems = [f"failed: {' '.join(map(str, failed))}"] if failed else []
    wanted = sorted({record["group"] if level == "erft_dfe" else arguments.tile_group for record in chains})
    if sorted(groups) != wanted:
        problems.append(f"figures for groups {sorted(groups)}, expected {wanted}")
    blind = [group for group, (telling, _, _) in groups.items() if telling == 0]
    if blind:
        problems.append(f"no flop of group {' '.join(map(str, blind))} had D != SI, so capture and shift look alike")
    if status != 0:
        problems.append(f"simulator status {status}")
    elif summary.group(1) != "PASS" and not failed:
        problems.append("the testbench failed the run")

    verdict = "FAIL" if problems else "PASS"
    print(f"scan capture {level}: {verdict}, {len(chains) - len(failed)} of {len(chains)} chains passed, "
          f"scan_en {'inside' if inside else 'outside'} the quiet interval"
          + "".join(f", {problem}" for problem in problems))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
