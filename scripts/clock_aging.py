#!/usr/bin/env python3
"""End-of-life skew between parked (gated) and running clock branches, one timer session a corner."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typical", "fast")
SESSION_SECONDS = 1800

# A shift above 30% of a cell's delay is refused as more likely a typing
# error (0.6 for 0.06) than an estimate.
FRACTION_RANGE = (0.0, 0.3)


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Ages the clock cells behind every clock gate and times the paths between "
                    "parked and running branches.")
    parser.add_argument("--sdc", required=True, help="the mode's SDC")
    parser.add_argument("--netlist", help="Verilog netlist (with --spef)")
    parser.add_argument("--spef", help="SPEF of the netlist, or a folder that holds CORNER.spef")
    parser.add_argument("--design", help="top module of the netlist (default: its only module)")
    parser.add_argument("--odb", help="OpenROAD database, timed with placement parasitics")
    parser.add_argument("--corners", default="slow,fast",
                        help="comma-separated, of slow, typical and fast (default slow,fast)")
    parser.add_argument("--aging", type=float, default=0.10,
                        help="late shift of a parked cell's delay, as a fraction of it (default 0.10)")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty of a macro, with {corner} for the corner's name; may repeat")
    parser.add_argument("--focus", action="append", default=[],
                        help="pins whose worst paths are reported too (a timer pattern); may repeat")
    parser.add_argument("--out", help="report folder (default build/aging/DESIGN)")
    return parser.parse_args()


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def only_module(netlist):
    modules = []
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"\s*module\s+(\\\S+|\w+)", line)
            if match:
                modules.append(match.group(1))
    if len(modules) != 1:
        fail(f"{netlist} holds {len(modules)} modules, name the top with --design")
    return modules[0]


def check_inputs(arguments):
    problems = []
    if bool(arguments.odb) == bool(arguments.netlist):
        problems.append("give either --odb or --netlist with --spef")
    if arguments.netlist and not arguments.spef:
        problems.append("--netlist needs --spef")
    if not FRACTION_RANGE[0] < arguments.aging <= FRACTION_RANGE[1]:
        problems.append(f"aging fraction {arguments.aging} is outside ({FRACTION_RANGE[0]}, {FRACTION_RANGE[1]}]")
    corners = [corner for corner in arguments.corners.split(",") if corner]
    for corner in corners:
        if corner not in CORNERS:
            problems.append(f"unknown corner {corner}")
    if not corners:
        problems.append("no corner given")
    if "FLOW_HOME" not in os.environ:
        problems.append("FLOW_HOME is not set")
    tool = "openroad" if arguments.odb else "sta"
    if shutil.which(tool) is None:
        problems.append(f"{tool} is not on PATH")
    for path in (arguments.sdc, arguments.netlist, arguments.odb):
        if path and (not os.path.isfile(path) or os.path.getsize(path) == 0):
            problems.append(f"missing or empty input {path}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    return corners


def spef_for(spef, corner):
    return os.path.join(spef, f"{corner}.spef") if os.path.isdir(spef) else spef


def run_corner(arguments, corner, design, out):
    reports = out / corner
    reports.mkdir(parents=True, exist_ok=True)
    libraries = [path.replace("{corner}", corner) for path in arguments.liberty]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libraries += [str(platform / "fakeram_256x128.lib"), str(platform / "fakeram_256x64.lib")]
    environment = dict(os.environ,
                       AGING_FRACTION=str(arguments.aging), AGING_CORNER=corner,
                       AGING_SDC=os.path.abspath(arguments.sdc), AGING_REPORTS=str(reports),
                       AGING_LIBERTY=" ".join(os.path.abspath(path) for path in libraries),
                       AGING_FOCUS=" ".join("{" + pattern + "}" for pattern in arguments.focus),
                       AGING_ODB=os.path.abspath(arguments.odb) if arguments.odb else "",
                       AGING_NETLIST=os.path.abspath(arguments.netlist) if arguments.netlist else "",
                       AGING_SPEF=os.path.abspath(spef_for(arguments.spef, corner)) if arguments.spef else "",
                       AGING_DESIGN=design)
    script = str(ROOT / "scripts/clock_aging.tcl")

    # The database needs OpenROAD, a netlist and SPEF the plain timer
    if arguments.odb:
        command = ["openroad", "-no_init", "-exit", "-threads", "4", script]
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "4", script]
    log_path = reports / "aging.log"
    with open(log_path, "w") as log_file:
        try:
            status = subprocess.run(command, env=environment, cwd=ROOT, stdout=log_file, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {SESSION_SECONDS} s"
    return log_path.read_text(errors="replace"), status


def judge(corner, log, status, fraction):
    """Pass and fail lines of one corner's session."""
    passes, failures = [], []
    for line in log.splitlines():
        if line.startswith("FAIL: "):
            failures.append(f"{corner}: {line[6:]}")
    if not re.search(rf"^clock aging {corner}: done$", log, re.MULTILINE):
        failures.append(f"{corner}: the session ended without a result (exit {status})")
        return passes, failures
    if status != 0:
        failures.append(f"{corner}: the session exited with {status}")

    summary = re.search(r"^after gate: max ([-\d.]+) mean ([-\d.]+) shift max ([-\d.]+)$", log, re.MULTILINE)
    if not summary:
        failures.append(f"{corner}: no clock-path delay after the gates in the log")
    else:
        passes.append(f"{corner}: clock path after the gates {summary.group(1)} ps max, {summary.group(2)} ps mean, "
                      f"aged {fraction:.0%} adds up to {summary.group(3)} ps at the registers")

    seen = set()
    for match in re.finditer(r"^slack (\S+) (hold|setup) (?:fresh ([-\d.]+) aged ([-\d.]+) endpoint (\S+)|none)$",
                             log, re.MULTILINE):
        label, check, fresh, aged, endpoint = match.groups()
        seen.add((label, check))
        if aged is None:
            if not label.startswith("focus:"):
                passes.append(f"{corner}: {check} {label}: no path")
            else:
                failures.append(f"{corner}: {check} through {label[6:]}: no path")
            continue
        text = f"{corner}: {check} {label}: {float(aged):.1f} ps aged, {float(fresh):.1f} ps fresh ({endpoint})"
        (passes if float(aged) >= 0 else failures).append(text)
    for label in ("running->parked", "parked->running"):
        for check in ("hold", "setup"):
            if (label, check) not in seen:
                failures.append(f"{corner}: no {check} slack for {label} in the log")
    if not any(text.startswith(f"{corner}: {check} {label}: ") and not text.endswith(": no path")
               for text in passes + failures for check in ("hold", "setup")
               for label in ("running->parked", "parked->running")):
        failures.append(f"{corner}: no path between running and parked branches was timed")
    return passes, failures


def main():
    arguments = parse_arguments()
    corners = check_inputs(arguments)
    if arguments.spef:
        for corner in corners:
            spef = spef_for(arguments.spef, corner)
            if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
                fail(f"missing or empty input {spef}")
    if arguments.odb:
        design = arguments.design or Path(arguments.odb).stem
    else:
        design = arguments.design or only_module(arguments.netlist)
    out = Path(arguments.out or ROOT / "build/aging" / design).resolve()

    title = design
    passes, failures = [], []
    for corner in corners:
        log, status = run_corner(arguments, corner, design, out)
        named = re.search(r"^design (\S+)$", log, re.MULTILINE)
        if named:
            title = named.group(1)
        for line in log.splitlines():
            if line.startswith(("gate ", "after gate", "slack ")):
                print(f"  {corner} {line}")
        corner_passes, corner_failures = judge(corner, log, status, arguments.aging)
        passes += corner_passes
        failures += corner_failures
        print(f"{corner}: reports in {out / corner}")

    for text in passes:
        print(f"pass: {text}")
    for text in failures:
        print(f"FAIL: {text}")
    print(f"clock aging {title}: {len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
