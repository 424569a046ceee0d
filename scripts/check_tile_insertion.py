#!/usr/bin/env python3
"""Test-mode input budgets of groups 1 to 3 against the tile's clock insertion.

Groups 1 to 3 clock no register of the top, so constraints/erft_dfe/shift.sdc
and capture.sdc count their inputs' budgets from the clock pin of the group's
first tile, moved by the constants tile_insertion_min and tile_insertion_max.
Counted from the tile's registers, which take the clock the abstract's
insertion delay after that pin, the budget is [0, 2 ns] or harder at every
corner only if tile_insertion_min is at most the least insertion delay and
tile_insertion_max at least the greatest. This checks both, in each SDC,
against the abstract's latency files (ps, one number each).

    scripts/check_tile_insertion.py [ABSTRACT_DIR] [SDC ...]
"""
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent
abstract = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else root / "build/erft_tile/abstract"
sdcs = [pathlib.Path(p) for p in sys.argv[2:]] or [root / "constraints/erft_dfe/shift.sdc",
                                                   root / "constraints/erft_dfe/capture.sdc"]
failed = 0

latencies = {}
for corner in ("fast", "typical", "slow"):
    path = abstract / f"erft_tile_{corner}.latency"
    try:
        latencies[corner] = float(path.read_text().split()[0])
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: no insertion delay read from {path}: {error}")
        failed += 1
if failed:
    sys.exit(1)
least = min(latencies.values())
greatest = max(latencies.values())
print("tile insertion delay: " + ", ".join(f"{corner} {value:.2f} ps" for corner, value in latencies.items()))

for sdc in sdcs:
    try:
        text = sdc.read_text()
    except OSError as error:
        print(f"FAIL: {sdc} can't be read: {error}")
        failed += 1
        continue
    values = {}
    for name in ("tile_insertion_min", "tile_insertion_max"):
        found = re.findall(rf"^\s*set\s+{name}\s+(\S+)\s*$", text, re.M)
        if len(found) != 1:
            print(f"FAIL: {sdc.name}: {len(found)} settings of {name}, expected one")
            failed += 1
            continue
        try:
            values[name] = float(found[0])
        except ValueError:
            print(f"FAIL: {sdc.name}: {name} is '{found[0]}', not a number")
            failed += 1
    if len(values) != 2:
        continue
    low, high = values["tile_insertion_min"], values["tile_insertion_max"]
    if low <= least:
        print(f"pass: {sdc.name}: tile_insertion_min {low:g} ps <= least insertion {least:.2f} ps")
    else:
        print(f"FAIL: {sdc.name}: tile_insertion_min {low:g} ps > least insertion {least:.2f} ps: "
              f"the earliest change counts {low - least:.2f} ps after the registers' clock")
        failed += 1
    if high >= greatest:
        print(f"pass: {sdc.name}: tile_insertion_max {high:g} ps >= greatest insertion {greatest:.2f} ps")
    else:
        print(f"FAIL: {sdc.name}: tile_insertion_max {high:g} ps < greatest insertion {greatest:.2f} ps: "
              f"the latest arrival counts {greatest - high:.2f} ps short of 2 ns")
        failed += 1
print(f"tile insertion: {'FAIL' if failed else 'pass'}")
sys.exit(1 if failed else 0)
