#!/bin/bash
# The bench's epochs run must fail on a wrong expected step and on an LMS
# that loses or keeps sums it should not. The work folder may be given as $1.
set -u
cd "$(dirname "$0")/../.."
work=$(realpath -m "${1:-build/bench/bad_input}")
cells=tests/bench/cells.sv
rm -rf "$work"
mkdir -p "$work"
status=0

sources() {
    local lms=$1
    echo $cells tb/erft_model_counters_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
        rtl/erft_pkg.sv rtl/erft_map_compose.sv rtl/erft_clock_gate.sv rtl/erft_threshold_builder.sv \
        rtl/erft_slicer_bank.sv rtl/erft_tile_prefix.sv rtl/erft_final_select.sv $lms rtl/erft_tile.sv \
        rtl/erft_clock_mux.sv rtl/erft_sync.sv rtl/erft_reset_sync.sv rtl/erft_sram_256x128.sv \
        rtl/erft_sram_256x64.sv rtl/erft_word_prefix.sv rtl/erft_state_loop.sv rtl/erft_adapt.sv \
        rtl/erft_axi_regs.sv rtl/erft_capture.sv rtl/erft_eye_monitor.sv rtl/erft_mbist.sv rtl/erft_tdr.sv \
        rtl/erft_dfe.sv tb/erft_reference_pkg.sv tb/erft_dfe_tb.sv
}

build() {
    local name=$1 lms=$2
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
        --Mdir $work/$name --top-module erft_dfe_tb -o bench -Itb -Irtl $(sources $lms) \
        > $work/$name.build.log 2>&1 || { echo "could not build the $name bench"; exit 1; }
}

# Runs the epochs test from folder $2, whose tb/vectors it reads
expect_failure() {
    local name=$1 folder=$2 what=$3 message=$4
    out=$(cd $folder && $work/$name/bench +test=epochs +period_ns=0.94118 2>&1)
    if echo "$out" | grep -q "BENCH FAIL" && echo "$out" | grep -q "$message"; then
        echo "caught: $what"
    else
        echo "MISSED: $what"
        echo "$out" | grep -E "BENCH|ERROR" | head -3
        status=1
    fi
}

# The unchanged bench passes
build good rtl/erft_lms.sv
out=$($work/good/bench +test=epochs +period_ns=0.94118 2>&1)
if ! echo "$out" | tail -n 5 | grep -q "^BENCH PASS"; then
    echo "the unchanged bench does not pass the epochs run"
    exit 1
fi

# Expected COEF_H after the first adapting epoch off by one in h1
mkdir -p $work/vectors/tb
cp -r tb/vectors $work/vectors/tb/
python3 - $work/vectors/tb/vectors/epochs_config.hex <<'EOF'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
values = [int(line, 16) for line in lines if not line.startswith("//")]
for s in range(values[0]):
    base = 1 + 10 * s
    if values[base + 2] & 1 and values[base + 1] > 0:
        values[base + 8] ^= 1
        break
else:
    sys.exit("no adapting segment")
comments = [line for line in lines if line.startswith("//")]
open(path, "w").write("\n".join(comments + [f"{value:08x}" for value in values]) + "\n")
EOF
expect_failure good $work/vectors "an expected step off by one" "coefficients read"

# Sums gate open on every cycle while adapting, so a gap clears tile sums
sed 's/(lms_was_active & ~lms_active)/lms_active/' rtl/erft_lms.sv > $work/lms_gate.sv
grep -q "| lms_active |" $work/lms_gate.sv || { echo "could not make the gate fault"; exit 1; }
build gate $work/lms_gate.sv
expect_failure gate . "sums cleared in a gap" "coefficients read"

# Epoch counter runs on past the epoch end instead of restarting
sed 's/end else if (count_word \&\& epoch_end) begin/end else if (1'"'"'b0 \&\& epoch_end) begin/' \
    rtl/erft_lms.sv > $work/lms_count.sv
grep -q "1'b0 && epoch_end" $work/lms_count.sv || { echo "could not make the counter fault"; exit 1; }
build count $work/lms_count.sv
expect_failure count . "an epoch counter that is not restarted" "coefficients read"
exit $status
