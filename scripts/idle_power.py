#!/usr/bin/env python3
# Idle against full-load cell power of erft_dfe, from gate-level runs of the bench
import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT = 0.15
MIN_ANNOTATED = 0.98
IDLE_RUNS = ("idle", "idle_noise")
RUNS = (*IDLE_RUNS, "workload")
TILES = [f"g_tile[{t}].u_tile" for t in range(8)]
SCOPE = "power_window/bench/dut"
BUILD_LIMIT = 2 * 3600
RUN_LIMIT = 1800
TIME_LIMIT = 3600


class Failure(Exception):
    pass


def log(text):
    print(text, flush=True)


# Liberty reading
# Only what gives a cell its function is kept: pins with their direction and
# function, the ff, latch and statetable groups, and the clock-gate
# attributes. Strings may run over several lines (statetables), so quotes and
# comments are followed from line to line while braces are counted.
def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    cells = {}
    stack = []
    cell = pin = group = None
    in_string = in_comment = False
    with opener(path, "rt") as stream:
        for line in stream:
            code = line
            if in_comment:
                if "*/" not in code:
                    continue
                code = code.split("*/", 1)[1]
                in_comment = False
            if in_string:
                if '"' not in code:
                    continue
                code = code.split('"', 1)[1]
                in_string = False
            plain = re.sub(r'"[^"]*"', '', code)
            plain = re.sub(r"/\*.*?\*/", "", plain)
            if "/*" in plain:
                plain = plain.split("/*", 1)[0]
                in_comment = True
            if '"' in plain:
                plain = plain.split('"', 1)[0]
                in_string = True
            opens, closes = plain.count("{"), plain.count("}")
            if not opens and not closes and ":" not in plain:
                continue

            if opens:
                opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", code)
                kind = opened.group(1) if opened else "group"
                name = opened.group(2).strip().strip('"') if opened else ""
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "ff": None, "latch": None, "statetable": False, "icg": None}
                    cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        pin = {}
                        cell["pins"][name] = pin
                    elif kind in ("ff", "latch"):
                        group = {"vars": [v.strip() for v in name.split(",")]}
                        cell[kind] = group
                    elif kind == "statetable":
                        cell["statetable"] = True
                    elif kind in ("bus", "bundle"):
                        raise Failure(f"{path}: a cell with a {kind}, not handled")
                stack.extend(["group"] * (opens - 1))
            else:
                attribute = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;", code)
                if attribute and cell is not None and len(stack) in (2, 3):
                    key, value = attribute.group(1), attribute.group(2).strip('"')
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["icg"] = value
                    elif len(stack) == 3 and pin is not None:
                        pin[key] = value
                    elif len(stack) == 3 and group is not None:
                        group[key] = value

            for _ in range(closes):
                if not stack:
                    raise Failure(f"{path}: unbalanced braces")
                stack.pop()
                if len(stack) == 1:
                    cell = None
                elif len(stack) == 2:
                    pin = group = None
    if stack:
        raise Failure(f"{path}: unbalanced braces at the end of the file")
    return cells


