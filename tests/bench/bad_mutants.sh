#!/bin/bash
# Mutants of sign-off's mutant check that the bench's runs must catch: a
# threshold bit of one of tile 4's comparators stuck at 0 (mutant 25, epochs
# run), the BIST's write enable stuck at 1 (mutant 101, mbist_fault run), and
# two that only enable the histogram banks in extra cycles: request_seen
# inverted in the eye monitor (mutant 98) and histogram_request inverted in
# the hold path of histogram_hit (mutant 110), both caught by the axi and
# workload runs' count of bank enables. Every run of designs/erft_dfe.json
# must pass on the RTL. The work folder may be given as $1.
set -u
cd "$(dirname "$0")/../.."
work=$(realpath -m "${1:-build/bench_mutants/bad_mutants}")
cells=tests/bench/cells.sv
rm -rf "$work"
mkdir -p "$work"
status=0

design=designs/erft_dfe.json
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") \
    || { echo "could not read the RTL files of $design"; exit 1; }
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])") \
    || { echo "could not read the first clock of $design"; exit 1; }
mapfile -t entries < <(python3 -c "
import json
for entry in json.load(open('$design'))['bench']['plusargs']:
    print(entry)
")
[ ${#entries[@]} -gt 0 ] || { echo "no bench runs in $design"; exit 1; }

# The RTL with the modules of folder $1 in place of their rtl/ copies
sources() {
    local folder=$1 file
    echo $cells tb/erft_model_counters_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
    for file in $rtl_files; do
        if [ -f "$folder/$(basename $file)" ]; then echo "$folder/$(basename $file)"; else echo "$file"; fi
    done
    echo tb/erft_reference_pkg.sv tb/erft_dfe_tb.sv
}

build() {
    local name=$1 folder=$2
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 2 \
        --Mdir "$work/$name" --top-module erft_dfe_tb -o bench -Itb -Irtl $(sources $folder) \
        > "$work/$name.build.log" 2>&1 || { echo "could not build the $name bench"; exit 1; }
}

# Runs the bench from the repository's root, as sign-off does, with the
# period last, and leaves the log's path in $log and the run's time in $took
log=
took=0
run() {
    local name=$1 plusargs=$2 start
    log="$work/$name.$(echo $plusargs | tr -d '+' | tr ' ' ',').log"
    start=$(date +%s.%N)
    "$work/$name/bench" $plusargs +period_ns=$period > "$log" 2>&1
    took=$(echo "$(date +%s.%N) - $start" | bc)
}

expect_pass() {
    local name=$1 plusargs=$2
    run $name "$plusargs"
    if ! tail -n 5 "$log" | grep -q "^BENCH PASS" || grep -q "BENCH FAIL" "$log"; then
        echo "FAILED: $plusargs ($name) does not pass"
        grep -E "BENCH|ERROR" "$log" | head -3
        status=1
        return
    fi
    printf "passes: %s (%s, %.2f s)\n" "$plusargs" $name $took
}

expect_failure() {
    local name=$1 plusargs=$2 what=$3 message=$4
    run $name "$plusargs"
    if grep -q "BENCH FAIL" "$log" && grep -qE "$message" "$log"; then
        echo "caught: $what ($plusargs)"
        grep -m 1 -E "$message" "$log" | sed 's/^/    /'
    else
        echo "MISSED: $what ($plusargs)"
        grep -E "BENCH|ERROR" "$log" | head -3
        status=1
    fi
}

# Replaces text that must occur `count` times in a module of the folder
replace_py='
import sys
def replace(name, old, new, count=1):
    path = f"{sys.argv[1]}/{name}"
    text = open(path).read()
    if text.count(old) != count:
        sys.exit(f"{name}: expected {count} copies of {old.splitlines()[0]!r}")
    open(path, "w").write(text.replace(old, new))
'

# The vector generator's recount of the threshold sweep must find faults
# left unshown when the sweep's last set is dropped
python3 - <<'EOF' || status=1
import random
import sys
sys.path.insert(0, "model")
import gen_vectors
sweep, _ = gen_vectors.threshold_sweep(random.Random(707), 0)
whole = gen_vectors.unshown_threshold_faults(sweep, 0)
short = gen_vectors.unshown_threshold_faults(sweep[:-1], 0)
print(f"threshold sweep from state 0: {whole} faults unshown by its {len(sweep)} sets, {short} without the last")
sys.exit(0 if whole == 0 and short > 0 else 1)
EOF

# Unchanged RTL, every run of the design description
build good rtl
for entry in "${entries[@]}"; do
    expect_pass good "$entry"
done

# A run that names no faulty macro can't check the BIST
expect_failure good "+test=mbist_fault" "no +sram_fault given" "needs \+sram_fault"

# The mutants in one build, each acting only with its +mutant=N
mutants=$work/mutants
mkdir -p $mutants
cp rtl/erft_slicer_bank.sv rtl/erft_mbist.sv rtl/erft_eye_monitor.sv rtl/erft_axi_regs.sv $mutants/
python3 -c "$replace_py
replace('erft_slicer_bank.sv', '''  logic [SAMPLES_PER_TILE*SAMPLE_MAP_WIDTH-1:0] slice;
''', '''  logic [SAMPLES_PER_TILE*SAMPLE_MAP_WIDTH-1:0] slice;
  bit mutant_25 = 1'b0;

  initial begin
    string name = \$sformatf(\"%m\");
    for (int c = 0; c + 9 <= name.len(); c++) begin
      if (name.substr(c, c + 8) == \"g_tile[4]\" && \$test\$plusargs(\"mutant=25\")) mutant_25 = 1'b1;
    end
  end
''')
replace('erft_slicer_bank.sv', '''        assign threshold = thresholds[THRESHOLD_WIDTH*(3*s+k) +: THRESHOLD_WIDTH];
''', '''        assign threshold = thresholds[THRESHOLD_WIDTH*(3*s+k) +: THRESHOLD_WIDTH]
                           & ~{6'b0, mutant_25 && i == 0 && s == 11 && k == 0, 2'b0};
''')
replace('erft_mbist.sv', 'write_enable <= ', 'write_enable_register <= ', 3)
replace('erft_mbist.sv', '''  assign owner = start;
''', '''  assign owner = start;

  logic write_enable_register;
  bit mutant_101 = 1'b0;

  initial mutant_101 = \$test\$plusargs(\"mutant=101\");

  assign write_enable = write_enable_register || mutant_101;
''')
replace('erft_eye_monitor.sv', '''  logic        idle;
''', '''  logic        idle;
  bit          mutant_98 = 1'b0;

  initial mutant_98 = \$test\$plusargs(\"mutant=98\");
''')
replace('erft_eye_monitor.sv', '''    request_seen <= histogram_request;
''', '''    request_seen <= histogram_request ^ mutant_98;
''')
replace('erft_axi_regs.sv', '''  logic        histogram_hit;
''', '''  logic        histogram_hit;
  bit          mutant_110 = 1'b0;

  initial mutant_110 = \$test\$plusargs(\"mutant=110\");
''')
replace('erft_axi_regs.sv', '''            s_axi_rdata <= '0;
            if (capture_hit) begin
''', '''            s_axi_rdata <= '0;
            if (mutant_110 && !capture_hit) histogram_request <= !histogram_request;
            if (capture_hit) begin
''')
" $mutants || { echo "could not make the mutants"; exit 1; }
build mutants $mutants
expect_pass mutants "+test=epochs"
expect_pass mutants "+test=mbist_fault +sram_fault=1:90:77:1"
expect_pass mutants "+test=axi"
expect_pass mutants "+test=workload"

# 25: threshold bit 2 of tile 4's comparator for sample 0, state 11, level 0
# stuck at 0
expect_failure mutants "+test=epochs +mutant=25" "tile 4's threshold 0 of state 11, bit 2 stuck at 0" \
    "first at sample 24 \(tile 4\)"

# 101: the BIST's write enable stuck at 1, so every read writes the expected
# word and no compare is made, against a stuck bit in a capture macro and in
# a histogram bank
expect_failure mutants "+test=mbist_fault +sram_fault=1:90:77:1 +mutant=101" "BIST write enable stuck at 1" \
    "BIST status 00000111"
expect_pass good "+test=mbist_fault +sram_fault=4:201:50:0"
expect_failure mutants "+test=mbist_fault +sram_fault=4:201:50:0 +mutant=101" "BIST write enable stuck at 1" \
    "BIST status 00000111"

# 98: the eye monitor sees a window read request in nearly every cycle, so it
# reads the window address in the banks whenever it is idle
for run in axi workload; do
    expect_failure mutants "+test=$run +mutant=98" "request_seen inverted" \
        "histogram bank [01] enabled in [0-9]+ cycles, expected"
done

# 110: every read that is neither a capture nor a histogram window read also
# starts a histogram read-out, which reads a bank once
for run in axi workload; do
    expect_failure mutants "+test=$run +mutant=110" "histogram_request inverted in the hold path of histogram_hit" \
        "histogram bank 0 enabled in [0-9]+ cycles, expected"
done
exit $status
