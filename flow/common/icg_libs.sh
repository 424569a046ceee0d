#!/bin/bash
# Copies of Liberty files in which the integrated clock gates' CLK to GCLK
# arcs lose their condition, as sign-off reads them.
#
#   flow/common/icg_libs.sh OUT_DIR LIBERTY...
#
# The kit's ICG cells give the arc from CLK to GCLK (timing_type
# combinational_fall) the condition when : "(ENA) + (!ENA * SE)". Where case
# analysis holds SE at 1, as the shift and capture constraints do through
# test_mode and scan_en, OpenSTA then passes no clock through the gate, and
# every register behind it is left untimed; sign-off's own copies of these
# files lack that one line, so sign-off times them (on run top-18's final top
# tile 3 into u_adapt.g_total[4].term[30] in capture at FF: no path in the
# flow's timer, -38.1 ps in sign-off's, -35.5 ps in the flow's timer on these
# copies, runs/top-route.rst).
#
# Each file that has such a line is copied into OUT_DIR with that line
# removed, and a copy is rewritten only when its content would change. Each
# line of the output names the file to read in place of its argument: the
# copy, or the argument itself where it has no ICG cell. A missing file, or
# one whose number of removed lines differs from its number of ICG cells
# (clock_gating_integrated_cell), stops the script, so that a view written
# another way is not passed on with its gates still closed
# (tests/timing/bad_icg_libs.sh).
set -euo pipefail
out=$1
shift
mkdir -p "$out"
for lib in "$@"; do
  if [ ! -f "$lib" ]; then
    echo "icg_libs: no file $lib" >&2
    exit 1
  fi
  count=$(zcat -f "$lib" | grep -c clock_gating_integrated_cell || true)
  if [ "$count" = 0 ]; then
    echo "$lib"
    continue
  fi
  name=$(basename "$lib" .gz)
  tmp=$(mktemp "$out/.$name.XXXXXX")
  zcat -f "$lib" | awk '/timing_type : combinational_fall;/ {print; fall = 1; next}
    fall && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$/ {fall = 0; removed++; next}
    {fall = 0; print} END {print removed + 0 > "/dev/stderr"}' > "$tmp" 2> "$tmp.count"
  if [ "$(cat "$tmp.count")" != "$count" ]; then
    echo "icg_libs: $lib: removed $(cat "$tmp.count") clock gate conditions for $count ICG cells" >&2
    rm -f "$tmp" "$tmp.count"
    exit 1
  fi
  rm -f "$tmp.count"
  if cmp -s "$tmp" "$out/$name"; then
    rm -f "$tmp"
  else
    mv "$tmp" "$out/$name"
  fi
  echo "$out/$name"
done
