#!/bin/bash
# The checks that run on every landing. Each step's log is under build/ci/.
# Steps that don't depend on each other run side by side.
set -u
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

TILE_RESULTS=build/erft_tile/results/asap7/erft_tile/base
TOP_RESULTS=build/erft_dfe/results/asap7/erft_dfe/base

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" > "$logs/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $logs/$name.log" > "$logs/$name.result"
        return 1
    fi
}

# Function: lock, design, bench and mutants on the RTL
function_checks() {
    step function signoff run signoff/erft_dfe.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_function
}

# Four-state power-up run, and its deliberate fault
xcheck_checks() {
    step xcheck make --no-print-directory xcheck
    step xcheck_fault make --no-print-directory xcheck-fault
}

# Chains and SLVT share of the placed tile, which is stitched at placement,
# with the bad-input tests of both scripts
tile_place_checks() {
    step tile_netlist env NETLIST_ODB=$TILE_RESULTS/3_place.odb NETLIST_OUT=$logs/tile_place.v \
        openroad -exit -no_init tests/ci/write_netlist.tcl || return 1
    step tile_chains python3 scripts/scan_chains.py erft_tile $logs/tile_place.v --out $logs/scan
    step tile_shift tests/scan/run_shift.py --level erft_tile --chains $logs/scan/erft_tile_chains.json \
        --tile-netlist $logs/tile_place.v --work $logs/shift
    step chains_fault tests/scan/bad_chains.sh $logs/tile_place.v
    step shift_fault tests/scan/bad_shift.sh $logs/tile_place.v
    step tile_slvt openroad -python -exit scripts/check_slvt.py $TILE_RESULTS/3_place.odb
    step slvt_fault tests/timing/bad_slvt.sh $TILE_RESULTS/3_place.odb
}

# Tile flow through placement, its early sign-off and floorplan targets;
# then the top's synthesis and floorplan on the tile's abstract
flow_checks() {
    step tile_place make --no-print-directory tile-place tile-place-abstract || return 1
    tile_place_checks &
    step lef_fault tests/floorplan/bad_lef.sh
    step icg_fault tests/timing/bad_icg_libs.sh
    step tile_early signoff run signoff/erft_tile.toml --early $TILE_RESULTS/3_place.odb --out build/ci/signoff_tile_early
    step tile_floorplan openroad -python -exit scripts/check_floorplan.py erft_tile $TILE_RESULTS/3_place.odb flow/erft_tile/config.mk
    step top_floorplan make --no-print-directory top-floorplan || return 1
    step top_early signoff run signoff/erft_dfe.toml --early $TOP_RESULTS/1_2_yosys.v \
        -D abstract=build/erft_tile/abstract_place --out build/ci/signoff_top_early
    step top_targets openroad -python -exit scripts/check_floorplan.py erft_dfe $TOP_RESULTS/2_floorplan.odb flow/erft_dfe/config.mk
    step floorplan_fault tests/floorplan/bad_input.sh
    wait
}

function_checks &
xcheck_checks &
flow_checks &
wait

passed=0
failed=0
for result in "$logs"/*.result; do
    cat "$result"
    case $(cut -d' ' -f1 < "$result") in
        PASS) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
done
for expected in function xcheck xcheck_fault tile_place tile_netlist tile_chains tile_shift chains_fault shift_fault \
    tile_slvt slvt_fault tile_early tile_floorplan floorplan_fault lef_fault icg_fault top_floorplan top_early top_targets; do
    if [ ! -f "$logs/$expected.result" ]; then
        echo "FAIL $expected (not run, an earlier step failed)"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
