#!/bin/bash
# Equivalence of a placed netlist with its RTL, by gatesyn's reference and eqcheck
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

# Clears tied off in the RTL
# The reference writes a flop whose clear is tied inactive (the lane mux's core branch) as $adff with a
# constant clear, and eqcheck pairs no such flop with the netlist's plain one, so the search finds no relation
# between any registers. We write these flops as plain $dff, which have the same function.
python3 - "$work/in/ref.v" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
cell = re.compile(r"\\\$(adffe?)(\s+#\()(.*?)(\n\s*\)\s+)(\S+)(\s+\()(.*?)(\);)", re.S)

def plain(match):
    kind, open_parameters, parameters, close_parameters, name, open_pins, pins, end = match.groups()
    polarity = re.search(r"\.ARST_POLARITY\(1'[bh]([01])\)", parameters)
    clear = re.search(r"\s*\.ARST\(1'[bh]([01])\),?", pins)
    if not polarity or not clear or clear.group(1) == polarity.group(1):
        return match.group(0)
    output = re.search(r"\.Q\(\s*\\?(.*?)\s*\)", pins)
    print(f"clear tied off, compared as a plain flop: {output.group(1) if output else name}")
    parameters = re.sub(r"\s*\.ARST_(POLARITY|VALUE)\([^)]*\),?", "", parameters)
    pins = pins.replace(clear.group(0), "", 1)
    return "\\$" + kind.replace("adff", "dff") + open_parameters + parameters + close_parameters + name \
        + open_pins + pins + end

open(path, "w").write(cell.sub(plain, text))
PYTHON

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

# An x in the reference (a read past the end of an array, say) has to match every value under golden_x: free,
# which only an invariant of the reachable states shows, so the search ends with no answer. We take it as a
# don't-care, as sign-off does, and print the findings so that the RTL can be mended.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found" > "$work/open_values.txt"; then
  golden_x=dont_care
  echo "the RTL of $top leaves values open, taken as don't-care:"
  grep -E '^warning .*(gives x|undriven|full_case|parallel_case)' "$work/in/ref.found" | sed 's/^warning /  /' || true
fi

# Registers stay free, because the reference keeps product bits that synthesis dropped as unread, and
# dont_care refuses paired registers. No reset is named, so every power-up of the netlist must act as one of
# the RTL.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(echo $libs $macro_libs | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(echo $clocks | sed 's/ /, /g')]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  if [ -n "$hints" ]; then echo "$hints"; fi
} > "$work/job.yaml"

# Only exit 0 is a proof. Exit 2 (no answer) is passed on as 2, so that the caller can tell it from a
# difference, and both fail.
cd "$work"
started=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict:|diagnosis: points that differ' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //' | cut -c1-400
echo "equivalence of $top took $(( $(date +%s) - started )) s, exit $status"
if [ $status -eq 2 ]; then
  exit 2
elif [ $status -ne 0 ]; then
  exit 1
fi
