#!/bin/bash
# scripts/check_tile_insertion.py must pass the tile's abstract and the SDCs,
# and fail an earlier or later tile clock, a missing latency file and an SDC
# with its constant set twice.
# Usage: tests/timing/bad_insertion.sh [ABSTRACT_DIR]   (default: build/erft_tile/abstract)
set -u
cd "$(dirname "$0")/../.."
abstract=${1:-build/erft_tile/abstract}
work=build/flat_timing/insertion_faults
rm -rf $work
mkdir -p $work
status=0

for corner in fast typical slow; do
    [ -s "$abstract/erft_tile_$corner.latency" ] || { echo "MISSED: $abstract/erft_tile_$corner.latency is missing, nothing was tested"; exit 1; }
done

check() {
    python3 scripts/check_tile_insertion.py "$@" 2>&1
}
expect() {
    local label=$1 pattern=$2
    shift 2
    local out
    out=$(check "$@")
    if [ $? -eq 1 ] && echo "$out" | grep -q "$pattern"; then
        echo "caught: $label"
    else
        echo "MISSED: $label"
        echo "$out"
        status=1
    fi
}

out=$(check $abstract)
if [ $? -eq 0 ]; then
    echo "good abstract and SDCs pass"
else
    echo "MISSED: the good abstract and SDCs do not pass"
    echo "$out"
    status=1
fi

copy() {
    rm -rf $work/$1
    mkdir -p $work/$1
    cp $abstract/erft_tile_*.latency $work/$1/
}
copy early
awk '{print $1 - 10}' $abstract/erft_tile_fast.latency > $work/early/erft_tile_fast.latency
expect "a tile clock 10 ps earlier at FF" "FAIL: shift.sdc: tile_insertion_min" $work/early

copy late
awk '{print $1 + 10}' $abstract/erft_tile_slow.latency > $work/late/erft_tile_slow.latency
expect "a tile clock 10 ps later at SS" "FAIL: capture.sdc: tile_insertion_max" $work/late

copy missing
rm $work/missing/erft_tile_typical.latency
expect "a missing latency file" "FAIL: no insertion delay read" $work/missing

sed 's/^set tile_insertion_max [0-9]*$/&\nset tile_insertion_max 1000/' constraints/erft_dfe/shift.sdc > $work/twice.sdc
expect "a constant set twice" "FAIL: twice.sdc: 2 settings of tile_insertion_max" $abstract $work/twice.sdc
exit $status
