#!/usr/bin/env python3
# Memory BIST runs of the bench on the final netlists of both levels
import argparse
import json
import re
import resource
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import idle_power
from idle_power import cell_model, liberty_files, read_liberty, scan_netlist

TILES = 8
SRAMS = ("fakeram_256x128", "fakeram_256x64")
FAULT = (1, 90, 77, 1)
RUNS = {
    "mbist": ["+test=mbist"],
    "mbist_fault": ["+test=mbist_fault", "+sram_fault={}:{}:{}:{}".format(*FAULT)],
}


class Unjudged(Exception):
    pass


def run(command, log_path, limit):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise Unjudged(f"{Path(command[0]).name} ran past {limit} s, see {log_path}")
    return result.returncode, time.time() - start


def peak_memory():
    return resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6


def check_netlists(top, tile):
    top_defined, top_used = scan_netlist(top)
    tile_defined, tile_used = scan_netlist(tile)
    if "erft_dfe" not in top_defined:
        raise Unjudged(f"{top} defines no module erft_dfe")
    if "erft_tile" not in tile_defined:
        raise Unjudged(f"{tile} defines no module erft_tile")
    if "erft_tile" in top_defined:
        raise Unjudged(f"{top} defines erft_tile itself, where the tile must come from {tile}")
    if top_defined & tile_defined:
        raise Unjudged(f"modules defined in both netlists: {' '.join(sorted(top_defined & tile_defined)[:5])}")
    missing = [name for name in ("erft_tile",) + SRAMS if name not in top_used]
    if missing:
        raise Unjudged(f"{top} has no instance of {' '.join(missing)}")
    with open(top) as handle:
        tiles = len(re.findall(r"^\s*erft_tile\s+\S+\s*\(", handle.read(), re.M))
    if tiles != TILES:
        raise Unjudged(f"{top} has {tiles} instances of erft_tile, expected {TILES}")
    cells = {}
    for table in (top_used, tile_used):
        for name, empty in table.items():
            if name not in top_defined | tile_defined | set(SRAMS):
                cells[name] = cells.get(name, True) and empty
    return cells


def write_cells(used, path):
    """Zero-delay models of the kit cells from their typical Liberty."""
    library = {}
    for liberty in liberty_files():
        for name, cell in read_liberty(liberty).items():
            library.setdefault(name, cell)
    models = ["`timescale 1ns / 1ps"]
    physical = 0
    for name in sorted(used):
        if name in library:
            models.append(cell_model(name, library[name]))
        elif used[name]:
            models.append(f"module {name} ();\nendmodule")
            physical += 1
        else:
            raise Unjudged(f"no Liberty function for cell {name}")
    path.write_text("\n".join(models) + "\n")
    return len(used) - physical, physical


def bench_output(text):
    """The bench's own lines, without the simulator's closing report."""
    return [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]


def judge(name, status, text, log_path):
    """Verdict of one run and the line that gives its reason."""
    lines = bench_output(text)
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if line.startswith("ERROR") or re.search(r"%(Error|Fatal)", line)]
    if failed or errors:
        return False, (errors or failed)[0]
    if not lines or lines[-1] != "BENCH PASS":
        raise Unjudged(f"the last line is not BENCH PASS and no BENCH FAIL was printed "
                       f"(status {status}), see {log_path}")
    if status != 0:
        raise Unjudged(f"BENCH PASS but simulator status {status}, see {log_path}")

    if name == "mbist":
        note = re.search(r"^NOTE BIST showed DONE and PASS within (\d+) core_clk cycles", text, re.M)
        if note is None:
            raise Unjudged(f"no NOTE of the BIST's DONE and PASS, see {log_path}")
        return True, f"DONE and PASS read through the TDR within {note.group(1)} core_clk cycles of the update"

    note = re.search(r"^NOTE BIST showed DONE and FAIL ([01]{5}) within (\d+) core_clk cycles of the update, "
                     r"bit (\d+) of word (\d+) in macro (\d+) stuck at (\d)$", text, re.M)
    if note is None:
        raise Unjudged(f"no NOTE of the BIST's DONE and FAIL, see {log_path}")
    macro, address, position, value = FAULT
    wanted = format(1 << macro, "05b")
    found = (int(note.group(5)), int(note.group(4)), int(note.group(3)), int(note.group(6)))
    if found != FAULT:
        return False, f"the NOTE names bit {found[2]} of word {found[1]} in macro {found[0]}, stuck at {found[3]}"
    if note.group(1) != wanted:
        return False, f"FAIL read {note.group(1)} through the TDR, expected {wanted}"
    return True, (f"FAIL {note.group(1)} read through the TDR within {note.group(2)} core_clk cycles, "
                  f"bit {position} of word {address} in macro {macro} stuck at {value}")


