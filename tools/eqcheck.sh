#!/bin/bash
# Equivalence of a netlist with its source

set -euo pipefail

usage() {
  echo "usage: tools/eqcheck.sh --top NAME --netlist FILE --stages DIR --work DIR --clocks 'CLK..' --libs 'LIB..'" \
    "--sources 'FILE..' [--blackboxes 'MODULE..'] [--hold PORT=VALUE].. [--drop-output PORT].. [--threads N]" \
    "[--wall SECONDS] [--memory GB]" >&2
  exit 2
}

# Read the options
top=""
netlist=""
stages=""
work=""
clocks=""
libs=""
sources=""
blackboxes=""
holds=()
drops=()
threads=4
wall=1200
memory=16
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --top) top=$2 ;;
    --netlist) netlist=$2 ;;
    --stages) stages=$2 ;;
    --work) work=$2 ;;
    --clocks) clocks=$2 ;;
    --libs) libs=$2 ;;
    --sources) sources=$2 ;;
    --blackboxes) blackboxes=$2 ;;
    --hold) holds+=("$2") ;;
    --drop-output) drops+=("$2") ;;
    --threads) threads=$2 ;;
    --wall) wall=$2 ;;
    --memory) memory=$2 ;;
    *) usage ;;
  esac
  shift 2
done
if [ -z "$top" ] || [ -z "$netlist" ] || [ -z "$stages" ] || [ -z "$work" ] || [ -z "$clocks" ] || [ -z "$libs" ] \
  || [ -z "$sources" ]; then
  usage
fi

fail() {
  echo "FAIL: equivalence of $top: $*"
  exit 1
}

# Check the inputs
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$stages/hints.lec" ] || fail "no synthesis stages in $stages, so synthesis must run again"

# Work in the real folder, with every input one folder below
# The checker refuses a path through a symbolic link, and the build folder can be one.
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/differences.vcd"
mkdir -p "$work/in"
echo "equivalence of $top in $work"

# Write the reference from the source
echo "writing the reference of $top"
ref_options=(--top "$top" --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in $libs; do
  ref_options+=(--lib "$lib")
done
for box in $blackboxes; do
  ref_options+=(--blackbox "$box")
done
for port in "${drops[@]}"; do
  ref_options+=(--remove-port "$port")
done
# shellcheck disable=SC2086
gatesyn ref "${ref_options[@]}" $sources > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; fail "no reference"; }

# Show the findings that leave values open
# The job keeps golden_x free, so an x that the netlist resolves fails the check. Read these lines first then.
open_values=$(grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' "$work/in/ref.findings" || true)
if [ -n "$open_values" ]; then
  echo "reference findings with open values:"
  echo "$open_values" | sed 's/^/  /'
fi

# Copy the netlist without the dropped outputs, which stay as wires
echo "copying the netlist of $top"
if ! python3 - "$netlist" "$work/in/net.v" "${drops[@]}" <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
open_at = re.search(r'^module\s+\S+\s*\(', text, flags=re.M).end()
head_end = text.index(');', open_at)
names = [name.strip() for name in text[open_at:head_end].split(',')]
kept = [name for name in names if name not in ports]
if len(names) - len(kept) != len(ports):
    sys.exit(f"ports not found in the netlist: {' '.join(ports)}")
text = text[:open_at] + ',\n    '.join(kept) + text[head_end:]
for port in ports:
    text, count = re.subn(r'^(\s*)output(\s*\[\d+:\d+\])?\s+' + re.escape(port) + r'\s*;',
                          r'\1wire\2 ' + port + ';', text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
open(target, 'w').write(text)
EOF
then
  fail "no copy of the netlist"
fi
cp -a "$stages" "$work/in/stages"

# Write the job
quoted() {
  local list=""
  for word in "$@"; do
    list="$list${list:+, }'$word'"
  done
  echo "[$list]"
}
constants=""
for hold in "${holds[@]}"; do
  constants="$constants${constants:+, }${hold%%=*}: ${hold#*=}"
done
# shellcheck disable=SC2086
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted $libs)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted $clocks)"
  # Turn the control rule off with several clocks
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "# Glitches and clock crossings go unchecked with several clocks, and are left to the crossings check"
    echo "# of sign-off."
    echo "control_rule: off"
  fi
  if [ -n "$constants" ]; then
    echo "constants: {$constants}"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "budget_rss_gb: $memory"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "trace_vcd: 'differences.vcd'"
} > "$work/job.yaml"

# Prove, and pass on exit 0 alone
echo "proving $top equal to its source"
status=0
(cd "$work" && /usr/bin/time -f "eqcheck $top %e s %M KB" -o time.txt eqcheck --config job.yaml > run.log 2>&1) \
  || status=$?
grep -E 'Verdict|Found difference|diagnosis' "$work/run.log" || true
grep -q Verdict "$work/run.log" || tail -n 20 "$work/run.log"
cat "$work/time.txt"
if [ $status -ne 0 ]; then
  fail "exit $status, see $work/run.log"
fi
echo "PASS: $top equals its source"
