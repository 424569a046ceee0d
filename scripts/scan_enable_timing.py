#!/usr/bin/env python3
# scan_en against the quiet interval around each change, on the tile alone or the flat macro.
# Run as: scripts/scan_enable_timing.py --tile-netlist TILE.v --tile-spef SPEF
#             [--top-netlist TOP.v --top-spef SPEF | --top-odb TOP.odb --tile-liberty TILE.lib]
# Exit status 0 is a pass, 1 a failed check and 2 a run that could not be judged.
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Quiet interval around a scan_en change (Erft-DFE specification, "Test")
BEFORE_EDGE_PS = 5000.0
AFTER_EDGE_PS = 3750.0

KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
WORST = re.compile(r"^worst (?P<label>flop|gate|group \d): (?P<count>\d+) pins, "
                   r"arrival max (?P<late>-?[\d.]+) ps at (?P<late_pin>\S+), "
                   r"min (?P<early>-?[\d.]+) ps at (?P<early_pin>\S+), "
                   r"before edge (?P<before>-?[\d.]+) ps at (?P<before_pin>\S+), "
                   r"after edge (?P<after>-?[\d.]+) ps at (?P<after_pin>\S+), "
                   r"clock (?P<clock_min>-?[\d.]+) to (?P<clock_max>-?[\d.]+) ps$", re.M)


def stop(text):
    print(f"scan_en timing: FAIL ({text})")
    sys.exit(2)


def run(command, log_path, limit, environment=None):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit,
                                    env=environment, cwd=ROOT)
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} ran past {limit} s, see {log_path}")
    return result.returncode, time.time() - start


def spef_for(path, corner):
    """A SPEF file, or a folder with one per corner (slow.spef or SS.spef)."""
    if not os.path.isdir(path):
        return path
    for name in (corner, KIT_CORNERS[corner]):
        candidate = os.path.join(path, f"{name}.spef")
        if os.path.isfile(candidate):
            return candidate
    return os.path.join(path, f"{corner}.spef")


def prepare_top(odb, tile_liberty, work, limit):
    """Netlist and placement-estimated SPEF of an unrouted top database."""
    for path in (odb, tile_liberty):
        if not os.path.isfile(path):
            stop(f"no file {path}")
    netlist = os.path.join(work, "top.v")
    spef = os.path.join(work, "top_estimated.spef")
    script = os.path.join(work, "prepare.tcl")
    with open(script, "w") as handle:
        handle.write(
            "set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM\n"
            "foreach file [glob $library/asap7sc7p5t_*_TT_nldm_*.lib*] {\n"
            "  if {![string match *_SRAM_* $file]} { read_liberty $file }\n}\n"
            "read_liberty $library/fakeram_256x128.lib\n"
            "read_liberty $library/fakeram_256x64.lib\n"
            f"read_liberty {tile_liberty}\n"
            f"read_db {odb}\n"
            "source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl\n"
            f"estimate_parasitics -placement -spef_file {spef}\n"
            f"write_verilog {netlist}\n")
    log_path = os.path.join(work, "prepare.log")
    status, seconds = run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script], log_path, limit)
    for path in (netlist, spef):
        if status != 0 or not os.path.isfile(path) or os.path.getsize(path) == 0:
            stop(f"no {os.path.basename(path)} from {odb} (exit {status}), see {log_path}")
    print(f"top from {odb}: netlist and placement-estimated SPEF in {seconds:.0f} s")
    return netlist, spef


