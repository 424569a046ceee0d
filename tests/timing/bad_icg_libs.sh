#!/bin/bash
# flow/common/icg_libs.sh must write a copy of a kit's sequential Liberty file
# with each ICG cell's CLK to GCLK condition removed, pass a file without ICG
# cells through, and fail a missing file and a file whose ICG arc carries its
# condition in another form (which it would otherwise leave closed).
# Usage: tests/timing/bad_icg_libs.sh
set -u
cd "$(dirname "$0")/../.."
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
lib=$platform/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
other=$platform/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
work=build/flat_timing/icg_faults
rm -rf $work
mkdir -p $work
status=0
for file in "$lib" "$other"; do
    [ -s "$file" ] || { echo "MISSED: $file is missing, nothing was tested"; exit 1; }
done

# The kit's file: a copy with one condition fewer for each ICG cell
out=$(flow/common/icg_libs.sh $work/good "$lib" 2>&1)
rc=$?
cells=$(grep -c clock_gating_integrated_cell "$lib")
removed=$(( $(grep -c 'when : "(ENA) + (!ENA \* SE)";' "$lib") - $(grep -c 'when : "(ENA) + (!ENA \* SE)";' "$work/good/$(basename "$lib")" 2>/dev/null || echo 0) ))
if [ $rc -eq 0 ] && [ "$out" = "$work/good/$(basename "$lib")" ] && [ "$cells" -gt 0 ] && [ "$removed" = "$cells" ] && \
   ! grep -A1 'timing_type : combinational_fall;' "$work/good/$(basename "$lib")" | grep -q 'when : "(ENA) + (!ENA \* SE)";'; then
    echo "passed: the kit's file, $removed conditions removed for $cells ICG cells"
else
    echo "MISSED: the kit's file ($out; $removed removed for $cells ICG cells)"
    status=1
fi

# A file without ICG cells is named as it is
out=$(flow/common/icg_libs.sh $work/good "$other" 2>&1)
if [ $? -eq 0 ] && [ "$out" = "$other" ]; then
    echo "passed: a file without ICG cells"
else
    echo "MISSED: a file without ICG cells ($out)"
    status=1
fi

expect() {
    local label=$1 pattern=$2
    shift 2
    local out
    out=$(flow/common/icg_libs.sh $work/bad "$@" 2>&1)
    if [ $? -ne 0 ] && echo "$out" | grep -q "$pattern"; then
        echo "caught: $label"
    else
        echo "MISSED: $label"
        echo "$out"
        status=1
    fi
}
expect "a missing file" "no file" $work/none.lib
# The condition written with other spacing on one ICG arc
awk '/timing_type : combinational_fall;/ && !done {print; fall = 1; next}
     fall && /when :/ {sub(/when : /, "when :  "); done = 1} {fall = 0; print}' "$lib" > $work/respaced.lib
expect "a condition written another way" "clock gate conditions for" $work/respaced.lib
exit $status
