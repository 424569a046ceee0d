#!/bin/bash
# scripts/idle_power.py and scripts/shift_ir.py must fail on bad inputs.
# Each case repeats a finished run (its command.json) with one input spoiled:
#   tests/power/bad_input.sh [IDLE_RUN] [SHIFT_RUN]
# The runs default to build/power/idle and build/power/shift, and a SHIFT_RUN
# of - leaves out the shift_ir.py cases. The cases run in bad_input beside
# IDLE_RUN.
set -u
cd "$(dirname "$0")/../.."
idle_run=${1:-build/power/idle}
shift_run=${2:-build/power/shift}
status=0

# Repeat a run with changed options: SCRIPT RUN OUT, then OPTION VALUE pairs,
# where the value "-" drops the option
repeat() {
    local script=$1 run=$2 out=$3
    shift 3
    python3 tests/power/repeat_run.py "$script" "$run/command.json" "$out" "$@"
}

expect() {
    local name=$1 pattern=$2 code=$3 log=$4
    if [ "$code" -eq 1 ] && grep -q "$pattern" "$log"; then
        echo "caught: $name"
    else
        echo "MISSED: $name (status $code, see $log)"
        status=1
    fi
}

runs=("$idle_run")
[ "$shift_run" = - ] || runs+=("$shift_run")
for run in "${runs[@]}"; do
    if [ ! -f "$run/command.json" ]; then
        echo "MISSED: no finished run in $run"
        exit 1
    fi
done
for name in idle idle_noise workload; do
    if [ ! -s "$idle_run/sim/$name.vcd" ]; then
        echo "MISSED: no $name activity in $idle_run/sim"
        exit 1
    fi
done
idle_run=$(cd "$idle_run" && pwd)
work=$(dirname "$idle_run")/bad_input
mkdir -p "$work"

# Activity of the finished run, with the runs named in pairs swapped
activity() {
    local idle=idle noise=idle_noise workload=workload
    case ${1:-} in
        idle) idle=workload workload=idle ;;
        idle_noise) noise=workload workload=idle_noise ;;
    esac
    echo --idle-vcd "$idle_run/sim/$idle.vcd" --idle-noise-vcd "$idle_run/sim/$noise.vcd" \
        --workload-vcd "$idle_run/sim/$workload.vcd"
}

# Idle and workload activity swapped: idle is then far over 15% of full load
repeat scripts/idle_power.py "$idle_run" "$work/swapped" $(activity idle) > "$work/swapped.log" 2>&1
expect "idle and workload activity swapped" "FAIL: idle power is .* of full load" $? "$work/swapped.log"

# The same with the idle_noise run
repeat scripts/idle_power.py "$idle_run" "$work/swapped_noise" $(activity idle_noise) \
    > "$work/swapped_noise.log" 2>&1
expect "idle_noise and workload activity swapped" "FAIL: idle_noise power is .* of full load" $? \
    "$work/swapped_noise.log"

# A tile parasitics file that is not there
repeat scripts/idle_power.py "$idle_run" "$work/no_spef" $(activity) \
    --no-parasitics - --tile-spef "$work/none.spef" > "$work/no_spef.log" 2>&1
expect "a missing parasitics file" "FAIL: missing input" $? "$work/no_spef.log"

if [ "$shift_run" = - ]; then
    exit $status
fi
shift_run=$(cd "$shift_run" && pwd)

# Shift activity 40 times over: the drop is then far over 3%
repeat scripts/shift_ir.py "$shift_run" "$work/scaled" --scale 40 > "$work/scaled.log" 2>&1
expect "shift activity 40 times over" "FAIL: V[DS][DS] drop .* over 3%" $? "$work/scaled.log"

# A tile database that is not there
repeat scripts/shift_ir.py "$shift_run" "$work/no_odb" --tile-odb "$work/none.odb" > "$work/no_odb.log" 2>&1
expect "a missing tile database" "FAIL: missing input" $? "$work/no_odb.log"

# A top database from the floorplan, where the cells have no place and the
# solver finds the grid open
floorplan=build/erft_dfe/results/asap7/erft_dfe/base/2_floorplan.odb
repeat scripts/shift_ir.py "$shift_run" "$work/floorplan" --top-odb "$PWD/$floorplan" \
    > "$work/floorplan.log" 2>&1
expect "a floorplan database at the top" "FAIL: erft_dfe analysis failed (\[ERROR PSM" $? "$work/floorplan.log"

exit $status
