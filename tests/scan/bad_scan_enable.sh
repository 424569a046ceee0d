#!/bin/bash
# scripts/scan_enable_timing.py and tests/scan/run_capture.py must pass the routed tile,
# and fail on a quiet interval too short for it, on damaged inputs and on scan_en switched at the wrong time
# Run as: tests/scan/bad_scan_enable.sh [TILE_NETLIST TILE_SPEF]
set -u
cd "$(dirname "$0")/../.."
tile_results=build/erft_tile/results/asap7/erft_tile/base
netlist=${1:-$tile_results/6_final.v}
spef=${2:-$tile_results/6_final.spef}
work=build/scan_enable/bad_input
rm -rf $work
mkdir -p $work
status=0

for file in "$netlist" "$spef"; do
    [ -s "$file" ] || { echo "MISSED: input $file is missing, nothing was tested"; exit 1; }
done

expect() {
    local name=$1 code=$2 want_code=$3 wanted=$4
    if [ "$code" -eq "$want_code" ] && grep -qE -- "$wanted" $work/$name.log; then
        echo "as expected, $name: $(grep -m1 -E -- "$wanted" $work/$name.log)"
    else
        echo "WRONG, $name (status $code), see $work/$name.log"
        status=1
    fi
}

timing() {
    local name=$1
    shift
    scripts/scan_enable_timing.py --corners slow --out $work/$name "$@" > $work/$name.log 2>&1
}

# Damaged copies: the SPEF without the scan_en port's net, and one flop's
# scan enable tied high in the netlist and its SPEF
python3 - "$spef" $work/lost.spef <<'EOF'
import re
import sys
source, target = sys.argv[1:3]
text = open(source).read()
index = re.search(r"^(\*\d+) scan_en$", text, re.M)
name = re.escape(index.group(1)) if index else "scan_en"
text, count = re.subn(r"^\*D_NET %s .*?^\*END\n" % name, "", text, count=1, flags=re.S | re.M)
if count != 1:
    sys.exit("no scan_en net in the SPEF")
open(target, "w").write(text)
EOF
[ $? -eq 0 ] || { echo "MISSED: could not write the SPEF without the scan_en net"; exit 1; }
python3 - "$netlist" "$spef" $work/tied.v $work/tied.spef <<'EOF'
import re
import sys
netlist, spef, netlist_out, spef_out = sys.argv[1:5]
text = open(netlist).read()
match = re.search(r"\bSDFH\w+\s+\\?(\S+)\s+\([^;]*?\.SE\(([^()]*)\)", text)
if match is None:
    sys.exit("no scan flop in the netlist")
flop = match.group(1)
text = text[:match.start(2)] + "1'b1" + text[match.end(2):]
open(netlist_out, "w").write(text)

# The SPEF loses the pin too, and its node stays as an inner node of the net
parasitics = open(spef).read()
spef_name = re.sub(r"([\[\]$.])", r"\\\1", flop)
index = re.search(r"^(\*\d+) %s$" % re.escape(spef_name), parasitics, re.M)
pin = (index.group(1) if index else spef_name) + ":SE"
for block in re.finditer(r"^\*D_NET (\S+) .*?^\*END$", parasitics, re.S | re.M):
    body = block.group(0)
    if re.search(r"^\*I %s " % re.escape(pin), body, re.M):
        body = re.sub(r"^\*I %s .*\n" % re.escape(pin), "", body, flags=re.M)
        body = body.replace(pin + " ", block.group(1) + ":99999 ")
        parasitics = parasitics[:block.start()] + body + parasitics[block.end():]
        break
else:
    sys.exit(f"no net with {pin} in the SPEF")
open(spef_out, "w").write(parasitics)
EOF
[ $? -eq 0 ] || { echo "MISSED: could not write the netlist with a tied scan enable"; exit 1; }

# Timing: the good tile, an interval shorter than scan_en needs at either end, damaged inputs
timing good --tile-netlist "$netlist" --tile-spef "$spef"
expect good $? 0 "^scan_en timing erft_tile: PASS"
timing short --tile-netlist "$netlist" --tile-spef "$spef" --before-edge 200
expect short $? 1 "^FAIL: slow flop: scan_en reaches .* ps after it changes, the interval ends 200 ps before the edge"
timing early --tile-netlist "$netlist" --tile-spef "$spef" --after-edge 100
expect early $? 1 "^FAIL: slow flop: .* needs scan_en held .* ps after the edge, limit 100 ps"
timing missing --tile-netlist "$netlist" --tile-spef $work/none.spef
expect missing $? 2 "^FAIL: missing or empty input .*none.spef"
timing lost --tile-netlist "$netlist" --tile-spef $work/lost.spef
expect lost $? 2 "^FAIL: [0-9]+ drivers on the scan_en tree without parasitics"
timing tied --tile-netlist $work/tied.v --tile-spef $work/tied.spef
expect tied $? 2 "^FAIL: .*/SE is not driven from scan_en"

# Simulation: scan_en inside the quiet interval, then right after group 0's
# last load edge (the tile stands in group 3) and after the capture edge
python3 scripts/scan_chains.py erft_tile "$netlist" --out $work/chains > $work/chains.log 2>&1 \
    || { echo "MISSED: the tile's chains don't pass scripts/scan_chains.py, see $work/chains.log"; exit 1; }
capture() {
    local name=$1
    shift
    tests/scan/run_capture.py --level erft_tile --chains $work/chains/erft_tile_chains.json --tile-netlist "$netlist" \
        --work $work/$name "$@" > $work/$name.log 2>&1
}
capture capture
expect capture $? 0 "^scan capture erft_tile: PASS, 10 of 10 chains passed"
capture fall_early --fall 0.1
expect fall_early $? 1 "^scan capture erft_tile: FAIL, 0 of 10 chains passed, .*, failed: 0 1 2 3 4 5 6 7 8 9$"
capture fall_late --fall 15.1
expect fall_late $? 1 "^scan capture erft_tile: FAIL, 0 of 10 chains passed, .*, failed: 0 1 2 3 4 5 6 7 8 9$"
grep -h "^chain 0 " $work/fall_early.log $work/fall_late.log
exit $status
