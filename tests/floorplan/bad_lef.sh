#!/bin/bash
# scripts/compare_lef.py must pass a LEF against itself and against a copy
# whose implant obstruction moved, and fail on a moved pin, a changed
# routing obstruction and an unparsed line
set -u
cd "$(dirname "$0")/../.."
lef=${1:-build/erft_tile/abstract_place/erft_tile.lef}
work=build/lef_fault
mkdir -p $work
status=0
[ -s "$lef" ] || { echo "no LEF at $lef"; exit 1; }

expect() {  # expected exit status, label, second LEF
    python3 scripts/compare_lef.py "$lef" "$3" > "$work/out.log" 2>&1
    got=$?
    if [ "$got" -eq "$1" ]; then
        echo "as expected ($got): $2"
    else
        echo "WRONG ($got, expected $1): $2"
        cat "$work/out.log"
        status=1
    fi
}

expect 0 "the LEF against itself" "$lef"
# the first pin rectangle 0.096 um to the east
awk '!done && /^ +RECT/ && pin {$2 = sprintf("%.3f", $2 + 0.096); $4 = sprintf("%.3f", $4 + 0.096); done = 1}
     /^ +PIN /{pin = 1} {print}' "$lef" > $work/pin.lef
expect 1 "a pin moved by 0.096 um" $work/pin.lef
# the M3 obstruction 0.1 um narrower
awk 'm3 && /^ +RECT/ {$4 = sprintf("%.3f", $4 - 0.1); m3 = 0} /^ +LAYER M3 ;/ && obs {m3 = 1} /^ +OBS/ {obs = 1} {print}' \
    "$lef" > $work/m3.lef
expect 1 "the M3 obstruction 0.1 um narrower" $work/m3.lef
# an implant obstruction 0.014 um narrower, which the top's tools don't read
awk 'vt && /^ +RECT/ {$2 = sprintf("%.3f", $2 + 0.014); vt = 0} /^ +LAYER LVTN ;/ && obs {vt = 1} /^ +OBS/ {obs = 1} {print}' \
    "$lef" > $work/implant.lef
expect 0 "an implant obstruction 0.014 um narrower" $work/implant.lef
awk '{print} /^ +SIZE /{print "  DENSITY M1 0.5 ;"}' "$lef" > $work/unparsed.lef
expect 2 "an unparsed line in the macro" $work/unparsed.lef
exit $status
