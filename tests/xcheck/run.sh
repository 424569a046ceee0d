#!/usr/bin/env bash
# Four-state power-up check of erft_dfe in Icarus Verilog
#
#   tests/xcheck/run.sh                    check rtl/
#   tests/xcheck/run.sh --fault PATCH      check a copy of rtl/ with PATCH applied
#
# Exit status 0 is a pass, 1 a failed check and 2 a run that could not be
# judged (missing tool, patch that does not apply, compile error, time-out).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2

scenarios="power_up tdr_parked"
compile_limit=120
scenario_limit=300
fault=""

finish() {
  echo "xcheck: $1"
  exit "$2"
}

while [ $# -gt 0 ]; do
  case "$1" in
    --fault)
      [ $# -ge 2 ] || finish "FAIL (--fault needs a patch file)" 2
      fault=$2
      shift 2
      ;;
    *)
      finish "FAIL (unknown argument $1)" 2
      ;;
  esac
done

# Tools and kit
for tool in iverilog vvp python3 timeout patch; do
  command -v "$tool" > /dev/null || finish "FAIL ($tool not found)" 2
done
[ -n "${FLOW_HOME:-}" ] || finish "FAIL (FLOW_HOME is not set)" 2
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_libraries=()
for name in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  [ -f "$cell_dir/asap7sc7p5t_$name.v" ] || finish "FAIL (no cell models at $cell_dir/asap7sc7p5t_$name.v)" 2
  cell_libraries+=(-l "$cell_dir/asap7sc7p5t_$name.v")
done

# Work area, and the RTL copy for a fault run
if [ -z "$fault" ]; then
  work=build/xcheck/run
  rtl_root=""
else
  [ -f "$fault" ] || finish "FAIL (no patch $fault)" 2
  head -n 1 "$fault" | grep -q 'deliberate test bug' || finish "FAIL ($fault does not start with 'deliberate test bug')" 2
  work=build/xcheck/fault_$(basename "$fault" .patch)
  rtl_root=$work/copy/
fi
rm -rf "$work"
mkdir -p "$work" || finish "FAIL (cannot create $work)" 2

if [ -n "$fault" ]; then
  mkdir -p "$rtl_root"
  cp -r rtl "${rtl_root}rtl"
  patch -p1 --batch --forward -d "$rtl_root" < "$fault" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; finish "FAIL ($fault does not apply to rtl/)" 2; }
  echo "xcheck: $fault applied to a copy in $rtl_root"
fi

# Sources in the order of the design description
sources=$(python3 -c '
import json
for path in json.load(open("designs/erft_dfe.json"))["files"]:
    print(path)
') || finish "FAIL (cannot read designs/erft_dfe.json)" 2
design_files=()
for path in $sources; do
  design_files+=("$rtl_root$path")
done

start=$(date +%s)

# Compile
# The cell files are read as libraries, so only the clock-gate and clock-mux
# cells are taken from them. Its other cells have specify paths that Icarus declines with
# "sorry", which is harmless here. A "sorry" anywhere else fails the run,
# because Icarus would then simulate something other than the RTL.
timeout "$compile_limit" iverilog -g2012 -s xcheck_tb -o "$work/xcheck.vvp" \
  tests/xcheck/xcheck_tb.sv "${design_files[@]}" \
  tb/erft_model_counters_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
  "${cell_libraries[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v "^$cell_dir/" "$work/compile.log" > "$work/compile_design.log"
if [ $status -eq 124 ]; then
  finish "FAIL (compile timed out after $compile_limit s)" 2
fi
if [ $status -ne 0 ] || grep -q ": error\|sorry:\|syntax error\|error(s)" "$work/compile_design.log"; then
  head -n 40 "$work/compile_design.log"
  finish "FAIL (compile, see $work/compile.log)" 2
fi

# Scenarios
result=0
summary=""
for scenario in $scenarios; do
  log=$work/$scenario.log
  timeout "$scenario_limit" vvp -n "$work/xcheck.vvp" "+scenario=$scenario" > "$log" 2>&1
  status=$?
  verdict=$(grep "^XCHECK " "$log" | tail -n 1)
  if [ $status -eq 124 ]; then
    echo "$scenario: time-out after $scenario_limit s"
    result=2
  elif [ $status -ne 0 ] || grep -q "VVP ERROR\|internal error" "$log"; then
    grep "ERROR" "$log" | head -n 20 | sed "s/^/$scenario: /"
    echo "$scenario: vvp ended with status $status"
    result=2
  elif [[ "$verdict" != "XCHECK PASS $scenario:"* ]] || grep -q "^ERROR" "$log"; then
    grep "^ERROR\|^errors of kind" "$log" | sed "s/^/$scenario: /"
    echo "${verdict:-$scenario: no XCHECK line, the simulation ended early}"
    [ $result -eq 0 ] && result=1
  else
    echo "$verdict"
  fi
  summary="$summary $scenario"
done

seconds=$(( $(date +%s) - start ))
if [ $result -eq 0 ]; then
  finish "PASS ($(echo $summary | tr ' ' ','), ${seconds} s, logs in $work)" 0
fi
finish "FAIL (${seconds} s, logs in $work)" "$result"
