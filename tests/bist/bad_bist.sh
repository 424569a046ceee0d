#!/bin/bash
# run_bist.py must fail on a BIST that can't flag macro 1 and on a missing netlist
set -u
cd "$(dirname "$0")/../.."
top=${1:-build/erft_dfe/results/asap7/erft_dfe/base/6_final.v}
tile=${2:-build/erft_tile/results/asap7/erft_tile/eco/6_final.v}
work=$(realpath -m "${3:-build/bist/bad}")
rm -rf "$work"
mkdir -p "$work"
for file in "$top" "$tile"; do
    [ -s "$file" ] || { echo "FAIL: no netlist $file"; exit 1; }
done
status=0

# Top netlist with the D pin of u_mbist.fail[1] tied low. The flop holds the
# flag itself (QN is its inverse), so the flag stays 0 and only the fault run
# can see it.
python3 - "$top" "$work/erft_dfe.v" <<'EOF' || { echo "FAIL: could not write the bad netlist"; exit 1; }
import re
import sys
sys.path.insert(0, "tests/scan")
from corrupt_netlist import Netlist

source, target = sys.argv[1:3]
netlist = Netlist(open(source).read())
names = re.findall(r"^\s*\w+\s+\\(u_mbist\.fail\[1\]\S*)\s", netlist.text, re.M)
if len(names) != 1:
    sys.exit(f"{len(names)} flops named u_mbist.fail[1] in {source}")
netlist.connect(names[0], "D", "1'b0")
open(target, "w").write(netlist.text)
print(f"{names[0]}: D tied to 1'b0")
EOF

# The fault run must fail and the passing run still pass
tests/bist/run_bist.py --top-netlist "$work/erft_dfe.v" --tile-netlist "$tile" --out "$work/fail_flag" \
    > "$work/fail_flag.log" 2>&1
code=$?
fault=$(grep "^mbist_fault " "$work/fail_flag.log")
good=$(grep "^mbist " "$work/fail_flag.log")
if [ $code -eq 1 ] && echo "$fault" | grep -q ": FAIL, .*BIST status 00000111" && echo "$good" | grep -q ": PASS,"; then
    echo "caught: macro 1 never flagged ($fault)"
else
    echo "MISSED: macro 1 never flagged, status $code, see $work/fail_flag.log"
    echo "${fault:-no mbist_fault line}"
    echo "${good:-no mbist line}"
    status=1
fi

# A run without its tile netlist is not judged
tests/bist/run_bist.py --top-netlist "$top" --tile-netlist "$work/missing.v" --out "$work/missing" \
    > "$work/missing.log" 2>&1
code=$?
if [ $code -eq 2 ] && grep -q "^bist: FAIL (not judged: no netlist" "$work/missing.log"; then
    echo "caught: no tile netlist"
else
    echo "MISSED: no tile netlist, status $code, see $work/missing.log"
    status=1
fi
exit $status
