#!/bin/bash
# Equivalence of a netlist synthesized with its units apart, one unit at a time, then the glue above them
set -eo pipefail

top=$1
work=$2
netlist=$3
sources=$4
blackboxes=$5
units=$6
proved=$7
parameters=$8
macro_libs=$9
libs=${10}
threads=${11}
budget=${12}
flat_netlist=${13}

# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
started_all=$(date +%s)
failed=""

# One job for one module, with the given boxes. The netlist copy leaves the boxed modules out.
prove() {
  local module=$1
  local boxes=$2
  local dir="$work/$module"
  rm -rf "$dir"
  mkdir -p "$dir/in"

  local reference_args=(--top "$module" -o "$dir/in/ref.v" --findings "$dir/in/ref.found")
  for box in $boxes; do
    reference_args+=(--blackbox "$box")
  done
  for setting in $parameters; do
    if [ "${setting%%:*}" = "$module" ]; then
      reference_args+=(-G "${setting#*:}")
    fi
  done
  for lib in $libs $macro_libs; do
    reference_args+=(--lib "$lib")
  done
  if ! gatesyn ref "${reference_args[@]}" $sources > "$dir/ref.log" 2>&1; then
    tail -20 "$dir/ref.log"
    echo "FAIL $module: no reference"
    failed="$failed $module"
    return
  fi

  python3 - "$netlist" "$dir/in/net.v" $boxes <<'PYTHON'
import re
import sys

source, target, *boxes = sys.argv[1:]
text = open(source).read()
modules = re.split(r"(?m)^(?=module )", text)
kept = [part for part in modules if not any(part.startswith(f"module {box}(") or part.startswith(f"module {box} (")
                                            for box in boxes)]
open(target, "w").write("".join(kept))
PYTHON

  # Clocks are the inputs named so in the reference's ports.
  local clocks
  clocks=$(python3 - "$dir/in/ref.v" "$module" <<'PYTHON'
import re
import sys

path, module = sys.argv[1:]
text = open(path).read()
start = text.index(f"module {module}")
body = text[start:text.index("endmodule", start)]
clocks = []
for high, low, name in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, flags=re.M):
    if not re.search(r"(^|_)(clk|clock)(_|$)", name):
        continue
    if high:
        clocks += [f"'{name}[{bit}]'" for bit in range(int(low), int(high) + 1)]
    else:
        clocks.append(name)
print(", ".join(clocks))
PYTHON
)
  local ports
  ports=$(grep -oE '^\s*input\s+(\[[^]]*\]\s*)?\w+' "$dir/in/ref.v" | awk '{print $NF}' | tr '\n' ' ')

  # An x of the reference is taken as don't-care where the findings name one, as in equivalence.sh.
  local golden_x=free
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$dir/in/ref.found"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$dir/in/ref.found" | sed "s/^/  $module leaves open: /"
  fi

  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$module'"
    echo "verilog_design2_top: '$module'"
    echo "liberty_files: [$(echo $libs $macro_libs | sed 's/ /, /g')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "control_rule: off"
    if [[ " $ports " == *" scan_en "* ]]; then echo "constants: {scan_en: 0}"; fi
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
  } > "$dir/job.yaml"

  local started status=0
  started=$(date +%s)
  (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  local verdict=PASS
  if [ $status -eq 2 ]; then
    verdict="FAIL (no answer)"
  elif [ $status -ne 0 ]; then
    verdict="FAIL (exit $status)"
  fi
  echo "$verdict $module in $(( $(date +%s) - started )) s, golden_x $golden_x"
  grep -E 'Verdict:|diagnosis: points that differ' "$dir/run.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] /  /' | cut -c1-400 || true
  if [ $status -ne 0 ]; then
    failed="$failed $module"
  fi
}

# Units first, each with the modules below it that are kept apart as boxes
for unit in $proved; do
  below=""
  for other in $units; do
    if [ "$other" != "$unit" ] && grep -qE "^\s*$other\s+(#|\\\\?u_)" $(grep -l "^module $unit" $sources); then
      below="$below $other"
    fi
  done
  prove "$unit" "$blackboxes $below"
done

# The glue of the top, with every unit boxed
prove "$top" "$blackboxes $units"

# The netlist that is laid out, built flat, against the netlist with the units apart. Both come from one
# synthesis script, so the registers keep their names and only the lanes and macros are boxes.
tie() {
  local dir="$work/flat"
  rm -rf "$dir"
  mkdir -p "$dir/in"
  cp "$netlist" "$dir/in/units.v"
  cp "$(realpath "$flat_netlist")" "$dir/in/flat.v"
  python3 - "$work/$top/in/ref.v.boxes" "$dir/in/boxes.v" $blackboxes <<'PYTHON'
import re
import sys

source, target, *boxes = sys.argv[1:]
text = open(source).read()
stubs = re.finditer(r"(\(\* blackbox \*\)\s*)?module (\w+)\b.*?endmodule\n?", text, flags=re.S)
open(target, "w").write("".join(stub.group(0) for stub in stubs if stub.group(2) in boxes))
PYTHON
  {
    echo "input_paths:"
    echo "  - ['in/units.v', 'in/boxes.v']"
    echo "  - ['in/flat.v', 'in/boxes.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libs $macro_libs | sed 's/ /, /g')]"
    echo "mode: replace"
    sed -n 's/^clock: /clock: /p' "$work/$top/job.yaml"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
  } > "$dir/job.yaml"

  local started status=0
  started=$(date +%s)
  (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  local verdict=PASS
  if [ $status -eq 2 ]; then
    verdict="FAIL (no answer)"
  elif [ $status -ne 0 ]; then
    verdict="FAIL (exit $status)"
  fi
  echo "$verdict flat $top against its units in $(( $(date +%s) - started )) s"
  grep -E 'Verdict:|diagnosis: points that differ' "$dir/run.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] /  /' | cut -c1-400 || true
  if [ $status -ne 0 ]; then
    failed="$failed flat"
  fi
}

if [ -n "$flat_netlist" ]; then
  if [ -f "$work/$top/in/ref.v.boxes" ]; then
    tie
  else
    echo "FAIL flat $top: the glue's reference is missing"
    failed="$failed flat"
  fi
fi

echo "equivalence of $top by units took $(( $(date +%s) - started_all )) s"
if [ -n "$failed" ]; then
  echo "not proved:$failed"
  exit 1
fi
