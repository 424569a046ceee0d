#!/bin/bash
# The bench's reset runs must pass on the RTL and fail when READY, the output
# register, the capture engine's commands, the slave's own reset or the
# coefficients slip against a reset. The work folder may be given as $1.
set -u
cd "$(dirname "$0")/../.."
work=$(realpath -m "${1:-build/bench_reset/bad_reset_ready}")
cells=tests/bench/cells.sv
rm -rf "$work"
mkdir -p "$work"
status=0

sources() {
    local folder=$1
    echo $cells tb/erft_model_counters_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
        rtl/erft_pkg.sv rtl/erft_map_compose.sv rtl/erft_clock_gate.sv rtl/erft_threshold_builder.sv \
        rtl/erft_slicer_bank.sv rtl/erft_tile_prefix.sv rtl/erft_final_select.sv rtl/erft_lms.sv rtl/erft_tile.sv \
        rtl/erft_clock_mux.sv rtl/erft_sync.sv rtl/erft_reset_sync.sv rtl/erft_sram_256x128.sv \
        rtl/erft_sram_256x64.sv rtl/erft_word_prefix.sv rtl/erft_state_loop.sv $folder/erft_adapt.sv \
        $folder/erft_axi_regs.sv $folder/erft_capture.sv rtl/erft_eye_monitor.sv rtl/erft_mbist.sv rtl/erft_tdr.sv \
        $folder/erft_dfe.sv tb/erft_reference_pkg.sv tb/erft_dfe_tb.sv
}

# Builds the bench on the four modules in folder $2; $3 adds the DUT probe
build() {
    local name=$1 folder=$2 probe=${3:-}
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
        --Mdir "$work/$name" --top-module erft_dfe_tb -o bench -Itb -Irtl ${probe:++define+ERFT_RESET_PROBE} \
        $(sources $folder) > "$work/$name.build.log" 2>&1 || { echo "could not build the $name bench"; exit 1; }
}

run() {
    local name=$1 test=$2
    "$work/$name/bench" +test=$test +period_ns=0.94118 > "$work/$name.$test.log" 2>&1
    cat "$work/$name.$test.log"
}

expect_pass() {
    local name=$1 test=$2
    out=$(run $name $test)
    if ! echo "$out" | tail -n 5 | grep -q "^BENCH PASS"; then
        echo "the unchanged RTL does not pass the $test run ($name)"
        echo "$out" | grep -E "BENCH|ERROR" | head -3
        exit 1
    fi
    echo "passes: $test ($name)"
}

expect_failure() {
    local name=$1 test=$2 what=$3 message=$4
    out=$(run $name $test)
    if echo "$out" | grep -q "BENCH FAIL" && echo "$out" | grep -qE "$message"; then
        echo "caught: $what ($test)"
        echo "$out" | grep -m 1 -E "$message" | sed 's/^/    /'
    else
        echo "MISSED: $what ($test)"
        echo "$out" | grep -E "BENCH|ERROR" | head -3
        status=1
    fi
}

# Copies the RTL's four modules to folder $1 and edits them with the Python in $2
derive() {
    local to=$1 edit=$2
    mkdir -p $to
    cp rtl/erft_dfe.sv rtl/erft_axi_regs.sv rtl/erft_capture.sv rtl/erft_adapt.sv $to/
    python3 -c "$edit" $to || { echo "could not make $to"; exit 1; }
}

# Replaces text that must occur exactly once in a module of the folder
replace_py='
import sys
def replace(name, old, new):
    path = f"{sys.argv[1]}/{name}"
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"{name}: expected one copy of {old.splitlines()[0]!r}")
    open(path, "w").write(text.replace(old, new))
'

# Unchanged RTL
build good rtl
build good_probe rtl probe
expect_pass good reset_handshake
expect_pass good_probe reset_handshake
expect_pass good reset_axi
expect_pass good reset_core

# READY sees both reset requests one axi_clk edge late
derive $work/late_request "$replace_py
replace('erft_axi_regs.sv', '''  // Transaction control
''', '''  logic axi_request_seen;
  logic core_request_seen;

  always_ff @(posedge clock) begin
    axi_request_seen <= axi_reset_request;
    core_request_seen <= core_reset_request;
  end

  // Transaction control
''')
replace('erft_axi_regs.sv', '''          if (!axi_reset_request && !core_reset && !core_reset_request) begin
''', '''          if (!axi_request_seen && !core_reset && !core_request_seen) begin
''')
"
build late_request $work/late_request
expect_failure late_request reset_handshake "READY one axi_clk edge late" "handshake at edge [0-9]* in reset"

