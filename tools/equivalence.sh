#!/bin/bash
# Equivalence of a placed netlist with its RTL, by gatesyn's reference and eqcheck
# Arguments: top, work folder, netlist, sources, black boxes, macro libraries, clocks, scan output port,
# cell libraries, threads, wall budget in seconds.
set -eo pipefail

top=$1
work=$2
netlist=$3
sources=$4
blackboxes=$5
macro_libs=$6
clocks=$7
scan_out=$8
libs=$9
threads=${10}
budget=${11}

# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
netlist=$(realpath "$netlist")

# Reference from the RTL, without the scan outputs
reference_args=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/ref.found" --remove-port "$scan_out")
for box in $blackboxes; do
  reference_args+=(--blackbox "$box")
done
for lib in $libs $macro_libs; do
  reference_args+=(--lib "$lib")
done
gatesyn ref "${reference_args[@]}" $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Netlist copy without the scan output port, which the RTL ties low
python3 - "$top" "$scan_out" "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

top, port, source, target = sys.argv[1:]
text = open(source).read()
start = text.index(f"module {top} (")
end = text.index(");", start)
names = [name.strip() for name in text[start + len(f"module {top} ("):end].split(",")]
header = f"module {top} (" + ",\n    ".join(name for name in names if name != port)
text = text[:start] + header + text[end:]
text = re.sub(rf"^(\s*)output (\[\d+:\d+\] )?{port};", rf"\1wire \2{port};", text, count=1, flags=re.M)
open(target, "w").write(text)
PYTHON

# Synthesis stages guide the search
stages=$(dirname "$(dirname "$netlist")")/synth/stages
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(echo $libs $macro_libs | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(echo $clocks | sed 's/ /, /g')]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  [ -n "$hints" ] && echo "$hints"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence of $top failed with exit $status"
  exit 1
fi