def main():
    parser = argparse.ArgumentParser(description="Memory BIST of the bench on the final netlists, through the TDR",
                                     epilog="Exit status 0 is a pass, 1 a failed check and 2 a run that could "
                                     "not be judged.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--out", default="build/bist")
    parser.add_argument("--threads", type=int, default=4, help="build jobs and runs at once, 1 to 4")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=600)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    report = []

    def say(line):
        print(line, flush=True)
        report.append(line)

    start = time.time()
    summary = True
    try:
        verdicts, unjudged = simulate(arguments, out, say)
    except (Unjudged, idle_power.Failure) as problem:
        verdicts, unjudged, summary = {}, [str(problem)], False
        say(f"bist: FAIL (not judged: {problem})")
    failed = [name for name, (passed, _) in verdicts.items() if not passed]

    # A failed check outweighs a run that could not be judged
    status = 1 if failed else 2 if unjudged else 0
    if summary:
        passed = len(verdicts) - len(failed)
        say(f"bist: {'PASS' if status == 0 else 'FAIL'}, {passed} of {len(RUNS)} runs passed"
            f"{', ' + str(len(unjudged)) + ' not judged' if unjudged else ''} ({time.time() - start:.0f} s)")
    if out.is_dir():
        (out / "bist.rpt").write_text("\n".join(report) + "\n")
    return status


def simulate(arguments, out, say):
    if not 1 <= arguments.threads <= 4:
        raise Unjudged(f"--threads {arguments.threads}, 1 to 4 allowed")
    top = Path(arguments.top_netlist).resolve()
    tile = Path(arguments.tile_netlist).resolve()
    for path in (top, tile):
        if not path.is_file() or path.stat().st_size == 0:
            raise Unjudged(f"no netlist {path}")
    if shutil.which("verilator") is None:
        raise Unjudged("verilator not found")
    design = json.loads((ROOT / "designs/erft_dfe.json").read_text())
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
    bench = [str(ROOT / name) for name in design["bench"]["files"]]
    models = [str(ROOT / f"tb/models/{name}.sv") for name in SRAMS]

    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    say(f"top netlist: {top}")
    say(f"tile netlist: {tile}")

    # Cell models
    cells = out / "cells.v"
    modelled, physical = write_cells(check_netlists(top, tile), cells)
    say(f"cells: {modelled} cell types from the typical Liberty with no delay, {physical} physical-only")

    # Build
    # The netlists carry no timescale, so Verilator's --timescale gives them the bench's.
    jobs = str(arguments.threads)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", jobs, "--build-jobs", jobs, "--top-module", design["bench"]["top"],
               "-Mdir", str(out / "obj"), "-o", "bench", *bench, *models, str(cells), str(top), str(tile)]
    build_log = out / "build.log"
    code, seconds = run(command, build_log, arguments.build_timeout)
    if code != 0 or not (out / "obj" / "bench").is_file():
        raise Unjudged(f"the build ended with status {code}, see {build_log}")
    say(f"build: {seconds:.0f} s with {jobs} jobs, largest process {peak_memory():.1f} GB")

    # Runs
    def one(name):
        log_path = out / f"{name}.log"
        code, seconds = run([str(out / "obj" / "bench"), *RUNS[name], f"+period_ns={period}"],
                            log_path, arguments.run_timeout)
        return code, seconds, log_path

    verdicts = {}
    unjudged = []
    with ThreadPoolExecutor(min(len(RUNS), arguments.threads)) as pool:
        futures = {name: pool.submit(one, name) for name in RUNS}
        for name, future in futures.items():
            try:
                code, seconds, log_path = future.result()
                verdicts[name] = judge(name, code, log_path.read_text(errors="replace"), log_path)
            except Unjudged as problem:
                unjudged.append(str(problem))
                say(f"{name}: FAIL (not judged: {problem})")
                continue
            passed, reason = verdicts[name]
            say(f"{name} ({' '.join(RUNS[name])}): {'PASS' if passed else 'FAIL'}, {reason} ({seconds:.0f} s)")

    return verdicts, unjudged


if __name__ == "__main__":
    sys.exit(main())
