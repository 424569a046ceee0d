#!/usr/bin/env python3
# Constraints for the timing model: a mode's SDC without its driving cells
# Run as: flow/handoff/model_sdc.py MODE.sdc MODEL.sdc
#
# write_timing_model counts the clock port's driving cell into every arc of
# the model and an input's into each arc from it, and the chip adds its own
# drivers, so every set_driving_cell command is dropped. A driver set in a
# sourced file is not seen here, and the timing model session stops on it.
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: model_sdc.py MODE.sdc MODEL.sdc")
source, target = sys.argv[1:]
if not os.path.isfile(source):
    sys.exit(f"FAIL: no SDC {source}")

with open(source) as handle:
    lines = handle.read().splitlines()

kept = []
dropped = 0
continued = False
for line in lines:
    if continued or re.match(r"\s*set_driving_cell\b", line):
        if not continued:
            dropped += 1
        continued = line.rstrip().endswith("\\")
        continue
    kept.append(line)

leftover = [line for line in kept if "set_driving_cell" in line.split("#")[0]]
if leftover:
    sys.exit(f"FAIL: set_driving_cell left in {source} inside another command: {leftover[0].strip()}")

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(target, "w") as handle:
    handle.write(f"# {os.path.basename(source)} without set_driving_cell, for write_timing_model\n")
    handle.write("\n".join(kept) + "\n")
print(f"{target}: {dropped} set_driving_cell commands dropped from {source}")
