#!/usr/bin/env python3
"""The integration notes' table of measured figures, from one `make signoff` run.

Reads what that run left in build/: sign-off's report.json of each level
(build/signoff/LEVEL/report.json) and the logs and reports of
scripts/final_checks.sh (build/final_checks, build/flat_timing/final,
build/power/idle, build/power/shift). Writes an reStructuredText table that
doc/integration.rst includes. Every figure names the file that it came from.
A missing file, report section or figure stops the script with an error:
nothing is left blank or guessed.

    scripts/measured_figures.py --run NAME --commit HASH [--build build] [--out FILE]
"""

import argparse
import json
import os
import re
import sys


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        return handle.read()


def search(pattern, text, path, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        raise Missing(f"{path}: no line matching {pattern!r}")
    return match


def figure(report, path, name):
    figures = report.get("figures", {})
    if name not in figures or figures[name] is None:
        raise Missing(f"{path}: no figure {name}")
    value = figures[name]
    return value["value"] if isinstance(value, dict) else value


def check_item(report, path, check, item):
    entry = report.get("checks", {}).get(check)
    if entry is None:
        raise Missing(f"{path}: no check {check}")
    for candidate in entry.get("items", []):
        if candidate.get("name") == item:
            return candidate
    raise Missing(f"{path}: check {check} has no item {item}")


def ps(ns):
    return f"{1000 * ns:+,.1f} ps"


class Table:
    def __init__(self, build):
        self.rows = []
        self.build = build

    def add(self, name, measured, limit, source):
        # Paths inside the build folder are shown from the project's root
        source = re.sub(re.escape(self.build.rstrip("/")) + r"/", "build/", source)
        self.rows.append((name, measured, limit, source))

    def render(self):
        lines = [".. list-table::", "   :header-rows: 1", "", "   * - Figure", "     - Measured",
                 "     - Limit", "     - Source"]
        for row in self.rows:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {cell}" for cell in row[1:])
        return "\n".join(lines)


def flat_summary(build, mode, corner):
    path = os.path.join(build, "flat_timing", "final", f"{mode}_{corner}", "summary.rpt")
    text = read(path)
    setup = float(search(r"^Setup\s+WNS\s+(-?[\d.]+) ps", text, path).group(1))
    hold = float(search(r"^Hold\s+WNS\s+(-?[\d.]+) ps", text, path).group(1))
    return path, text, setup, hold


def flat_pairs(text, path):
    """Worst hold between two clocks, as (launch, capture, slack, endpoint)."""
    section = search(r"^Worst hold between clocks \(ps\)\n[^\n]*\n((?:  [^\n]*\n)+)", text, path).group(1)
    pairs = []
    for line in section.splitlines():
        if line.strip() == "no path between two clocks":
            continue
        fields = line.split()
        if len(fields) != 4:
            raise Missing(f"{path}: unparsed clock-pair line {line!r}")
        pairs.append((fields[0], fields[1], float(fields[2]), fields[3]))
    return pairs


def farthest(text, path):
    lines = re.findall(r"^(?:pass|FAIL): (\S+): farthest register ([\d.]+) ps from the common mean \((\S+)\)",
                       text, re.M)
    if not lines:
        raise Missing(f"{path}: no 'farthest register' line")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="the run's name in runs/")
    parser.add_argument("--commit", required=True, help="the commit that the run built")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="-")
    args = parser.parse_args()
    build = args.build
    table = Table(build)

    top_path = os.path.join(build, "signoff", "erft_dfe", "report.json")
    tile_path = os.path.join(build, "signoff", "erft_tile", "report.json")
    top = json.loads(read(top_path))
    tile = json.loads(read(tile_path))

    # Hold at FF from flat timing, every mode
    shift_text = None
    for mode in ("func", "shift", "capture", "mbist"):
        path, text, setup, hold = flat_summary(build, mode, "fast")
        table.add(f"Hold at FF, {mode}", f"{hold:+,.1f} ps", "not negative", f"flat timing ({path})")
        if mode == "shift":
            shift_text, shift_path = text, path
    pairs = [pair for pair in flat_pairs(shift_text, shift_path)
             if pair[0].startswith("test_clk") and pair[1].startswith("test_clk")]
    if not pairs:
        raise Missing(f"{shift_path}: no hold path between two test clocks")
    worst = min(pairs, key=lambda pair: pair[2])
    table.add("Hold at FF, shift, across the stagger-group boundaries",
              f"{worst[2]:+,.1f} ps at the tightest ({worst[0]} to {worst[1]}, {worst[3]}), "
              f"{len(pairs)} clock pairs", "not negative", f"flat timing ({shift_path})")

    # Clock arrival against the common mean, func, each corner
    for corner in ("slow", "typical", "fast"):
        path, text, setup, hold = flat_summary(build, "func", corner)
        for label, distance, register in farthest(text, path):
            table.add(f"Farthest register from the common mean, func, {corner}",
                      f"{float(distance):.1f} ps ({label}, {register})", "30 ps", f"flat timing ({path})")

    # Setup at SS per mode, sign-off
    for mode in ("func", "mbist", "shift", "capture"):
        value = figure(top, top_path, f"setup_slack_{mode}_SS_ns")
        table.add(f"Setup at SS, {mode}, top", ps(value), "not negative", f"sign-off, slack ({top_path})")
    table.add("Setup at SS, func, tile", ps(figure(tile, tile_path, "setup_slack_func_SS_ns")), "not negative",
              f"sign-off, slack ({tile_path})")

    # Static IR in func at the workload, and at 1.25 times it
    drops = {}
    for rail in ("VDD", "VSS"):
        item = check_item(top, top_path, "ir", f"drop/{rail}")
        drops[rail] = float(search(r"^([\d.]+) %", item["text"], top_path).group(1))
    tile_drops = {}
    for rail in ("VDD", "VSS"):
        item = check_item(tile, tile_path, "ir", f"drop/{rail}")
        tile_drops[rail] = float(search(r"^([\d.]+) %", item["text"], tile_path).group(1))
    for rail in ("VDD", "VSS"):
        table.add(f"Static IR in func, top, {rail}",
                  f"{drops[rail]:.2f}% at the workload, {1.25 * drops[rail]:.2f}% at 1.25 times it", "2.0%",
                  f"sign-off, ir ({top_path})")
        table.add(f"Static IR in func, tile, {rail}",
                  f"{tile_drops[rail]:.2f}% at the workload, {1.25 * tile_drops[rail]:.2f}% at 1.25 times it", "0.4%",
                  f"sign-off, ir ({tile_path})")
    worse = max(("VDD", "VSS"), key=lambda rail: drops[rail] + tile_drops[rail])
    table.add("Static IR in func, top and tile summed, worse rail",
              f"{1.25 * (drops[worse] + tile_drops[worse]):.2f}% ({worse}) at 1.25 times the workload", "3%",
              "the four rows above")

    # Static IR in shift
    path = os.path.join(build, "power", "shift", "shift_ir.rpt")
    text = read(path)
    search(r"^PASS$", text, path)
    for rail in ("VDD", "VSS"):
        grid = search(rf"^\| {rail} \| top grid, worst node\s+\|\s+([\d.]+) \|\s+([\d.]+)%", text, path)
        inside = search(rf"^\| {rail} \| inside a tile, worst node\s+\|\s+([\d.]+) \|\s+([\d.]+)%", text, path)
        total = search(rf"^{rail} worst ([\d.]+) mV \(([\d.]+)%\)", text, path)
        table.add(f"Static IR in shift, {rail}, top grid plus a tile",
                  f"{grid.group(2)}% plus {inside.group(2)}%, {total.group(2)}% in all", "3%",
                  f"scripts/shift_ir.py ({path})")

    # Idle power
    path = os.path.join(build, "power", "idle", "idle_power.rpt")
    text = read(path)
    held = search(r"^idle is ([\d.]+)% of full load", text, path).group(1)
    noise = search(r"^idle_noise is ([\d.]+)% of full load", text, path).group(1)
    table.add("Idle standard-cell power against full load",
              f"{held}% with held samples, {noise}% with noise on the samples", "15%",
              f"scripts/idle_power.py ({path})")

    # Chains, SLVT, utilization and channels
    path = os.path.join(build, "final_checks", "chains.log")
    text = read(path)
    chains = search(r"^erft_dfe macro: (\d+) chains, length min (\d+) max (\d+) mean [\d.]+, imbalance ([\d.]+)%",
                    text, path)
    table.add("Scan chains", f"{chains.group(1)} chains of {chains.group(2)} to {chains.group(3)} flops "
              f"({chains.group(4)}% apart)", "400 flops, 10%", f"scripts/scan_chains.py ({path})")
    path = os.path.join(build, "final_checks", "slvt.log")
    text = read(path)
    slvt = search(r"^pass: macro \(top and 8 tiles\): SLVT (\d+) of (\d+) cells, ([\d.]+)%", text, path)
    table.add("SLVT share", f"{slvt.group(3)}% of the macro's {int(slvt.group(2)):,} cells", "35%",
              f"scripts/check_slvt.py ({path})")
    path = os.path.join(build, "final_checks", "floorplan_top.log")
    text = read(path)
    core = search(r"^pass: utilization ([\d.]+)%", text, path).group(1)
    strip = search(r"^pass: strip utilization ([\d.]+)%", text, path).group(1)
    table.add("Utilization, top", f"{core}% over the core, {strip}% over the strip", "53% +- 1 over the core",
              f"scripts/check_floorplan.py ({path})")
    channels = [float(value) for value in re.findall(r"^pass: channel ([\d.]+) um between", text, re.M)]
    if not channels:
        raise Missing(f"{path}: no channel line")
    table.add("Channels between tiles", f"{min(channels):.2f} to {max(channels):.2f} um ({len(channels)} channels)",
              "10 um", f"scripts/check_floorplan.py ({path})")
    path = os.path.join(build, "final_checks", "floorplan_tile.log")
    text = read(path)
    tile_utilization = search(r"^pass: utilization ([\d.]+)%", text, path).group(1)
    table.add("Utilization, tile", f"{tile_utilization}%", "52% +- 1", f"scripts/check_floorplan.py ({path})")

    verdicts = []
    for path, report in ((top_path, top), (tile_path, tile)):
        verdict = report.get("verdict")
        if not verdict:
            raise Missing(f"{path}: no verdict")
        verdicts.append(f"{report.get('name', os.path.basename(os.path.dirname(path)))}: {verdict}")

    text = "\n".join([
        f".. Generated by scripts/measured_figures.py from the build folder of run {args.run}; "
        "edit the script, not this file.",
        "",
        f"Run {args.run}, commit {args.commit}. Sign-off verdicts: {'; '.join(verdicts)}.",
        "",
        table.render(),
        "",
    ])
    if args.out == "-":
        sys.stdout.write(text)
    else:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except Missing as error:
        sys.exit(f"measured_figures: {error}")