# The output register resets a cycle after the rest of the core logic, so
# the pins show the core reset late and only the DUT probe can tell
derive $work/late_output "$replace_py
replace('erft_dfe.sv', '''  assign symbol_take = tile_symbol_valid[0] && !core_reset;
''', '''  logic output_reset;

  always_ff @(posedge core_clock) begin
    output_reset <= core_reset;
  end

  assign symbol_take = tile_symbol_valid[0] && !output_reset;
''')
replace('erft_dfe.sv', '''    .enable      (symbol_take || fec_valid || core_reset),
''', '''    .enable      (symbol_take || fec_valid || output_reset),
''')
replace('erft_dfe.sv', '''    if (core_reset) begin
      fec_valid <= 1'b0;
''', '''    if (output_reset) begin
      fec_valid <= 1'b0;
''')
"
build late_output $work/late_output probe
expect_failure late_output reset_handshake "output register reset a cycle late" "core reset from the pins edges"

# The capture engine drops commands for six cycles after a core reset, so
# the ARM that waited through the reset is lost
derive $work/lost_arm "$replace_py
replace('erft_capture.sv', '''  assign command = (capture_command != command_seen) && !reset;
''', '''  logic [5:0] reset_recent;

  always_ff @(posedge clock) begin
    reset_recent <= {reset_recent[4:0], reset};
  end

  assign command = (capture_command != command_seen) && !reset && !(|reset_recent);
''')
"
build lost_arm $work/lost_arm
expect_failure lost_arm reset_handshake "ARM lost after a core reset" "after the reset at edge [0-9]* was not served normally"

# The AXI logic acts on its reset one axi_clk edge after the pin has risen,
# so BVALID or RVALID drops without the master's READY
derive $work/late_axi_reset "$replace_py
replace('erft_dfe.sv', '''  always_ff @(posedge axi_clock) begin
    axi_reset_n <= axi_reset_sync_n;
  end
''', '''  logic axi_reset_delay_n;

  always_ff @(posedge axi_clock) begin
    axi_reset_delay_n <= axi_reset_sync_n;
    axi_reset_n <= axi_reset_delay_n;
  end
''')
"
build late_axi_reset $work/late_axi_reset
expect_failure late_axi_reset reset_axi "AXI reset acting after the pin rose" "changed before [BR]READY"

# The slave raises READY on the synchronized AXI reset request, so a VALID
# held through the reset still sees READY three axi_clk edges into it
derive $work/axi_request_ignored "$replace_py
replace('erft_axi_regs.sv', '''          if (!axi_reset_request && !core_reset && !core_reset_request) begin
''', '''          if (!core_reset && !core_reset_request) begin
''')
"
build axi_request_ignored $work/axi_request_ignored
expect_failure axi_request_ignored reset_handshake "READY raised after the AXI reset request" "AXI READY high [0-9]* axi_clk edges"

# The core domain stops following the coefficient request toggle while in
# reset, so a write that the reset answered with SLVERR is applied after it
derive $work/late_coefficient "$replace_py
replace('erft_adapt.sv', '''    coef_request_seen <= coef_request;
''', '''    if (!reset) begin
      coef_request_seen <= coef_request;
    end
''')
"
build late_coefficient $work/late_coefficient
expect_failure late_coefficient reset_core "coefficient write applied after the reset" \
    "coefficients read|fec_symbol [0-9a-f]*, expected"
# The AXI reset clears the command toggles, as before they left it, so a
# write whose handshake completed at the reset's last edge is lost, or the
# toggle that the reset moves back acts as a command
derive $work/toggles_in_axi_reset "$replace_py
replace('erft_axi_regs.sv', '''    if (core_reset) begin
      coef_request <= 1'b0;
''', '''    if (core_reset || axi_reset) begin
      coef_request <= 1'b0;
''')
"
build toggles_in_axi_reset $work/toggles_in_axi_reset
expect_failure toggles_in_axi_reset reset_axi "command toggles cleared by the AXI reset" "fec_symbol [0-9a-f]*, expected|(held|withdrawn) (write|read)"
exit $status
