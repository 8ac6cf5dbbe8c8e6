#!/bin/sh
# Gate-level simulation with SDF delays:
#   simulate_sdf.sh TOP FILE_LIST min|max SDF_LIST MACROS CHECKS [PLUSARGS...]
# SDF_LIST has one line "SCOPE FILE" for each SDF, annotated in that order (a later file's INCREMENT adds to an
# earlier one's delay). MACROS names the modules that the SDF times at their pins (behavioural SRAM models),
# with commas. Timing checks run without notifiers, so a violation leaves the flop's value alone, and every
# violation goes to CHECKS as "time_ns instance cell check limit_ps short_by_ps", tab-separated.
# Behind the simulator's own output come the lines "annotation: ..." (one a file and a total of the problems:
# cells or entries not found or not applied, parse errors, skipped constructs, warnings of the annotator)
# and "timing checks: N violations in CHECKS". The exit is the simulator's.
top=$1
list=$2
mtm=$3
sdf_list=$4
macros=$5
checks=$6
shift 6

threads=${SIM_THREADS:-2}
raw=$checks.raw
log=$checks.annotation

sdf_args=""
while read -r scope file; do
  [ -n "$scope" ] || continue
  if [ ! -f "$file" ]; then
    echo "annotation: $file is missing"
    echo "annotation: 1 problems in all"
    exit 1
  fi
  sdf_args="$sdf_args -sdf $mtm:$scope=$file"
done < "$sdf_list"

rm -f "$raw" "$checks"
status=0
# shellcheck disable=SC2086
poppy sim --top "$top" -f "$list" --timescale 1ns/1ps --threads "$threads" $sdf_args \
  ${macros:+-sdf_macro "$macros"} -sdf_port_wires -neg_tchk +no_notifier -tchk_report "$raw" "$@" > "$log" 2>&1 \
  || status=$?
cat "$log"

# Annotation: one line a file, and the problems summed
awk '
  /^poppy: warning: .*(sdf|SDF)/ { warnings++; print "annotation: warning: " substr($0, 17) }
  /^\[sdf\] / {
    file = $2; scope = $5; sub(/\):?$/, "", scope)
    line = $0
    match(line, /cells [0-9]+\/[0-9]+ matched/); split(substr(line, RSTART + 6, RLENGTH - 14), c, "/")
    match(line, /\([0-9]+ not found/); notfound = substr(line, RSTART + 1, RLENGTH - 11) + 0
    match(line, /[0-9]+ CELLTYPE mismatch/); mismatch = substr(line, RSTART, RLENGTH - 18) + 0
    match(line, /IOPATH [0-9]+ \([0-9]+ applied/); split(substr(line, RSTART + 7, RLENGTH - 15), io, " \\(")
    match(line, /INTERCONNECT\/PORT [0-9]+ \([0-9]+ applied/); split(substr(line, RSTART + 18, RLENGTH - 26), ic, " \\(")
    match(line, /TIMINGCHECK [0-9]+ \([0-9]+ applied/); split(substr(line, RSTART + 12, RLENGTH - 20), tc, " \\(")
    match(line, /skipped constructs [0-9]+/); skipped = substr(line, RSTART + 19, RLENGTH - 19) + 0
    match(line, /parse errors [0-9]+/); errors = substr(line, RSTART + 13, RLENGTH - 13) + 0
    match(line, /[0-9]+ infeasible/); infeasible = substr(line, RSTART, RLENGTH - 11) + 0
    bad = (c[2] - c[1]) + notfound + mismatch + (io[1] - io[2]) + (ic[1] - ic[2]) + (tc[1] - tc[2]) + skipped + errors
    problems += bad
    printf "annotation: %s at %s: cells %d of %d, delays %d of %d, wires and ports %d of %d, checks %d of %d, %d skipped, %d parse errors, %d negative-limit check pairs approximated, %d problems\n", \
      file, scope, c[1], c[2], io[2], io[1], ic[2], ic[1], tc[2], tc[1], skipped, errors, infeasible, bad
    files++
  }
  END {
    if (files == 0) { print "annotation: no SDF was annotated"; problems++ }
    printf "annotation: %d problems in all\n", problems + warnings
  }' "$log"

# Timing checks: ticks of the report to ns and ps
if [ -f "$raw" ]; then
  unit=$(sed -n 's/.*timing checks (report-only, unit \([0-9]*\)fs).*/\1/p' "$log" | head -1)
  awk -F'\t' -v fs="${unit:-10}" 'NR > 1 { printf "%.3f\t%s\t%s\t%s\t%.1f\t%.1f\n", $1 * fs / 1e6, $2, $3, $4, $7 * fs / 1e3, $8 * fs / 1e3 }' \
    "$raw" > "$checks"
  echo "timing checks: $(wc -l < "$checks") violations in $checks"
else
  echo "timing checks: no report"
  status=1
fi
exit $status