def main():
    parser = argparse.ArgumentParser(description="scan_en arrival at every scan-enable pin against the quiet interval")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="a file, or a folder with CORNER.spef or SS/TT/FF.spef")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--top-odb", help="an unrouted top database, timed with placement-estimated wires")
    parser.add_argument("--tile-liberty", default=os.path.join(ROOT, "build/erft_tile/abstract/erft_tile_typical.lib"),
                        help="the tile's abstract, to read --top-odb")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--before-edge", type=float, default=BEFORE_EDGE_PS,
                        help="ps from a scan_en change to the next rising test clock edge, at the pins")
    parser.add_argument("--after-edge", type=float, default=AFTER_EDGE_PS,
                        help="ps from the last rising test clock edge to a scan_en change, at the pins")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/scan_enable/timing"))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    for name in ("tile_netlist", "tile_spef", "top_netlist", "top_spef", "top_odb", "tile_liberty", "out"):
        if getattr(arguments, name):
            setattr(arguments, name, os.path.abspath(getattr(arguments, name)))

    os.chdir(ROOT)
    if "FLOW_HOME" not in os.environ:
        stop("FLOW_HOME is not set")
    if arguments.top_odb and (arguments.top_netlist or arguments.top_spef):
        stop("give the top as --top-odb or as --top-netlist and --top-spef, not both")
    if bool(arguments.top_netlist) != bool(arguments.top_spef):
        stop("--top-netlist and --top-spef go together")
    corners = arguments.corners.split(",")
    for corner in corners:
        if corner not in KIT_CORNERS:
            stop(f"unknown corner {corner}")
    for tool in ["sta"] + (["openroad"] if arguments.top_odb else []):
        if shutil.which(tool) is None:
            stop(f"{tool} not found")
    work = arguments.out
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    top_netlist, top_spef = arguments.top_netlist, arguments.top_spef
    estimate = False
    if arguments.top_odb:
        top_netlist, top_spef = prepare_top(arguments.top_odb, arguments.tile_liberty, work, arguments.timeout)
        estimate = True
    design = "erft_dfe" if top_netlist else "erft_tile"

    # One OpenSTA session a corner
    results = {}
    for corner in corners:
        reports = os.path.join(work, corner)
        os.makedirs(reports)
        environment = dict(os.environ,
                           SE_CORNER=corner, SE_REPORTS=reports,
                           SE_TILE_NETLIST=arguments.tile_netlist,
                           SE_TILE_SPEF=spef_for(arguments.tile_spef, corner),
                           SE_TOP_NETLIST=top_netlist or "",
                           SE_TOP_SPEF=spef_for(top_spef, corner) if top_spef else "")
        log_path = os.path.join(reports, "timing.log")
        status, seconds = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "4",
                               os.path.join(ROOT, "scripts", "scan_enable_timing.tcl")],
                              log_path, arguments.timeout, environment)
        with open(log_path) as handle:
            text = handle.read()
        for line in text.splitlines():
            if line.startswith(("FAIL:", "worst ", "scan_en timing ")):
                print(line)
        if status != 0 or not re.search(rf"^scan_en timing {design} {corner}: measured$", text, re.M):
            stop(f"the {corner} session ended without its figures (exit {status}), see {log_path}")
        worst = {match.group("label"): match.groupdict() for match in WORST.finditer(text)}
        if "flop" not in worst:
            stop(f"no scan flop figures in {log_path}")
        results[corner] = worst
        print(f"{corner}: {seconds:.0f} s")

    # Against the interval
    failures = []
    rows = []
    for corner, worst in results.items():
        for label, figures in worst.items():
            late, before, after = float(figures["late"]), float(figures["before"]), float(figures["after"])
            rows.append(f"{corner:8} {label:8} {int(figures['count']):7d} {late:11.1f} {float(figures['early']):11.1f} "
                        f"{before:12.1f} {after:11.1f}")
            if label not in ("flop", "gate"):
                continue
            if late > arguments.before_edge:
                failures.append(f"{corner} {label}: scan_en reaches {figures['late_pin']} {late:.1f} ps after it "
                                f"changes, the interval ends {arguments.before_edge:.0f} ps before the edge")
            if before > arguments.before_edge:
                failures.append(f"{corner} {label}: {figures['before_pin']} needs scan_en {before:.1f} ps before the "
                                f"edge, limit {arguments.before_edge:.0f} ps")
            if after > arguments.after_edge:
                failures.append(f"{corner} {label}: {figures['after_pin']} needs scan_en held {after:.1f} ps after the "
                                f"edge, limit {arguments.after_edge:.0f} ps")

    print()
    print(f"scan_en against the quiet interval: change at least {arguments.after_edge:.0f} ps after the last "
          f"rising edge and {arguments.before_edge:.0f} ps before the next")
    print(f"{'corner':8} {'pins':8} {'count':>7} {'arrival max':>11} {'arrival min':>11} "
          f"{'before edge':>12} {'after edge':>11}")
    print("\n".join(rows))
    if estimate:
        print("the top's wires are estimated from placement, so its figures are a pre-route estimate")
    for line in failures:
        print(f"FAIL: {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan_en timing {design}: {verdict}, {len(failures)} failures over {', '.join(corners)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
