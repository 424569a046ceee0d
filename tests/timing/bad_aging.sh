#!/bin/bash
# scripts/clock_aging.py must pass the given tile and fail on each bad input
# Usage: tests/timing/bad_aging.sh [TILE_NETLIST TILE_SPEF]
# (default: the tile's final netlist and SPEF, func mode at the fast corner)
set -u
cd "$(dirname "$0")/../.."
tile_results=build/erft_tile/results/asap7/erft_tile/base
netlist=${1:-$tile_results/6_final.v}
spef=${2:-$tile_results/6_final.spef}
sdc=constraints/erft_tile/func.sdc
work=build/aging/faults
rm -rf $work
mkdir -p $work
status=0

for file in $netlist $spef; do
    [ -s "$file" ] || { echo "MISSED: input $file is missing, nothing was tested"; exit 1; }
done

# run NAME [ARGUMENTS], with the good inputs unless the arguments replace them
run() {
    local name=$1
    shift
    python3 scripts/clock_aging.py --sdc $sdc --corners fast --out $work/$name "$@" > $work/$name.log 2>&1
}

expect() {
    local result=$1 name=$2 pattern=$3 what=$4
    if [ "$result" -eq 1 ] && grep -qE "$pattern" $work/$name.log; then
        echo "caught: $what"
    else
        echo "MISSED: $what (exit $result, see $work/$name.log)"
        status=1
    fi
}

# Good input
run good --netlist $netlist --spef $spef
result=$?
verdict=$(grep -E "^clock aging .*: [0-9]+ passed, 0 failed$" $work/good.log)
if [ $result -eq 0 ] && [ -n "$verdict" ]; then
    echo "good input: ${verdict#*: }"
else
    echo "MISSED: the good input did not pass (exit $result, see $work/good.log)"
    status=1
fi

# A 60% aging figure
run sixty --netlist $netlist --spef $spef --aging 0.6
expect $? sixty "FAIL: aging fraction 0.6 is outside" "an aging figure of 60%"

# A SPEF that does not exist
run missing --netlist $netlist --spef $work/none.spef
expect $? missing "FAIL: missing or empty input .*none.spef" "a SPEF that does not exist"

# A SPEF that lost its first net
awk '/^\*D_NET/ && !done {skip = 1} skip && /^\*END/ {skip = 0; done = 1; next} !skip' $spef > $work/lost.spef
run lost --netlist $netlist --spef $work/lost.spef
expect $? lost "FAIL: .*drivers with loads have no parasitics" "a SPEF without one of its nets"

# The clock gates' feed made late: the parked registers then take their
# clock after the running ones, and running-to-parked hold goes negative
python3 tests/timing/slow_clock_buffer.py $netlist $work/slow.v > $work/slow_edit.log 2>&1 \
    || { echo "could not write the netlist with the slow buffer"; exit 1; }
run slow --netlist $work/slow.v --spef $spef
expect $? slow "FAIL: fast: hold running->parked: -[0-9.]+ ps aged" "a late clock into the gates"
exit $status
