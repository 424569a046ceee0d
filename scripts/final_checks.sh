#!/bin/bash
# The project's own checks on the routed tile and top, beside sign-off.
# Each step's log is under build/final_checks/.
#
#   scripts/final_checks.sh [TOP_RESULTS]   (default build/erft_dfe/results/asap7/erft_dfe/base)
set -u
cd "$(dirname "$0")/.."
logs=build/final_checks
rm -rf "$logs"
mkdir -p "$logs"

tile=build/erft_tile/results/asap7/erft_tile/eco
top=${1:-build/erft_dfe/results/asap7/erft_dfe/base}

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee "$logs/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $logs/$name.log" | tee "$logs/$name.result"
    fi
}

for file in $tile/6_final.odb $tile/6_final.v $tile/6_final.spef $top/6_final.odb $top/6_final.v $top/6_final.spef; do
    [ -s "$file" ] || { echo "FAIL: no $file"; exit 1; }
done

# Two lanes side by side: the gate-level simulations, and the timing and
# power analyses. Run one after the other, top-10's checks took over two
# hours.
simulations() {
    # Chains of both final netlists, the hand-off file and the staggered flush
    step chains python3 scripts/scan_chains.py erft_dfe $top/6_final.v --tile $tile/6_final.v --out build/scan
    step shift tests/scan/run_shift.py --level erft_dfe --chains build/scan/erft_dfe_macro_chains.json \
        --tile-netlist $tile/6_final.v --top-netlist $top/6_final.v

    # Capture between staggered load and unload, with scan_en in its quiet interval
    step capture tests/scan/run_capture.py --level erft_dfe --chains build/scan/erft_dfe_macro_chains.json \
        --tile-netlist $tile/6_final.v --top-netlist $top/6_final.v
    step scan_enable python3 scripts/scan_enable_timing.py --tile-netlist $tile/6_final.v --tile-spef $tile/6_final.spef \
        --top-netlist $top/6_final.v --top-spef $top/6_final.spef --out build/scan_enable/final

    # Memory BIST through the TDR, passing and with a stuck bit in macro 1
    step bist tests/bist/run_bist.py --top-netlist $top/6_final.v --tile-netlist $tile/6_final.v --out build/bist/final
}

analyses() {
    # Utilization, strip, channels, pins and chain fit per level
    step floorplan_tile openroad -python -exit scripts/check_floorplan.py erft_tile $tile/6_final.odb flow/erft_tile/config.mk
    step floorplan_top openroad -python -exit scripts/check_floorplan.py erft_dfe $top/6_final.odb flow/erft_dfe/config.mk

    # SLVT share of the whole macro
    step slvt openroad -python -exit scripts/check_slvt.py $top/6_final.odb $tile/6_final.odb

    # Test-mode input budgets of groups 1 to 3 against the tile's insertion delay,
    # where sign-off's sdc check reads the ideal edge (signoff/pending)
    step tile_insertion python3 scripts/check_tile_insertion.py
    step insertion_fault tests/timing/bad_insertion.sh

    # Parked clock branches aged by 10%, per level
    step aging_tile python3 scripts/clock_aging.py --netlist $tile/6_final.v --spef $tile/6_final.spef \
        --sdc constraints/erft_tile/func.sdc --out build/aging/erft_tile
    step aging_top python3 scripts/clock_aging.py --netlist $top/6_final.v --spef $top/6_final.spef \
        --sdc constraints/erft_dfe/func.sdc --liberty build/erft_tile/abstract/erft_tile_{corner}.lib --out build/aging/erft_dfe

    # Flat timing in every mode, skew and insertion across the levels
    for mode in func capture shift mbist; do
        step flat_$mode scripts/flat_timing.sh -o build/flat_timing/final $mode slow,typical,fast \
            $tile/6_final.v $tile/6_final.spef $top/6_final.v $top/6_final.spef
    done

    # Idle against full load, and shift IR at 1.25 times the activity
    step idle python3 scripts/idle_power.py --top-netlist $top/6_final.v --top-spef $top/6_final.spef \
        --tile-netlist $tile/6_final.v --tile-spef $tile/6_final.spef --out build/power/idle
    step shift_ir python3 scripts/shift_ir.py --top-odb $top/6_final.odb --top-spef $top/6_final.spef \
        --tile-odb $tile/6_final.odb --tile-spef $tile/6_final.spef --out build/power/shift
}

simulations &
analyses &
wait

passed=$(grep -l "^PASS" "$logs"/*.result | wc -l)
failed=$(grep -l "^FAIL" "$logs"/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