def liberty_files():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for vt in ("RVT", "LVT", "SLVT"):
            found = sorted(platform.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
            if not found:
                raise Failure(f"no typical Liberty for {group} {vt} in {platform}")
            files.append(found[0])
    return files


# Liberty function to Verilog. Liberty also allows a space for "and" and a
# postfix ' for "not"; the kit uses neither, so both stop the run.
def verilog_expression(expression, names):
    out = []
    previous = None
    for token in re.findall(r"[A-Za-z_]\w*|\S", expression):
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in names:
                raise Failure(f"function '{expression}' names {token}, not a pin")
        elif token in "01":
            token = "1'b" + token
        elif token in "!*&+|^()":
            token = {"!": "~", "*": "&", "+": "|"}.get(token, token)
        else:
            raise Failure(f"function '{expression}': cannot read '{token}'")
        if token not in "&|^)" and previous not in (None, "&", "|", "^", "(", "~"):
            raise Failure(f"function '{expression}': an implied and, not handled")
        out.append(token)
        previous = token if token in "&|^(~)" else "word"
    return " ".join(out)


def cell_model(name, cell):
    pins = cell["pins"]
    ports = [p for p, v in pins.items() if v.get("direction") in ("input", "output")]
    inputs = [p for p in ports if pins[p]["direction"] == "input"]
    outputs = [p for p in ports if pins[p]["direction"] == "output"]
    functions = {p: pins[p].get("function") or pins[p].get("state_function") for p in outputs}
    names = set(inputs)
    body = []
    registered = None

    if cell["ff"] or cell["latch"]:
        kind = "ff" if cell["ff"] else "latch"
        group = cell[kind]
        state, inverse = group["vars"]
        names |= {state, inverse}
        clear, preset = group.get("clear"), group.get("preset")
        if clear:
            body.append(f"  wire clear = {verilog_expression(clear, names)};")
        if preset:
            body.append(f"  wire preset = {verilog_expression(preset, names)};")

        # An output that is the state itself is the register, which keeps the
        # dump to one signal a flop
        direct = [p for p in outputs if (functions[p] or "").strip() == state]
        target = direct[0] if direct else state
        if direct:
            registered = target
        else:
            body.append(f"  reg {state};")

        if kind == "ff":
            clock = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", group["clocked_on"])
            if not clock or clock.group(2) not in inputs:
                raise Failure(f"{name}: clocked_on '{group['clocked_on']}' not handled")
            edges = [("negedge " if clock.group(1) else "posedge ") + clock.group(2)]
            edges += ["posedge clear"] * bool(clear) + ["posedge preset"] * bool(preset)
            body.append(f"  always @({' or '.join(edges)})")
            load = f"{target} <= {verilog_expression(group['next_state'], names)};"
        else:
            body.append("  always @*")
            load = (f"if ({verilog_expression(group['enable'], names)}) "
                    f"{target} <= {verilog_expression(group['data_in'], names)};")
        both = {"L": "1'b0", "H": "1'b1"}
        unknown = "1'bx"
        steps = []
        if clear and preset:
            steps.append(f"if (clear && preset) {target} <= {both.get(group.get('clear_preset_var1'), unknown)};")
        if clear:
            steps.append(f"if (clear) {target} <= 1'b0;")
        if preset:
            steps.append(f"if (preset) {target} <= 1'b1;")
        body.append("    " + "\n    else ".join(steps + [load]))
        if direct and target != state:
            names.add(target)
            functions = {p: f for p, f in functions.items() if p != target}
            functions = {p: re.sub(rf"\b{state}\b", target, f) for p, f in functions.items()}
            state = target
        if any(re.search(rf"\b{inverse}\b", f or "") for f in functions.values()):
            value = f"~{state}"
            if clear and preset:
                value = f"(clear && preset) ? {both.get(group.get('clear_preset_var2'), unknown)} : ~{state}"
            body.append(f"  wire {inverse} = {value};")

    elif cell["statetable"]:
        # Integrated clock gate: the enable latch is open while the clock is low
        if not (cell["icg"] or "").startswith("latch_posedge"):
            raise Failure(f"{name}: a statetable that is not a latch_posedge clock gate")
        clock = [p for p in inputs if pins[p].get("clock_gate_clock_pin") == "true"]
        enables = [p for p in inputs if pins[p].get("clock_gate_enable_pin") == "true"
                   or pins[p].get("clock_gate_test_pin") == "true"]
        internal = [p for p, v in pins.items() if v.get("direction") == "internal"]
        if len(clock) != 1 or not enables or len(internal) != 1:
            raise Failure(f"{name}: clock gate pins not recognised")
        state = internal[0]
        names.add(state)
        body.append(f"  reg {state};")
        body.append(f"  always @* if (!{clock[0]}) {state} <= {' | '.join(enables)};")

    lines = [f"module {name} ({', '.join(ports)});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    for output in outputs:
        lines.append(f"  output {'reg ' if output == registered else ''}{output};")
    lines += body
    for output, function in functions.items():
        if output == registered:
            continue
        if function is None:
            raise Failure(f"{name}: output {output} has no function")
        lines.append(f"  assign {output} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


# Netlist scanning
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def scan_netlist(path):
    defined = set()
    used = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*module\s+(\\\S+|[\w$]+)", line)
            if found:
                defined.add(found.group(1).lstrip("\\"))
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                type_name = found.group(1).lstrip("\\")
                empty = bool(re.search(r"\(\s*\)\s*;", line))
                used[type_name] = used.get(type_name, True) and empty
    return defined, used


# Processes
def run(command, log_path, cwd=ROOT, limit=TIME_LIMIT, env=None):
    start = time.time()
    with open(log_path, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=limit, env=env)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {limit} s, see {log_path}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} ended with status {result.returncode}, see {log_path}")
    return time.time() - start


def window(text, run_name, log_path):
    figures = {m.group(1): float(m.group(2)) for m in re.finditer(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    start, end = figures.get(f"{run_name}_start_ns"), figures.get(f"{run_name}_end_ns")
    if start is None or end is None or end <= start:
        raise Failure(f"no {run_name}_start_ns / {run_name}_end_ns window in {log_path}")
    return start, end


# VCD of the window
# Verilator starts the dump at the window's start but writes neither
# $dumpvars nor a stop, and the timer reads values only after a $dumpvars.
# The copy adds it and ends at the window's end. Brackets in scope names are
# escaped the way the timer spells instance names (g_tile\[3\].u_tile), or
# no pin inside a tile would be found.
def window_vcd(source, target, start_ns, end_ns):
    start_ps, end_ps = round(start_ns * 1000), round(end_ns * 1000)
    with open(source, "rb") as stream, open(target, "wb") as out:
        for line in stream:
            if line.lstrip().startswith(b"$scope"):
                words = line.split()
                name = re.sub(r"([\[\]/\\])", r"\\\1", words[2].decode())
                line = f"$scope {words[1].decode()} {name} $end\n".encode()
            elif line.startswith(b"$timescale") and line.split()[1] != b"1ps":
                raise Failure(f"{source}: timescale {line.split()[1].decode()}, 1ps expected")
            out.write(line)
            if line.startswith(b"$enddefinitions"):
                break
        first = None
        for line in stream:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        if first != start_ps:
            raise Failure(f"{source}: the dump starts at {first} ps, the window at {start_ps} ps")
        out.write(f"#{start_ps}\n$dumpvars\n".encode())
        ended = False
        for line in stream:
            if line.startswith(b"#") and int(line[1:]) >= end_ps:
                ended = True
                break
            out.write(line)
        if not ended:
            raise Failure(f"{source}: the dump ends before the window's end at {end_ps} ps")
        out.write(f"#{end_ps}\n".encode())
    return target.stat().st_size


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load cell power of erft_dfe")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="pin loads only, for runs ahead of extraction; such a run never passes")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/erft_dfe/func.sdc"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--idle-vcd", help="window VCD of the idle run, in place of simulating it")
    parser.add_argument("--idle-noise-vcd", help="window VCD of the idle_noise run, in place of simulating it")
    parser.add_argument("--workload-vcd", help="window VCD of the workload run, in place of simulating it")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "command.json").write_text(json.dumps({"cwd": os.getcwd(), "argv": sys.argv[1:]}) + "\n")
    report = []
    start = time.time()
    try:
        status = measure(args, out, report)
    except Failure as failure:
        report.append(f"FAIL: {failure}")
        status = 1
    report.append(f"Run time {time.time() - start:.0f} s")
    (out / "idle_power.rpt").write_text("\n".join(report) + "\n")
    log("\n".join(report))
    return status


def measure(args, out, report):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    given = {"idle": args.idle_vcd, "idle_noise": args.idle_noise_vcd, "workload": args.workload_vcd}
    if args.no_parasitics and (args.top_spef or args.tile_spef):
        raise Failure("--no-parasitics goes without --top-spef and --tile-spef")
    if not args.no_parasitics and not (args.top_spef and args.tile_spef):
        raise Failure("missing input: --top-spef and --tile-spef are both needed")
    inputs = [args.top_netlist, args.tile_netlist, args.sdc] + [p for p in given.values() if p]
    if not args.no_parasitics:
        inputs += [args.top_spef, args.tile_spef]
    for path in inputs:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            raise Failure(f"missing input {path}")
    for tool in ("verilator", "sta"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found")
    design = json.loads((ROOT / "designs/erft_dfe.json").read_text())
    period = next(c["period_ns"] for c in design["clocks"] if c["port"] == "core_clk")

    report.append("Erft-DFE idle against full-load cell power, typical corner")
    report.append(f"Top netlist     {Path(args.top_netlist).resolve()}")
    report.append(f"Tile netlist    {Path(args.tile_netlist).resolve()}")
    if args.no_parasitics:
        report.append("Parasitics      none, pin loads only")
    else:
        report.append(f"Top parasitics  {Path(args.top_spef).resolve()}")
        report.append(f"Tile parasitics {Path(args.tile_spef).resolve()}")

    # Cell models, from the typical Liberty of every cell the netlists use
    libraries = liberty_files()
    cells = {}
    for path in libraries:
        for name, cell in read_liberty(path).items():
            cells.setdefault(name, cell)
    top_defined, top_used = scan_netlist(args.top_netlist)
    tile_defined, tile_used = scan_netlist(args.tile_netlist)
    if "erft_dfe" not in top_defined or "erft_tile" not in tile_defined:
        raise Failure("the top netlist must define erft_dfe and the tile netlist erft_tile")
    if top_defined & tile_defined:
        raise Failure(f"modules defined in both netlists: {sorted(top_defined & tile_defined)[:5]}")
    srams = {"fakeram_256x128", "fakeram_256x64"}
    used = {}
    for table in (top_used, tile_used):
        for name, empty in table.items():
            if name not in top_defined | tile_defined | srams:
                used[name] = used.get(name, True) and empty
    models = ["`timescale 1ns / 1ps"]
    sequential = []
    physical = []
    for name in sorted(used):
        if name in cells:
            models.append(cell_model(name, cells[name]))
            if cells[name]["ff"] or cells[name]["latch"] or cells[name]["statetable"]:
                sequential.append(name)
        elif used[name]:
            models.append(f"module {name} ();\nendmodule")
            physical.append(name)
        else:
            raise Failure(f"no Liberty function for cell {name}")
    work = out / "sim"
    work.mkdir(exist_ok=True)
    (work / "cells.v").write_text("\n".join(models) + "\n")
    (out / "sequential_cells.txt").write_text("\n".join(sequential) + "\n")
    report.append(f"Cell models     {len(used) - len(physical)} cell types from the typical Liberty, "
                  f"{len(physical)} physical-only")

    # Activity over each run's window. A run whose VCD is given is not
    # simulated, so the given files must come from the same netlists.
    activity = {}
    for name in RUNS:
        if given[name]:
            activity[name] = Path(given[name]).resolve()
            report.append(f"Activity of the {name} run given: {activity[name]}")
    missing = [name for name in RUNS if name not in activity]
    if missing:
        activity.update(simulate(args, design, period, work, report, missing))

    # Power, one timer session a run
    liberty = [str(p) for p in libraries] + [str(flow_home / f"platforms/asap7/lib/NLDM/{s}.lib")
                                             for s in sorted(srams)]
    results = {}

    def power(name):
        env = dict(os.environ,
                   POWER_LIBERTY=" ".join(liberty),
                   POWER_NETLISTS=f"{Path(args.top_netlist).resolve()} {Path(args.tile_netlist).resolve()}",
                   POWER_TOP_SPEF="none" if args.no_parasitics else str(Path(args.top_spef).resolve()),
                   POWER_TILE_SPEF="none" if args.no_parasitics else str(Path(args.tile_spef).resolve()),
                   POWER_SDC=str(Path(args.sdc).resolve()),
                   POWER_VCD=str(activity[name]),
                   POWER_SCOPE=SCOPE,
                   POWER_SEQUENTIAL=str(out / "sequential_cells.txt"),
                   POWER_ANNOTATION=str(out / f"{name}_annotation.txt"),
                   POWER_PARASITICS=str(out / f"{name}_parasitics.txt"),
                   POWER_ROWS=str(out / f"{name}_power.rows"))
        for key in ("POWER_ANNOTATION", "POWER_PARASITICS", "POWER_ROWS"):
            Path(env[key]).unlink(missing_ok=True)
        log_path = out / f"{name}_power.log"
        seconds = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(max(1, args.threads // 2)),
                       str(ROOT / "scripts/idle_power.tcl")], log_path, env=env)
        errors = re.findall(r"^Error.*$", log_path.read_text(), re.M)
        if errors:
            raise Failure(f"{name}: the timer stopped ({errors[0]}), see {log_path}")
        results[name] = read_rows(out / f"{name}_power.rows", log_path)
        results[name]["annotation"] = read_annotation(out / f"{name}_annotation.txt")
        results[name]["seconds"] = seconds

    with ThreadPoolExecutor(2) as pool:
        for future in [pool.submit(power, name) for name in RUNS]:
            future.result()
    return judge(results, report, args.no_parasitics)


# Gate-level runs
# One build of the bench on the netlists. Each run goes first in full, which
# must pass the bench and gives the window, and then again with the dump,
# which stops at the window's end.
def simulate(args, design, period, work, report, names):
    bench = [str(ROOT / f) for f in design["bench"]["files"]]
    srams = [str(ROOT / "tb/models/fakeram_256x128.sv"), str(ROOT / "tb/models/fakeram_256x64.sv")]
    netlists = [str(Path(args.top_netlist).resolve()), str(Path(args.tile_netlist).resolve())]
    threads = str(args.threads)
    seconds = run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal",
                   "-j", threads, "--build-jobs", threads, "--top-module", "power_window",
                   "-Mdir", str(work / "gate"), "-o", "gate_sim", *bench, str(ROOT / "scripts/idle_power.sv"),
                   *srams, str(work / "cells.v"), *netlists], work / "gate_build.log", limit=BUILD_LIMIT)
    report.append(f"Gate-level build {seconds:.0f} s (Verilator, zero delay)")
    binary = str(work / "gate" / "gate_sim")
    windows = {}
    activity = {}

    def gate_run(name):
        log_path = work / f"{name}_bench.log"
        took = run([binary, f"+test={name}", f"+period_ns={period}"], log_path, limit=RUN_LIMIT)
        text = log_path.read_text()
        if "BENCH PASS" not in text:
            raise Failure(f"the gate-level {name} run did not pass the bench, see {log_path}")
        windows[name] = window(text, name, log_path)
        start_ns, end_ns = windows[name]

        raw = work / f"{name}_raw.vcd"
        log_path = work / f"{name}_dump.log"
        took += run([binary, f"+test={name}", f"+period_ns={period}", f"+power_vcd={raw}",
                     f"+power_start_ns={start_ns}", f"+power_end_ns={end_ns}"], log_path, limit=RUN_LIMIT)
        text = log_path.read_text()
        if "POWER WINDOW END" not in text or re.search(r"^ERROR|^BENCH FAIL", text, re.M):
            raise Failure(f"the dump run of {name} failed or stopped early, see {log_path}")
        if f"FIGURE {name}_start_ns {start_ns:.3f}" not in text:
            raise Failure(f"the dump run of {name} has another window than the full run, see {log_path}")
        activity[name] = work / f"{name}.vcd"
        size = window_vcd(raw, activity[name], start_ns, end_ns)
        raw.unlink()
        return took, size

    with ThreadPoolExecutor(max(1, min(len(names), args.threads))) as pool:
        futures = {name: pool.submit(gate_run, name) for name in names}
        for name in names:
            took, size = futures[name].result()
            start_ns, end_ns = windows[name]
            report.append(f"Gate-level {name} run passed the bench ({took:.0f} s for both runs), window "
                          f"{start_ns:.3f} to {end_ns:.3f} ns ({(end_ns - start_ns) / period:.0f} core_clk "
                          f"cycles), VCD {size / 1e6:.0f} MB")
    return activity


def read_rows(path, log_path):
    if not path.is_file():
        raise Failure(f"the timer wrote no results, see {log_path}")
    rows = {"power": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        try:
            if words[0] == "power" and len(words) == 7:
                rows["power"][(words[1], words[2])] = [float(w) for w in words[3:7]]
            elif words[0] == "design" and len(words) == 5:
                rows["design"] = [float(w) for w in words[1:5]]
            elif words[0] == "parasitics" and len(words) >= 2:
                rows["parasitics"] = (int(words[1]), words[2:])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{path}: cannot read '{line}'")
    if not rows["power"] or "design" not in rows or "parasitics" not in rows:
        raise Failure(f"{path}: results incomplete, see {log_path}")
    return rows


# report_activity_annotation gives the annotated count and the rest as
# unannotated, then lists the unannotated pins
def read_annotation(path):
    if not path.is_file():
        raise Failure(f"no activity annotation report {path}")
    counts = {}
    missing = []
    for line in path.read_text().splitlines():
        found = re.match(r"^(vcd|saif|input|unannotated)\s+(\d+)$", line.strip())
        if found:
            counts[found.group(1)] = int(found.group(2))
        elif line.strip() and not line.startswith("Unannotated"):
            missing.append(line.strip())
    if "vcd" not in counts or "unannotated" not in counts:
        raise Failure(f"{path}: no vcd and unannotated counts")
    if counts["unannotated"] != len(missing):
        raise Failure(f"{path}: {counts['unannotated']} unannotated pins counted, {len(missing)} listed")
    return {"annotated": counts["vcd"], "pins": counts["vcd"] + counts["unannotated"], "missing": missing}


def judge(results, report, development):
    failures = []
    levels = ["top"] + TILES
    groups = ["clock", "register", "combinational"]

    def total(name, level=None, group=None, column=3):
        return sum(v[column] for (lv, gr), v in results[name]["power"].items()
                   if gr != "sram" and (level is None or lv == level) and (group is None or gr == group))

    def sram(name):
        return sum(v[3] for (lv, gr), v in results[name]["power"].items() if gr == "sram")

    for name in RUNS:
        unknown = {lv for lv, gr in results[name]["power"]} - set(levels)
        if unknown:
            failures.append(f"{name}: instances outside the top and the eight tiles: {sorted(unknown)[:3]}")
        annotation = results[name]["annotation"]
        fraction = annotation["annotated"] / annotation["pins"]
        report.append(f"Annotation {name}: {annotation['annotated']} of {annotation['pins']} pins from the VCD "
                      f"({100 * fraction:.2f}%), timer {results[name]['seconds']:.0f} s")
        if annotation["missing"]:
            report.append(f"  not annotated, first of them: {', '.join(annotation['missing'][:6])}")
        if fraction < MIN_ANNOTATED:
            failures.append(f"{name}: {100 * fraction:.2f}% of pins annotated, a gate-level run must "
                            f"reach {100 * MIN_ANNOTATED:.0f}%")
        missing, examples = results[name]["parasitics"]
        if missing:
            failures.append(f"{name}: {missing} driven nets with loads have no parasitics, "
                            f"for example {' '.join(examples[:3])}")
        elif not development:
            report.append(f"Parasitics {name}: every driven net with a load is annotated")
        design = results[name]["design"][3]
        counted = total(name) + sram(name)
        if abs(design - counted) > 1e-3 * design:
            failures.append(f"{name}: the instances add up to {counted:.6e} W, the design to {design:.6e} W")

    workload = total("workload")
    if workload <= 0.0:
        raise Failure("the workload's power is zero")

    report.append("")
    report.append("Standard-cell power (mW), SRAMs apart")
    report.append("")
    report.append(f"| {'Part':24s} | {'Idle':>9s} | {'Noise':>9s} | {'Workload':>9s} | {'Idle share':>10s} "
                  f"| {'Noise share':>11s} |")
    report.append(f"|{'-' * 26}|{'-' * 11}|{'-' * 11}|{'-' * 11}|{'-' * 12}|{'-' * 13}|")

    def row(label, figure):
        idle, noise, full = (figure(name) for name in RUNS)
        shares = [f"{100 * part / full:.1f}%" if full > 0 else "-" for part in (idle, noise)]
        report.append(f"| {label:24s} | {1e3 * idle:9.3f} | {1e3 * noise:9.3f} | {1e3 * full:9.3f} "
                      f"| {shares[0]:>10s} | {shares[1]:>11s} |")

    for level_name, level_set in (("top", ["top"]), ("tiles", TILES)):
        row(level_name, lambda name: sum(total(name, lv) for lv in level_set))
        for group in groups:
            row(f"  {group}", lambda name: sum(total(name, lv, group) for lv in level_set))
    for tile in TILES:
        row(tile, lambda name: total(name, tile))
    for column, label in ((0, "internal"), (1, "switching"), (2, "leakage")):
        row(label, lambda name: total(name, column=column))
    row("total", total)
    report.append("")
    report.append("Noise: the idle_noise run, random samples with ffe_valid low")
    report.append("SRAMs, from their Liberty and not counted: "
                  + ", ".join(f"{name} {1e3 * sram(name):.3f} mW" for name in RUNS))
    for name in IDLE_RUNS:
        ratio = total(name) / workload
        report.append(f"{name} is {100 * ratio:.2f}% of full load, limit {100 * LIMIT:.0f}%")
        if ratio > LIMIT:
            failures.append(f"{name} power is {100 * ratio:.2f}% of full load, over {100 * LIMIT:.0f}%")
    if development:
        failures.append("no extracted parasitics were read, so this run is for development only")
    for failure in failures:
        report.append(f"FAIL: {failure}")
    if not failures:
        report.append("PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
